# Clock trees, the early SRAM branch, repair after the tree

source flow/setup.tcl
source $::env(TOOL_SETTINGS)
source flow/reports.tcl

set block [ord::get_db_block]
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  get_pins [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# SRAM clock pins off the tree
# Each pin keeps the driver of its net, the clock port or a clock gate's output, so that its
# branch can start from that driver once the flops have their tree.
set macro_groups [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}
        || ![get_property [sta_pin $iterm] is_register_clock]} {
      continue
    }
    if {[$net getBTermCount] > 0} {
      set source [list port [[lindex [$net getBTerms] 0] getName]]
    } else {
      set driver [net_driver $net]
      set source [list gate [[$driver getInst] getName] [[$driver getMTerm] getName]]
    }
    dict lappend macro_groups $source $iterm
    $iterm disconnect
  }
}
set macro_pin_count 0
dict for {source iterms} $macro_groups {
  puts "sram_clk source $source: [llength $iterms] pins"
  incr macro_pin_count [llength $iterms]
}
if {$macro_pin_count == 0} {
  error "no SRAM clock pin found"
}

# Trees
# No buffer distance is given. With 160 um the builder repeated every 170 um, and the tree was
# 25 levels deep and 3.3 ns late at the slow corner, while on its own it repeats long wires.
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 -sink_clustering_size 8 \
  -max_skew 0.3
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaves round a macro
# No north-south wire crosses a macro, since only Metal5 runs over one, east to west. A leaf whose
# driver and some of its sinks lie on either side of a macro is routed round it: at dre32 one leaf
# of eight patch read registers reached 296 ps of slew at typical in sign-off, against 150. Those
# sinks get a leaf buffer of their own on their side of the macro. Release 1.0 keeps its tree as
# signed off (worst clock slew 83 ps at typical), so only a level that sets CTS_SPLIT_LEAVES does this.
set split_cells {}
if {[info exists ::env(CTS_SPLIT_LEAVES)] && $::env(CTS_SPLIT_LEAVES) eq "1"} {
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set across {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= min($driver_x, $sink_x) && $x1 >= max($driver_x, $sink_x)
            && $y0 >= min($driver_y, $sink_y) && $y1 <= max($driver_y, $sink_y)} {
          lappend across $iterm
          break
        }
      }
    }
    if {$across eq ""} {
      continue
    }
    set pins {}
    set x 0.0
    set y 0.0
    foreach iterm $across {
      lappend pins [sta_pin $iterm]
      lassign [iterm_center $iterm] pin_x pin_y
      set x [expr {$x + $pin_x / [llength $across]}]
      set y [expr {$y + $pin_y / [llength $across]}]
    }
    set cell [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
      -buffer_name leaf_split -net_name leaf_split]
    lappend split_cells $cell
    # The new buffer stands beside the leaf buffer, on the leaf buffer's input, so that its sinks
    # keep the leaves' depth. Behind the leaf buffer, at dre32 from release 1.3 two register file
    # flops arrived 0.24 ns after every other sink, 2.767 ns at slow in sign-off's extraction, over
    # the limit of 2.7 ns (commit eddc84c).
    set leaf_input [[$driver getInst] findITerm A]
    if {$leaf_input ne "NULL" && [$leaf_input getNet] ne "NULL"} {
      set split_input [[$block findInst [get_full_name $cell]] findITerm A]
      $split_input disconnect
      $split_input connect [$leaf_input getNet]
    }
    puts [format "leaf %s: %d sinks across a macro get %s at (%.1f %.1f)" [$net getName] [llength $across] \
      [get_full_name $cell] $x $y]
  }
  detailed_placement
  estimate_parasitics -placement
}

# Flops' latency at the slow corner
set core_flops [flop_clock_pins clk_core]
set tree_mean [mean_latency $core_flops clk_core slow]
set sram_lead 1.0
puts [format "clk_core flops: mean latency %.3f ns at slow" $tree_mean]

