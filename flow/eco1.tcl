# ECO 1 on the final database of release 1.0: antenna diodes at the input pins and spare cells

source flow/setup.tcl
source $::env(TOOL_SETTINGS)
source flow/reports.tcl
source flow/eco_procs.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $found
}

# Start state
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set clocks_before [clock_cells]
set wires_before [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set wires_before [$net getName] [$wire getLength]
  }
}

# Free sites
# Only plain filler cells give way, so that every decap cell of release 1.0 stays. Each row keeps
# its runs of abutting fillers as {x0 x1 {names}}, in database units.
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set fill_sizes {}
foreach sites {8 4 2 1} {
  lappend fill_sizes $sites [master sg13g2_fill_$sites]
}
set row_x {}
set row_y {}
set row_orient {}
foreach row $rows {
  lappend row_x [lindex [$row getOrigin] 0]
  lappend row_y [lindex [$row getOrigin] 1]
  lappend row_orient [$row getOrient]
}
set row_index [dict create]
set index 0
foreach y $row_y {
  dict set row_index $y $index
  incr index
}

set pieces [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend pieces [dict get $row_index [$box yMin]] [list [$box xMin] [$box xMax] [$inst getName]]
}
array set runs {}
for {set index 0} {$index < [llength $rows]} {incr index} {
  set runs($index) {}
  if {![dict exists $pieces $index]} {
    continue
  }
  set current {}
  foreach piece [lsort -integer -index 0 [dict get $pieces $index]] {
    lassign $piece x0 x1 name
    if {$current ne "" && [lindex $current 1] == $x0} {
      lset current 1 $x1
      lset current 2 [concat [lindex $current 2] [list $name]]
    } else {
      if {$current ne ""} {
        lappend runs($index) $current
      }
      set current [list $x0 $x1 [list $name]]
    }
  }
  if {$current ne ""} {
    lappend runs($index) $current
  }
}
unset pieces

# Free sites clear of signal metal
# A new cell goes only where no wire or via of another net lies on Metal1 or Metal2 over its
# sites, as the keep-out file lists them, so that the router has no reason to move a wire of
# release 1.0 for it.
set blocked [dict create]
set file [open $::env(ECO1_KEEPOUT)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set values [lassign $line y]
  dict set blocked $y $values
}
close $file
# Fillers for a gap of free sites, widest first
set new_fills 0
proc fill_gap {row x0 x1} {
  global block fill_sizes site_width row_y row_orient new_fills
  set names {}
  set x $x0
  while {$x < $x1} {
    set left [expr {($x1 - $x) / $site_width}]
    foreach {sites fill} $fill_sizes {
      if {$sites <= $left} {
        break
      }
    }
    set name eco1_fill_$new_fills
    incr new_fills
    set inst [odb::dbInst_create $block $fill $name]
    $inst setOrient [lindex $row_orient $row]
    $inst setLocation $x [lindex $row_y $row]
    $inst setPlacementStatus PLACED
    lappend names $name
    set x [expr {$x + $sites * $site_width}]
  }
  return $names
}

# A new cell in the free sites nearest a point
# The fillers under the cell are taken out, and what is left of them is filled again, so that no
# other cell moves.
set removed_fills {}
set new_cells {}
# Intervals of a sorted list less one stretch
proc subtract {intervals x end} {
  set result {}
  foreach interval $intervals {
    lassign $interval low high
    if {$high <= $x || $low >= $end} {
      lappend result $interval
      continue
    }
    if {$low < $x} {
      lappend result [list $low $x]
    }
    if {$high > $end} {
      lappend result [list $end $high]
    }
  }
  return $result
}

# Filler runs of a row less the stretches that metal covers
proc clear_of {row covers} {
  global runs
  set free {}
  foreach run $runs($row) {
    lassign $run x0 x1
    set x $x0
    foreach {low high} $covers {
      if {$high <= $x} {
        continue
      }
      if {$low >= $x1} {
        break
      }
      if {$low > $x} {
        lappend free [list $x $low]
      }
      set x [expr {max($x, $high)}]
    }
    if {$x < $x1} {
      lappend free [list $x $x1]
    }
  }
  return $free
}

