# Worst paths of a signed-off layout, read from the sign-off command's own layout and extraction
# Run once a corner and mode, with that corner's Liberty only.

set out $::env(SIGNOFF_RUN)
set corner $::env(PATH_CORNER)
set mode $::env(PATH_MODE)
set reports $::env(PATH_REPORTS)

foreach lib $::env(PATH_LIBS) {
  read_liberty $lib
}
read_db $out/layout/final.odb
set spef $out/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)

file mkdir $reports
set prefix $reports/${mode}_$corner

# Register paths of each clock
report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 -format end > $prefix.setup_end.rpt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {cap slew fanout} -digits 4 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 6 -endpoint_path_count 1 -format end > $prefix.hold_end.rpt
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {cap slew fanout} -digits 4 > $prefix.hold.rpt

# Port paths, worst of each port group
set clocks {clk_core clk_pix clk_cfg}
set groups [dict create \
  pix_inputs [get_ports pix_*] \
  res_ready [get_ports res_ready] \
  register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}] \
  resets [get_ports rst_*_n] \
  scan_inputs [get_ports {scan_in[*] scan_en test_mode}] \
  result_outputs [get_ports {res_valid res_data[*]}] \
  register_outputs [get_ports {reg_rdata[*] reg_ack}] \
  scan_outputs [get_ports scan_out*]]
set table [open $prefix.ports.rpt w]
dict for {name ports} $groups {
  foreach delay {max min} {
    if {[get_property [lindex $ports 0] direction] eq "input"} {
      set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    if {![llength $paths]} {
      puts $table "$name $delay none"
      continue
    }
    set path [lindex $paths 0]
    puts $table [format "%s %s %.4f %s %s" $name $delay [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $table
foreach name {pix_inputs result_outputs register_inputs register_outputs res_ready} {
  set ports [dict get $groups $name]
  if {[get_property [lindex $ports 0] direction] eq "input"} {
    report_checks -from $ports -path_delay max -format full_clock_expanded -digits 4 > $prefix.port_$name.rpt
  } else {
    report_checks -to $ports -path_delay max -format full_clock_expanded -digits 4 > $prefix.port_$name.rpt
  }
}
puts "worst paths written to $prefix.*"