# Root of the tree, the clock port's net and the tree's first buffers on it
set root_port [get_full_name [lindex [get_property [get_clocks clk_core] sources] 0]]
set root_bterm [$block findBTerm $root_port]
set root_net [$root_bterm getNet]
set root_box [$root_bterm getBBox]
set root_tap [list [microns [expr {([$root_box xMin] + [$root_box xMax]) / 2}]] \
  [microns [expr {([$root_box yMin] + [$root_box yMax]) / 2}]]]
set root_loads {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} {
    if {[[$iterm getInst] findITerm X] eq "NULL"} {
      error "the clock port drives [[$iterm getInst] getName], which is no tree buffer"
    }
    lappend root_loads $iterm
  }
}

# Chain from a tap to loads on the tap's net: a line driver at the tap where the loads are far,
# repeaters on the way and a driver at the loads. It returns the cells from the tap on.
# A stage takes about 0.2 ns at the slow corner whatever it drives, so repeaters stand far apart.
# At 1,500 um the branch to u_lb_ring0 ran 1.38 mm unrepeated around u_lb_ring1, and its routed
# wire landed it 0.10 ns late at sign-off, while the placement estimate saw only 0.03.
set repeater_spacing 1000.0
proc build_chain {tap iterms prefix} {
  set pins {}
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lappend pins [sta_pin $iterm]
    lassign [iterm_center $iterm] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $iterms]}]
    set y [expr {$y + $pin_y / [llength $iterms]}]
  }
  set first [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
    -buffer_name $prefix -net_name $prefix]
  set cells [list $first]
  lassign $tap tap_x tap_y
  set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
  if {$distance < 100.0} {
    return $cells
  }
  set repeaters [expr {int(ceil($distance / $::repeater_spacing)) - 1}]
  for {set index $repeaters} {$index >= 0} {incr index -1} {
    set share [expr {double($index) / ($repeaters + 1)}]
    set location [list [expr {$tap_x + $share * ($x - $tap_x)}] [expr {$tap_y + $share * ($y - $tap_y)}]]
    set first [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [get_full_name $first]/A] \
      -location $location -buffer_name $prefix -net_name $prefix]
    set cells [linsert $cells 0 $first]
  }
  return $cells
}

# Brings each chain's loads to their latency at the slow corner: whole stages ahead of the
# chain's first cell, then the size of its last one. A chain is {cells pins latency tap}.
# Every round is legalized before it is timed, since legalizing moved latencies by up to 0.1 ns.
proc tune_chains {chains} {
  set added {}
  set heads [dict create]
  set step [dict create]
  set previous [dict create]
  foreach chain $chains {
    dict set heads [lindex $chain 0 0] [lindex $chain 0 0]
  }
  for {set round 0} {1} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set pending 0
    foreach chain $chains {
      lassign $chain cells pins target tap
      set key [lindex $cells 0]
      set latency [mean_latency $pins clk_core slow]
      if {[dict exists $previous $key]} {
        dict set step $key [expr {max(0.05, $latency - [dict get $previous $key])}]
      } elseif {![dict exists $step $key]} {
        dict set step $key 0.2
      }
      dict unset previous $key
      if {$target - $latency > [dict get $step $key] / 2} {
        set head [dict get $heads $key]
        set head [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [get_full_name $head]/A] \
          -location $tap -buffer_name clock_delay -net_name clock_delay]
        dict set heads $key $head
        lappend added $head
        dict set previous $key $latency
        incr pending
      }
    }
    if {$pending == 0} {
      break
    }
    if {$round == 30} {
      error "clock chains do not reach their latency in 30 rounds"
    }
  }

  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set best [dict create]
  foreach size $sizes {
    foreach chain $chains {
      replace_cell [lindex $chain 0 end] $size
    }
    detailed_placement
    estimate_parasitics -placement
    foreach chain $chains {
      lassign $chain cells pins target
      set miss [expr {abs([mean_latency $pins clk_core slow] - $target)}]
      if {![dict exists $best $cells] || $miss < [lindex [dict get $best $cells] 1]} {
        dict set best $cells [list $size $miss]
      }
    }
  }
  foreach chain $chains {
    replace_cell [lindex $chain 0 end] [lindex [dict get $best [lindex $chain 0]] 0]
  }
  detailed_placement
  estimate_parasitics -placement
  return $added
}

