#!/usr/bin/env python3
"""Which masks differ between two GDS files, and whether a metal-only change may touch them."""

import argparse
import collections
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that a metal-only change may alter, every datatype of each
ALLOWED = "M1-M7,V1-V7"

# The DEF's placement blockages and regions have names but no numbers in the layer map, so the
# GDS merge writes them on the next free layers. They hold no mask, but must not change either.
MERGE_LAYERS = {(31, 0): "PLACEMENT_BLK (merge)", (32, 0): "REGIONS (merge)"}
OUTLINE_NAMES = {"DIEAREA", "Die Area", "PLACEMENT_BLK (merge)", "REGIONS (merge)"}

# Beyond this many placements of a changed cell, or this many changed boxes, a layer's XOR runs
# over the whole layer in deep mode instead of over the changed places only.
PLACEMENT_LIMIT = 256
BOX_LIMIT = 20000

COUNTED = ("Shapes are counted flat, once for each placement in the top cell. A changed shape is placed "
           "in one file and not at the same place in the other, matched through the hierarchy: a shape "
           "that differs inside a cell counts once for each placement of that cell common to both files, "
           "and an instance found in one file only counts every shape below it. Texts count as shapes. "
           "The XOR area is that of the merged masks. Properties and instance names are not compared.")


def parse_allowed(text):
    families = set()
    for item in text.split(","):
        item = item.strip()
        match = re.fullmatch(r"([MV])(\d+)(?:-[MV]?(\d+))?", item)
        if not match:
            raise ValueError(f"cannot parse allowed layer '{item}'")
        first = int(match[2])
        last = int(match[3]) if match[3] else first
        families.update(f"{match[1]}{number}" for number in range(first, last + 1))
    return families


def read_layer_map(properties_file, technology_file):
    names = {}
    for node in ElementTree.parse(properties_file).iter("properties"):
        # names in the properties file repeat the number ("19   / 0     M1 drawing")
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", (node.findtext("name") or "").strip())
        match = re.match(r"\s*(\d+)/(\d+)", node.findtext("source") or "")
        if name and match:
            names.setdefault((int(match[1]), int(match[2])), name)

    # the DEF reader's map names a few layers that the properties file leaves unnamed
    with open(technology_file) as handle:
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", handle.read()):
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise ValueError(f"no layers found in {properties_file}")
    for key, name in MERGE_LAYERS.items():
        names.setdefault(key, name)
    return names


def layer_class(name, allowed):
    if name is None:
        return "unknown"
    if name in OUTLINE_NAMES:
        return "outline"
    family = re.split(r"[ .]", name)[0]
    if family in allowed:
        return "allowed"
    match = re.fullmatch(r"[MV](\d+)", family)
    if match and (family[0] == "M" or int(match[1]) > 0):
        return "power" if int(match[1]) >= 8 else "routing"
    return "base"


class Side:
    def __init__(self, path, label):
        if not os.path.isfile(path):
            raise ValueError(f"{label} GDS {path} does not exist")
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise ValueError(f"cannot read {label} GDS {path}: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{label} GDS {path} has {len(tops)} top cells")
        self.top = tops[0]
        self.names = [self.layout.cell(index).name for index in range(self.layout.cells())]
        self.by_name = {name: index for index, name in enumerate(self.names)}
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

    def instance_key(self, instance):
        array = instance.cell_inst
        key = (self.names[array.cell_index], array.cplx_trans)
        if array.is_regular_array():
            key += (str(array.a), str(array.b), array.na, array.nb)
        return key

    def instances(self, cell_index):
        cell = self.layout.cell(cell_index)
        return collections.Counter(self.instance_key(instance) for instance in cell.each_inst())

    def flat_counts(self, keys):
        """Shapes below each cell on each layer, counted flat."""
        flat = {}
        for cell_index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(cell_index)
            counts = [cell.shapes(self.layers[key]).size() if key in self.layers else 0 for key in keys]
            children = collections.Counter()
            for instance in cell.each_inst():
                children[instance.cell_index] += instance.size()
            for child, multiplicity in children.items():
                counts = [count + multiplicity * below for count, below in zip(counts, flat[child])]
            flat[cell_index] = counts
        return flat

    def shapes(self, cell_index, key):
        if key not in self.layers:
            return collections.Counter()
        shapes = collections.Counter()
        for shape in self.layout.cell(cell_index).shapes(self.layers[key]).each():
            if shape.is_text():
                shapes[("text", shape.text)] += 1
            elif shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                shapes[shape.polygon] += 1
            else:
                shapes[("other", str(shape))] += 1
        return shapes


