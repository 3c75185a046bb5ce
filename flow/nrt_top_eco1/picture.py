#!/usr/bin/env python3
"""Picture of the ECO's cells on the top's floorplan: shards and memories as outlines, the new cells in
red and the spare cells in blue, each drawn at least 2 um wide so that it shows at this scale."""
import argparse
import fnmatch
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_in", required=True, help="final DEF of the ECO")
parser.add_argument("--lefs", nargs="+", required=True, help="LEF files with the masters' sizes")
parser.add_argument("--new", nargs="+", required=True, help="instance name patterns of the new cells")
parser.add_argument("--spare", default="eco1_spare*", help="instance name pattern of the spare cells")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

sizes = {}
for path in args.lefs:
    macro = None
    for line in open(path, errors="replace"):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            macro = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and macro:
            sizes[macro] = (float(match.group(1)), float(match.group(2)))

text = open(args.def_in).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text.split("\nCOMPONENTS ", 1)[1].split("\nEND COMPONENTS", 1)[0]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("nrt_top_eco1")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "block", "new", "spare"], 1)}
top.shapes(layers["die"]).insert(db.DBox(*die))
counts = {"new": 0, "spare": 0}
for entry in re.split(r"\n(?=\s*- )", components)[1:]:
    match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
    if not match:
        continue
    name, master = match.group(1).replace("\\", ""), match.group(2)
    x, y = int(match.group(3)) / units, int(match.group(4)) / units
    width, height = sizes.get(master, (0, 0))
    if match.group(5) in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master == "nrt_shard" or master.startswith("fakeram"):
        top.shapes(layers["block"]).insert(db.DBox(x, y, x + width, y + height))
        continue
    kind = "spare" if fnmatch.fnmatchcase(name, args.spare) else \
        "new" if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.new) else None
    if kind:
        grow = max(0.0, (2.0 - width) / 2), max(0.0, (2.0 - height) / 2)
        top.shapes(layers[kind]).insert(db.DBox(x - grow[0], y - grow[1], x + width + grow[0], y + height + grow[1]))
        counts[kind] += 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout_from(layout) if hasattr(view, "load_layout_from") else None
if index is None:
    view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = {"die": ("#404040", 1, False), "block": ("#8080c0", 1, False), "new": ("#e00000", 0, True),
          "spare": ("#0060ff", 0, True)}
for name, (color, _, filled) in styles.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{list(layers).index(name) + 1}/0"
    props.frame_color = int(color[1:], 16)
    props.fill_color = int(color[1:], 16)
    props.dither_pattern = 0 if filled else 1
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.zoom_box(db.DBox(*die).enlarged(2, 2))
height = int(args.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
view.save_image(args.out, args.width, height)
print(f"{counts['new']} new and {counts['spare']} spare cells drawn in {args.out}")
