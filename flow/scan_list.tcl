# Scan chain list of the final database, for the tester

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set list_file $::env(SCAN_LIST_FILE)
set design_top $::env(DESIGN_TOP)
file delete -force $list_file

set problems {}
proc problem {text} {
  lappend ::problems $text
  puts "scan list: $text"
}

proc is_scan_flop {master} {
  string match sg13g2_sdf* $master
}

# Level-sensitive latches of the kit, which the chains may hold as lockups
proc is_latch {master} {
  regexp {^sg13g2_dl[hl]r?q?_\d+$} $master
}

# Names as the netlist writes them, without the escapes of the database
proc plain {name} {
  string map {\\[ [ \\] ]} $name
}

proc netlist_name {inst} {
  plain [$inst getName]
}

# Stitch report
# Only the chain, its clock and its flop count are taken from it.
set stitched [dict create]
set file [open $::env(STITCH_REPORT)]
set lines [split [read $file] \n]
close $file
if {[lrange [lindex $lines 0] 0 2] ne {chain clock flops}} {
  error "$::env(STITCH_REPORT) has no chain table"
}
foreach line [lrange $lines 1 end] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s} $line -> chain clock flops]} {
    error "$::env(STITCH_REPORT): unparsed line: $line"
  }
  dict set stitched $chain [list $clock $flops]
}
if {[dict size $stitched] == 0} {
  error "$::env(STITCH_REPORT) lists no chain"
}

# Shift clocks of the shift constraints
set shift_periods [dict create]
set file [open $::env(SHIFT_SDC)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)} $line -> clock period]} {
    dict set shift_periods $clock $period
  }
}
close $file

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

# Port behind a pin, back through buffers, delay cells, inverters and clock gates
# The answer is {port name inversions} or {cell name inversions}, kept per net.
set sources [dict create]
proc source_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return [list open [netlist_name [$iterm getInst]] 0]
  }
  if {[dict exists $::sources $net]} {
    return [dict get $::sources $net]
  }
  lassign [driver_of $net] kind driver
  if {$kind eq "port"} {
    set answer [list port [$driver getName] 0]
  } elseif {$kind eq ""} {
    set answer [list undriven [plain [$net getName]] 0]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
      set answer [source_of [$inst findITerm A]]
    } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
      lassign [source_of [$inst findITerm A]] kind name inversions
      set answer [list $kind $name [expr {$inversions + 1}]]
    } elseif {[regexp {^sg13g2_\w*lgcp_\d+$} $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      set answer [source_of [$inst findITerm CLK]]
    } else {
      set answer [list cell [netlist_name $inst] 0]
    }
  }
  dict set ::sources $net $answer
  return $answer
}

# Clock gate behind a clock pin, through buffers, delay cells and inverters, or none
set gate_of [dict create]
proc gate_behind {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {[dict exists $::gate_of $net]} {
    return [dict get $::gate_of $net]
  }
  lassign [driver_of $net] kind driver
  set answer {}
  if {$kind eq "cell"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$} $master]} {
      set answer [gate_behind [$inst findITerm A]]
    } elseif {[regexp {^sg13g2_\w*lgcp_\d+$} $master]} {
      set answer $inst
    }
  }
  dict set ::gate_of $net $answer
  return $answer
}

# The RTL's own gates are the cells of its gate wrapper, and synthesis inferred the rest.
proc is_inferred_gate {inst} {
  expr {![string match *.u_cell [netlist_name $inst]]}
}

# Chain items that a net reaches through buffers, delay cells and inverters
# An item is a scan flop's SCD pin, a latch's D pin or a scan_out port, as {kind object inversion}.
proc scan_loads {net inversion} {
  set found {}
  set pending [list $net $inversion]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inversion]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend found [list port $bterm $inversion]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "A" && [regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
        lappend pending [[$inst findITerm X] getNet] $inversion
      } elseif {$pin eq "A" && [regexp {^sg13g2_inv_\d+$} $master]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {!$inversion}]
      } elseif {$pin eq "SCD" && [is_scan_flop $master]} {
        lappend found [list flop $inst $inversion]
      } elseif {$pin eq "D" && [is_latch $master]} {
        lappend found [list lockup $inst $inversion]
      }
    }
  }
  return $found
}

