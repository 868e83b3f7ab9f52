# Floorplan stage: L outline, macros, scan flops, pins and power grid

source flow/setup.tcl

set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78

proc snap_down {value step} {
  format %.3f [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  format %.3f [expr {ceil($value / $step - 1e-6) * $step}]
}

# L outline
# The serializer's notch takes the northeast corner, 30% of the bounding box. The L is sized for
# 52% utilization of its core by the scan netlist's cells and the macros. At 32 windows the
# joint under the patch store is 190 um taller, and the notch's west edge stands 135 um further
# east to keep it at 30%. The patch store moves up with the joint. The speed grade dre32_150
# keeps dre32's outline.
switch $design_top {
  dre {
    set die_width 2820.0
    set die_height 2010.0
    set notch_width 1660.0
    set notch_height 1030.0
    set patch_bottom 440.0
    set patch_top 1500.0
  }
  dre32 -
  dre32_150 {
    set die_width 2820.0
    set die_height 2200.0
    set notch_width 1525.0
    set notch_height 1220.0
    set patch_bottom 630.0
    set patch_top 1690.0
  }
  default {
    error "no outline for $design_top"
  }
}
set joint_x [expr {$die_width - $notch_width}]
set joint_y [expr {$die_height - $notch_height}]
set die_polygon [list 0 0 $die_width 0 $die_width $joint_y $joint_x $joint_y \
  $joint_x $die_height 0 $die_height]

# Core
# Outer edges keep 10 um for pin access. The notch edges keep the 5 um that the serializer needs.
set edge_margin 10.0
set notch_margin 5.0
set core_left [snap_up $edge_margin $site_width]
set core_bottom [snap_up $edge_margin $row_height]
set core_right [snap_down [expr {$die_width - $edge_margin}] $site_width]
set core_top [snap_down [expr {$die_height - $edge_margin}] $row_height]
set core_joint_x [snap_down [expr {$joint_x - $notch_margin}] $site_width]
set core_joint_y [snap_down [expr {$joint_y - $notch_margin}] $row_height]
set core_polygon [list $core_left $core_bottom $core_right $core_bottom $core_right $core_joint_y \
  $core_joint_x $core_joint_y $core_joint_x $core_top $core_left $core_top]

initialize_floorplan -site CoreSite -die_area $die_polygon -core_area $core_polygon

# Tracks, on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
set_routing_layers -signal $routing_layers -clock $routing_layers

# Macros by master
proc block_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc named {instances pattern} {
  set found {}
  foreach inst $instances {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc place_block {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %-4s (%.2f %.2f) (%.2f %.2f)" [$inst getName] $orientation \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

proc block_size {inst} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
}

set halo 10.0

# Line buffers, two by two in the south leg
# Pins are on the macros' south edge in R0. The lower pair is flipped so that both rows face
# the channel, and the pixel pins enter through the gap between the lower pair.
set line_buffers [block_instances RM_IHPSG13_2P_*]
if {[llength $line_buffers] != 4} {
  error "expected four two-port line buffers, found [llength $line_buffers]"
}
set sobel_buffer [named $line_buffers *lb_sobel*]
set ring_buffers [named $line_buffers *lb_ring*]
if {[llength $sobel_buffer] != 1 || [llength $ring_buffers] != 3} {
  error "line buffers are not one Sobel and three correlator macros"
}
lassign [block_size $sobel_buffer] buffer_width buffer_height

set pixel_gap 80.0
set east_x [snap_down [expr {$core_right - $buffer_width}] $site_width]
set west_x [snap_down [expr {$east_x - $pixel_gap - $buffer_width}] $site_width]
set lower_y $core_bottom
set upper_y [snap_down [expr {$core_joint_y - $buffer_height}] $row_height]
puts [format "line buffer channel %.2f um tall, pixel gap %.2f um" \
  [expr {$upper_y - $lower_y - $buffer_height}] [expr {$east_x - $west_x - $buffer_width}]]

# Sobel next to the pixel pins, the correlator's three macros round the channel's west half
place_block $sobel_buffer $east_x $lower_y MX
lassign $ring_buffers ring0 ring1 ring2
place_block $ring0 $west_x $lower_y MX
place_block $ring1 $west_x $upper_y R0
place_block $ring2 $east_x $upper_y R0

# Patch store, two facing pairs against the west edge
# Macro 0 of each bank is flipped to face macro 1 across the pair's channel.
set patch_macros [block_instances RM_IHPSG13_1P_*]
if {[llength $patch_macros] != 4} {
  error "expected four single-port patch macros, found [llength $patch_macros]"
}
lassign [block_size [lindex $patch_macros 0]] patch_width patch_height
set pair_gap [expr {2 * $halo}]
set bank_y [snap_up $patch_bottom $row_height]

# Three placements snap up by up to a row each, which the channel gives back
set patch_channel [snap_down [expr {($patch_top - $bank_y - 4 * $patch_height - $pair_gap
  - 3 * $row_height) / 2}] $row_height]
puts [format "patch pair channel at least %.2f um, strip east of the patch store %.2f um" \
  $patch_channel [expr {$core_joint_x - $core_left - $patch_width}]]

foreach bank {0 1} {
  set lower [named $patch_macros "*_b${bank}m0*"]
  set upper [named $patch_macros "*_b${bank}m1*"]
  if {[llength $lower] != 1 || [llength $upper] != 1} {
    error "bank $bank lacks a patch macro"
  }
  set upper_bank_y [snap_up [expr {$bank_y + $patch_height + $patch_channel}] $row_height]
  place_block $lower $core_left $bank_y MX
  place_block $upper $core_left $upper_bank_y R0

  # The placer would fill the pair's channel with logic from all over, whose wires then need
  # more tracks through the channel's east mouth than the macros' own buses leave. Only a few
  # rows along each pin edge take cells, for the read registers, ties and write drivers.
  set pin_rows 5
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round(($halo + $pin_rows * $row_height) * $dbu)}]
  odb::dbBlockage_create $block [$lower_box xMin] [expr {[$lower_box yMax] + $band}] \
    [expr {[$lower_box xMax] + round($halo * $dbu)}] [expr {[$upper_box yMin] - $band}]

  set patch_end [expr {$upper_bank_y + $patch_height}]
  set bank_y [snap_up [expr {$patch_end + $pair_gap}] $row_height]
}
if {$patch_end > $patch_top} {
  error "patch store runs above y = $patch_top"
}

# Rows round the macros
cut_rows -halo_width_x $halo -halo_width_y $halo

# Scan flops are swapped in before the grid is built, since replacing cells on IHP has crashed
# once a grid was in place
source flow/scan_swap.tcl

source flow/pins.tcl

source flow/pdn.tcl

write_stage $design_top
