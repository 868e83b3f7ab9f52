# Parasitics of the routed block at one corner, for the hand-off views

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set output_dir $::env(OUTPUT_DIR)
set corner $::env(VIEW_CORNER)
set scale $::env(VIEW_CAP_SCALE)
file mkdir $output_dir
set_thread_count $::env(NUM)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(VIEW_DEF)

# Nominal extraction, then the corner's capacitance
# The rules file holds one nominal model. The corner scales ground and coupling capacitance
# alike and keeps the resistance, as the sign-off extraction does.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $output_dir/$::env(DESIGN_TOP)_$corner.spef