# Chains from scan_in to scan_out
set chain_of [dict create]
set chains [dict create]
set gated [dict create]
foreach chain [lsort -integer [dict keys $stitched]] {
  lassign [dict get $stitched $chain] stitched_clock stitched_flops
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    problem "chain $chain has no connected port scan_in\[$chain\]"
    continue
  }
  set net [$in_port getNet]
  set inversion 0
  set items {}
  set flop_count 0
  set out_inversion {}
  while {1} {
    set loads [scan_loads $net $inversion]
    if {[llength $loads] == 0} {
      problem "chain $chain breaks after $flop_count flops at net [plain [$net getName]]"
      break
    }
    if {[llength $loads] > 1} {
      set names {}
      foreach load $loads {
        lassign $load kind object
        lappend names [expr {$kind eq "port" ? [$object getName] : [netlist_name $object]}]
      }
      problem "chain $chain forks after $flop_count flops at net [plain [$net getName]] into [join $names {, }]"
      break
    }
    lassign [lindex $loads 0] kind object inversion
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        problem "chain $chain ends on [$object getName]"
      }
      set out_inversion $inversion
      break
    }
    if {[dict exists $chain_of $object]} {
      set other [dict get $chain_of $object]
      if {$other == $chain} {
        problem "chain $chain loops back to [netlist_name $object] after $flop_count flops"
      } else {
        problem "chain $chain runs into [netlist_name $object] of chain $other"
      }
      break
    }
    dict set chain_of $object $chain
    lappend items [list $kind $object $inversion]
    if {$kind eq "flop"} {
      incr flop_count
    }
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      problem "chain $chain stops at [netlist_name $object], whose Q is open"
      break
    }
  }

  # Clock, edge and shift enable of every flop
  # The clock is traced through any clock gates to its port, so a flop behind a gate of another
  # domain shows up as a second clock of the chain.
  set clocks [dict create]
  set gated_flops 0
  set inferred_flops 0
  foreach item $items {
    lassign $item kind inst
    if {$kind ne "flop"} {
      continue
    }
    set gate [gate_behind [$inst findITerm CLK]]
    if {$gate ne ""} {
      incr gated_flops
      incr inferred_flops [is_inferred_gate $gate]
    }
    lassign [source_of [$inst findITerm CLK]] source clock inversions
    if {$source ne "port"} {
      problem "chain $chain: [netlist_name $inst] is clocked from $source $clock"
      continue
    }
    set edge [expr {$inversions % 2 ? "falling" : "rising"}]
    dict incr clocks "$clock $edge"
    lassign [source_of [$inst findITerm SCE]] source enable inversions
    if {$source ne "port" || $enable ne "scan_en" || $inversions % 2} {
      problem "chain $chain: [netlist_name $inst] takes SCE from $source $enable"
    }
  }
  if {[dict size $clocks] != 1} {
    problem "chain $chain has clocks [dict keys $clocks]"
    set clock_edge {none none}
  } else {
    set clock_edge [lindex [dict keys $clocks] 0]
  }
  if {[lindex $clock_edge 0] ne $stitched_clock} {
    problem "chain $chain is on [lindex $clock_edge 0], stitched on $stitched_clock"
  }
  if {$flop_count != $stitched_flops} {
    problem "chain $chain has $flop_count flops, stitched with $stitched_flops"
  }
  if {![dict exists $shift_periods [lindex $clock_edge 0]]} {
    problem "chain $chain: the shift constraints give [lindex $clock_edge 0] no period"
  }
  dict set chains $chain [list $clock_edge $flop_count $out_inversion $items]
  dict set gated $chain [list $gated_flops $inferred_flops]
}

# Test enables of the clock gates
# Every gate, instantiated or inferred, must take SCE from scan_en as the flops do, or the flops
# behind it are not clocked in shift.
set gate_count 0
set inferred_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_\w*lgcp_\d+$} $master]} {
    continue
  }
  incr gate_count
  incr inferred_count [is_inferred_gate $inst]
  set test_enable [$inst findITerm SCE]
  if {$test_enable eq "NULL"} {
    problem "clock gate [netlist_name $inst] ($master) has no test enable"
    continue
  }
  lassign [source_of $test_enable] source enable inversions
  if {$source ne "port" || $enable ne "scan_en" || $inversions % 2} {
    problem "clock gate [netlist_name $inst] takes SCE from $source $enable"
  }
}

# Scan flops on no chain, and loops among them
# A spare flop, whose clock and scan enable a tie cell holds low, shifts nothing and is counted
# apart.
proc tied_low {iterm} {
  lassign [source_of $iterm] kind name
  if {$kind ne "cell"} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $name]
  expr {$inst ne "NULL" && [[$inst getMaster] getName] eq "sg13g2_tielo"}
}
set orphans [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop [[$inst getMaster] getName]] && ![dict exists $chain_of $inst]} {
    if {[tied_low [$inst findITerm SCE]] && [tied_low [$inst findITerm CLK]]} {
      incr spare_flops
      continue
    }
    dict set orphans $inst 1
  }
}
puts "spare scan flops, clock and scan enable tied low, on no chain: $spare_flops"

