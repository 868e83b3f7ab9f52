# Stand-alone constraints of one mode, written by the timer from the routed block

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
set_thread_count $::env(NUM)

read_db $::env(INPUT_DB)

# Both corners, each on its own wires
# The port budgets take the register nearest the clock's mean arrival at both corners as their
# reference pin, so one file serves the slow and the fast timing.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty -corner fast $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
read_spef -corner slow $::env(VIEW_SLOW_SPEF)
read_spef -corner fast $::env(VIEW_FAST_SPEF)

# The block's constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 6 $output_dir/written.sdc
