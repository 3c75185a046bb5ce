#!/usr/bin/env python3
"""Hold a placed level to the floorplan targets of the specification.

Reads the level's DEF, the LEF files it was made with, and the flow settings
(make variables) of that level, and prints one line for each rule. Exits 1 if
a rule fails or if anything it needs can't be read.
"""
import argparse
import re
import sys

GRID_UM = 8.64
HALF_TRACK = 0.024
SHARD_UTILIZATION_MAX = 52.0
SHARD_UTILIZATION_MIN = 48.0
SHARD_MEMORIES = 8
CHANNEL_MAX_UM = 12.0
ASPECT_MIN = 1.2
ASPECT_MAX = 1.6
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_ROUTING_LAYER = {"nrt_shard": "M6", "nrt_top": "M7"}
CHAINS = {"nrt_shard": 2, "nrt_top": 9}
SHARD_ORIENTATION = {"u_shard0": "N", "u_shard1": "FS", "u_shard2": "S", "u_shard3": "FN"}


class Unreadable(Exception):
    pass


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
            elif name and words[0] == "CLASS":
                classes[name] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes, classes


def read_lef_pins(path, macro):
    """{pin: (layer, x_centre, y_centre)} of one macro's signal pins, first shape of each."""
    pins, name, pin, layer, inside = {}, None, None, None, False
    for line in open(path, errors="replace"):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif inside and words[0] == "PIN":
            pin = words[1]
        elif inside and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            pins.pop(pin, None)
            pin = None
        elif inside and pin and words[0] == "LAYER":
            layer = words[1]
        elif inside and pin and words[0] == "RECT" and pin not in pins:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            pins[pin] = (layer, (x0 + x1) / 2, (y0 + y1) / 2)
        elif inside and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return pins


def read_tracks(text, dbu):
    """{(layer, axis): (start, step)} in um."""
    tracks = {}
    for axis, start, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\w+)", text):
        tracks.setdefault((layer, axis), (int(start) / dbu, int(step) / dbu))
    return tracks


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"DEF has no {section} section")
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path, errors="replace").read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable("DEF lacks UNITS or a rectangular DIEAREA")
    dbu = float(units.group(1))
    box = [int(value) / dbu for value in die.groups()]
    components = []
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        components.append({
            "name": words[1].replace("\\", ""),
            "master": words[2],
            "placed": bool(place),
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "orient": place.group(4) if place else None,
        })
    pins = []
    for item in statements(text, "PINS"):
        words = item.split()
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", item)
        if not layer or not place or re.search(r"\+ (SPECIAL|USE (POWER|GROUND))", item):
            continue
        pins.append({
            "name": words[1].replace("\\", ""),
            "layer": layer.group(1),
            "x": int(place.group(2)) / dbu,
            "y": int(place.group(3)) / dbu,
        })
    nets = {}
    for item in statements(text, "NETS"):
        words = item.split()
        nets[words[1].replace("\\", "")] = re.findall(r"\( (\S+) (\S+) \)", item)
    return box, components, pins, read_tracks(text, dbu), nets


