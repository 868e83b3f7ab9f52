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

# Free sites of a given width nearest a point, as {row x}
# free holds the clear stretches of each row by row index; rows that it leaves out are not searched.
proc nearest_sites {name width target_x target_y free} {
  global row_x row_y row_height site_width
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
  return $best
}

proc place_new {name master_name target_x target_y free} {
  set width [[master $master_name] getWidth]
  lassign [nearest_sites $name $width $target_x $target_y $free] row x
  return [place_at $name $master_name $row $x]
}

# A new cell on given sites of a row
# The fillers under the cell are taken out, and what is left of them is filled again, so that no
# other cell moves.
proc place_at {name master_name row x {orient ""}} {
  global block runs clean row_y row_orient removed_fills
  set cell [master $master_name]
  set width [$cell getWidth]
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
  if {$orient eq ""} {
    set orient [lindex $row_orient $row]
  }
  $inst setOrient $orient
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

# Places under each input's own wire where its diode takes a via from it, best first
set diode_places [dict create]
set file [open $::env(ECO1_DIODE_PLACES)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  dict lappend diode_places [lindex $line 0] [lrange $line 1 end]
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
# Every signal input, clocks, resets and test pins included, gets the kit's diode under its own
# wire, joined by a via or a short stack of vias drawn onto that wire, so that the net keeps every
# wire and via of release 1.0 and the router never touches it. A chip wire of any length on the
# pin's net is then discharged through the diode. The port buffers stay as they are: each input
# pin already sees one gate, or two on scan_en.
proc on_fillers {row x width} {
  global runs
  foreach run $runs($row) {
    if {[lindex $run 0] <= $x && [lindex $run 1] >= $x + $width} {
      return 1
    }
  }
  return 0
}

set orients {N R0 FS MX FN MY S R180}
set diode_width [[master sg13g2_antennanp] getWidth]
set tech [$db getTech]
proc via {name} {
  set found [[[ord::get_db] getTech] findVia $name]
  if {$found eq "NULL"} {
    error "no via $name in the technology"
  }
  return $found
}

# Each segment and each via stack is a path of its own, as the router writes them
proc path {layer x y} {
  upvar encoder encoder tech tech
  $encoder newPath [$tech findLayer $layer] ROUTED
  $encoder addPoint $x $y
}
# The jog's end: Via1 onto the pin, with a patch where the jog is too short for Metal2's area
proc pin_via {x y from} {
  upvar encoder encoder tech tech
  $encoder newPath [$tech findLayer Metal2] ROUTED
  $encoder addPoint $x $y
  if {abs($y - $from) < 510} {
    set middle [expr {(($from + $y) / 20 * 10) - $y}]
    $encoder addRect -105 [expr {$middle - 400}] 105 [expr {$middle + 400}]
  }
  $encoder addTechVia [via Via1_YY]
}

# The branch: a path from the wire down to the diode's pin, appended to the net's own wire.
# Patches bring a via stack's landings on Metal3 and Metal2 to the layers' minimum area.
proc draw_branch {net kind via_x via_y wire_y} {
  global block tech
  set temp [odb::dbNet_create $block eco1_branch]
  set wire [odb::dbWire_create $temp]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  switch $kind {
    m2 {
      $encoder newPath [$tech findLayer Metal2] ROUTED
      $encoder addPoint $via_x $via_y
      $encoder addTechVia [via Via1_YY]
    }
    m3 {
      $encoder newPath [$tech findLayer Metal3] ROUTED
      $encoder addPoint $via_x $via_y
      $encoder addTechVia [via Via2_YX]
      $encoder addRect -105 -400 105 400
      $encoder addTechVia [via Via1_YY]
    }
    m4 {
      $encoder newPath [$tech findLayer Metal4] ROUTED
      $encoder addPoint $via_x $via_y
      $encoder addTechVia [via Via3_XY]
      $encoder addRect -400 -105 400 105
      $encoder addTechVia [via Via2_YX]
      $encoder addRect -105 -400 105 400
      $encoder addTechVia [via Via1_YY]
    }
    m3j {
      # A Metal2 jog from the Metal3 wire down to the pin
      path Metal3 $via_x $wire_y
      $encoder addTechVia [via Via2_YX]
      path Metal2 $via_x $wire_y
      $encoder addPoint $via_x $via_y
      pin_via $via_x $via_y $wire_y
    }
    m3x {
      # The Metal3 wire goes on past its end, then a Metal2 jog
      lassign [split $wire_y /] start_x track
      path Metal3 $start_x $track
      $encoder addPoint $via_x $track
      path Metal3 $via_x $track
      $encoder addTechVia [via Via2_YX]
      if {$via_y != $track} {
        path Metal2 $via_x $track
        $encoder addPoint $via_x $via_y
      }
      pin_via $via_x $via_y $track
    }
    m2j - m4j {
      # A Metal3 jog from the upright wire, whose x stands in wire_y
      if {$kind eq "m2j"} {
        path Metal2 $wire_y $via_y
        $encoder addTechVia [via Via2_YX]
      } else {
        path Metal4 $wire_y $via_y
        $encoder addTechVia [via Via3_XY]
      }
      path Metal3 $wire_y $via_y
      $encoder addPoint $via_x $via_y
      path Metal3 $via_x $via_y
      if {abs($via_x - $wire_y) < 600} {
        set middle [expr {(($wire_y + $via_x) / 20 * 10) - $via_x}]
        $encoder addRect [expr {$middle - 400}] -105 [expr {$middle + 400}] 105
      }
      $encoder addTechVia [via Via2_YX]
      $encoder addRect -105 -400 105 400
      $encoder addTechVia [via Via1_YY]
    }
    default {
      error "unknown branch $kind"
    }
  }
  $encoder end
  set own [$net getWire]
  if {$own eq "NULL"} {
    error "[$net getName] has no wire to join its diode to"
  }
  $own append $wire
  odb::dbNet_destroy $temp
}

set diode_count 0
set branch_kinds [dict create]
set input_nets [dict create]
set diodes [open $output_dir/diodes.txt w]
puts $diodes [format "%-16s %-28s %9s %9s %9s %s" port diode x_um y_um reach_um branch]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set port [$bterm getName]
  set name pin_diode_[string map {[ _ ] {}} $port]
  if {![dict exists $diode_places [$net getName]]} {
    error "no place under the wire of $port takes its diode"
  }
  set placed 0
  foreach place [dict get $diode_places [$net getName]] {
    lassign $place kind y cell_x orient via_x via_y wire_y reach
    set row [dict get $row_index $y]
    if {![on_fillers $row $cell_x $diode_width]} {
      continue
    }
    set inst [place_at $name sg13g2_antennanp $row $cell_x [dict get $orients $orient]]
    set placed 1
    break
  }
  if {!$placed} {
    error "every place under the wire of $port is taken by a cell of release 1.0"
  }

  # The clock nets keep the dont_touch of release 1.0 once the diode is on
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  connect $inst A $net
  draw_branch $net $kind $via_x $via_y $wire_y
  dict set input_nets [$net getName] 1
  $net setDoNotTouch $kept
  incr diode_count
  dict incr branch_kinds $kind
  set place [$inst getBBox]
  puts $diodes [format "%-16s %-28s %9.2f %9.2f %9s %s" $port $name [um [$place xMin]] [um [$place yMin]] $reach $kind]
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
# Cells that share a tie cell: 8, 7 and 5 inputs
set kit_groups {{inv0 inv1 nand2 nor2 and2} {or2 xor2 mux2} {flop}}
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
set spare_count 0
set tie_count 0

# One cluster of kits about a target, as {x y} of its cells' centre
proc place_cluster {number target_x target_y kits} {
  global block kit kit_groups spares spare_count tie_count touched
  set sum_x 0
  set sum_y 0
  set placed 0
  for {set kit_number 0} {$kit_number < $kits} {incr kit_number} {
    set prefix spare_c${number}_k$kit_number

    # Each group abuts its tie cell in one stretch of free sites, the tie in the middle, so that
    # a tie net stays a few microns long on the lowest layers. Long tie nets on Metal3 to Metal5
    # ran beside the port buffers' nets and moved the block's port timing.
    set tie_number 0
    foreach group $kit_groups {
      set members {}
      foreach kind $group {
        lappend members $kind [dict get $kit $kind]
      }
      set half [expr {[llength $members] / 4 * 2}]
      set members [concat [lrange $members 0 [expr {$half - 1}]] [list tie$tie_number sg13g2_tielo] \
        [lrange $members $half end]]
      set width 0
      foreach {kind cell} $members {
        incr width [[master $cell] getWidth]
      }
      lassign [nearest_sites ${prefix}_group$tie_number $width $target_x $target_y [all_rows]] row x
      set inputs {}
      set tie {}
      foreach {kind cell} $members {
        set inst [place_at ${prefix}_$kind $cell $row $x]
        incr x [[master $cell] getWidth]
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr placed
        puts $spares [format "%-8s %-28s %-18s %9.2f %9.2f" c$number [$inst getName] $cell [um [$box xMin]] [um [$box yMin]]]
        if {$cell eq "sg13g2_tielo"} {
          set tie $inst
          incr tie_count
          continue
        }
        incr spare_count
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
      }

      # Inputs tied low, eight at most to a tie cell for the fanout limit
      # The flop's clock, data, scan and reset pins are tied too, so that it draws no clock power
      # and holds 0.
      if {[llength $inputs] > 8} {
        error "group $group of $prefix has [llength $inputs] inputs for one tie cell"
      }
      set net [odb::dbNet_create $block ${prefix}_low$tie_number]
      connect $tie L_LO $net
      foreach iterm $inputs {
        $iterm connect $net
      }
      lappend touched $net
      incr tie_number
    }
  }
  return [list [expr {$sum_x / $placed}] [expr {$sum_y / $placed}]]
}

set number 0
set centres {}
foreach cluster [lsort -integer -index 1 [lsort -integer -index 0 $clusters]] {
  lassign $cluster target_x target_y kits
  lappend centres [list {*}[place_cluster $number $target_x $target_y $kits] $kits]
  incr number
}

# Clusters for flops still too far from where the clusters' cells went
# A group goes into the nearest stretch wide enough for it, so a cluster's cells can lie off its
# target, and the reach is judged again from their centres.
set added 0
while {1} {
  lassign [farthest_flop $flops $centres] worst where
  if {$worst <= $reach_limit} {
    break
  }
  if {[incr added] > 20} {
    error "20 clusters added for the reach and the flop at $where still [um $worst] um from one"
  }
  lappend centres [list {*}[place_cluster $number {*}$where 1] 1]
  incr number
}
set clusters $centres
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

# Tie nets routed, every net of release 1.0 held as it is
# The router treats special nets as fixed metal, so each net of 1.0 is special while it runs and
# keeps every wire and via; the tie nets route round them on Metal1 to Metal3.
global_route -end_incremental
set held {}
foreach net [$block getNets] {
  if {[dict exists $wires_before [$net getName]] && ![$net isSpecial]} {
    $net setSpecial
    lappend held $net
  }
}
detailed_route -output_drc $output_dir/drc.rpt -verbose 1 -bottom_routing_layer Metal1 -top_routing_layer Metal3
foreach net $held {
  $net clearSpecial
}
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
  if {[dict exists $input_nets $name]} {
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
puts $report "tie nets [llength $touched], input nets with a diode branch [dict size $input_nets] (by kind: $branch_kinds), other nets with changed wires [llength $rerouted]"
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