# Each orphan has at most one next flop, so a walk that comes back onto its own path has found
# a loop. A walk that meets an earlier walk stops there.
set state [dict create]
set in_loop [dict create]
foreach start [dict keys $orphans] {
  if {[dict exists $state $start]} {
    continue
  }
  set path {}
  set inst $start
  set next $start
  while {[dict exists $orphans $next] && ![dict exists $state $next]} {
    set inst $next
    dict set state $inst walking
    lappend path $inst
    set loads [scan_loads [[$inst findITerm Q] getNet] 0]
    if {[llength $loads] != 1 || [lindex $loads 0 0] ne "flop"} {
      break
    }
    set next [lindex $loads 0 1]
  }
  if {$next ne $inst && [dict exists $state $next] && [dict get $state $next] eq "walking"} {
    set inst $next
    set loop [lrange $path [lsearch -exact $path $inst] end]
    foreach member $loop {
      dict set in_loop $member 1
    }
    problem "[llength $loop] scan flops form a loop on no chain, such as [netlist_name $inst]"
  }
  foreach member $path {
    dict set state $member done
  }
}
set loose [expr {[dict size $orphans] - [dict size $in_loop]}]
if {$loose > 0} {
  foreach inst [dict keys $orphans] {
    if {![dict exists $in_loop $inst]} {
      problem "$loose scan flops are on no chain, such as [netlist_name $inst]"
      break
    }
  }
}

# Pins the tester holds, with their shift and capture values
# Resets stay high in both phases, because test_mode takes them straight to the flops' RESET_B,
# past the synchronizers, and a low reset would clear the chain.
set held_pins {
  scan_en 1 0
  test_mode 1 1
  rst_core_n 1 1
  rst_pix_n 1 1
  rst_cfg_n 1 1
}
foreach {pin shift capture} $held_pins {
  if {[$block findBTerm $pin] eq "NULL"} {
    problem "no port $pin to hold"
  }
}

if {[llength $problems] > 0} {
  puts "SCAN LIST FAIL: [llength $problems] problems, no list written"
  exit 1
}

# List
set total_flops 0
set total_lockups 0
set temporary $list_file.new
set out [open $temporary w]
puts $out "# Scan chains of $design_top, generated by flow/scan_list.tcl from the final database"
puts $out "# Instance names are those of the hand-off netlist $design_top.v."
puts $out "format dre_scan_chains 1"
puts $out "design $design_top"
puts $out "#            clock        period_ns"
foreach clock [lsort [dict keys $shift_periods]] {
  puts $out [format "shift_clock  %-12s %s" $clock [dict get $shift_periods $clock]]
}

puts $out "#     pin          shift  capture"
foreach {pin shift capture} $held_pins {
  puts $out [format "hold  %-12s %-6s %s" $pin $shift $capture]
}

puts $out "#      index  scan_in      scan_out      clock        edge     length  lockups  inverted"
dict for {chain record} $chains {
  lassign $record clock_edge flop_count out_inversion items
  lassign $clock_edge clock edge
  set lockups [expr {[llength $items] - $flop_count}]
  incr total_flops $flop_count
  incr total_lockups $lockups
  puts $out [format "chain  %-6d %-12s %-13s %-12s %-8s %-7d %-8d %d" $chain "scan_in\[$chain\]" \
    "scan_out\[$chain\]" $clock $edge $flop_count $lockups $out_inversion]
}

puts $out "#     chain  position  kind    inverted  cell                 instance"
dict for {chain record} $chains {
  set position 0
  foreach item [lindex $record 3] {
    lassign $item kind inst inversion
    incr position
    puts $out [format "cell  %-6d %-9d %-7s %-9d %-20s %s" $chain $position $kind $inversion \
      [[$inst getMaster] getName] [netlist_name $inst]]
  }
}
puts $out "end   $total_flops flops $total_lockups lockups"
close $out
file rename -force $temporary $list_file

puts [format "%-6s %-10s %-8s %8s %8s %9s %8s %9s" chain clock edge flops lockups inverted gated inferred]
dict for {chain record} $chains {
  lassign $record clock_edge flop_count out_inversion items
  puts [format "%-6d %-10s %-8s %8d %8d %9d %8d %9d" $chain {*}$clock_edge $flop_count \
    [expr {[llength $items] - $flop_count}] $out_inversion {*}[dict get $gated $chain]]
}
puts "clock gates checked: $gate_count ([expr {$gate_count - $inferred_count}] instantiated, $inferred_count inferred),\
  each with SCE from scan_en"
puts "scan list: $total_flops flops and $total_lockups lockups on [dict size $chains] chains, $list_file"