def read_settings(path):
    settings = {}
    for line in open(path, errors="replace"):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings.setdefault(match.group(1), match.group(2))
    return settings


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def rule(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def on_grid(value):
    return abs(value / GRID_UM - round(value / GRID_UM)) < 1e-4


def edge_of(pin, box):
    x0, y0, x1, y1 = box
    gaps = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(gaps, key=gaps.get)


def common(report, level, box, components, pins, settings, sizes, classes):
    x0, y0, x1, y1 = box
    width, height = x1 - x0, y1 - y0
    report.rule("outline multiple", on_grid(width) and on_grid(height),
                f"{width:.3f} x {height:.3f} um against a grid of {GRID_UM} um")
    unplaced = [item["name"] for item in components if not item["placed"]]
    report.rule("all placed", not unplaced, f"{len(unplaced)} unplaced components")
    top_layer = settings.get("MAX_ROUTING_LAYER", "")
    wanted = TOP_ROUTING_LAYER[level]
    report.rule("top routing layer", top_layer == wanted, f"MAX_ROUTING_LAYER {top_layer or 'unset'}, wanted {wanted}")
    high = [pin["name"] for pin in pins if pin["layer"] in LAYER_ORDER
            and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(wanted)]
    report.rule("pin layers", not high, f"{len(high)} signal pins above {wanted}")
    missing = sorted({item["master"] for item in components} - sizes.keys())
    if missing:
        raise Unreadable(f"no LEF size for {', '.join(missing[:5])}")
    return width, height


def check_scan(report, level, components, nets):
    """Every flop is a scan flop, and each chain's ends reach a flop's scan input or a scan output."""
    flops = [item for item in components if re.match(r"(DFF|SDF|DHL|DLL)", item["master"])]
    plain = [item["name"] for item in flops if not item["master"].startswith("SDF")]
    report.rule("scan flops", flops and not plain, f"{len(flops)} flops, {len(plain)} without scan " + ", ".join(plain[:3]))
    chains = CHAINS[level]
    net_of_port = {pin: name for name, ends in nets.items() for inst, pin in ends if inst == "PIN"}
    master = {item["name"]: item["master"] for item in components}
    output_net = {}
    for name, ends in nets.items():
        for inst, pin in ends:
            if pin == "Y" and master.get(inst.replace("\\", ""), "").startswith("BUF"):
                output_net[inst.replace("\\", "")] = name

    # the scan input's net, followed through the port buffers
    def input_ends(net):
        ends = []
        for inst, pin in nets.get(net, []):
            inst = inst.replace("\\", "")
            if inst != "PIN" and pin == "A" and inst in output_net:
                ends += input_ends(output_net[inst])
            elif inst != "PIN":
                ends.append(pin)
        return ends

    loose = []
    for index in range(chains):
        in_ends = input_ends(net_of_port.get(f"scan_in[{index}]", ""))
        if not any(pin in ("SI", "scan_in[0]", "scan_in[1]") for pin in in_ends):
            loose.append(f"scan_in[{index}]")
        out_ends = [pin for inst, pin in nets.get(net_of_port.get(f"scan_out[{index}]", ""), []) if inst != "PIN"]
        if not any(pin in ("QN", "Q", "Y") for pin in out_ends):
            loose.append(f"scan_out[{index}]")
    report.rule("scan chains", not loose, f"{chains} chains, {len(loose)} loose ends " + ", ".join(loose[:4]))


def check_shard(report, box, components, pins, settings, sizes, classes, memories, utilization_range):
    x0, y0, x1, y1 = box
    width, height = x1 - x0, y1 - y0
    area = width * height
    macros = [item for item in components if classes.get(item["master"], "").startswith("BLOCK")]
    cells = [item for item in components if not classes.get(item["master"], "").startswith("BLOCK")]
    macro_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in macros)
    cell_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in cells
                    if not re.match(r"(FILLER|DECAP)", item["master"]))
    utilization = 100.0 * (macro_area + cell_area) / area
    lowest, highest = utilization_range
    report.rule("utilization", lowest <= utilization <= highest,
                f"{utilization:.1f}% of {area:.0f} um2 ({len(macros)} macros {macro_area:.0f} um2, "
                f"{len(cells)} cells {cell_area:.0f} um2), wanted {lowest} to {highest}%")

    # memories: mirrored pairs along the north edge, pins facing a shared channel
    report.rule("memory count", len(macros) == memories, f"{len(macros)} memories")
    rows = sorted(macros, key=lambda item: item["x"])
    pairs_ok = True
    details = []
    for left, right in zip(rows[0::2], rows[1::2]):
        left_width, left_height = sizes[left["master"]]
        channel = right["x"] - (left["x"] + left_width)
        facing = left["orient"] == "FN" and right["orient"] == "N"
        north = abs(left["y"] + left_height - y1) < 0.5 and abs(right["y"] + left_height - y1) < 0.5
        pairs_ok &= facing and north and 12.0 <= channel <= 14.5
        details.append(f"{left['orient']}/{right['orient']} channel {channel:.2f}")
    report.rule("memory pairs", pairs_ok and len(rows) == memories,
                "; ".join(details) + " (wanted FN/N, pins facing, flush north, channel 12 to 14.5 um)")

    # keep-outs: no cell inside a memory's halo
    halo = [float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split()[:2]]
    intruders = 0
    for item in cells:
        cell_width, cell_height = sizes[item["master"]]
        for macro in macros:
            macro_width, macro_height = sizes[macro["master"]]
            if (item["x"] < macro["x"] + macro_width + halo[0] - 1e-3 and item["x"] + cell_width > macro["x"] - halo[0] + 1e-3
                    and item["y"] < macro["y"] + macro_height + halo[1] - 1e-3
                    and item["y"] + cell_height > macro["y"] - halo[1] + 1e-3):
                intruders += 1
                break
    report.rule("memory keep-out", intruders == 0 and halo[0] > 0,
                f"halo {halo[0]} x {halo[1]} um, {intruders} cells inside it")

    # pins: ring X east, everything else south, near the south-east (inner) corner
    wrong = []
    far = []
    for pin in pins:
        side = edge_of(pin, box)
        wanted = "east" if pin["name"].startswith("x_") else "south"
        if side != wanted:
            wrong.append(f"{pin['name']} on {side}")
        reach = (y1 - pin["y"]) / height if side == "east" else (pin["x"] - x0) / width
        if side == "east" and (pin["y"] - y0) / height > 0.75 or side == "south" and (x1 - pin["x"]) / width > 0.75:
            far.append(pin["name"])
    report.rule("pin sides", not wrong and pins, f"{len(pins)} pins, {len(wrong)} on a wrong side " + ", ".join(wrong[:4]))
    report.rule("pins near inner corner", not far, f"{len(far)} pins farther than 3/4 of their edge from the south-east corner")


