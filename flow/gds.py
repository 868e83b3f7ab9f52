# GDS of a routed DEF, with the kit's layouts of its cells and SRAMs (klayout -zz -r)

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
sram_dir = os.path.join(kit, "libs.ref", "sg13g2_sram")
tech_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.lyt")

# Macros named in the DEF
with open(def_file) as stream:
    macros = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\b", stream.read())))

# Views as the layout stages read them: platform LEFs where the platform has one, else the kit's
lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
]
gds_files = [os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
for macro in macros:
    platform_lef = os.path.join(platform, "lef", macro + ".lef")
    lef_files.append(platform_lef if os.path.exists(platform_lef)
                     else os.path.join(sram_dir, "lef", macro + ".lef"))
    gds_files.append(os.path.join(sram_dir, "gds", macro + ".gds"))
for path in lef_files + gds_files:
    if not os.path.exists(path):
        sys.exit("missing view " + path)

# DEF with the kit's layer map
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = os.path.join(os.path.dirname(tech_file),
                                              options.lefdef_config.map_file)
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells from the LEF abstracts are emptied and filled from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# Every cell that the block uses has a layout. The SRAMs hold a few empty placeholder cells of
# their bit-cell kit, which stay empty.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                         r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not placeholder.match(cell.name):
        empty.append(cell.name)
if empty:
    sys.exit("cells without a layout: " + " ".join(sorted(empty)))

# The block's own tree alone
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top.name)
output_top.copy_tree(top)
# No build time in the library and structure headers, so that a rebuild gives the same bytes
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
output.write(gds_file, options)
print("wrote %s: %d cells, %d macros" % (gds_file, len(list(output.each_cell())), len(macros)))
