# Picture of the routed block, for the open viewer

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# Signal wires, macros and cells, without the power grid and fillers
set hidden {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Misc/Instances/Pins}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 800 {*}$options $::env(PICTURE_PNG)
