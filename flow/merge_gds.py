import re
import sys

import pya

# def_file, platform and out_file come from klayout -rd
lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram_256x128.lef",
    f"{platform}/lef/fakeram_256x64.lef",
]
cell_gds = [
    f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# the SRAM macros ship without a layout, so their cells stay empty
empty_allowed = re.compile(r"^fakeram")

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
# the technology names its LEF relative to the DEF, so the full list is given here
options.lefdef_config.lef_files = lef_files

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# abstracts from LEF give way to the cells' own layout
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for file in cell_gds:
    layout.read(file)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top.name).copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"merge: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top.name and cell.parent_cells() == 0:
        print(f"merge: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

merged.write(out_file)
print(f"merge: wrote {out_file}")
