# Disk registration engine, scan shift

# Every clock runs at 25 MHz from the tester
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_pix -period 40.0 [get_ports clk_pix]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 1.20 [get_clocks {clk_core clk_pix clk_cfg}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_pix clk_cfg}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every scan flop takes its chain input while shifting.
set_case_analysis 1 [get_ports scan_en]
# The tester drives every reset straight into its domain, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Ports on clk_core: results, core reset, test controls and chains 0 to 7
set core_inputs [get_ports {res_ready rst_core_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 16.0 $core_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_inputs
set core_outputs [get_ports {res_valid res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}[at_mean_arrival clk_core] -max 16.0 $core_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_outputs

# Ports on clk_pix: pixels, pixel reset and chain 8
set pixel_inputs [get_ports {pix_* rst_pix_n scan_in[8]}]
set_input_delay {*}[at_mean_arrival clk_pix] -max 16.0 $pixel_inputs
set_input_delay {*}[at_mean_arrival clk_pix] -min 0.0 $pixel_inputs
set_output_delay {*}[at_mean_arrival clk_pix] -max 16.0 [get_ports {scan_out[8]}]
set_output_delay {*}[at_mean_arrival clk_pix] -min 0.0 [get_ports {scan_out[8]}]

# Ports on clk_cfg: registers, register reset and chain 9
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_cfg_n scan_in[9]}]
set_input_delay {*}[at_mean_arrival clk_cfg] -max 16.0 $register_inputs
set_input_delay {*}[at_mean_arrival clk_cfg] -min 0.0 $register_inputs
set register_outputs [get_ports {reg_rdata[*] reg_ack scan_out[9]}]
set_output_delay {*}[at_mean_arrival clk_cfg] -max 16.0 $register_outputs
set_output_delay {*}[at_mean_arrival clk_cfg] -min 0.0 $register_outputs

# Crossings
# While shifting, the reset copies start at the reset ports, which carry the 16 ns port budget,
# so every crossing is bounded to one shift period.

# Pixel FIFO, clk_pix to clk_core
# Write pointer (Gray), overflow toggle and pixel reset copy enter two-flop synchronizers,
# bounded to one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_cells {u_fifo.u_write_pointer_sync.meta* u_fifo.u_overflow_sync.meta* u_fifo.u_pixel_alive_sync.meta*}]
# No hold check between unrelated clocks at the synchronizers.
set_false_path -hold -from [get_clocks clk_pix] -to [get_cells {u_fifo.u_write_pointer_sync.meta* u_fifo.u_overflow_sync.meta* u_fifo.u_pixel_alive_sync.meta*}]
# FIFO words are read only once the synchronized write pointer shows them, so one shift period
# bounds them.
set_max_delay 40.0 -ignore_clock_latency -from [get_cells u_fifo.entry*] -to [get_clocks clk_core]
# The words stay still while the core reads them, so there is no hold check.
set_false_path -hold -from [get_cells u_fifo.entry*] -to [get_clocks clk_core]

# Pixel FIFO, clk_core to clk_pix
# Read pointer (Gray) and core reset copy enter two-flop synchronizers, bounded to one shift
# period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells {u_fifo.u_read_pointer_sync.meta* u_fifo.u_core_alive_sync.meta*}]
# No hold check between unrelated clocks at the synchronizers.
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {u_fifo.u_read_pointer_sync.meta* u_fifo.u_core_alive_sync.meta*}]

# Register bridge, clk_cfg to clk_core
# The request level enters a two-flop synchronizer, bounded to one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_cells u_bridge.u_request_sync.meta*]
# No hold check between unrelated clocks at the synchronizer.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_cells u_bridge.u_request_sync.meta*]
# Address, data and direction stay still while the request is high, so one shift period bounds
# them.
set_max_delay 40.0 -ignore_clock_latency -from [get_cells u_bridge.hold_*] -to [get_clocks clk_core]
# The held transfer does not change while the core copies it, so there is no hold check.
set_false_path -hold -from [get_cells u_bridge.hold_*] -to [get_clocks clk_core]

# Register bridge, clk_core to clk_cfg
# The acknowledge level enters a two-flop synchronizer, bounded to one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells u_bridge.u_acknowledge_sync.meta*]
# No hold check between unrelated clocks at the synchronizer.
set_false_path -hold -from [get_clocks clk_core] -to [get_cells u_bridge.u_acknowledge_sync.meta*]
# Read data stays still until the next access, so one shift period bounds it.
set_max_delay 40.0 -ignore_clock_latency -from [get_cells u_regs.access_read_data*] -to [get_clocks clk_cfg]
# The read data does not change while the bridge takes it, so there is no hold check.
set_false_path -hold -from [get_cells u_regs.access_read_data*] -to [get_clocks clk_cfg]
