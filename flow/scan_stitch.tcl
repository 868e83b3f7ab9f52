# Scan chains by location, after the first global placement

set block [ord::get_db_block]

# Chains of each clock, by scan_in index
set chain_clocks {
  clk_core {0 1 2 3 4 5 6 7}
  clk_pix {8}
  clk_cfg {9}
}
set strip_height 50.0

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return {}
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set inversions 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName] has an open clock pin"
    }
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      if {$inversions % 2} {
        error "[[$iterm getInst] getName] is clocked on the falling edge"
      }
      return [$driver getName]
    }
    if {$kind ne "cell"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_buf_* { set iterm [$inst findITerm A] }
      sg13g2_inv_* {
        set iterm [$inst findITerm A]
        incr inversions
      }
      sg13g2_*lgcp_* { set iterm [$inst findITerm CLK] }
      default { error "clock of net [$net getName] passes $master ([$inst getName])" }
    }
  }
}

# Data source behind a pin, through buffers and inverters
proc data_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    lassign [driver_of $net] kind driver
    if {$kind ne "cell"} {
      return [list $kind $driver]
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return [list cell $driver]
    }
    set iterm [$inst findITerm A]
  }
}

proc is_scan_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

# Scan flops and their clocks
set flops {}
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
    dict set clock_of $inst [clock_source [$inst findITerm CLK]]
  }
}

# First stages of synchronizers
# A first stage takes its data from another clock's flop or a tie cell and feeds only the D pin
# of its second stage. The chain goes straight from first to second stage, so the first stage's
# output never reaches another flop or a chain end.
set second_stage [dict create]
foreach inst $flops {
  lassign [data_source [$inst findITerm D]] kind source
  if {$kind ne "cell"} {
    continue
  }
  set source_inst [$source getInst]
  set source_master [[$source_inst getMaster] getName]
  if {[is_scan_flop $source_inst]} {
    if {[dict get $clock_of $source_inst] eq [dict get $clock_of $inst]} {
      continue
    }
  } elseif {![string match sg13g2_tie* $source_master]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set load_inst [$load getInst]
  if {[[$load getMTerm] getName] eq "D" && [is_scan_flop $load_inst]
      && [dict get $clock_of $load_inst] eq [dict get $clock_of $inst]} {
    dict set second_stage $inst $load_inst
  }
}
set first_stages [dict keys $second_stage]
puts "scan stitch: [llength $flops] flops, [llength $first_stages] synchronizer first stages"

# Items in serpentine order
# An item is a flop, or a first stage with its second stage. Strips are taken from south to
# north, west to east in even strips and east to west in odd ones.
set second_stages [dict values $second_stage]
set items [dict create]
foreach inst $flops {
  if {$inst in $second_stages} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set strip [expr {int($y / $strip_height)}]
  set key [expr {$strip % 2 ? -$x : $x}]
  set members [list $inst]
  if {[dict exists $second_stage $inst]} {
    lappend members [dict get $second_stage $inst]
  }
  dict lappend items [dict get $clock_of $inst] [list $strip $key $members]
}

proc connect_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Whether a net reaches a port of the block, through buffers and inverters
proc reaches_port {net} {
  set pending [list $net]
  while {$pending ne ""} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getBTermCount] > 0} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

proc port_of {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

# Removes tie cells and buffers that drive nothing any more
proc sweep_dead_drivers {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(tie|buf_)} [[$inst getMaster] getName]]} {
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          if {[$net getBTermCount] > 0 || [llength [$net getITerms]] > 1} {
            set used 1
          }
        }
      }
      if {!$used} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[$iterm isOutputSignal] && $net ne "NULL"} {
            odb::dbNet_destroy $net
          }
        }
        odb::dbInst_destroy $inst
        set removed 1
      }
    }
  }
}

# Stitching
set report [open $output_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s %12s  %s" chain clock flops "length (um)" "last flop"]
foreach {clock chains} $chain_clocks {
  if {![dict exists $items $clock]} {
    error "no scan flop on $clock"
  }
  set ordered [lsort -real -index 1 [dict get $items $clock]]
  set ordered [lsort -integer -index 0 $ordered]
  set total 0
  foreach item $ordered {
    incr total [llength [lindex $item 2]]
  }

  # Balanced cuts; an item is never split
  set members {}
  foreach item $ordered {
    lappend members [lindex $item 2]
  }
  set chain_count [llength $chains]
  set position 0
  set taken 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set target [expr {round(double($total) * ($index + 1) / $chain_count)}]
    set chain_flops {}
    while {$position < [llength $members] && ($taken < $target || $chain_flops eq "")} {
      set group [lindex $members $position]
      lappend chain_flops {*}$group
      incr taken [llength $group]
      incr position
    }

    # A chain's last flop gives scan_out a net of its own, so a flop that drives a port of the
    # block moves back in the chain and the latest plain flop before it closes the chain.
    set last [lindex $chain_flops end]
    if {[reaches_port [[$last findITerm Q] getNet]]} {
      for {set spot [expr {[llength $chain_flops] - 2}]} {$spot >= 0} {incr spot -1} {
        set candidate [lindex $chain_flops $spot]
        if {![reaches_port [[$candidate findITerm Q] getNet]] && $candidate ni $first_stages
            && $candidate ni $second_stages} {
          break
        }
      }
      if {$spot < 0} {
        error "chain $chain has no flop to end on that drives no port"
      }
      set chain_flops [concat [lreplace $chain_flops $spot $spot] [list $candidate]]
      puts "scan stitch: chain $chain ends on [$candidate getName], not on [$last getName], which drives a port"
    }

    set bterm [port_of "scan_in\[$chain\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $bterm connect $net
    }
    set length 0.0
    set previous {}
    foreach inst $chain_flops {
      connect_pin [$inst findITerm SCD] $net
      set net [[$inst findITerm Q] getNet]
      if {$previous ne ""} {
        set here [$inst getLocation]
        set there [$previous getLocation]
        set length [expr {$length + (abs([lindex $here 0] - [lindex $there 0])
          + abs([lindex $here 1] - [lindex $there 1])) / 1000.0}]
      }
      set previous $inst
    }
    if {$previous in $first_stages} {
      error "chain $chain ends on the synchronizer stage [$previous getName]"
    }

    set out_bterm [port_of "scan_out\[$chain\]"]
    if {[$out_bterm getNet] ne "NULL"} {
      $out_bterm disconnect
    }
    $out_bterm connect $net
    puts $report [format "%-6d %-9s %6d %12.0f  %s" $chain $clock [llength $chain_flops] $length \
      [$previous getName]]
  }
  if {$position != [llength $members]} {
    error "[expr {[llength $members] - $position}] flops of $clock are on no chain"
  }
}
close $report
sweep_dead_drivers

# No flop keeps its scan input looped back
foreach inst $flops {
  if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
    error "flop [$inst getName] is on no chain"
  }
}
set report [open $output_dir/scan_chains.rpt]
puts [read $report]
close $report
