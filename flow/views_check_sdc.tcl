# Hand-off constraints of one mode at one corner, read with the hand-off netlist and parasitics alone

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

# Recovery, removal and clock gating checks count, as in the block's own timing
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

report_worst_slack -max -digits 6
report_worst_slack -min -digits 6

# Clocks that reach each reference pin of the port budgets
foreach pin $::env(CHECK_REFERENCE_PINS) {
  set clocks [lmap clock [get_property [get_pins $pin] clocks] { get_name $clock }]
  puts "reference pin $pin clocks [lsort $clocks]"
}

# What the timer holds, for the comparison with the block's constraints, whose record is in fF
set_cmd_units -time ns -capacitance fF
write_sdc -no_timestamp -digits 6 $::env(CHECK_READ_BACK)
