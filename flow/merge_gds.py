#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# merge_gds.py
# Routed DEF and cell layouts merged into one GDS
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def gds_cells(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--technology", required=True, help="KLayout .lyt of the platform")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--allow-empty", default="^$", help="macros that have no layout")
parser.add_argument("--top", required=True)
args = parser.parse_args()

# DEF with the LEF views, on the platform's layer map. The LEF files are
# given by full path, because the technology counts relative paths from the
# DEF's folder and would lose the vias without an error.
technology = db.Technology()
technology.load(args.technology)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.paths_relative_to_cwd = True
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

# Cell layouts replace the LEF views of the same name
drawn = set()
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in args.gds:
    drawn |= gds_cells(path)
    layout.read(path, gds_options)

# Library cells that the design does not use are dropped
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Every used macro needs a layout, except those allowed to stay abstract
used = {layout.cell(index).name for index in top.called_cells()}
missing = sorted((used & lef_macros(args.lef)) - drawn)
abstract = [name for name in missing if re.match(args.allow_empty, name)]
unexpected = [name for name in missing if name not in abstract]
for name in abstract:
    print(f"merge_gds: {name} has no layout and stays as its LEF abstract")
if unexpected:
    sys.exit(f"merge_gds: no layout for {', '.join(unexpected)}")

layout.write(args.out)
print(f"merge_gds: wrote {args.out} with {len(used)} cells under {args.top}")
