# Port slacks on the routed block or on its timing model

foreach library $::env(PORTS_LIBS) {
  read_liberty $library
}
read_verilog $::env(PORTS_NETLIST)
link_design $::env(PORTS_TOP)
if {$::env(PORTS_SPEF) ne ""} {
  read_spef $::env(PORTS_SPEF)
}
read_sdc $::env(PORTS_SDC)

# Worst slack from each input and at each output
set out [open $::env(PORTS_OUT) w]
foreach port [get_ports $::env(PORTS_NAMES)] {
  set name [get_full_name $port]
  puts $out "$name\t[get_property $port direction]\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
close $out
puts "ports written: $::env(PORTS_OUT)"