# A new cell in the free sites nearest a point
# The fillers under the cell are taken out, and what is left of them is filled again, so that no
# other cell moves. free holds the clear stretches of each row by row index; rows that it leaves
# out are not searched.
proc place_new {name master_name target_x target_y free} {
  global block runs clean row_x row_y row_orient row_height site_width removed_fills
  set cell [master $master_name]
  set width [$cell getWidth]
  set order {}
  dict for {row stretches} $free {
    lappend order [list [expr {abs([lindex $row_y $row] + $row_height / 2 - $target_y)}] $row]
  }
  set best {}
  set best_cost inf
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry dy row
    if {$dy >= $best_cost} {
      break
    }
    set origin [lindex $row_x $row]
    foreach stretch [dict get $free $row] {
      lassign $stretch c0 c1
      set low [expr {$origin + (($c0 - $origin + $site_width - 1) / $site_width) * $site_width}]
      set high [expr {$origin + (($c1 - $width - $origin) / $site_width) * $site_width}]
      if {$high < $low} {
        continue
      }
      set x [expr {min(max($target_x - $width / 2, $low), $high)}]
      set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
      set x [expr {max($x, $low)}]
      set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $row $x]
      }
    }
  }
  if {$best eq ""} {
    error "no free sites for $name"
  }
  lassign $best row x
  set end [expr {$x + $width}]
  set clean($row) [subtract $clean($row) $x $end]
  set position -1
  set index 0
  foreach run $runs($row) {
    if {[lindex $run 0] <= $x && [lindex $run 1] >= $end} {
      set position $index
      break
    }
    incr index
  }
  if {$position < 0} {
    error "no run of fillers under $name at $x"
  }
  lassign [lindex $runs($row) $position] x0 x1 names
  set left {}
  set right {}
  set left_gap {}
  set right_gap {}
  foreach fill_name $names {
    set fill [$block findInst $fill_name]
    set box [$fill getBBox]
    set fx0 [$box xMin]
    set fx1 [$box xMax]
    if {$fx1 <= $x} {
      lappend left $fill_name
    } elseif {$fx0 >= $end} {
      lappend right $fill_name
    } else {
      if {$fx0 < $x} {
        set left_gap [list $fx0 $x]
      }
      if {$fx1 > $end} {
        set right_gap [list $end $fx1]
      }
      if {![string match eco1_fill_* $fill_name]} {
        lappend removed_fills $fill_name
      }
      odb::dbInst_destroy $fill
    }
  }
  if {$left_gap ne ""} {
    set left [concat $left [fill_gap $row {*}$left_gap]]
  }
  if {$right_gap ne ""} {
    set right [concat [fill_gap $row {*}$right_gap] $right]
  }
  set replacement {}
  if {$x > $x0} {
    lappend replacement [list $x0 $x $left]
  }
  if {$end < $x1} {
    lappend replacement [list $end $x1 $right]
  }
  set runs($row) [lreplace $runs($row) $position $position {*}$replacement]

  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient [lindex $row_orient $row]
  $inst setLocation $x [lindex $row_y $row]
  $inst setPlacementStatus FIRM
  lappend ::new_cells $inst
  return $inst
}

# Clear stretches of every row, for the spares
proc all_rows {} {
  global clean
  set free [dict create]
  foreach row [array names clean] {
    dict set free $row $clean($row)
  }
  return $free
}

array set clean {}
for {set index 0} {$index < [llength $rows]} {incr index} {
  set y [lindex $row_y $index]
  if {![dict exists $blocked $y]} {
    error "the keep-out file has no row at y = $y"
  }
  set clean($index) [clear_of $index [dict get $blocked $y]]
}

# Each input pin's nearby rows, clear of every net's metal but its own
set near_pins [dict create]
set file [open $::env(ECO1_PIN_KEEPOUT)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set values [lassign $line net y]
  dict set near_pins $net $y $values
}
close $file

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# Routing of the touched nets begins from the released global routes
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
set touched {}

