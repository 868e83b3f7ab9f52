# Layout picture of a stage's DEF, for the open viewer

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, without the power grid
set hidden {Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/Metal4 Layers/Metal5 Layers/TopMetal1
  Layers/TopMetal2 Layers/Via1 Layers/Via2 Layers/Via3 Layers/Via4 Layers/TopVia1 Layers/TopVia2
  Misc/Instances/Pins}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 800 {*}$options $::env(PICTURE_PNG)
