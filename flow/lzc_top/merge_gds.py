import sys

import klayout.db as db

top_file, block_file, block_name, out_file = sys.argv[1:5]

layout = db.Layout()
layout.read(top_file)
block = layout.cell(block_name)
if block is None or not block.is_empty():
    sys.exit(f"merge_gds: {top_file} has no empty {block_name} cell to fill")

# SHARED CELLS
# The block's GDS carries its own copies of the kit cells and vias. The top's copies are kept, so their
# shapes do not come twice, and each shared name must hold the same number of shapes in both files.
own = db.Layout()
own.read(block_file)
if own.cell(block_name) is None:
    sys.exit(f"merge_gds: {block_file} has no {block_name} cell")


def shape_count(source, cell):
    return sum(cell.shapes(index).size() for index in source.layer_indexes())


for cell in own.each_cell():
    kept = layout.cell(cell.name)
    if cell.name == block_name or kept is None:
        continue
    if shape_count(own, cell) != shape_count(layout, kept):
        sys.exit(f"merge_gds: {cell.name} differs between {top_file} and {block_file}")

# MERGE
block.ghost_cell = True
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
layout.read(block_file, options)
block = layout.cell(block_name)
if block.is_empty() or block.dbbox() != own.cell(block_name).dbbox():
    sys.exit(f"merge_gds: {block_name} was not filled from {block_file}")
print(f"merge_gds: {block_name} from {block_file}, {block.dbbox()}, {len(list(block.each_child_cell()))} child cells")
layout.write(out_file)
