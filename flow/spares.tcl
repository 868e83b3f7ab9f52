# Pin diodes and spare cells on the placed design, ahead of the clock tree

source flow/setup.tcl

set block [ord::get_db_block]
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

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# A new cell at a point inside the core, legalized with the rest at the end
set core [$block getCoreArea]
set new_cells {}
proc new_cell {name master_name x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cell [master $master_name]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$cell getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$cell getHeight]))}]
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

# Standard cells before anything is added
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
  }
}

# Antenna diodes at the input pins
# Every signal input, clocks, resets and test pins included, gets the kit's diode next to its
# pin, so that a chip wire of any length on the pin's net is discharged through it. The input's
# wire then reaches the diode before any gate, on the lowest layers.
set diodes [open $output_dir/diodes.txt w]
puts $diodes [format "%-16s %-28s %9s %9s %9s" port diode x_um y_um reach_um]
set diode_count 0
set diode_cells {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set name pin_diode_[string map {[ _ ] {}} [$bterm getName]]
  set inst [new_cell $name sg13g2_antennanp $pin_x $pin_y]
  connect $inst A $net
  lappend diode_cells [list [$bterm getName] $inst $pin_x $pin_y]
  incr diode_count
}

# Spare cells
# The standard cells are counted in tiles of 200 um. Each tile that holds logic gets one cluster
# at its cells' centre of mass, of as many kits as its share of the logic asks for, so that 1.5%
# of the cells are spares. One kit is two inverters, one each of NAND2, NOR2, AND2, OR2, XOR2 and
# MUX2, and the scan flop with reset that the design uses. Clusters are added where a flop is
# still more than 240 um from one.
set kit {
  inv0 sg13g2_inv_2 inv1 sg13g2_inv_2 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 and2 sg13g2_and2_1
  or2 sg13g2_or2_1 xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1 flop sg13g2_sdfrbpq_1
}
set spare_share 0.015
set tile [expr {200 * $dbu}]
set reach_limit [expr {240 * $dbu}]
set tiles [dict create]
set flops {}
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell getType] ne "CORE" || [string match pin_diode_* [$inst getName]]} {
    continue
  }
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

set spare_cells {}
set number 0
set spare_count 0
set tie_count 0
set tie_nets {}
foreach cluster [lsort -integer -index 1 [lsort -integer -index 0 $clusters]] {
  lassign $cluster target_x target_y kits
  for {set kit_number 0} {$kit_number < $kits} {incr kit_number} {
    set prefix spare_c${number}_k$kit_number
    set inputs {}
    foreach {kind cell} $kit {
      set inst [new_cell ${prefix}_$kind $cell $target_x $target_y]
      lappend spare_cells [list c$number $inst]
      incr spare_count
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }

    # Inputs tied low, eight to a tie cell for the fanout limit
    # The flop's clock, data, scan and reset pins are tied too, so that it draws no clock power
    # and holds 0.
    set tie_number 0
    for {set first 0} {$first < [llength $inputs]} {incr first 8} {
      set tie [new_cell ${prefix}_tie$tie_number sg13g2_tielo $target_x $target_y]
      lappend spare_cells [list c$number $tie]
      incr tie_count
      set net [odb::dbNet_create $block ${prefix}_low$tie_number]
      connect $tie L_LO $net
      foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
        $iterm connect $net
      }
      lappend tie_nets $net
      incr tie_number
    }
  }
  incr number
}
global_connect

# Legal places for the new cells
# The cells placed before keep their places where they can. The new ones are kept from repair
# and fixed in place, so that the lists below stay true of the final layout.
detailed_placement
check_placement -verbose
foreach inst $new_cells {
  $inst setDoNotTouch 1
  $inst setPlacementStatus FIRM
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Lists
set reach_worst 0
foreach entry $diode_cells {
  lassign $entry port inst pin_x pin_y
  set place [$inst getBBox]
  set reach [expr {abs(([$place xMin] + [$place xMax]) / 2 - $pin_x) + abs(([$place yMin] + [$place yMax]) / 2 - $pin_y)}]
  set reach_worst [expr {max($reach_worst, $reach)}]
  puts $diodes [format "%-16s %-28s %9.2f %9.2f %9.2f" $port [$inst getName] [um [$place xMin]] [um [$place yMin]] [um $reach]]
}
close $diodes

set spares [open $output_dir/spares.txt w]
puts $spares [format "%-8s %-28s %-18s %9s %9s" cluster instance cell x_um y_um]
foreach entry $spare_cells {
  lassign $entry cluster inst
  set box [$inst getBBox]
  puts $spares [format "%-8s %-28s %-18s %9.2f %9.2f" $cluster [$inst getName] [[$inst getMaster] getName] \
    [um [$box xMin]] [um [$box yMin]]]
}
close $spares

puts [format "pin diodes: %d, farthest %.1f um from its pin" $diode_count [um $reach_worst]]
puts [format "spares: %d cells (%.2f%% of %d standard cells) and %d tie cells in %d clusters, farthest flop %.1f um from a cluster" \
  $spare_count [expr {100.0 * $spare_count / $cells}] $cells $tie_count $number [um $worst]]

write_stage $design_top
write_verilog $output_dir/$design_top.v