# Antenna diodes at the input pins
# Every signal input, clocks, resets and test pins included, gets the kit's diode in the free
# sites nearest its pin, so that a chip wire of any length on the pin's net is discharged
# through it. The port buffers stay as they are: each input pin already sees one gate, or two
# on scan_en.
set diode_count 0
set diodes [open $output_dir/diodes.txt w]
puts $diodes [format "%-16s %-28s %9s %9s %9s" port diode x_um y_um reach_um]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set port [$bterm getName]
  set name pin_diode_[string map {[ _ ] {}} $port]
  if {![dict exists $near_pins [$net getName]]} {
    error "the pin keep-out file has no rows near $port"
  }
  set free [dict create]
  dict for {y covers} [dict get $near_pins [$net getName]] {
    set row [dict get $row_index $y]
    dict set free $row [clear_of $row $covers]
  }
  set inst [place_new $name sg13g2_antennanp $pin_x $pin_y $free]

  # The clock nets keep the dont_touch of release 1.0 once the diode is on
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  connect $inst A $net
  $net setDoNotTouch $kept
  incr diode_count
  lappend touched $net
  set place [$inst getBBox]
  set reach [expr {abs(([$place xMin] + [$place xMax]) / 2 - $pin_x) + abs(([$place yMin] + [$place yMax]) / 2 - $pin_y)}]
  puts $diodes [format "%-16s %-28s %9.2f %9.2f %9.2f" $port $name [um [$place xMin]] [um [$place yMin]] [um $reach]]
}
close $diodes

# Spare cells
# The standard cells of release 1.0 are counted in tiles of 200 um. Each tile that holds logic
# gets one cluster at its cells' centre of mass, of as many kits as its share of the logic asks
# for, so that 1.5% of the cells are spares. One kit is two inverters, one each of NAND2, NOR2,
# AND2, OR2, XOR2 and MUX2, and a scan flop with reset as the design uses.
set kit {
  inv0 sg13g2_inv_2 inv1 sg13g2_inv_2 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 and2 sg13g2_and2_1
  or2 sg13g2_or2_1 xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1 flop sg13g2_sdfrbpq_1
}
set spare_share 0.015
set tile [expr {200 * $dbu}]
set reach_limit [expr {240 * $dbu}]
set cells 0
set tiles [dict create]
set flops {}
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell getType] ne "CORE" || [string match eco1_* [$inst getName]] || [string match pin_diode_* [$inst getName]]} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {$x / $tile}] [expr {$y / $tile}]]
  if {[dict exists $tiles $key]} {
    lassign [dict get $tiles $key] count sum_x sum_y
  } else {
    lassign {0 0 0} count sum_x sum_y
  }
  dict set tiles $key [list [expr {$count + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  if {[string match sg13g2_sdfrbpq_* [$cell getName]]} {
    lappend flops [list $x $y]
  }
}
set kit_size [expr {[llength $kit] / 2}]
set kits_wanted [expr {round($spare_share * $cells / $kit_size)}]
set clusters {}
dict for {key entry} $tiles {
  lassign $entry count sum_x sum_y
  if {$count < 20} {
    continue
  }
  set kits [expr {max(1, round(double($kits_wanted) * $count / $cells))}]
  lappend clusters [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $kits]
}

# Clusters for flops still too far from one
proc farthest_flop {flops clusters} {
  set worst -1
  set where {}
  foreach flop $flops {
    lassign $flop x y
    set nearest inf
    foreach cluster $clusters {
      set distance [expr {abs([lindex $cluster 0] - $x) + abs([lindex $cluster 1] - $y)}]
      set nearest [expr {min($nearest, $distance)}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set where $flop
    }
  }
  list $worst $where
}
while {1} {
  lassign [farthest_flop $flops $clusters] worst where
  if {$worst <= $reach_limit} {
    break
  }
  lappend clusters [list {*}$where 1]
}

set spares [open $output_dir/spares.txt w]
puts $spares [format "%-8s %-28s %-18s %9s %9s" cluster instance cell x_um y_um]
set number 0
set spare_count 0
set tie_count 0
foreach cluster [lsort -integer -index 1 [lsort -integer -index 0 $clusters]] {
  lassign $cluster target_x target_y kits
  for {set kit_number 0} {$kit_number < $kits} {incr kit_number} {
    set prefix spare_c${number}_k$kit_number
    set inputs {}
    foreach {kind cell} $kit {
      set inst [place_new ${prefix}_$kind $cell $target_x $target_y [all_rows]]
      incr spare_count
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      set box [$inst getBBox]
      puts $spares [format "%-8s %-28s %-18s %9.2f %9.2f" c$number [$inst getName] $cell [um [$box xMin]] [um [$box yMin]]]
    }

    # Inputs tied low, eight to a tie cell for the fanout limit
    # The flop's clock, data, scan and reset pins are tied too, so that it draws no clock power
    # and holds 0.
    set tie_number 0
    for {set first 0} {$first < [llength $inputs]} {incr first 8} {
      set tie [place_new ${prefix}_tie$tie_number sg13g2_tielo $target_x $target_y [all_rows]]
      incr tie_count
      set net [odb::dbNet_create $block ${prefix}_low$tie_number]
      connect $tie L_LO $net
      foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
        $iterm connect $net
      }
      lappend touched $net
      set box [$tie getBBox]
      puts $spares [format "%-8s %-28s %-18s %9.2f %9.2f" c$number [$tie getName] sg13g2_tielo [um [$box xMin]] [um [$box yMin]]]
      incr tie_number
    }
  }
  incr number
}
close $spares
global_connect

# New cells and their nets kept from repair
foreach inst $new_cells {
  $inst setDoNotTouch 1
}
foreach net $touched {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Touched nets routed again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $output_dir/drc.rpt -verbose 1
check_placement -verbose

# Changes against release 1.0
set moved {}
set removed {}
dict for {name place} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
  } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    lappend moved $name
  }
}
set taken [dict create]
foreach name $removed_fills {
  dict set taken $name 1
}
set removed_other {}
foreach name $removed {
  if {![dict exists $taken $name]} {
    lappend removed_other $name
  }
}
set touched_names [dict create]
foreach net $touched {
  dict set touched_names [$net getName] 1
}
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $touched_names $name] || ![dict exists $wires_before $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || [$wire getLength] != [dict get $wires_before $name]} {
    lappend rerouted $name
  }
}
set clocks_after [clock_cells]
set clock_changes {}
dict for {name place} $clocks_before {
  if {![dict exists $clocks_after $name] || [dict get $clocks_after $name] ne $place} {
    lappend clock_changes $name
  }
}
if {![file exists $output_dir/drc.rpt]} {
  error "the detailed router wrote no marker report"
}
set file [open $output_dir/drc.rpt]
set violations [regexp -all -line {^\s*srcs:} [read $file]]
close $file
set antennas [check_antennas -report_file $output_dir/antenna.rpt]

