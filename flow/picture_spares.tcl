# Picture of the ECO layout on a fixed scale of 0.4 pixel per um, for the spare-cell marks

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width_um [expr {[$die dx] / double($dbu)}]
set height_um [expr {[$die dy] / double($dbu)}]

# Cells and macros only, so that the marks stand out
set hidden {Nets/Power Nets/Ground Nets/Signal Nets/Clock {Instances/Physical/Fill cell} Misc/Instances/Pins}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -area [list 0 0 $width_um $height_um] -width [expr {round($width_um * 0.4)}] {*}$options $::env(PICTURE_PNG)
