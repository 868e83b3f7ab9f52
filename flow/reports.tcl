# Clock latency and slack reports of the stages from the clock tree on

# Rising-edge clock arrival at a pin, {early late} in ns
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no $clock arrival at [get_full_name $pin] at the $corner corner"
  }
  list $early $late
}

# Mean, least and largest latency (midway between early and late) and the largest late one
proc latency_summary {pins clock corner} {
  set sum 0.0
  set least 1e9
  set largest -1e9
  set latest -1e9
  foreach pin $pins {
    lassign [clock_arrival $pin $clock $corner] early late
    set middle [expr {($early + $late) / 2}]
    set sum [expr {$sum + $middle}]
    set least [expr {min($least, $middle)}]
    set largest [expr {max($largest, $middle)}]
    set latest [expr {max($latest, $late)}]
  }
  list [expr {$sum / [llength $pins]}] $least $largest $latest
}

proc mean_latency {pins clock corner} {
  lindex [latency_summary $pins $clock $corner] 0
}

proc is_macro_pin {pin} {
  set block [ord::get_db_block]
  [[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock
}

proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![is_macro_pin $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc macro_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[is_macro_pin $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Flops of every clock, the SRAM clock pins and the lead of the SRAMs over the flops
proc write_clock_report {path} {
  set report [open $path w]
  set row "%-6s %-44s %5s %7s %7s %7s %7s"
  puts $report [format $row corner group pins mean least largest late]
  foreach corner {slow fast} {
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      set pins [flop_clock_pins $clock]
      puts $report [format $row $corner "$clock flops" [llength $pins] \
        {*}[lmap value [latency_summary $pins $clock $corner] {format %.3f $value}]]
    }
    set sram_pins [macro_clock_pins clk_core]
    puts $report [format $row $corner sram_clk [llength $sram_pins] \
      {*}[lmap value [latency_summary $sram_pins clk_core $corner] {format %.3f $value}]]
    foreach pin $sram_pins {
      puts $report [format $row $corner [get_full_name $pin] 1 \
        {*}[lmap value [latency_summary [list $pin] clk_core $corner] {format %.3f $value}]]
    }
    set lead [expr {[mean_latency [flop_clock_pins clk_core] clk_core $corner]
      - [mean_latency $sram_pins clk_core $corner]}]
    puts $report [format "%-6s sram_clk %.3f ns ahead of the clk_core flops' mean" $corner $lead]
  }
  close $report
}

# Worst slack, total negative slack and failing endpoints of a path group, or of all paths
proc group_slack {group corner delay} {
  set options [list -path_delay $delay -corner $corner]
  if {$group ne "all"} {
    lappend options -path_group $group
  }
  set paths [find_timing_paths {*}$options]
  if {[llength $paths] == 0} {
    return [list - - 0]
  }
  set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  set failing [find_timing_paths {*}$options -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  list [format %.3f $worst] [format %.3f $total] [llength $failing]
}

proc write_slack_report {path} {
  set report [open $path w]
  set row "%-6s %-10s %10s %10s %8s %10s %10s %8s"
  puts $report [format $row corner group "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
  foreach corner {slow fast} {
    foreach group [concat [lsort [lmap clock [all_clocks] {get_name $clock}]] all] {
      puts $report [format $row $corner $group {*}[group_slack $group $corner max] \
        {*}[group_slack $group $corner min]]
    }
  }
  close $report
}