# Gates that feed SRAMs move to the root
# A gate's output sits only its own subtree ahead of the flops, less than the lead, so the gate
# takes its clock from the port and stands next to it. A chain from its output gives the gated
# subtree its latency back.
# A branch needs at least two stages, about 0.35 ns at the slow corner.
set sram_reach 0.35
set pads {}
set clock_cells $split_cells
foreach source [dict keys $macro_groups] {
  lassign $source kind name pin_name
  if {$kind ne "gate"} {
    continue
  }
  set gate [$block findInst $name]
  set gate_input [$gate findITerm CLK]
  set gate_output [$gate findITerm $pin_name]
  if {$gate_input eq "NULL"} {
    error "SRAM clock source $name is no clock gate"
  }
  set output_latency [mean_latency [sta_pin $gate_output] clk_core slow]
  if {$output_latency + $sram_reach <= $tree_mean - $sram_lead} {
    continue
  }
  set gated_loads {}
  set gated_pins {}
  foreach iterm [[$gate_output getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend gated_loads $iterm
      lappend gated_pins [sta_pin $iterm]
    }
  }
  set gated_latency [mean_latency $gated_pins clk_core slow]

  $gate setLocation [$root_box xMin] [$root_box yMin]
  $gate_input disconnect
  $gate_input connect $root_net
  puts [format "gate %s moves to the clock port, its subtree was at %.3f ns" $name $gated_latency]
  set cells [build_chain [iterm_center $gate_output] $gated_loads clock_pad]
  lappend clock_cells {*}$cells
  lappend pads [list $cells $gated_pins $gated_latency [iterm_center $gate_output]]
}

# SRAM branches
# Each macro gets its own chain from its source, the clock port or its gate.
set sram_chains {}
set sram_pins {}
dict for {source iterms} $macro_groups {
  lassign $source kind name pin_name
  if {$kind eq "port"} {
    set source_net [[$block findBTerm $name] getNet]
    set tap $root_tap
  } else {
    set source_iterm [[$block findInst $name] findITerm $pin_name]
    set source_net [$source_iterm getNet]
    set tap [iterm_center $source_iterm]
  }
  set by_macro [dict create]
  foreach iterm $iterms {
    dict lappend by_macro [$iterm getInst] $iterm
  }
  dict for {macro macro_iterms} $by_macro {
    set pins {}
    foreach iterm $macro_iterms {
      $iterm connect $source_net
      lappend pins [sta_pin $iterm]
    }
    lappend sram_pins {*}$pins
    set cells [build_chain $tap $macro_iterms sram_clock]
    lappend clock_cells {*}$cells
    lappend sram_chains [list $cells $pins $tap]
  }
}

# Root delay
# Where the slowest branch can't reach its macro a full lead ahead of the flops, the flops' tree
# starts later by the difference, behind buffers between the port and the tree's first buffers.
estimate_parasitics -placement
set slowest_branch 0.0
foreach chain $sram_chains {
  lassign $chain cells pins
  set slowest_branch [expr {max($slowest_branch, [mean_latency $pins clk_core slow])}]
}
set root_delay [expr {$slowest_branch + $sram_lead - $tree_mean}]
set root_shift 0.0
if {$root_delay > 0} {
  set root_outputs {}
  foreach iterm $root_loads {
    lappend root_outputs [sta_pin [[$iterm getInst] findITerm X]]
  }
  set before [mean_latency $root_outputs clk_core slow]
  set cells [build_chain $root_tap $root_loads clock_root]
  lappend clock_cells {*}$cells
  lappend clock_cells {*}[tune_chains [list [list $cells $root_outputs [expr {$before + $root_delay}] $root_tap]]]
  set root_shift [expr {[mean_latency $root_outputs clk_core slow] - $before}]
}
set sram_target [expr {$tree_mean + $root_shift - $sram_lead}]
puts [format "root delay %.3f ns, sram_clk planned at %.3f ns at slow" $root_shift $sram_target]

