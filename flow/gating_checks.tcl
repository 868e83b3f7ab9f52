# Clock gating setup and hold checks of a stage's database, in both modes at slow and fast

source flow/setup.tcl
source $::env(TOOL_SETTINGS)
source flow/reports.tcl
source flow/eco_procs.tcl

set stage $::env(GATING_STAGE)
set corners $::env(GATING_CORNERS)

# Wires
# Before routing the wires are estimated from the placement, as the clock tree stage does. From
# routing on they are extracted and scaled to each corner as for the ECO's slack table.
if {$stage eq "cts"} {
  estimate_parasitics -placement
} else {
  read_corner_parasitics gating
}

# Enable pins of every clock gate
# GATE is the functional enable and SCE the test enable. Both are checked against the gate's own
# clock, and the latch inside the cell makes the check a setup and hold pair like a flop's.
set gates [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" *]
if {[llength $gates] == 0} {
  puts "GATING CHECKS FAIL: no clock gate in the database"
  exit 1
}
set enable_pins [get_pins -of_objects $gates -filter "direction == input && name != CLK"]

proc gate_of {pin} {
  get_full_name [get_cells -of_objects $pin]
}

set report [open $output_dir/gating_checks.rpt w]
set row "%-5s %-4s %-5s %9s  %-44s %s"
puts $report "clock gates: [llength $gates], enable pins: [llength $enable_pins]"
set found 0
set failed 0
foreach mode {func shift} {
  read_mode $mode
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -to $enable_pins -path_delay $delay -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
      set negative {}
      foreach path $paths {
        if {[get_property $path slack] < 0} {
          dict set negative [gate_of [get_property $path endpoint]] 1
        }
      }
      incr found [llength $paths]
      incr failed [dict size $negative]
      puts $report ""
      puts $report [format "%s %s %s: %d gating checks, %d gates with negative slack" $mode $corner $check \
        [llength $paths] [dict size $negative]]
      puts $report [format $row mode cor check slack endpoint startpoint]
      foreach path [lrange $paths 0 9] {
        puts $report [format $row $mode [string range $corner 0 3] $check \
          [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]] \
          [get_full_name [get_property $path startpoint]]]
      }
    }
  }
}
close $report

set file [open $output_dir/gating_checks.rpt]
puts [read $file]
close $file
if {$found == 0} {
  puts "GATING CHECKS FAIL: no gating check found"
  exit 1
}
puts "gating checks: $found checks, $failed gate and check pairs with negative slack, $output_dir/gating_checks.rpt"
