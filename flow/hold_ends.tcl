# Hold paths of chosen endpoints, or through chosen cells, in one timer session
set corners $::env(HOLD_CORNERS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(NUM)

# Libraries by corner
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]

define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $libraries $corner] { read_liberty -corner $corner $lib }
}
# A database of either tool, or a DEF
if {[string match *.odb $::env(HOLD_LAYOUT)]} {
  read_db $::env(HOLD_LAYOUT)
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
  read_def $::env(HOLD_LAYOUT)
}
# The sign-off command's SPEF names its divider; the flow's uses the default
foreach corner $corners {
  set spef $::env(HOLD_SPEF_$corner)
  if {[llength [info commands sta::set_path_divider]]} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  } else {
    read_spef -corner $corner $spef
  }
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# Nearest clock gate ahead of a register's clock pin: unit, inferred or none
set block [ord::get_db_block]
proc gate_of {pin_name} {
  global block
  set inst [$block findInst [file dirname [string map {\\ {}} $pin_name]]]
  if {$inst eq "NULL"} { return "-" }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm A_CLK] }
  if {$iterm eq "NULL"} { set iterm [$inst findITerm B_CLK] }
  if {$iterm eq "NULL"} { return "-" }
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return none }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return none }
    set cell [$driver getInst]
    if {[[$cell getMaster] getName] eq "sg13g2_slgcp_1"} {
      return [expr {[string match *.u_cell [$cell getName]] ? "unit" : "inferred"}]
    }
    set iterm [$cell findITerm A]
    if {$iterm eq "NULL"} { return none }
  }
  return none
}

# Early clock arrival at a register's clock pin at a corner
proc launch_arrival {start corner} {
  set pin [get_pins -quiet [file dirname $start]/CLK]
  if {![llength $pin]} { return - }
  if {[catch {with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}}]} {
    with_output_to_variable text {report_arrival -corner $corner -digits 4 $pin}
  }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return - }
  return $early
}

# Endpoints: from a list, or every one under the slack limit
set ends {}
if {[info exists ::env(HOLD_ENDS)] && $::env(HOLD_ENDS) ne ""} {
  set file [open $::env(HOLD_ENDS)]
  foreach line [split [read $file] \n] {
    if {$line ne ""} { lappend ends [lindex [split $line \t] 0] }
  }
  close $file
}

# Fields of a path in ns, read at once, because openroad frees a path at the next search
proc path_fields {corner path} {
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  list $corner [get_full_name [get_property $path endpoint]] [expr {[$path slack] * 1e9}] \
    [get_full_name [get_property $path startpoint]] \
    [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
    [expr {[$path target_clk_delay] * 1e9}] [expr {[catch {$path check_crpr} crpr] ? "-" : $crpr * 1e9}] \
    [expr {[$path margin] * 1e9}] [expr {[$path data_arrival_time] * 1e9}]
}

# Paths: min by default, max with HOLD_PATH_DELAY=max
set path_delay [expr {[info exists ::env(HOLD_PATH_DELAY)] ? $::env(HOLD_PATH_DELAY) : "min"}]
set rows {}
set through_rows {}
foreach corner $corners {
  if {[info exists ::env(HOLD_THROUGH)] && $::env(HOLD_THROUGH) ne ""} {
    set file [open $::env(HOLD_THROUGH)]
    set cells [lsort -unique [lmap line [split [read $file] \n] {lindex [split $line \t] 0}]]
    close $file
    foreach cell $cells {
      if {$cell eq ""} continue
      foreach path [find_timing_paths -path_delay $path_delay -corner $corner -through [get_pins $cell/X] -group_path_count 1 -endpoint_path_count 1] {
        set fields [path_fields $corner $path]
        lappend rows $fields
        lappend through_rows [list $corner $cell [lindex $fields 1] [format %.4f [lindex $fields 2]]]
      }
    }
  } elseif {[llength $ends]} {
    foreach end $ends {
      set pins [get_pins -quiet $end]
      if {![llength $pins]} { set pins [get_ports -quiet $end] }
      if {![llength $pins]} { error "no pin or port $end" }
      foreach path [find_timing_paths -path_delay $path_delay -corner $corner -to $pins -group_path_count 1 -endpoint_path_count 1] {
        lappend rows [path_fields $corner $path]
      }
    }
  } else {
    foreach path [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MAX)] {
      lappend rows [path_fields $corner $path]
    }
  }
}

# Launch arrival and gates, then the table
set out [open $::env(HOLD_OUTPUT) w]
puts $out [join {corner endpoint slack startpoint launch capture launch_latency capture_latency crpr check_time arrival launch_gate capture_gate} \t]
foreach row $rows {
  lassign $row corner end slack start launch capture capture_latency crpr margin arrival
  set launch_latency [launch_arrival $start $corner]
  set times [lmap value [list $slack $launch_latency $capture_latency $crpr $margin $arrival] {
    expr {$value eq "-" ? "-" : [format %.4f $value]}
  }]
  puts $out [join [list $corner $end [lindex $times 0] $start $launch $capture {*}[lrange $times 1 end] \
    [gate_of $start] [gate_of $end]] \t]
}
close $out
set file [open $::env(HOLD_OUTPUT).through w]
foreach row $through_rows { puts $file [join $row \t] }
close $file
puts "paths written: [llength $rows]"
