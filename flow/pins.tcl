# Pins by interface, from the port table

set block [ord::get_db_block]

proc ports_matching {args} {
  set names {}
  foreach pattern $args {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  if {$names eq ""} {
    error "no port matches $args"
  }
  lsort -unique -dictionary $names
}

# Lays pins out along one edge, from a start point in steps along the edge
# The router takes the notch for an obstruction, so pins on the notch edge stand one spacing of
# their layer inside it. Pins on the outer edges reach the die's boundary.
proc place_pin_row {names layer edge start step} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set notch_gap [expr {[$tech_layer getSpacing] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set position $start
  foreach name $names {
    switch $edge {
      south {
        set location [list $position 0.36]
        set size {0.20 0.72}
      }
      west {
        set location [list 0.36 $position]
        set size {0.72 0.20}
      }
      notch {
        set location [list [expr {$::joint_x - $notch_gap - 0.36}] $position]
        set size {0.72 0.20}
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
  return $position
}

proc block_box {inst} {
  set box [$inst getBBox]
  list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]
}

# Pixels, south, in the gap of the lower line buffer pair
set lower_pair {}
foreach inst [block_instances RM_IHPSG13_2P_*] {
  if {[$inst getOrient] eq "MX"} {
    lappend lower_pair [block_box $inst]
  }
}
set lower_pair [lsort -real -index 0 $lower_pair]
set gap_west [lindex $lower_pair 0 2]
set gap_east [lindex $lower_pair 1 0]
set pixel_pins [concat [ports_matching rst_pix_n clk_pix] [ports_matching pix_*]]
set pixel_step 1.92
set pixel_start [snap_down [expr {($gap_west + $gap_east - $pixel_step * ([llength $pixel_pins] - 1)) / 2}] \
  $site_width]
place_pin_row $pixel_pins Metal2 south $pixel_start $pixel_step

# Results, notch edge, with the core clock and reset at the inner corner
place_pin_row [ports_matching clk_core rst_core_n] Metal3 notch [snap_up [expr {$joint_y + 6.0}] 0.42] 4.2
set result_pins [ports_matching res_*]
set result_step 4.2
set result_start [snap_up [expr {$patch_top + 40.0}] 0.42]
place_pin_row $result_pins Metal3 notch $result_start $result_step

# Test ports, west, low in the joint
set test_pins [ports_matching scan_en test_mode scan_in* scan_out*]
set test_end [place_pin_row $test_pins Metal3 west 30.24 3.36]

# Register port, west, above the test ports and below the patch store
set register_pins [concat [ports_matching clk_cfg rst_cfg_n] [ports_matching reg_*]]
set register_start [expr {$test_end + 16.8}]
set register_step [snap_down [expr {($patch_bottom - 10.0 - $register_start) / [llength $register_pins]}] 0.42]
place_pin_row $register_pins Metal3 west $register_start $register_step

# Every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}
