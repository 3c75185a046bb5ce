#!/usr/bin/env python3
"""Picture of release 1.2's spares: the region of the register block at cell scale, with every placed
cell as a grey outline, the spares that the ECO used in red, the free spares in blue, and the wires of
the nets that it routed again in green."""
import argparse
import csv
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_in", required=True, help="final DEF of the ECO")
parser.add_argument("--before", required=True, help="final DEF of the release that the ECO changes")
parser.add_argument("--lefs", nargs="+", required=True, help="LEF files with the masters' sizes")
parser.add_argument("--spares", required=True, help="the ECO's list of spares (instance, master, group, used)")
parser.add_argument("--margin", type=float, default=12.0, help="microns around the used spares")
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

with open(args.spares) as stream:
    spares = {row["instance"]: row["used"] == "yes" for row in csv.DictReader(stream)}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text.split("\nCOMPONENTS ", 1)[1].split("\nEND COMPONENTS", 1)[0]
    nets = text.split("\nNETS ", 1)[1].split("\nEND NETS", 1)[0]
    return units, components, {block.split()[0]: block for block in nets.split("\n    - ")[1:]}


units, components, nets = read_def(args.def_in)
_, _, nets_before = read_def(args.before)

cells = []
for entry in re.split(r"\n(?=\s*- )", components)[1:]:
    match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
    if not match:
        continue
    name, master = match.group(1).replace("\\", ""), match.group(2)
    x, y = int(match.group(3)) / units, int(match.group(4)) / units
    width, height = sizes.get(master, (0, 0))
    if match.group(5) in ("E", "W", "FE", "FW"):
        width, height = height, width
    cells.append((name, master, db.DBox(x, y, x + width, y + height)))

used = [box for name, _, box in cells if spares.get(name)]
window = db.DBox()
for box in used:
    window += box
window = window.enlarged(args.margin, args.margin)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("nrt_top_eco2")
names = ["cell", "free", "used", "wire"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(names, 1)}
counts = {"used": 0, "free": 0}
for name, master, box in cells:
    if not window.overlaps(box) or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    kind = "cell" if name not in spares else "used" if spares[name] else "free"
    top.shapes(layers[kind]).insert(box)
    if kind != "cell":
        counts[kind] += 1

# wires of the nets routed again, as the DEF's path centre lines
rerouted = [name for name in nets if nets[name] != nets_before.get(name)]
for name in rerouted:
    points = re.findall(r"(?:ROUTED|NEW) (M\d)[^(]*((?:\( [-\d*]+ [-\d*]+(?: \d+)? \) ?)+)", nets[name])
    for _, chain in points:
        previous = None
        for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", chain):
            point = (previous[0] if x == "*" else int(x) / units, previous[1] if y == "*" else int(y) / units)
            if previous is not None:
                path = db.DPath([db.DPoint(*previous), db.DPoint(*point)], 0.04)
                top.shapes(layers["wire"]).insert(path)
            previous = point

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = {"cell": ("#c8c8c8", False), "wire": ("#70c070", True), "free": ("#3080ff", True), "used": ("#e00000", True)}
for name in ["cell", "wire", "free", "used"]:
    color, filled = styles[name]
    props = lay.LayerPropertiesNode()
    props.source = f"{names.index(name) + 1}/0"
    props.frame_color = int(color[1:], 16)
    props.fill_color = int(color[1:], 16)
    props.dither_pattern = 0 if filled else 1
    props.width = 3 if name == "used" else 1
    view.insert_layer(view.end_layers(), props)
view.zoom_box(window)
height = int(args.width * window.height() / window.width())
view.save_image(args.out, args.width, height)
print(f"{counts['used']} used and {counts['free']} free spares, {len(rerouted)} nets routed again, "
      f"window {window.width():.1f} x {window.height():.1f} um, in {args.out}")
