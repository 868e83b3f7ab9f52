# Synthesis of a level's top for gatesyn, run from the repository root by tools/tools.mk

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out_dir $env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $env(NUM)

# Libraries, slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
source $platform/setRC.tcl

# Cells kept out of the netlist
# Delay cells are left for hold repair in layout, scan flops for the scan swap, and the
# double-drive reset flop follows the platform's own list.
set_dont_use {
  sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 sg13g2_dfrbp_2
}
# Pads are not read here; the pattern keeps them out should a pad library be added
set_dont_use -quiet {sg13g2_IOPad*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# The clock gates are instantiated behind dre_clk_gate; the library marks the cell dont_use.
unset_dont_use sg13g2_slgcp_1

# Registers stay as written, with their own polarity, so that the netlist pairs with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_files {}
set list_file [open $env(RTL_LIST)]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend rtl_files $line
  }
}
close $list_file
set top $env(TOP)
set parameters {}
if {$env(WINDOWS) ne ""} {
  lappend parameters -parameter WINDOWS=$env(WINDOWS)
}
read_rtl -top $top {*}$parameters $rtl_files

# Clock gating is inferred only where the level asks for it (CLOCK_GATING 1, dre32 from release
# 1.3). Inference takes an enable only behind a reset that the synthesis timer can time from an
# input. With test_mode held by case analysis, the core's resets come from the synchronizers'
# flops, and the reset ports carry exceptions, so no enable qualifies. For inference the
# constraints are read without those three lines, and test_mode and the resets are timed as
# inputs with a period's margin, so that none of their paths limits synthesis. Layout and
# sign-off read the constraints as written.
set gating [expr {[info exists env(CLOCK_GATING)] && $env(CLOCK_GATING) eq "1"}]
if {$gating} {
  set source [open $env(SDC)]
  set lines {}
  set dropped 0
  foreach line [split [read $source] \n] {
    if {[regexp {^set_case_analysis 0 \[get_ports test_mode\]} $line]
        || [regexp {^set_(max_delay|false_path) .*-from \[get_ports rst_\*_n\]} $line]} {
      incr dropped
      continue
    }
    lappend lines $line
  }
  close $source
  if {$dropped != 3} {
    error "clock gating: $dropped of the three lines to leave out found in $env(SDC)"
  }
  lappend lines "set_input_delay -8.0 -clock clk_core \[get_ports {test_mode rst_core_n}\]"
  lappend lines "set_input_delay -8.0 -clock clk_pix \[get_ports rst_pix_n\]"
  lappend lines "set_input_delay -8.0 -clock clk_cfg \[get_ports rst_cfg_n\]"
  set gating_sdc $out_dir/gating.sdc
  set sink [open $gating_sdc w]
  puts $sink [join $lines \n]
  close $sink
  read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $gating_sdc
} else {
  read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SDC)
}

# Instantiated clock gates stay, also one whose enable turns out constant
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1}]

# Inferred gates: the kit's scan-enabled latch gate, for sets of at least CLOCK_GATING_MIN_BITS
# bits, none for the registers that CLOCK_GATING_EXCEPT names. Their test enables are tied low
# here and joined to scan_en by the scan stage.
if {$gating} {
  set_clock_gating -cells sg13g2_slgcp_1 -min_bits $env(CLOCK_GATING_MIN_BITS) -except $env(CLOCK_GATING_EXCEPT)
}

# Effort where the level asks for more than the default (dre32_150, for its faster core clock)
set effort {}
if {[info exists env(SYNTH_EFFORT)] && $env(SYNTH_EFFORT) ne ""} {
  set effort [list -effort $env(SYNTH_EFFORT)]
}
synthesize {*}$effort