def instance_size(key):
    return key[4] * key[5] if len(key) > 2 else 1


def compare(before, after, keys):
    """Changed shapes on each layer, the places of the change and the cells without shapes that moved."""
    flat_before = before.flat_counts(keys)
    flat_after = after.flat_counts(keys)
    changed = [0] * len(keys)
    boxes = [[] for _ in keys]
    whole_layer = [False] * len(keys)
    moved_empty = collections.Counter()
    empty_placements = [0, 0]

    # placements of each cell common to both files, and their transformations while few
    common = collections.Counter({before.top.name: 1})
    placements = {before.top.name: [db.ICplxTrans()]}

    def mark(key_index, box, cell_name):
        places = placements.get(cell_name)
        if places is None:
            whole_layer[key_index] = True
            return
        boxes[key_index].extend(place * box for place in places)

    for before_index in before.layout.each_cell_top_down():
        name = before.names[before_index]
        if common[name] == 0 or name not in after.by_name:
            continue
        after_index = after.by_name[name]

        # own shapes of the cell
        for key_index, key in enumerate(keys):
            shapes_before = before.shapes(before_index, key)
            shapes_after = after.shapes(after_index, key)
            if shapes_before == shapes_after:
                continue
            for only in (shapes_before - shapes_after, shapes_after - shapes_before):
                for shape, count in only.items():
                    changed[key_index] += count * common[name]
                    if isinstance(shape, db.Polygon):
                        mark(key_index, shape.bbox(), name)
                    elif shape[0] == "text":
                        mark(key_index, db.Box(shape[1].position(), shape[1].position()).enlarged(1, 1), name)
                    else:
                        whole_layer[key_index] = True

        # instances: the matched ones carry the common placements down
        instances_before = before.instances(before_index)
        instances_after = after.instances(after_index)
        for instance_key in instances_before.keys() | instances_after.keys():
            matched = min(instances_before[instance_key], instances_after[instance_key])
            child = instance_key[0]
            size = instance_size(instance_key)
            common[child] += common[name] * matched * size
            if matched:
                parent_places = placements.get(name)
                child_places = placements.setdefault(child, [])
                if parent_places is None or size > 1 or child_places is None:
                    placements[child] = None
                else:
                    child_places.extend(place * instance_key[1] for place in parent_places for _ in range(matched))
                    if len(child_places) > PLACEMENT_LIMIT:
                        placements[child] = None

            for side, flat, count in ((before, flat_before, instances_before[instance_key] - matched),
                                      (after, flat_after, instances_after[instance_key] - matched)):
                if count == 0:
                    continue
                below = flat[side.by_name[child]]
                if not any(below):
                    moved_empty[child] += count * size * common[name]
                    continue
                box = instance_key[1] * side.layout.cell(side.by_name[child]).bbox()
                for key_index, shapes_below in enumerate(below):
                    if shapes_below:
                        changed[key_index] += count * size * common[name] * shapes_below
                        if size > 1:
                            whole_layer[key_index] = True
                        else:
                            mark(key_index, box, name)

    # placements of cells without shapes, counted once per file
    for side, flat, slot in ((before, flat_before, 0), (after, flat_after, 1)):
        placed = placement_counts(side)
        for index in range(len(side.names)):
            if not any(flat[index]) and index != side.top.cell_index():
                empty_placements[slot] += placed[index]

    totals_before = flat_before[before.top.cell_index()]
    totals_after = flat_after[after.top.cell_index()]
    for key_index in range(len(keys)):
        if len(boxes[key_index]) > BOX_LIMIT:
            whole_layer[key_index] = True
    return totals_before, totals_after, changed, boxes, whole_layer, moved_empty, empty_placements


def placement_counts(side):
    placed = collections.Counter({side.top.cell_index(): 1})
    for cell_index in side.layout.each_cell_top_down():
        for instance in side.layout.cell(cell_index).each_inst():
            placed[instance.cell_index] += placed[cell_index] * instance.size()
    return placed


# XOR workers share the two layouts through fork
SIDES = []


