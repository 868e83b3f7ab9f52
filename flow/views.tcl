# Hand-off views of the routed block at one corner and mode: Liberty, and the abstract LEF
# Each corner and mode is written in a session of its own. With two corners loaded, the fast view
# took the slow corner's clock-to-output, which would hide hold misses at the chip level.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set output_dir $::env(OUTPUT_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set design_top $::env(DESIGN_TOP)
file mkdir $output_dir
set_thread_count $::env(NUM)

read_db $::env(INPUT_DB)

# One corner's timing views
if {$corner eq "slow"} {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
} elseif {$corner eq "fast"} {
  read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
  read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
} else {
  error "VIEW_CORNER must be slow or fast, not $corner"
}

# The corner's own extracted wires and the mode's constraints
# The view's SDC has no driving cell on the inputs, because the chip's own driver would then be
# counted twice in every arc from a port.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The functional models keep the names of release 1.0, and the shift models carry the mode.
if {$mode eq "func"} {
  set model_name ${design_top}_$corner
} elseif {$mode eq "shift"} {
  set model_name ${design_top}_shift_$corner
} else {
  error "VIEW_MODE must be func or shift, not $mode"
}
write_timing_model -library_name $model_name -cell_name $design_top $output_dir/$model_name.lib

# Abstract, once
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef $output_dir/$design_top.lef
}