report_results > $out_dir/$top.synth.rpt
report_checks -path_count 20 > $out_dir/$top.paths.rpt
report_cell_usage > $out_dir/$top.cells.rpt
write_netlist $out_dir/$top.synth.v
# Hints for the equivalence checker and the register record, with the gate before each register
if {$gating} {
  write_hints $out_dir/hints
  write_register_record $out_dir/$top.registers.tsv
}

# Cells per unit
# Registers, macros and named cells carry their unit in the name. Logic that synthesis named
# anew goes to the unit that it connects to most, taken over a few rounds.
set master_of [dict create]
set unit_of [dict create]
set nets_of [dict create]
set cells_on [dict create]
set netlist [open $out_dir/$top.synth.v]
set text [read $netlist]
close $netlist
foreach {match master name body} [regexp -all -inline {\n\s+([A-Za-z_]\w*)\s+(\\\S+|\w+)\s+\(((?:[^;])*?)\);} $text] {
  if {[regexp {^(module|input|output|wire|inout|assign)$} $master]} {
    continue
  }
  set name [string trimleft $name \\]
  set unit_name $name
  if {$env(ENGINE_PREFIX) ne "" && [string first $env(ENGINE_PREFIX) $name] == 0} {
    set unit_name [string range $name [string length $env(ENGINE_PREFIX)] end]
  }
  dict set master_of $name $master
  if {[regexp {^([^.]+)\.} $unit_name -> unit]} {
    dict set unit_of $name $unit
  }
  set nets {}
  foreach {pin_match net} [regexp -all -inline {\.\w+\(\s*(\\\S+\s|[^()\s]+)\s*\)} $body] {
    set net [string trim $net]
    lappend nets $net
    dict lappend cells_on $net $name
  }
  dict set nets_of $name $nets
}
for {set round 0} {$round < 8} {incr round} {
  set labelled 0
  dict for {name master} $master_of {
    if {[dict exists $unit_of $name]} {
      continue
    }
    set votes [dict create]
    foreach net [dict get $nets_of $name] {
      foreach neighbour [dict get $cells_on $net] {
        if {[dict exists $unit_of $neighbour]} {
          dict incr votes [dict get $unit_of $neighbour]
        }
      }
    }
    if {[dict size $votes] > 0} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      dict set unit_of $name $best
      incr labelled
    }
  }
  if {$labelled == 0} {
    break
  }
}

set areas [dict create]
set units [dict create]
dict for {name master} $master_of {
  if {![dict exists $areas $master]} {
    dict set areas $master [get_property [get_lib_cells $master] area]
  }
  set unit dre
  if {[dict exists $unit_of $name]} {
    set unit [dict get $unit_of $name]
  }
  set kind logic
  if {[string match "RM_IHPSG13_*" $master]} {
    set kind macros
  } elseif {[regexp {^sg13g2_(s?df|dl)} $master]} {
    set kind registers
  }
  if {![dict exists $units $unit]} {
    dict set units $unit {cells 0 registers 0 macros 0 logic 0 area 0.0}
  }
  set row [dict get $units $unit]
  dict incr row $kind
  dict incr row cells
  dict set row area [expr {[dict get $row area] + [dict get $areas $master]}]
  dict set units $unit $row
}

set report [open $out_dir/$top.units.rpt w]
puts $report "Cells per unit; unnamed logic is counted with the unit it connects to most"
puts $report [format "%-20s %8s %10s %8s %14s" unit cells registers macros "area (um2)"]
set total {cells 0 registers 0 macros 0 area 0.0}
foreach unit [lsort [dict keys $units]] {
  set row [dict get $units $unit]
  foreach key {cells registers macros area} {
    set value [dict get $row $key]
    dict set total $key [expr {[dict get $total $key] + $value}]
    set $key $value
  }
  puts $report [format "%-20s %8d %10d %8d %14.1f" $unit $cells $registers $macros $area]
}
puts $report [format "%-20s %8d %10d %8d %14.1f" total \
  [dict get $total cells] [dict get $total registers] [dict get $total macros] [dict get $total area]]
close $report
