import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
source = os.environ["STAGE_INPUT"]
target = os.environ["STAGE_OUTPUT"]
top = os.environ["DESIGN"]
partition = os.environ["PARTITION"]
partition_lef = os.path.abspath(os.environ["PARTITION_LEF"])
partition_gds = os.environ["PARTITION_GDS"]

# TECHNOLOGY
# The platform's layer map and reader settings come from its technology file. Its LEF path counts
# from the DEF's folder, so every LEF is named here in full, or the vias would be lost.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
reader = options.lefdef_config
reader.read_lef_with_def = False
reader.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L")
] + [partition_lef]

# Cells and partitions come in empty and take their layout from the GDS files below.
reader.macro_resolution_mode = 2

# LAYOUT
layout = db.Layout()
layout.read(source, options)

# PARTITION
# The partition's GDS is read into the same layout, which fills its empty cell and the cells
# that both levels use. Its own cells are the kit's, so they match what the top takes below.
if not layout.has_cell(partition):
    sys.exit(f"{partition} is not placed in {source}")
layout.read(partition_gds)
if layout.cell(partition).is_ghost_cell() or layout.cell(partition).bbox().empty():
    sys.exit(f"{partition_gds} has no layout for {partition}")

# CELLS
for vt in ("R", "L"):
    library = db.Layout()
    library.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")
    for cell in layout.each_cell():
        if cell.is_ghost_cell() and library.has_cell(cell.name):
            cell.copy_tree(library.cell(cell.name))
            cell.ghost_cell = False

# The fakeram macros inside the partition have no layout. They stay empty cells, which sign-off
# takes as black boxes by their LEF pins.
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_ghost_cell() or (cell.bbox().empty() and cell.name != top))
unknown = [name for name in empty if not name.startswith("fakeram_")]
if unknown:
    sys.exit(f"cells without layout: {', '.join(unknown[:10])}")
for name in empty:
    layout.cell(name).ghost_cell = False

renamed = [cell.name for cell in layout.each_cell() if "$" in cell.name]
if renamed:
    sys.exit(f"cells renamed in the merge: {', '.join(renamed[:10])}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    sys.exit(f"top cells are {', '.join(tops[:10])}, not {top} alone")
print(f"GDS {top}: {layout.cells()} cells, {len(empty)} without layout ({', '.join(empty)})")

layout.write(target)
