# Disk registration engine, functional mode

# clk_core, chip clock pad
create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_pix, sensor front end
create_clock -name clk_pix -period 10.0 [get_ports clk_pix]
set_clock_uncertainty -setup 0.30 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# clk_cfg, slow control
create_clock -name clk_cfg -period 50.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 1.50 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan and test mode are held off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Functional mode releases every reset through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Pixel port, clk_pix
set pixel_inputs [get_ports pix_*]
set_input_delay {*}[at_mean_arrival clk_pix] -max 4.5 $pixel_inputs
set_input_delay {*}[at_mean_arrival clk_pix] -min 0.0 $pixel_inputs

# Result port, clk_core
set result_ready [get_ports res_ready]
set_input_delay {*}[at_mean_arrival clk_core] -max 3.5 $result_ready
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $result_ready
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}[at_mean_arrival clk_core] -max 3.5 $result_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $result_outputs

# Register port, clk_cfg
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}[at_mean_arrival clk_cfg] -max 20.0 $register_inputs
set_input_delay {*}[at_mean_arrival clk_cfg] -min 0.0 $register_inputs
set register_outputs [get_ports {reg_rdata[*] reg_ack}]
set_output_delay {*}[at_mean_arrival clk_cfg] -max 20.0 $register_outputs
set_output_delay {*}[at_mean_arrival clk_cfg] -min 0.0 $register_outputs

# Scan ports, budgets as in shift
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 16.0 $core_chains
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_chains
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}[at_mean_arrival clk_core] -max 16.0 $core_chain_ends
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_chain_ends
set_input_delay {*}[at_mean_arrival clk_pix] -max 16.0 [get_ports {scan_in[8]}]
set_input_delay {*}[at_mean_arrival clk_pix] -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}[at_mean_arrival clk_pix] -max 16.0 [get_ports {scan_out[8]}]
set_output_delay {*}[at_mean_arrival clk_pix] -min 0.0 [get_ports {scan_out[8]}]
set_input_delay {*}[at_mean_arrival clk_cfg] -max 16.0 [get_ports {scan_in[9]}]
set_input_delay {*}[at_mean_arrival clk_cfg] -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}[at_mean_arrival clk_cfg] -max 16.0 [get_ports {scan_out[9]}]
set_output_delay {*}[at_mean_arrival clk_cfg] -min 0.0 [get_ports {scan_out[9]}]

# Scan data only moves with scan_en high, which the shift mode times, so the chain inputs carry
# no functional path.
set_false_path -from [get_ports scan_in*]
# The chain outputs carry shift data only, which the shift mode times, so their functional values
# are not timed.
set_false_path -to [get_ports scan_out*]

# Resets
# Every reset is asserted asynchronously and released through a two-flop synchronizer in its
# domain, so only its wire to that synchronizer is bounded, to one core period.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_*_n]
# The synchronizers take the release, so removal at their flops is not timed from the port.
set_false_path -hold -from [get_ports rst_*_n]

# Pixel FIFO, clk_pix to clk_core
# Write pointer (Gray), overflow toggle and pixel reset copy enter two-flop synchronizers. One
# core period keeps the pointer bits within one step of each other.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_cells {u_fifo.u_write_pointer_sync.meta* u_fifo.u_overflow_sync.meta* u_fifo.u_pixel_alive_sync.meta*}]
# No hold check between unrelated clocks at the synchronizers.
set_false_path -hold -from [get_clocks clk_pix] -to [get_cells {u_fifo.u_write_pointer_sync.meta* u_fifo.u_overflow_sync.meta* u_fifo.u_pixel_alive_sync.meta*}]
# FIFO words are read only once the synchronized write pointer shows them, at least two core
# cycles after they were written, so one core period bounds them.
set_max_delay 8.695 -ignore_clock_latency -from [get_cells u_fifo.entry*] -to [get_clocks clk_core]
# The words stay still while the core reads them, so there is no hold check.
set_false_path -hold -from [get_cells u_fifo.entry*] -to [get_clocks clk_core]

# Pixel FIFO, clk_core to clk_pix
# Read pointer (Gray) and core reset copy enter two-flop synchronizers. One core period keeps
# the pointer bits within one step of each other.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells {u_fifo.u_read_pointer_sync.meta* u_fifo.u_core_alive_sync.meta*}]
# No hold check between unrelated clocks at the synchronizers.
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {u_fifo.u_read_pointer_sync.meta* u_fifo.u_core_alive_sync.meta*}]

# Register bridge, clk_cfg to clk_core
# The request level enters a two-flop synchronizer, bounded to one core period.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_cells u_bridge.u_request_sync.meta*]
# No hold check between unrelated clocks at the synchronizer.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_cells u_bridge.u_request_sync.meta*]
# Address, data and direction stay still while the request is high and are copied at least two
# core cycles after it arrives, so one core period bounds them.
set_max_delay 8.695 -ignore_clock_latency -from [get_cells u_bridge.hold_*] -to [get_clocks clk_core]
# The held transfer does not change while the core copies it, so there is no hold check.
set_false_path -hold -from [get_cells u_bridge.hold_*] -to [get_clocks clk_core]

# Register bridge, clk_core to clk_cfg
# The acknowledge level enters a two-flop synchronizer, bounded to one core period.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells u_bridge.u_acknowledge_sync.meta*]
# No hold check between unrelated clocks at the synchronizer.
set_false_path -hold -from [get_clocks clk_core] -to [get_cells u_bridge.u_acknowledge_sync.meta*]
# Read data stays still until the next access and is taken at least two clk_cfg cycles after
# the acknowledge, so one core period bounds it.
set_max_delay 8.695 -ignore_clock_latency -from [get_cells u_regs.access_read_data*] -to [get_clocks clk_cfg]
# The read data does not change while the bridge takes it, so there is no hold check.
set_false_path -hold -from [get_cells u_regs.access_read_data*] -to [get_clocks clk_cfg]
