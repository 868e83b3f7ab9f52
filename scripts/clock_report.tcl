# Clock arrivals at every register clock pin and the cell areas of the routed netlist, for clock_report.py

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Corners and views
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty -corner fast $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

read_verilog $::env(CLOCK_NETLIST)
link_design $::env(CLOCK_TOP)
read_spef -corner slow $::env(CLOCK_SPEF_SLOW)
read_spef -corner fast $::env(CLOCK_SPEF_FAST)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

set dump [open $::env(CLOCK_DUMP) w]

# Clock gates, the RTL's own (cells of its gate wrapper) and those that synthesis inferred
proc gate_kind {cell} {
  expr {[string match *.u_cell [get_full_name $cell]] ? "unit" : "inferred"}
}

foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*" *] {
  puts $dump [format "gate %s %s" [gate_kind $cell] [get_full_name $cell]]
}

# Nearest clock gate in front of a clock pin, back through buffers and inverters
set gate_of_net [dict create]
proc gate_behind {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return none
  }
  set key [get_full_name $net]
  if {[dict exists $::gate_of_net $key]} {
    return [dict get $::gate_of_net $key]
  }
  set answer none
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^sg13g2_\w*lgcp_\d+$} $master]} {
      set answer [gate_kind $cell]
    } elseif {[regexp {^sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$} $master]} {
      set answer [gate_behind [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  dict set ::gate_of_net $key $answer
  return $answer
}

# Rising-edge arrival at every register clock pin, early and late
# A clock gate is no sink, whatever the timer takes for a register, and the flops behind it are.
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set rise [lindex [$clock waveform] 0]
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^sg13g2_\w*lgcp_\d+$} $cell]} {
      continue
    }
    set kind [expr {[string match RM_* $cell] ? "macro" : "flop"}]
    set gate [expr {$kind eq "flop" ? [gate_behind $pin] : "none"}]
    foreach corner {slow fast} {
      sta::redirect_string_begin
      report_arrival -scene $corner -digits 4 $pin
      set text [sta::redirect_string_end]
      if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock_name arrival at [get_full_name $pin] at $corner"
      }
      puts $dump [format "sink %s %s %s %s %.4f %.4f %s" $corner $clock_name $kind [get_full_name $pin] \
        [expr {$early - $rise}] [expr {$late - $rise}] $gate]
    }
  }
}

# Cell count and area by master, with the cells that hold repair named
set counts [dict create]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set hold [regexp {^hold[0-9]+$} [get_full_name $inst]]
  dict incr counts "$master $hold"
}
dict for {key count} $counts {
  lassign $key master hold
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  puts $dump [format "cells %s %d %d %.4f" $master $hold $count $area]
}
close $dump
puts "clock report: arrivals and areas written to $::env(CLOCK_DUMP)"
