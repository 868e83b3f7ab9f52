# Placement with the scan chains, repair and legal placement

source flow/setup.tcl

set placement_density 0.60
global_placement -incremental -timing_driven -routability_driven -density $placement_density

# Port buffers
# Every switching port gets a buffer of its own, so that the outside load and slew meet one cell.
# Clocks and the ports under case analysis are left to the clock tree and the shift enable's tree.
# A port whose net holds one buffer already gets none. Timing repair in later stages takes buffers
# out for area, port buffers too, so each port's lone buffer is held.
buffer_ports -inputs -outputs
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# Electrical repair, then setup at the slow corner
# Repair sees only the slow and fast corners. The SRAMs' input slew limits tighten faster than
# the slew towards the typical and fast corners, so a fifth of each limit is kept in hand.
estimate_parasitics -placement
repair_design -slew_margin 20
repair_timing -setup

detailed_placement
improve_placement
check_placement -verbose

# Reports at the slow corner
estimate_parasitics -placement
set report [open $output_dir/timing.rpt w]
puts $report [format "%-10s %12s %12s" clock "setup (ns)" "hold (ns)"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_group $name -path_delay $delay -corner slow]
    if {[llength $paths] == 0} {
      lappend slacks -
    } else {
      lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
    }
  }
  puts $report [format "%-10s %12s %12s" $name {*}$slacks]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  > $output_dir/setup_paths.rpt
report_design_area > $output_dir/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output_dir/electrical.rpt

write_stage $design_top
write_verilog $output_dir/$design_top.v