def check_top(report, box, components, pins, settings, sizes, classes):
    x0, y0, x1, y1 = box
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    report.rule("die aspect", ASPECT_MIN <= aspect <= ASPECT_MAX and width > height,
                f"{width:.2f} x {height:.2f} um, {aspect:.3f}, wanted {ASPECT_MIN} to {ASPECT_MAX}, wider than tall")
    shards = {item["name"]: item for item in components if item["master"] == "nrt_shard"}
    report.rule("shard instances", sorted(shards) == sorted(SHARD_ORIENTATION), ", ".join(sorted(shards)))
    wrong = [f"{name} {item['orient']}" for name, item in shards.items() if SHARD_ORIENTATION.get(name) != item["orient"]]
    report.rule("shard orientations", not wrong, "wanted u_shard0 N, u_shard1 FS, u_shard2 S, u_shard3 FN; " + ", ".join(wrong))
    if len(shards) == 4:
        shard_width, shard_height = sizes["nrt_shard"]
        west = shards["u_shard0"]["x"] + shard_width
        channel_north = shards["u_shard3"]["x"] - west
        channel_south = shards["u_shard2"]["x"] - (shards["u_shard1"]["x"] + shard_width)
        report.rule("channels", 0 < channel_north <= CHANNEL_MAX_UM and 0 < channel_south <= CHANNEL_MAX_UM,
                    f"north pair {channel_north:.2f} um, south pair {channel_south:.2f} um, at most {CHANNEL_MAX_UM}")
        # mirrored copies sit half a track (0.024 um) off the grid along each flipped axis
        placed = all(on_grid(item["x"] - x0 - (HALF_TRACK if item["orient"] in ("S", "FN") else 0))
                     and on_grid(item["y"] - y0 - (HALF_TRACK if item["orient"] in ("S", "FS") else 0))
                     for item in shards.values())
        report.rule("shards on grid", placed, f"instance origins on the {GRID_UM} um grid, mirrored copies shifted by {HALF_TRACK} um")
    sides = {"pipe0_": ("west", "upper"), "pipe1_": ("west", "lower"), "pipe2_": ("east", "lower"),
             "pipe3_": ("east", "upper"), "mgmt_": ("north", None), "scan_": ("north", None), "clk_mgmt": ("north", None),
             "rst_mgmt_n": ("north", None), "clk_core": ("south", "centre"), "rst_core_n": ("south", "centre")}
    wrong = []
    for pin in pins:
        rule = next((value for prefix, value in sides.items() if pin["name"].startswith(prefix)), None)
        if rule is None:
            wrong.append(f"{pin['name']} has no rule")
            continue
        side, where = rule
        if edge_of(pin, box) != side:
            wrong.append(f"{pin['name']} on {edge_of(pin, box)}")
        elif where == "upper" and pin["y"] < y0 + height / 2 or where == "lower" and pin["y"] > y0 + height / 2:
            wrong.append(f"{pin['name']} not in the {where} half")
        elif where == "centre" and abs(pin["x"] - (x0 + width / 2)) > 0.1 * width:
            wrong.append(f"{pin['name']} not at the centre")
    report.rule("pin sides", not wrong and pins, f"{len(pins)} pins, {len(wrong)} misplaced " + ", ".join(wrong[:4]))
    memories = [item for item in components if item["master"] == "fakeram_256x64"]
    rows = sorted(memories, key=lambda item: item["x"])
    facing = all(left["orient"] == "FN" and right["orient"] == "N" for left, right in zip(rows[0::2], rows[1::2]))
    report.rule("interface memory pairs", len(rows) == 4 and facing,
                ", ".join(f"{item['name']} {item['orient']}" for item in rows) + " (wanted FN/N pairs, pins facing)")


