# ----------------------------------------------------------------------------
# stream.py  Partition GDS from the routed DEF and cell layouts
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", dest="gds_file", required=True)
parser.add_argument("--layer-tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cell-gds", nargs="+", required=True)
parser.add_argument("--empty-cells", nargs="*", default=[])
args = parser.parse_args()

# ============================================================================
# DEF
# ============================================================================

# The platform's technology gives the layer map and pin datatypes. Its own
# LEF paths count from the DEF's folder, so the LEFs are named here in full.
# Every cell is read as an empty placeholder of its LEF size, and filled
# from the layouts below.
technology = db.Technology()
technology.load(args.layer_tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"stream: {top.name} read, database unit {layout.dbu} um")

# ============================================================================
# Cell layouts
# ============================================================================

# Reading into the same layout merges each library cell into the placeholder
# of its name.
for path in args.cell_gds:
    layout.read(path)
    print(f"stream: merged {path}")

# Library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# The memories have no layout in the kit and stay empty, drawn by their
# LEF pins only in the checks. Any other empty cell is a fault.
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty()} - set(args.empty_cells))
if empty:
    print(f"stream: cells without a layout: {', '.join(empty)}")
    sys.exit(1)

# ============================================================================
# GDS
# ============================================================================

# Without the write time in its headers, a GDS rebuilt from the same DEF
# keeps its hash.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.gds_file, options)
print(f"stream: wrote {args.gds_file}")
