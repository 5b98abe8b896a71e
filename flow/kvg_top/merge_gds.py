# Puts the routed slice's GDS into the engine's, in place of the empty slice cell that the stream leaves
#
# klayout -zz -r flow/kvg_top/merge_gds.py -rd top=TOP.gds -rd block=SLICE.gds -rd out=OUT.gds

import sys

import pya

layout = pya.Layout()
layout.read(top)
if layout.cell("kvg_slice") is None or not layout.cell("kvg_slice").is_empty():
    print("merge_gds: the engine has no empty kvg_slice cell")
    sys.exit(1)

# The slice's GDS holds the kit's cells too. They take the place of the same cells here, which are identical,
# so that no cell is drawn twice.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(block, options)

slice_cell = layout.cell("kvg_slice")
if slice_cell.is_empty():
    print("merge_gds: " + block + " has no kvg_slice layout")
    sys.exit(1)
# No dates in the library and cell headers, so that the same layout gives the same bytes on every build
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"merge_gds: wrote {out}, kvg_slice {slice_cell.dbbox()} from {block}")
