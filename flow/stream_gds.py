# GDS of a routed block: its DEF streamed with the platform's layer map, merged with the cells' GDS
#
# klayout -zz -r flow/stream_gds.py -rd design=B.def -rd out=B.gds -rd tech=P.lyt -rd lefs="..." \
#     -rd cells="A.gds B.gds" -rd empty="REGEX"

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The technology file names its LEFs from the DEF's folder, so the flow gives every LEF by its path.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# Cell layouts replace the LEF abstracts
macros = set()
for lef in lefs.split():
    with open(lef) as source:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", source.read(), re.MULTILINE))
used = sorted(cell.name for cell in layout.each_cell() if cell.name in macros)
for name in used:
    layout.cell(name).clear()

for gds in cells.split():
    layout.read(gds)

# A macro without a drawn layout stays an empty cell, where its name is allowed to.
allowed_empty = re.compile(empty) if empty else None
missing = []
for name in used:
    if layout.cell(name).is_empty():
        if allowed_empty and allowed_empty.fullmatch(name):
            print(f"stream_gds: {name} has no layout and stays empty")
        else:
            missing.append(name)
if missing:
    print("stream_gds: no layout for " + " ".join(missing))
    sys.exit(1)

# Cells of the GDS files that the block does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# No dates in the library and cell headers, so that the same layout gives the same bytes on every build
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"stream_gds: wrote {out}, top cell {top.name}, {len(used)} kinds of cell")
