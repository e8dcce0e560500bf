"""Usage: python3 flow/stream.py LYT DEF GDS TOP -- LEF... -- GDS..."""
import re
import sys

import klayout.db as db

arguments = sys.argv[1:]
tech_file, def_file, gds_file, top_name = arguments[:4]
separator = [index for index, word in enumerate(arguments) if word == "--"]
lef_files = arguments[separator[0] + 1:separator[1]]
in_gds = arguments[separator[1] + 1:]

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
# LEF paths are given in full, because the .lyt's own paths count from the
# DEF's folder and a miss drops the vias with only a warning
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# every cell but the top and the generated vias is replaced by its GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in in_gds:
    layout.read(name)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(layout.cell(top_name))

# the SRAM views have no layout and stay black boxes
empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and not re.match(r"fakeram", cell.name)]
orphans = [cell.name for cell in merged.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
if empty or orphans:
    sys.exit(f"stream: cells without layout {empty[:10]}, orphan cells {orphans[:10]}")
merged.write(gds_file)
print(f"stream: {gds_file}, {sum(1 for _ in merged.each_cell())} cells")
