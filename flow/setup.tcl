# Views, design and constraints for every stage

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir

# Top module of the level, which names every stage's files
set design_top dre
if {[info exists ::env(DESIGN_TOP)]} {
  set design_top $::env(DESIGN_TOP)
}

set_thread_count $::env(NUM)

# Physical views, or the previous stage's database
if {[info exists ::env(INPUT_DB)] && $::env(INPUT_DB) ne ""} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
}

# Timing views, slow and fast corners
# Both SRAMs' views come from the kit. The platform's copy of the single-port one limits A_DOUT
# to 6.4e-14 pF, a unit slip for 0.064 pF that no cell meets, and repair then buffers every
# A_DOUT net in vain.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty -corner fast $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

if {![info exists ::env(INPUT_DB)] || $::env(INPUT_DB) eq ""} {
  read_verilog $::env(DESIGN_NETLIST)
  link_design $design_top
}

read_sdc $::env(SDC_FILE)

# Wire parasitics and layers
# Signals stay at or below Metal5. The floorplan stage sets the layers once it has tracks.
source $platform/setRC.tcl
set routing_layers Metal2-Metal5
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $routing_layers -clock $routing_layers
}

# Cells that repair must not use
# The fast-drive reset flop is left out as in the platform's own list, and scan flops only
# enter by the scan swap.
set_dont_use {
  sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1
}

# Stage output
proc write_stage {name} {
  set dir $::env(OUTPUT_DIR)
  write_db $dir/$name.odb
  write_def $dir/$name.def
}
