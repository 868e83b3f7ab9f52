# First global placement, then the scan chains by location

source flow/setup.tcl

# The target suits the outline at 52%. Where the cells need more of the free rows, the placer
# raises it to what they need (GPL-0302).
set placement_density 0.60
global_placement -timing_driven -routability_driven -density $placement_density

source flow/scan_stitch.tcl

write_stage $design_top
