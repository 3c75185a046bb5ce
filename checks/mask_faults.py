#!/usr/bin/env python3
"""Copies of a routed GDS with one fault each, for the mask layer check's self-test."""

import argparse
import os
import re
import sys

import klayout.db as db

M3 = (30, 0)
M9 = (90, 0)
UNKNOWN = (199, 0)

# one M3 track and one placement site, in um
M3_PITCH = 0.144
SITE_WIDTH = 0.054


def layer(layout, key):
    index = layout.find_layer(*key)
    return index if index is not None else layout.layer(*key)


def move_m3_wire(layout, top):
    # a signal wire: the merge keeps each shape's net name as property 1
    shapes = top.shapes(layer(layout, M3))
    wire = next((shape for shape in shapes.each() if shape.property(1) not in (None, "VDD", "VSS")), None)
    if wire is None:
        raise ValueError("the top cell has no M3 signal wire of its own")
    before = str(wire)
    wire.transform(db.DTrans(M3_PITCH, 0).to_itype(layout.dbu))
    return f"moved {before} on M3 by {M3_PITCH} um to {wire}"


def move_cell(layout, top):
    for instance in top.each_inst():
        name = instance.cell.name
        if re.match(r"(NAND|NOR|INV|AND|OR|XOR|XNOR|BUF|DFF|AO|OA)\w*_ASAP7_75t_", name):
            before = str(instance.trans)
            instance.transform(db.DTrans(SITE_WIDTH, 0).to_itype(layout.dbu))
            return f"moved {name} at {before} by one site to {instance.trans}"
    raise ValueError("no logic cell placed in the top cell")


def add_box(key, what):
    def add(layout, top):
        center = top.bbox().center()
        box = db.DBox(-0.5, -0.5, 0.5, 0.5).to_itype(layout.dbu).moved(center - db.Point())
        top.shapes(layer(layout, key)).insert(box)
        return f"added {box} on {what} {key[0]}/{key[1]}"
    return add


FAULTS = {
    "m3_wire": move_m3_wire,
    "cell_moved": move_cell,
    "m9_shape": add_box(M9, "M9"),
    "unknown_layer": add_box(UNKNOWN, "layer"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="routed GDS to copy")
    parser.add_argument("--out-dir", required=True)
    arguments = parser.parse_args()

    source = db.Layout()
    source.read(arguments.gds)
    if source.find_layer(*UNKNOWN) is not None:
        sys.exit(f"{arguments.gds} already uses layer {UNKNOWN[0]}/{UNKNOWN[1]}")
    os.makedirs(arguments.out_dir, exist_ok=True)

    for name, fault in FAULTS.items():
        layout = source.dup()
        print(f"{name}: {fault(layout, layout.top_cell())}")
        layout.write(os.path.join(arguments.out_dir, f"{name}.gds"))


if __name__ == "__main__":
    main()