set report [open $output_dir/changes.rpt w]
puts $report "standard cells of release 1.0 $cells"
puts $report "pin diodes $diode_count"
puts $report "spare cells $spare_count in [llength $clusters] clusters ([format %.2f [expr {100.0 * $spare_count / $cells}]]% of the standard cells), tie cells $tie_count"
puts $report "fillers taken out [llength $removed_fills], fillers added $new_fills"
puts $report "start cells moved [llength $moved], removed other than fillers [llength $removed_other]"
puts $report "nets touched [llength $touched], other nets with changed wires [llength $rerouted]"
puts $report "clock cells [dict size $clocks_before], changed [llength $clock_changes]"
puts $report "router violations $violations, antenna violations $antennas"
foreach name [lrange $rerouted 0 49] {
  puts $report "rerouted $name"
}
close $report
set file [open $output_dir/changes.rpt]
puts [read $file]
close $file

if {[llength $moved] > 0 || [llength $removed_other] > 0} {
  error "the ECO moved [llength $moved] and removed [llength $removed_other] cells of release 1.0: [lrange [concat $moved $removed_other] 0 9]"
}
if {[llength $clock_changes] > 0} {
  error "the ECO changed clock cells: [lrange $clock_changes 0 9]"
}
if {$violations > 0 || $antennas > 0} {
  error "the ECO leaves $violations router and $antennas antenna violations"
}

write_stage $design_top