def xor_area(task):
    key, box_list, whole = task
    regions = []
    if whole:
        store = db.DeepShapeStore()
        for side in SIDES:
            index = side.layers.get(key)
            regions.append(db.Region(side.top.begin_shapes_rec(index), store) if index is not None else db.Region())
    else:
        window = db.Region([db.Box(*box) for box in box_list])
        window.merge()
        for side in SIDES:
            index = side.layers.get(key)
            if index is None:
                regions.append(db.Region())
                continue
            iterator = db.RecursiveShapeIterator(side.layout, side.top, index, window, False)
            regions.append(db.Region(iterator) & window)
    difference = regions[0] ^ regions[1]
    return key, difference.area() * SIDES[0].layout.dbu ** 2


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def judge(arguments):
    allowed = parse_allowed(arguments.allow)
    names = read_layer_map(arguments.layer_properties, arguments.technology)
    before = Side(arguments.before, "before")
    after = Side(arguments.after, "after")
    if before.layout.dbu != after.layout.dbu:
        raise ValueError(f"database units differ: {before.layout.dbu} and {after.layout.dbu}")
    if before.top.name != after.top.name:
        raise ValueError(f"top cells differ: {before.top.name} and {after.top.name}")

    keys = sorted(before.layers.keys() | after.layers.keys())
    totals_before, totals_after, changed, boxes, whole_layer, moved_empty, empty_placements = \
        compare(before, after, keys)

    # XOR of the merged masks where shapes changed
    tasks = [(key, [(box.left, box.bottom, box.right, box.top) for box in boxes[index]], whole_layer[index])
             for index, key in enumerate(keys) if changed[index]]
    SIDES[:] = [before, after]
    areas = {}
    if tasks:
        tasks.sort(key=lambda task: -(totals_before[keys.index(task[0])] if task[2] else len(task[1])))
        with multiprocessing.get_context("fork").Pool(min(arguments.jobs, len(tasks))) as pool:
            areas = dict(pool.map(xor_area, tasks, chunksize=1))

    rows = []
    failures = collections.defaultdict(list)
    changed_allowed = []
    for index, (layer, datatype) in enumerate(keys):
        name = names.get((layer, datatype))
        kind = layer_class(name, allowed)
        label = f"{name} {layer}/{datatype}" if name else f"{layer}/{datatype}"
        area = areas.get((layer, datatype), 0.0)
        if kind == "unknown":
            verdict = "FAIL unknown layer"
            failures["unknown layers"].append(f"{layer}/{datatype}")
        elif not changed[index]:
            verdict = "same"
        elif kind == "allowed":
            verdict = "changed, allowed"
            changed_allowed.append(f"{label} ({changed[index]} shapes)")
        else:
            verdict = f"FAIL {kind} layer"
            failures[f"{kind} layers changed"].append(label)
        area_text = "0" if area == 0 else (f"{area:.4f}" if area >= 1e-4 else "<0.0001")
        rows.append([name or "(not in the layer map)", f"{layer}/{datatype}", totals_before[index],
                     totals_after[index], changed[index], area_text, verdict])

    lines = [f":Before: {before.path}", f":After: {after.path}", f":May change: {arguments.allow}", "", COUNTED, ""]
    lines += rst_table(["layer", "GDS", "shapes before", "shapes after", "changed shapes", "XOR um2", "verdict"],
                       rows)
    lines.append("")
    if empty_placements[0] or empty_placements[1]:
        lines += [f"Placements of cells without shapes: {empty_placements[0]} before, {empty_placements[1]} after, "
                  f"{sum(moved_empty.values())} changed.", ""]
    if moved_empty:
        failures["cells without shapes moved, added or removed"] = [
            f"{name} ({count})" for name, count in sorted(moved_empty.items())]
    lines += ["Changed layers: " + (", ".join(changed_allowed) if changed_allowed else "none"), ""]
    if failures:
        reasons = [f"{what}: {', '.join(items)}" for what, items in failures.items()]
        lines.append("MASK LAYERS FAIL: " + "; ".join(reasons))
    else:
        lines.append("MASK LAYERS PASS")
    return lines, not failures


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the released layout")
    parser.add_argument("--after", required=True, help="GDS of the changed layout")
    parser.add_argument("--out", help="file for the table (reStructuredText)")
    parser.add_argument("--allow", default=ALLOWED, help=f"layers that may change (default {ALLOWED})")
    parser.add_argument("--layer-properties", default=os.path.join(platform, "asap7.lyp"))
    parser.add_argument("--technology", default=os.path.join(platform, "asap7.lyt"))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    start = time.time()
    try:
        lines, passed = judge(arguments)
    except (ValueError, OSError, RuntimeError, ElementTree.ParseError) as error:
        lines, passed = [f"MASK LAYERS FAIL: {error}"], False
    lines[-1:-1] = [f"Compared in {time.time() - start:.0f} s.", ""]
    text = "\n".join(lines) + "\n"
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