def check_pin_tracks(report, components, tracks, sizes, shard_pins):
    """Every shard pin centre lies on the top's track of its layer, in each instance's orientation."""
    width, height = sizes["nrt_shard"]
    vertical = {"M1", "M3", "M5", "M7", "M9"}
    off = []
    checked = 0
    for item in components:
        if item["master"] != "nrt_shard":
            continue
        for pin, (layer, x, y) in shard_pins.items():
            if item["orient"] in ("S", "FN"):
                x = width - x
            if item["orient"] in ("S", "FS"):
                y = height - y
            axis = "X" if layer in vertical else "Y"
            position = item["x"] + x if axis == "X" else item["y"] + y
            if (layer, axis) not in tracks:
                raise Unreadable(f"the top has no {axis} tracks on {layer}")
            start, step = tracks[(layer, axis)]
            phase = (position - start) / step
            checked += 1
            if abs(phase - round(phase)) > 0.01:
                off.append(f"{item['name']}/{pin}")
    report.rule("shard pins on tracks", checked > 0 and not off,
                f"{checked} pin positions in four orientations, {len(off)} off track " + ", ".join(off[:3]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TOP_ROUTING_LAYER))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--memories", type=int, default=SHARD_MEMORIES,
                        help=f"256x128 memories in the shard, in mirrored pairs (default {SHARD_MEMORIES})")
    parser.add_argument("--utilization", nargs=2, type=float, metavar=("MIN", "MAX"),
                        default=[SHARD_UTILIZATION_MIN, SHARD_UTILIZATION_MAX],
                        help=f"placed shard utilization range in percent, memories included "
                             f"(default {SHARD_UTILIZATION_MIN} {SHARD_UTILIZATION_MAX})")
    args = parser.parse_args()
    if args.memories < 2 or args.memories % 2:
        parser.error("--memories must be a positive even number, since the memories stand in pairs")
    if args.utilization[0] > args.utilization[1]:
        parser.error("--utilization takes the lower bound first")
    report = Report()
    try:
        sizes, classes = read_lef_sizes(args.lef)
        box, components, pins, tracks, nets = read_def(args.def_path)
        settings = read_settings(args.settings)
        common(report, args.level, box, components, pins, settings, sizes, classes)
        check_scan(report, args.level, components, nets)
        if args.level == "nrt_shard":
            check_shard(report, box, components, pins, settings, sizes, classes, args.memories, args.utilization)
        else:
            check_top(report, box, components, pins, settings, sizes, classes)
            shard_lef = next((path for path in args.lef if "nrt_shard" in open(path, errors="replace").read()), None)
            if shard_lef is None:
                raise Unreadable("no LEF of nrt_shard given")
            check_pin_tracks(report, components, tracks, sizes, read_lef_pins(shard_lef, "nrt_shard"))
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  floorplan check could not run: {error}")
        return 1
    print(f"floorplan {args.level}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
