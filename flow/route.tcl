# Global route, antenna repair, detailed route and fillers

source flow/setup.tcl
source $::env(TOOL_SETTINGS)
source flow/reports.tcl
source flow/fill.tcl

set block [ord::get_db_block]

# Constraints on the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]

# Global route
# Metal2 and Metal3 keep most of their tracks for pin access and the detailed router.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
if {[catch {global_route -congestion_report_file $output_dir/congestion.rpt} message]} {
  write_db $output_dir/congested.odb
  write_def $output_dir/congested.def
  error "global route leaves overflow, see $output_dir/congestion.rpt: $message"
}

# Timing on global routes
estimate_parasitics -global_routing
write_slack_report $output_dir/timing_global_route.rpt

# Repair on global routes
# Nets from the patch store's first bank to the second go round the macros, about 2 mm of wire
# where the placement saw 0.5 mm, so they get repeaters every millimetre. Limits keep a margin for
# the detailed route and for the typical and fast corners, where the SRAMs' input slew limits are
# tighter than the slow corner's by more than the cells gain.
set electrical_margins {-slew_margin 20 -cap_margin 10 -max_wire_length 1000}
global_route -start_incremental
repair_design {*}$electrical_margins
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_slack_report $output_dir/timing_repaired.rpt

# Antennas, with the kit's diode
set diodes {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      lappend diodes [$master getName]
    }
  }
}
if {[llength $diodes] != 1} {
  error "expected one antenna diode cell, found: $diodes"
}
repair_antennas [lindex $diodes 0]
global_connect
check_placement -verbose

# Detailed route, with the fillers and decap cells in place
place_fillers
detailed_route -output_drc $output_dir/drc.rpt -verbose 1

# Repair on routed wires
# Round the joint the router takes detours that global routing did not foresee, and a small
# driver into an SRAM pin there can still break its slew limit. Such nets are repaired on
# extracted wires and routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output_dir/routed.spef
read_spef $output_dir/routed.spef
remove_fillers
global_route -start_incremental
repair_design {*}$electrical_margins
detailed_placement
place_fillers
global_route -end_incremental
detailed_route -output_drc $output_dir/drc.rpt -verbose 1

# Route report, with the router's markers that touch only the power grid counted apart
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies "net:[$net getName]"
  }
}
set violations 0
set grid_violations 0
if {![file exists $output_dir/drc.rpt]} {
  error "the detailed router wrote no marker report"
}
set file [open $output_dir/drc.rpt]
foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $file]] {
  incr violations
  set signal 0
  foreach source $sources {
    if {$source ni $supplies} {
      set signal 1
    }
  }
  if {!$signal} {
    incr grid_violations
  }
}
close $file
set antennas [check_antennas -report_file $output_dir/antenna.rpt]
set report [open $output_dir/route.rpt w]
puts $report "router violations $violations, $grid_violations of them on the power grid alone"
puts $report "antenna violations $antennas"
close $report

write_stage $design_top
