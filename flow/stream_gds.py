import re
import sys

import pya

sram_names = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"]

# LEF paths are given whole, because the technology's own are relative to the DEF
tech = pya.Technology()
tech.load(f"{platform}/sg13g2.lyt")
options = tech.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"] + [
    f"{sram}/lef/{name}.lef" for name in sram_names
]

layout = pya.Layout()
layout.read(def_file, options)
top_name = layout.top_cell().name

# cells are taken from the kit's GDS, vias from the DEF
for cell in layout.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(f"{platform}/gds/sg13g2_stdcell.gds")
for name in sram_names:
    layout.read(f"{sram}/gds/{name}.gds")

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# the SRAMs' bit-cell kit holds some cells that are empty by design
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"[ERROR] cell {cell.name} is not placed")
        errors += 1

result.write(gds)
print(f"[INFO] {gds}: {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
