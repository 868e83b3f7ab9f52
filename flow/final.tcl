# Final views of the routed block and their timing on extracted wires

source flow/setup.tcl
source flow/reports.tcl

set block [ord::get_db_block]

# Views
# The netlist leaves out the plain filler cells, which have no devices. The decap cells stay in,
# so that a netlist of the chip for LVS holds their capacitors.
check_placement -verbose
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [string match sg13g2_fill_* [$master getName]]} {
    dict set fillers [$master getName] 1
  }
}
write_stage $design_top
write_verilog -remove_cells [dict keys $fillers] $output_dir/$design_top.v

# Timing on extracted wires
# Extraction drops the router's patches, so it comes after the views are written.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output_dir/$design_top.spef
read_spef $output_dir/$design_top.spef
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
write_clock_report $output_dir/clock.rpt
write_slack_report $output_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output_dir/electrical.rpt
report_design_area > $output_dir/area.rpt
foreach name {clock.rpt timing.rpt} {
  set file [open $output_dir/$name]
  puts [read $file]
  close $file
}

# Shift mode
# The first mode that is set takes the place of the functional one and drops its constraints.
set_mode shift
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
write_slack_report $output_dir/timing_shift.rpt
set file [open $output_dir/timing_shift.rpt]
puts [read $file]
close $file
