#!/usr/bin/env python3
"""The block's GDS holds the shard's own layout in each of its four instances."""
import argparse
import sys

import klayout.db as db

# The kit's memories are abstracts with an empty layout.
EMPTY_ALLOWED = ("fakeram_",)


def cell_shapes(layout, cell):
    """{(layer, datatype): set of shapes} of the cell itself, and the number of shapes before duplicates merge."""
    found = {}
    total = 0
    for index in layout.layer_indexes():
        shapes = [str(shape) for shape in cell.shapes(index).each()]
        if shapes:
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = set(shapes)
            total += len(shapes)
    return found, total


def hierarchy(layout, cell):
    return [layout.cell(index) for index in [cell.cell_index()] + list(cell.called_cells())]


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="the block's GDS")
parser.add_argument("--shard-gds", required=True, help="the shard's own GDS")
parser.add_argument("--instances", type=int, default=4)
arguments = parser.parse_args()

block = db.Layout()
shard = db.Layout()
try:
    block.read(arguments.gds)
    shard.read(arguments.shard_gds)
except RuntimeError as error:
    sys.exit(f"FAIL  {error}")

faults = []
doubled = []
tops = [cell.name for cell in block.top_cells()]
if tops != ["nrt_top"]:
    faults.append(f"the top cells are {tops}, not nrt_top alone")
top = block.cell("nrt_top")
merged = block.cell("nrt_shard")
own = shard.cell("nrt_shard")
shard_shapes = 0
if top is None or merged is None or own is None:
    faults.append("nrt_top or nrt_shard is missing")
else:
    placed = [instance for instance in top.each_inst() if instance.cell_index == merged.cell_index()]
    if len(placed) != arguments.instances:
        faults.append(f"nrt_top places nrt_shard {len(placed)} times, not {arguments.instances}")
    if merged.dbbox() != own.dbbox():
        faults.append(f"the merged shard spans {merged.dbbox()}, its own GDS {own.dbbox()}")

    # Every cell of the shard's hierarchy, with the same distinct shapes in both files
    expected = {cell.name: cell for cell in hierarchy(shard, own)}
    found = {cell.name: cell for cell in hierarchy(block, merged)}
    for name in sorted(set(expected) & set(found), key=lambda name: (name != "nrt_shard", name)):
        reference, reference_total = cell_shapes(shard, expected[name])
        copy, copy_total = cell_shapes(block, found[name])
        shard_shapes += reference_total
        if reference != copy:
            layers = sorted(set(reference) ^ set(copy) | {key for key in set(reference) & set(copy)
                                                          if reference[key] != copy[key]})
            faults.append(f"cell {name} differs from the shard's own on layers "
                          f"{', '.join(f'{layer}/{datatype}' for layer, datatype in layers[:6])}")
        elif copy_total > sum(len(shapes) for shapes in copy.values()):
            doubled.append(name)
        if name != "nrt_shard" and not reference and not name.startswith(EMPTY_ALLOWED):
            faults.append(f"cell {name} has no layout")
    for name in sorted(set(expected) ^ set(found)):
        faults.append(f"cell {name} is in {'the shard' if name in expected else 'the merged shard'} alone")

empty = sorted(cell.name for cell in block.each_cell()
               if cell.child_cells() == 0 and all(cell.shapes(index).is_empty() for index in block.layer_indexes()))
unexpected = [name for name in empty if not name.startswith(EMPTY_ALLOWED)]
if unexpected:
    faults.append(f"{len(unexpected)} cells have no layout: {', '.join(unexpected[:5])}")

for fault in faults[:12]:
    print(f"FAIL  {fault}")
if len(faults) > 12:
    print(f"FAIL  and {len(faults) - 12} more")
if faults:
    sys.exit(f"GDS FAIL: {len(faults)} faults in {arguments.gds}")
print(f"GDS PASS: {arguments.gds} places nrt_shard {arguments.instances} times, each cell of its hierarchy with "
      f"the shapes of the shard's own GDS ({shard_shapes} shapes)")
print(f"note: empty cells, the kit's memory abstracts: {', '.join(empty) or 'none'}")
if doubled:
    print(f"note: {len(doubled)} cells of the shard's hierarchy hold each shape twice in the block's GDS, "
          f"as the merge added the shard's copy of them to the top's (for example {doubled[0]})")
