# Worst path behind each listed port arc of the timing models, at one corner and mode
# Read with the view's own extraction and constraints, as the models were written.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(VIEW_CORNER)
set_thread_count $::env(NUM)

read_db $::env(INPUT_DB)
if {$corner eq "slow"} {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
} else {
  read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
  read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
}
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Clock of each clock port
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] [get_full_name $clock]
  }
}

# One report a listed arc: port, arc type and related pin
set out [open $::env(PATH_REPORT) w]
set file [open $::env(ARC_LIST)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line port kind related through
  set options {}
  if {[dict exists $clock_of $related]} {
    set clock [get_clocks [dict get $clock_of $related]]
  } else {
    set clock {}
  }
  switch -glob $kind {
    setup_* - recovery_* {
      set options [list -from [get_ports $port] -path_delay max]
      if {$clock ne ""} { lappend options -to $clock }
    }
    hold_* - removal_* {
      set options [list -from [get_ports $port] -path_delay min]
      if {$clock ne ""} { lappend options -to $clock }
    }
    rising_edge - falling_edge {
      set options [list -to [get_ports $port] -path_delay max]
      if {$clock ne ""} { lappend options -from $clock }
    }
    default {
      set options [list -from [get_ports $related] -to [get_ports $port] -path_delay max]
    }
  }
  # A path of the other layout, followed through the same endpoint or launching register
  if {$through ne ""} {
    if {[string match *_edge $kind]} {
      lappend options -through [get_pins $through]
    } else {
      set index [lsearch -exact $options -to]
      if {$index >= 0} {
        set options [lreplace $options $index [expr {$index + 1}]]
      }
      lappend options -to [get_pins $through]
    }
  }
  puts $out "ARC $port $kind $related"
  with_output_to_variable text {
    report_checks {*}$options -format full_clock_expanded -fields {net cap slew} -digits 4 -no_line_splits
  }
  puts $out $text
  puts $out "END ARC"
}
close $file
close $out
