# ECO on the routed database: repair on extracted wires at the sign-off corners

source flow/setup.tcl
source $::env(TOOL_SETTINGS)
source flow/reports.tcl
source flow/eco_procs.tcl
source flow/fill.tcl

set block [ord::get_db_block]

# Hold margin
# Aimed 10 ps above the 0.10 ns wanted at fast, for the wires that the router moves afterwards.
set hold_margin 0.11

read_corner_parasitics repair
read_mode func
set clocks_before [clock_cells]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# Clock tree kept
# The clock cells and nets are left as they are, and repair moves no placed cell, so the tree and
# the SRAM branches stay as built.
set_dont_touch [dict keys $clocks_before]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [$net getName]
  }
}

# Repair
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 1000
repair_timing -setup -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves {*}$hold_repair_options
read_mode shift
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves {*}$hold_repair_options
detailed_placement
check_placement -verbose

# Fillers, then the touched nets routed again
place_fillers
global_route -end_incremental
detailed_route -output_drc $output_dir/drc.rpt -verbose 1

# Changes
set report [open $output_dir/changes.rpt w]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
    continue
  }
  if {![dict exists $cells_before $name]} {
    incr added
    puts $report "added $name $master"
  } elseif {[dict get $cells_before $name] ne $master} {
    incr resized
    puts $report "resized $name [dict get $cells_before $name] $master"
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
puts $report "cells added $added, resized $resized"
puts $report "clock cells [dict size $clocks_before], changed [llength $clock_changes]"
puts $report "router violations $violations, antenna violations $antennas"
close $report

if {[llength $clock_changes] > 0} {
  error "the ECO changed clock cells: [lrange $clock_changes 0 9]"
}
if {$violations > 0 || $antennas > 0} {
  error "the ECO leaves $violations router and $antennas antenna violations"
}

write_stage $design_top
