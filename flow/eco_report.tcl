# Slack of both modes at the sign-off corners, for the ECO's before and after table

source flow/setup.tcl
source $::env(TOOL_SETTINGS)
source flow/reports.tcl
source flow/eco_procs.tcl

set stage $::env(ECO_STAGE)
read_corner_parasitics $stage

set rows {}
foreach mode {func shift} {
  read_mode $mode
  if {$mode eq "func"} {
    write_clock_report $output_dir/clock_$stage.rpt
    set electrical [electrical_count]
  }
  write_slack_report $output_dir/timing_${stage}_$mode.rpt
  foreach corner {slow fast} {
    lassign [group_slack all $corner max] setup_wns setup_tns setup_failing
    lassign [group_slack all $corner min] hold_wns hold_tns hold_failing
    lappend rows [format "%-6s %-5s %-6s %9s %9s %8s %9s %9s %8s" $stage $mode $corner \
      $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing]
  }
  with_output_to_variable paths {
    report_checks -path_delay min -corner fast -group_path_count 10 -format end
  }
  set file [open $output_dir/hold_${stage}_$mode.rpt w]
  puts $file $paths
  close $file
}

set file [open $output_dir/slack_$stage.rpt w]
puts $file [join $rows \n]
puts $file "$stage: electrical violations $electrical"
close $file
