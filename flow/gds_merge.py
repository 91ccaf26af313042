#!/usr/bin/env python3
"""GDS merge: stream the final DEF with the kit's layer map and put in the cell layouts."""
import os
import sys

import klayout.db as kdb

def_path, gds_path = sys.argv[1], sys.argv[2]

# Load the kit's layer map and LEF/DEF settings
technology = kdb.Technology()
technology.load(os.environ["LAYER_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
config.read_lef_with_def = False

# Take the standard cells from their GDS, the SRAMs stay abstract
cells = kdb.Layout()
for path in os.environ["CELL_GDS"].split():
    print(f"reading {path}")
    cells.read(path)
config.macro_layouts = [cells]

print(f"reading {def_path}")
layout = kdb.Layout()
layout.read(def_path, options)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"expected one top cell, found {len(top)}")

# Check that no standard cell was left as a bare abstract
abstract = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if abstract:
    print(f"cells without layout: {' '.join(sorted(abstract)[:20])}")
    if any(not name.startswith("fake") for name in abstract):
        sys.exit("standard cells without layout")

layout.write(gds_path)
print(f"wrote {gds_path} with top cell {top[0].name}")