# Branch target after routing
# From this stage to sign-off's slow extraction, with its 1.12 times the capacitance, the flops'
# mean latency rose 0.15 ns and the branches only about 0.07 ns, so the branches landed 0.07 ns
# early against the plan on average (run of commit f8342fd). They are tuned that much later here.
set sram_route_shift 0.07
set sram_tuned [expr {$sram_target + $sram_route_shift}]

# Branches and pads to their latency
set chains {}
foreach chain $sram_chains {
  lassign $chain cells pins tap
  lappend chains [list $cells $pins $sram_tuned $tap]
}
foreach chain $pads {
  lassign $chain cells pins latency tap
  lappend chains [list $cells $pins [expr {$latency + $root_shift}] $tap]
}
lappend clock_cells {*}[tune_chains $chains]

foreach cell $clock_cells {
  [[[$block findInst [get_full_name $cell]] findITerm X] getNet] setSigType CLOCK
}
set_dont_touch $clock_cells

# The schedule's tolerance
estimate_parasitics -placement
foreach pin $sram_pins {
  set latency [mean_latency $pin clk_core slow]
  puts [format "sram_clk %s: %.3f ns at slow, planned %.3f, tuned to %.3f" [get_full_name $pin] $latency \
    $sram_target $sram_tuned]
  if {abs($latency - $sram_tuned) > 0.1} {
    error "sram_clk pin [get_full_name $pin] lands over 100 ps from its planned latency"
  }
}

# Shift enable
# scan_en and test_mode are constant in this mode, so repair would leave their nets alone.
# Their case analysis is lifted for one repair to give them a buffer tree.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design

# Constraints again, with the port budgets on the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair
repair_timing -setup
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
write_clock_report $output_dir/clock.rpt
set report [open $output_dir/clock.rpt a]
puts $report [format "sram_clk planned at %.3f ns at slow, behind a root delay of %.3f ns" \
  $sram_target $root_shift]
close $report
write_slack_report $output_dir/timing.rpt
report_clock_skew > $output_dir/skew.rpt
report_cts -out_file $output_dir/cts.rpt
report_design_area > $output_dir/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output_dir/electrical.rpt

# Hold in the shift mode
# Port paths into scan inputs and resets have their own hold budget there. The first mode that
# is set takes the place of the functional one and drops its constraints.
set_mode shift
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
write_slack_report $output_dir/timing_shift.rpt

# Hold cells of both modes and their share of the cell area
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $cells_before [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
set report [open $output_dir/timing.rpt a]
puts $report [format "hold cells %d, %.0f um2, %.2f%% of the cell area" $hold_count $hold_area \
  [expr {100.0 * $hold_area / $cell_area}]]
close $report
foreach name {clock.rpt timing.rpt timing_shift.rpt} {
  set file [open $output_dir/$name]
  puts [read $file]
  close $file
}

# Pin diodes on the clock ports
# The tree builder takes a diode on a clock port's net for one of its sinks and moves it onto a
# leaf. Each goes back onto its port's net, where it guards the pin.
foreach bterm [$block getBTerms] {
  set diode [$block findInst pin_diode_[string map {[ _ ] {}} [$bterm getName]]]
  if {$diode eq "NULL"} {
    continue
  }
  set iterm [$diode findITerm A]
  set net [$bterm getNet]
  if {[$iterm getNet] ne $net} {
    puts "pin diode [$diode getName] back from [[$iterm getNet] getName] onto [$net getName]"
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $diode setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $diode setDoNotTouch 1
    $net setDoNotTouch $kept
  }
}

write_stage $design_top
write_verilog $output_dir/$design_top.v
