# ============================================================================
# gds_merge.py
# Final DEF and cell layouts merged into one GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
parser.add_argument("--gds", action="append", default=[], help="GDS files of the cells")
parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Layer map and reader options of the platform's technology. The LEF files
# are given with their full paths, because the technology names them
# relative to the DEF's folder and a DEF read from elsewhere loses its vias.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = arguments.lef
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# Routing keep-outs are for the router alone
config.produce_blockages = False

# Cells come in as empty placeholders named after their LEF macros, so the
# cell layouts read next fill them.
config.macro_resolution_mode = 1
options.lefdef_config = config

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in arguments.gds:
    layout.read(path, cell_options)

# Every placed cell must have a layout, but for the ones allowed empty.
# Those keep only their name: the pin shapes that the reader takes from
# their LEF lie 24 nm from the LEF's own supply stripes, closer than the
# M4 spacing rule allows.
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
missing = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if allowed and allowed.match(cell.name):
        cell.clear()
    elif cell.is_empty():
        missing.add(cell.name)
if missing:
    sys.exit("gds merge: cells without layout: " + " ".join(sorted(missing)))

# Only the design's own tree goes out, not cells of the libraries it left unused
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(arguments.out)
print(f"gds merge: {arguments.out}, top {top.name}, {len(list(top.each_child_cell()))} cell types")
