#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_targets.py: placed and routed layouts held to their targets
# ---------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

ROOT         = Path(__file__).resolve().parent.parent
FLOW_HOME    = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM     = FLOW_HOME / "platforms" / "asap7"
BUILD        = ROOT / "build" / "flow"
TILE_RESULTS = BUILD / "ns_tile" / "results" / "asap7" / "ns_tile" / "base"
TOP_RESULTS  = BUILD / "maragheh_ns" / "results" / "asap7" / "maragheh_ns" / "base"
SRAMS        = ["fakeram_256x64", "fakeram7_256x32", "fakeram7_256x34", "fakeregfile_128x64", "fakeregfile_64x64"]

# The outline is sized for 54% from the synthesized cell area. Resizing, the
# clock tree and repair buffers add area after that, so the placed and routed
# figures may stand 5 points either side of the target.
UTILIZATION_TOLERANCE = 0.05
BUFFER_PREFIXES       = ("BUF", "HB")
INVERTER_PREFIXES     = ("INV", "CKINVDC")
OUTPUT_PINS           = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")
SCAN_EN_MAX_FANOUT    = 64
SLVT_MAX_SHARE        = 0.25
CHANNEL_MAX_UM        = 10.0
RAIL_BUDGET_PCT       = 3.0

# Speed grades by the suffix of their sign-off configurations
GRADES = {"900": "", "1g": "_1g"}

# Cells left out of the threshold-voltage mix, by LEF class
PHYSICAL_CLASSES = {"CORE SPACER": "fillers and decaps", "CORE WELLTAP": "taps and row ends",
                    "ENDCAP": "taps and row ends"}


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 0


class Lef:
    def __init__(self, paths):
        self.macros = {}
        for path in paths:
            self.read(Path(path))

    def read(self, path):
        text = path.read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+(?:\s+\w+)?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?!\S)", body, re.S | re.M):
                pin_body = pin.group(2)
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INOUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            self.macros[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1).split()[0] if kind else "CORE",
                "kind": " ".join(kind.group(1).split()) if kind else "CORE",
                "pins": pins,
            }


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.path = path
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.design = re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1)
        die = re.search(r"^DIEAREA(.*?);", text, re.M).group(1)
        points = [(int(x) / self.units, int(y) / self.units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
        self.outline = points
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, count, _, step, _ = match.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units, int(count), int(step) / self.units))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", section):
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient, status)
            else:
                self.components[name] = (master, None, None, None, "UNPLACED")
        self.pins = {}
        section = self.section(text, "PINS")
        for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)([^;]*);", section):
            name, net, rest = match.groups()
            use = re.search(r"\+\s+USE\s+(\w+)", rest)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", rest)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            rects = []
            if place:
                x, y = int(place.group(1)), int(place.group(2))
                for layer, x0, y0, x1, y1 in re.findall(
                        r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest):
                    if place.group(3) != "N":
                        raise ValueError(f"{path}: pin {name} placed {place.group(3)}, only N is read")
                    rects.append((layer, (x + int(x0)) / self.units, (y + int(y0)) / self.units,
                                  (x + int(x1)) / self.units, (y + int(y1)) / self.units))
            self.pins[name] = {
                "net": net,
                "use": use.group(1) if use else "SIGNAL",
                "layers": layers,
                "x": int(place.group(1)) / self.units if place else None,
                "y": int(place.group(2)) / self.units if place else None,
                "rects": rects,
            }
        self.nets = {}
        section = self.section(text, "NETS")
        for match in re.finditer(r"-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", section):
            self.nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        self.special_layers = {}
        section = self.section(text, "SPECIALNETS")
        for match in re.finditer(r"-\s+(\S+)([^;]*);", section):
            self.special_layers[match.group(1)] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", match.group(2)))

    @staticmethod
    def section(text, name):
        start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
        if not start:
            return ""
        end = text.index(f"END {name}", start.end())
        return text[start.end():end]

    def box(self, name, lef):
        master, x, y, orient, _ = self.components[name]
        size = lef.macros[master]
        width, height = size["width"], size["height"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def die_box(self):
        xs = [point[0] for point in self.outline]
        ys = [point[1] for point in self.outline]
        return (min(xs), min(ys), max(xs), max(ys))


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grown(box, dx, dy):
    return (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)


# Edge of a placed macro that holds its signal pins
def pin_face(lef_macro, orient):
    xs, ys = [], []
    for pin in lef_macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            xs.append((x0 + x1) / 2)
            ys.append((y0 + y1) / 2)
    if not xs:
        return None
    width, height = lef_macro["width"], lef_macro["height"]
    mean_x = sum(xs) / len(xs) / width
    mean_y = sum(ys) / len(ys) / height
    if min(mean_x, 1 - mean_x) <= min(mean_y, 1 - mean_y):
        face = "west" if mean_x < 0.5 else "east"
    else:
        face = "south" if mean_y < 0.5 else "north"
    mirror_x = orient in ("FN", "S")
    mirror_y = orient in ("FS", "S")
    if mirror_x:
        face = {"west": "east", "east": "west"}.get(face, face)
    if mirror_y:
        face = {"south": "north", "north": "south"}.get(face, face)
    return face


# Free distance in front of a pin face, to the next macro or the core edge
def clearance(box, face, obstacles, core):
    if face == "east":
        limit = core[2] - box[2]
        for other in obstacles:
            if other[1] < box[3] and box[1] < other[3] and other[0] >= box[2]:
                limit = min(limit, other[0] - box[2])
    elif face == "west":
        limit = box[0] - core[0]
        for other in obstacles:
            if other[1] < box[3] and box[1] < other[3] and other[2] <= box[0]:
                limit = min(limit, box[0] - other[2])
    elif face == "south":
        limit = box[1] - core[1]
        for other in obstacles:
            if other[0] < box[2] and box[0] < other[2] and other[3] <= box[1]:
                limit = min(limit, box[1] - other[3])
    else:
        limit = core[3] - box[3]
        for other in obstacles:
            if other[0] < box[2] and box[0] < other[2] and other[1] >= box[3]:
                limit = min(limit, other[1] - box[3])
    return limit


# Die edge under a pin: bottom, left, right, top or notch
def edge_of(point, outline, tolerance=0.5):
    x, y = point
    xs = [p[0] for p in outline]
    ys = [p[1] for p in outline]
    if abs(y - min(ys)) < tolerance:
        return "bottom"
    if abs(x - min(xs)) < tolerance:
        return "left"
    if abs(x - max(xs)) < tolerance:
        return "right"
    if abs(y - max(ys)) < tolerance:
        return "top"
    return "notch"


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1
        return passed

    def note(self, text):
        print(f"      {text}")


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
class Netlist:
    def __init__(self, layout):
        self.layout = layout
        self.loads = {}
        self.output_net = {}
        self.pin_net = {}
        for net, members in layout.nets.items():
            for inst, pin in members:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    continue
                self.loads.setdefault(net, []).append((inst, pin))
        for net, members in layout.nets.items():
            for inst, pin in members:
                if inst != "PIN" and pin in ("Y", "QN", "Q", "GCLK"):
                    self.output_net[inst] = net

    def master(self, inst):
        return self.layout.components[inst][0]

    # Scan inputs and scan output ports that a net reaches through buffers
    def next_stops(self, net, depth=0):
        stops = []
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    stops.append(("PIN", pin))
                continue
            master = self.master(inst)
            if pin == "SI" and master.startswith("SDF"):
                stops.append((inst, pin))
            elif pin == "A" and master.startswith(BUFFER_PREFIXES + INVERTER_PREFIXES) and depth < 256:
                stops.extend(self.next_stops(self.output_net.get(inst, ""), depth + 1))
            elif master == "ns_tile" and pin.startswith("scan_in"):
                stops.append((inst, pin))
        return stops

    # Flops of the chain that starts at a scan input port
    def trace(self, port):
        flops = []
        if port not in self.layout.pins:
            return flops, f"no port {port}"
        net = self.layout.pins[port]["net"]
        seen = set()
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                return flops, f"{len(stops)} next stops after {flops[-1] if flops else port}"
            inst, pin = stops[0]
            if inst == "PIN":
                return flops, pin
            if inst in seen or inst not in self.output_net:
                return flops, f"loop or open output at {inst}"
            if self.master(inst) == "ns_tile":
                return flops, f"{inst}/{pin}"
            seen.add(inst)
            flops.append(inst)
            net = self.pin_net.get((inst, "QN"), "")


# Largest fanout, depth and scan-enable pins of the buffer tree on scan_en
def scan_en_tree(netlist):
    worst, depth, level = 0, 0, [netlist.layout.pins["scan_en"]["net"]]
    reached = set()
    while level:
        depth += 1
        following = []
        for net in level:
            loads = [load for load in netlist.loads.get(net, []) if load[1] not in OUTPUT_PINS]
            worst = max(worst, len(loads))
            for inst, pin in loads:
                if pin == "A" and netlist.master(inst).startswith(BUFFER_PREFIXES + INVERTER_PREFIXES):
                    following.append(netlist.output_net.get(inst, ""))
                else:
                    reached.add((inst, pin))
        level = following
    return worst, depth, reached


def check_chains(report, layout, netlist, settings, level):
    maximum = int(settings["SCAN_MAX_FLOPS"])
    report.check(maximum <= 700, f"{level}: SCAN_MAX_FLOPS is {maximum} (at most 700)")
    on_chains = Counter()
    chain_lengths = {}
    last_stages = []
    for spec in settings["SCAN_CHAINS"].split():
        clock, bits = spec.split(":")
        first, _, last = bits.partition("-")
        ports = range(int(first), int(last or first) + 1)
        lengths = []
        for bit in ports:
            chain, end = netlist.trace(f"scan_in[{bit}]")
            if not chain and end.startswith("0 next stops"):
                continue
            if end != f"scan_out[{bit}]":
                report.check(False, f"{level}: scan_in[{bit}] ends at {end} after {len(chain)} flops")
                continue
            lengths.append(len(chain))
            on_chains.update(chain)
            last_stages.append(chain[-1])
        chain_lengths[clock] = lengths
        needed = -(-sum(lengths) // maximum)
        report.check(bool(lengths) and max(lengths) <= maximum,
                     f"{level}: {clock} has {len(lengths)} chains of {min(lengths, default=0)} to "
                     f"{max(lengths, default=0)} flops ({sum(lengths)} flops, {needed} chains needed at {maximum})")
        report.check(len(lengths) == len(ports),
                     f"{level}: {len(lengths)} of the {len(ports)} {clock} chains of SCAN_CHAINS run port to port")
    first_stages = [name for name in last_stages if "meta_q" in name]
    report.check(not first_stages, f"{level}: no chain ends on a synchronizer's first stage"
                 + (f" ({first_stages[0]})" if first_stages else ""))
    flops = [name for name, entry in layout.components.items() if entry[0].startswith("SDF")]
    report.check(len(on_chains) == len(flops), f"{level}: {len(on_chains)} of {len(flops)} scan flops on chains")
    repeated = [name for name, count in on_chains.items() if count > 1]
    report.check(not repeated, f"{level}: every chained flop on exactly one chain"
                 + (f" ({len(repeated)} on more, first {repeated[0]})" if repeated else ""))
    worst, depth, reached = scan_en_tree(netlist)
    report.check(worst <= SCAN_EN_MAX_FANOUT,
                 f"{level}: scan_en tree {depth} levels deep, largest fanout {worst} (at most {SCAN_EN_MAX_FANOUT})")
    gates = [name for name, entry in layout.components.items() if entry[0].startswith("ICG")]
    open_gates = [name for name in gates if (name, "SE") not in reached]
    report.check(not open_gates, f"{level}: SE of {len(gates) - len(open_gates)} of {len(gates)} clock gates on scan_en"
                 + (f", first off it {open_gates[0]}" if open_gates else ""))
    open_flops = [name for name in flops if (name, "SE") not in reached]
    report.check(not open_flops, f"{level}: SE of {len(flops) - len(open_flops)} of {len(flops)} scan flops on scan_en")
    return chain_lengths


# ---------------------------------------------------------------------------
# Macros and cells
# ---------------------------------------------------------------------------
def check_macros(report, layout, lef, settings, level):
    macros = [name for name, entry in layout.components.items()
              if lef.macros.get(entry[0], {}).get("class") == "BLOCK"]
    core = core_box(layout)
    boxes = {name: layout.box(name, lef) for name in macros}
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    report.check(halo_x > 0 and halo_y > 0, f"{level}: macro keep-out {halo_x} x {halo_y} um in the settings")

    orientations = {layout.components[name][3] for name in macros}
    report.check(orientations <= {"N", "FN"},
                 f"{level}: {len(macros)} macros in {', '.join(sorted(orientations))} (R0 and MY only)")

    intruders = []
    for name, entry in layout.components.items():
        if name in boxes or entry[1] is None or entry[0] not in lef.macros:
            continue
        box = layout.box(name, lef)
        for macro, macro_box in boxes.items():
            if overlaps(box, grown(macro_box, halo_x, halo_y)):
                intruders.append(f"{name} in the keep-out of {macro}")
                break
    report.check(not intruders, f"{level}: no cell inside a macro keep-out"
                 + (f" ({len(intruders)}, first {intruders[0]})" if intruders else ""))

    faces = []
    for name in macros:
        master, _, _, orient, _ = layout.components[name]
        face = pin_face(lef.macros[master], orient)
        others = [box for other, box in boxes.items() if other != name]
        room = clearance(boxes[name], face, others, core)
        faces.append((name, face, room))
    return faces


def core_box(layout):
    xs, ys = [], []
    for _, x, y, count, step in layout.rows:
        xs += [x, x + count * step]
        ys += [y, y + 0.27]
    return (min(xs), min(ys), max(xs), max(ys))


# Fillers and decaps of a routed layout only take up the space that is left,
# so they count as free. Fixed cells (taps, row ends) are taken off the rows.
def utilization(layout, lef):
    movable = fixed = 0.0
    for name, entry in layout.components.items():
        master = lef.macros.get(entry[0])
        if master is None or master["class"] == "BLOCK":
            continue
        area = master["width"] * master["height"]
        if entry[4] == "FIXED":
            fixed += area
        elif master["kind"] not in PHYSICAL_CLASSES:
            movable += area
    rows = sum(count * step * 0.27 for _, _, _, count, step in layout.rows)
    return movable / (rows - fixed)


# Standard cells by threshold voltage, and what was left out
def cell_mix(layout, lef):
    mix = {"cells": 0, "slvt": 0, "left_out": Counter(), "unknown": set()}
    for name, entry in layout.components.items():
        master = lef.macros.get(entry[0])
        if master is None:
            mix["unknown"].add(entry[0])
        elif master["class"] == "BLOCK":
            continue
        elif master["kind"] in PHYSICAL_CLASSES:
            mix["left_out"][PHYSICAL_CLASSES[master["kind"]]] += 1
        else:
            mix["cells"] += 1
            mix["slvt"] += entry[0].endswith("_SL")
    return mix


def check_slvt(report, level, mix):
    share = mix["slvt"] / mix["cells"] if mix["cells"] else 1.0
    left_out = ", ".join(f"{count} {group}" for group, count in sorted(mix["left_out"].items())) or "nothing"
    report.check(mix["cells"] > 0 and share <= SLVT_MAX_SHARE,
                 f"{level}: SLVT {mix['slvt']} of {mix['cells']} standard cells, {100 * share:.1f}% "
                 f"(at most {100 * SLVT_MAX_SHARE:.0f}%; left out {left_out})")
    if mix["unknown"]:
        report.check(False, f"{level}: {len(mix['unknown'])} masters without a LEF macro "
                     f"({', '.join(sorted(mix['unknown'])[:3])})")


# ---------------------------------------------------------------------------
# Static IR drop
# ---------------------------------------------------------------------------
# The sign-off run's ir check gives one item per supply net (drop/NET, the
# worst drop as a share of the supply) and the worst of them as ir_drop_pct.
def read_drops(source):
    path = Path(source)
    if path.is_dir():
        path = path / "report.json"
    if not path.is_file():
        return None, f"no report at {path}"
    try:
        run = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        return None, f"{path} cannot be read ({error})"
    ir = run.get("checks", {}).get("ir")
    if not ir:
        return None, f"{path} holds no ir check (not run)"
    figure = run.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        figure = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    drops, faults = {}, []
    for item in ir.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        value = re.match(r"\s*([-\d.eE+]+)\s*%", item.get("text", ""))
        if item.get("status") == "error" or not value:
            faults.append(f"{item['name']}: {item.get('text', '')}")
        else:
            drops[item["name"][5:]] = float(value.group(1))
    if faults:
        return None, f"{path}: {faults[0]}"
    if figure is None or not drops:
        return None, f"{path} has no ir_drop_pct figure or no drop per supply net"
    return {"name": run.get("name"), "figure": float(figure), "drops": drops, "path": path}, ""


def check_ir(report, level, source, limits_path, run_name=None):
    try:
        limit = float(tomllib.loads(Path(limits_path).read_text())["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError) as error:
        report.check(False, f"{level}: no ir_drop_pct limit in {limits_path} ({error})")
        return None
    run, reason = read_drops(source)
    if run is None:
        report.check(False, f"{level}: static IR drop not known, {reason}")
        return None
    report.check(run["name"] == (run_name or level), f"{level}: sign-off report {run['path']} is of {run['name']}"
                 f" ({run_name or level} expected)")
    bar = f"at most {limit:g}% in {Path(limits_path).name}"
    for net, drop in sorted(run["drops"].items()):
        report.check(drop <= limit, f"{level}: static IR drop on {net} {drop:.3f}% in {run['name']} ({bar})")
    report.check(run["figure"] <= limit, f"{level}: ir_drop_pct {run['figure']:.3f}% over all rails in {run['name']} ({bar})")
    return run["drops"]


# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
def check_tile(report, def_path, settings):
    lef = Lef([PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
              + sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
              + [PLATFORM / "lef" / f"{sram}.lef" for sram in SRAMS])
    layout = Def(def_path)
    print(f"ns_tile: {def_path}")
    mix = cell_mix(layout, lef)
    check_slvt(report, "ns_tile", mix)

    target = float(settings["TILE_UTILIZATION"])
    placed = utilization(layout, lef)
    report.check(abs(placed - target) <= UTILIZATION_TOLERANCE,
                 f"ns_tile: utilization {placed:.3f} of the rows (target {target} +- {UTILIZATION_TOLERANCE})")

    channel = float(settings["TILE_CHANNEL_UM"])
    for name, face, room in check_macros(report, layout, lef, settings, "ns_tile"):
        report.check(face in ("east", "west") and room >= channel - 0.01,
                     f"ns_tile: {name} pins face {face} into {room:.2f} um of logic (at least {channel})")

    die = layout.die_box()
    signal = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    off_edge = [name for name, pin in signal.items() if pin["x"] is None or abs(pin["x"] - die[2]) > 0.5]
    report.check(not off_edge, f"ns_tile: {len(signal) - len(off_edge)} of {len(signal)} signal pins on the "
                 f"spine-facing (east) edge" + (f", first stray {off_edge[0]}" if off_edge else ""))
    memory = [pin["y"] for name, pin in signal.items() if name.startswith("mem_") and pin["y"] is not None]
    others = [pin["y"] for name, pin in signal.items() if not name.startswith("mem_") and pin["y"] is not None]
    report.check(bool(memory) and max(memory) < min(others),
                 f"ns_tile: memory port pins lowest on the edge ({min(memory, default=0):.1f} to "
                 f"{max(memory, default=0):.1f} um, others from {min(others, default=0):.1f} um)")

    top_layer = settings["MAX_ROUTING_LAYER"]
    report.check(top_layer == "M6", f"ns_tile: MAX_ROUTING_LAYER is {top_layer} (M6)")
    pin_layers = {layer for pin in layout.pins.values() for layer in pin["layers"]}
    special = set().union(*layout.special_layers.values()) if layout.special_layers else set()
    highest = max(map(layer_number, pin_layers | special), default=0)
    report.check(highest <= 6, f"ns_tile: pins and supply on {', '.join(sorted(pin_layers | special))} (M6 at most)")

    netlist = Netlist(layout)
    ports = len([name for name in layout.pins if name.startswith("scan_in[")])
    chains = check_chains(report, layout, netlist, settings, "ns_tile")
    traced = sum(len(lengths) for lengths in chains.values())
    report.check(traced == ports, f"ns_tile: {traced} chains on {ports} scan_in ports")
    return {"chains": chains, "ports": ports, "mix": mix, "design": layout.design,
            "die": layout.die_box(), "pins": set(layout.pins)}


# The die is 1.4:1 exactly, with its north-east corner cut out, a quarter of
# the width by a fifth of the height. Both grades keep release 1.2's die
# (run R018), so either drops into the same place.
DIE_UM = (468.72, 334.8)


def check_outline(report, layout):
    xs = sorted({point[0] for point in layout.outline})
    ys = sorted({point[1] for point in layout.outline})
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    report.check(len(layout.outline) == 6 and len(xs) == 3 and len(ys) == 3,
                 f"maragheh_ns: outline of {len(layout.outline)} corners (a rectangle less one corner has 6)")
    report.check(abs(width - DIE_UM[0]) < 0.001 and abs(height - DIE_UM[1]) < 0.001,
                 f"maragheh_ns: die {width:.3f} x {height:.3f} um ({DIE_UM[0]:g} x {DIE_UM[1]:g}, release 1.2's)")
    if len(xs) != 3 or len(ys) != 3:
        return
    report.check(abs(width - 1.4 * height) < 0.001,
                 f"maragheh_ns: die {width:.3f} x {height:.3f} um, ratio {width / height:.5f} (1.4)")
    corner = (xs[-1] - xs[1], ys[-1] - ys[1])
    inside = any(abs(point[0] - xs[1]) < 1e-6 and abs(point[1] - ys[1]) < 1e-6 for point in layout.outline)
    report.check(inside and abs(corner[0] - width / 4) < 0.001 and abs(corner[1] - height / 5) < 0.001,
                 f"maragheh_ns: notch {corner[0]:.3f} x {corner[1]:.3f} um (W/4 x H/5 = {width / 4:.3f} x {height / 5:.3f})")


def check_top(report, def_path, settings, tile_lef, tile):
    lef = Lef([PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
              + sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
              + [tile_lef])
    layout = Def(def_path)
    print(f"maragheh_ns: {def_path}")
    print(f"      maragheh_ns: utilization {utilization(layout, lef):.3f} of the rows")
    mix = cell_mix(layout, lef)
    check_slvt(report, "maragheh_ns", mix)

    die = layout.die_box()
    middle = (die[0] + die[2]) / 2
    check_outline(report, layout)
    tiles = check_macros(report, layout, lef, settings, "maragheh_ns")
    masters = {layout.components[name][0] for name, _, _ in tiles}
    report.check(masters == {tile["design"]} and len(tiles) == 4,
                 f"maragheh_ns: {len(tiles)} tiles of one master ({', '.join(sorted(masters))}, "
                 f"the tile layout is {tile['design']})")
    abstract = lef.macros.get(tile["design"], {})
    size = (abstract.get("width", 0.0), abstract.get("height", 0.0))
    outline = (tile["die"][2] - tile["die"][0], tile["die"][3] - tile["die"][1])
    report.check(max(abs(size[0] - outline[0]), abs(size[1] - outline[1])) < 0.001
                 and set(abstract.get("pins", {})) == tile["pins"],
                 f"maragheh_ns: tile abstract {size[0]:.3f} x {size[1]:.3f} um with {len(abstract.get('pins', {}))} pins, "
                 f"tile layout {outline[0]:.3f} x {outline[1]:.3f} um with {len(tile['pins'])}")
    for name, face, _ in tiles:
        box = layout.box(name, lef)
        spine = "east" if (box[0] + box[2]) / 2 < middle else "west"
        report.check(face == spine, f"maragheh_ns: {name} pins face {face}, toward the spine ({spine})")

    # Channels and spine
    # A channel is the gap between the two tiles of one column. The spine
    # between the columns is a routing and logic strip of its own.
    boxes = {name: layout.box(name, lef) for name, _, _ in tiles}
    columns = {"west": [], "east": []}
    for name, box in boxes.items():
        columns["west" if (box[0] + box[2]) / 2 < middle else "east"].append(box)
    for side, column in columns.items():
        column.sort(key=lambda box: box[1])
        for south, north in zip(column, column[1:]):
            gap = north[1] - south[3]
            report.check(0 <= gap <= CHANNEL_MAX_UM,
                         f"maragheh_ns: channel between the {side} tiles {gap:.2f} um (at most {CHANNEL_MAX_UM:g})")
    report.check(len(columns["west"]) == 2 and len(columns["east"]) == 2,
                 f"maragheh_ns: {len(columns['west'])} tiles in the west column, {len(columns['east'])} in the east")
    if columns["west"] and columns["east"]:
        spine = min(box[0] for box in columns["east"]) - max(box[2] for box in columns["west"])
        minimum = float(settings["TOP_SPINE_MIN_UM"])
        report.check(spine >= minimum - 0.01, f"maragheh_ns: spine {spine:.2f} um wide (at least {minimum:g})")

    # Interfaces by edge
    sides = {"mem": "bottom", "clk": "bottom", "apb_": "left", "pclk": "left", "presetn": "left",
             "seed_": "left", "rst_n": "left", "scan_": "left", "sample_": "notch"}
    strays = []
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = next((side for prefix, side in sides.items() if name.startswith(prefix)), None)
        found = edge_of((pin["x"], pin["y"]), layout.outline) if pin["x"] is not None else "unplaced"
        if wanted != found:
            strays.append(f"{name} on {found}, not {wanted}")
    report.check(not strays, f"maragheh_ns: pins by interface and edge"
                 + (f" ({len(strays)} strays, first {strays[0]})" if strays else ""))

    top_layer = settings["MAX_ROUTING_LAYER"]
    report.check(top_layer == "M7", f"maragheh_ns: MAX_ROUTING_LAYER is {top_layer} (M7)")
    signal_layers = {layer for pin in layout.pins.values() if pin["use"] not in ("POWER", "GROUND")
                     for layer in pin["layers"]}
    report.check(max(map(layer_number, signal_layers), default=0) <= 7,
                 f"maragheh_ns: signal pins on {', '.join(sorted(signal_layers))} (M7 at most)")
    supply_layers = {layer for pin in layout.pins.values() if pin["use"] in ("POWER", "GROUND")
                     for layer in pin["layers"]}
    report.check(supply_layers == {"M8", "M9"}, f"maragheh_ns: supply pins on {', '.join(sorted(supply_layers))} (M8 and M9)")

    # Tile chains reach the top's ports at tile x ports + chain
    netlist = Netlist(layout)
    wrong = []
    per_tile = len(tile["chains"].get("clk", []))
    for index in range(4):
        for chain in range(per_tile):
            bit = index * tile["ports"] + chain
            port = layout.pins.get(f"scan_in[{bit}]")
            stops = netlist.next_stops(port["net"]) if port else []
            if stops != [(f"u_tile{index}", f"scan_in[{chain}]")]:
                wrong.append(f"scan_in[{bit}]")
            driver = netlist.pin_net.get((f"u_tile{index}", f"scan_out[{chain}]"))
            if not driver or ("PIN", f"scan_out[{bit}]") not in netlist.next_stops(driver):
                wrong.append(f"scan_out[{bit}]")
    report.check(per_tile > 0 and not wrong,
                 f"maragheh_ns: {per_tile} chains of each tile on scan ports {tile['ports']} x tile + chain"
                 + (f" ({len(wrong)} wrong, first {wrong[0]})" if wrong else ""))
    check_chains(report, layout, netlist, settings, "maragheh_ns")
    return mix, len(tiles)


# ---------------------------------------------------------------------------
# Sample stream pins on the notch wall
# ---------------------------------------------------------------------------
# The feature-gather engine abuts the notch, so each sample pin must end on
# the wall, in the layout and in the abstract alike.
def notch_wall(outline):
    xs = sorted({point[0] for point in outline})
    edges = zip(outline, outline[1:] + outline[:1])
    walls = [first[0] for first, second in edges
             if first[0] == second[0] and xs[0] < first[0] < xs[-1]]
    return walls[0] if len(walls) == 1 else None


def wall_distances(rects, wall):
    return {name: max(wall - box[2] for box in boxes) if boxes else None for name, boxes in rects.items()}


def check_notch_pins(report, layout, lef_path):
    wall = notch_wall(layout.outline)
    if not report.check(wall is not None, f"maragheh_ns: one notch wall in the outline of {layout.path}"):
        return
    layout_rects = {name: [rect[1:] for rect in pin["rects"]]
                    for name, pin in layout.pins.items() if name.startswith("sample_")}
    sources = [("layout", layout_rects)]
    lef_path = Path(lef_path)
    if report.check(lef_path.is_file(), f"maragheh_ns: abstract {lef_path}"):
        macro = Lef([lef_path]).macros.get("maragheh_ns", {"pins": {}})
        sources.append(("abstract", {name: list(pin["rects"]) for name, pin in macro["pins"].items()
                                     if name.startswith("sample_")}))
    for source, rects in sources:
        distances = wall_distances(rects, wall)
        report.check(len(distances) == 515, f"maragheh_ns: {len(distances)} sample pins in the {source} (515)")
        missing = sorted(name for name, distance in distances.items() if distance is None)
        placed = [distance for distance in distances.values() if distance is not None]
        worst = max(placed, key=abs, default=None)
        off = sorted(name for name, distance in distances.items()
                     if distance is not None and abs(distance) > 0.0005)
        report.check(not missing and not off and worst is not None,
                     f"maragheh_ns: sample pins from the notch wall at x = {wall:.3f} um in the {source}, "
                     + (f"worst {worst * 1000:.0f} nm" if worst is not None else "none found")
                     + (f", {len(off)} off the wall (first {off[0]})" if off else "")
                     + (f", {len(missing)} without a shape" if missing else ""))


# ---------------------------------------------------------------------------
# Release 1.3 targets against release 1.2 (commit cbf6fc5, run R018)
# ---------------------------------------------------------------------------
# Hold buffers at most 10% above release 1.2's 1,169 and 1,911
HOLD_BUFFERS_MAX = {"ns_tile": 1286, "maragheh_ns": 2102}
HOLD_BUFFERS_R018 = {"ns_tile": 1169, "maragheh_ns": 1911}
HOLD_NAME = re.compile(r"hold\d+")

# Power outside the 40 SRAMs at TT on the bench workload, at most 18% above
# release 1.2's 80.780 mW for the die. The bar applies to the 1 GHz runs only.
# The tile's share (release 1.2 17.066 mW) is a goal of the tile's 1 GHz
# sign-off configuration, so it is reported here and not judged.
POWER_OUTSIDE_SRAMS_MAX_MW = 95.32
POWER_OUTSIDE_SRAMS_R018_MW = {"ns_tile": 17.066, "die": 80.780}

# Samples per 1,000 cycles at most 2.5% below release 1.2's 5,356 and 5,404
# at seeds 2 and 3 on the final netlists. Seed 1 is a sign-off goal.
WORKLOAD_MIN = {2: 5223, 3: 5269}
WORKLOAD_R018 = {2: 5356, 3: 5404}


def check_hold_buffers(report, level, layout):
    count = sum(1 for name in layout.components if HOLD_NAME.fullmatch(name))
    report.check(count <= HOLD_BUFFERS_MAX[level],
                 f"{level}: {count} hold buffers in {layout.path} (at most {HOLD_BUFFERS_MAX[level]}, "
                 f"10% above release 1.2's {HOLD_BUFFERS_R018[level]})")


# The end of the global-route step is its last incremental route. The router
# reports what overflow is left there (GRT-9010) and says nothing when none is,
# so the log must show that route and the step's database written after it.
GRT_END = re.compile(r"^global_route -end_incremental\b")
GRT_LEFT = re.compile(r"^\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
GRT_SAVED = re.compile(r"^write_db \S*5_1_grt\.odb$")


def check_overflow(report, level, log_path):
    path = Path(log_path)
    if not report.check(path.is_file(), f"{level}: global-route log {path}"):
        return
    lines = path.read_text().splitlines()
    ends = [index for index, line in enumerate(lines) if GRT_END.match(line)]
    saved = [index for index, line in enumerate(lines) if GRT_SAVED.match(line)]
    if not report.check(ends and saved and saved[-1] > ends[-1],
                        f"{level}: the global-route step ends with an incremental route and its database in {path}"):
        return
    left = [GRT_LEFT.match(line) for line in lines[ends[-1]:saved[-1]]]
    left = [match for match in left if match]
    edges, tracks = (int(left[-1].group(1)), int(left[-1].group(2))) if left else (0, 0)
    report.check(tracks == 0, f"{level}: {tracks} tracks of overflow on {edges} gcell edges at the end of global routing (none allowed)")


def signoff_figures(report, run):
    path = Path(run)
    path = path / "report.json" if path.is_dir() else path
    if not report.check(path.is_file(), f"sign-off report {path}"):
        return None, None
    try:
        data = json.loads(path.read_text())
    except ValueError as error:
        report.check(False, f"sign-off report {path} cannot be read ({error})")
        return None, None
    return data.get("name", path.parent.name), data.get("figures", {})


def check_power(report, tile_run, top_run, grade):
    tile_name, tile = signoff_figures(report, tile_run)
    top_name, top = signoff_figures(report, top_run)
    if tile is None or top is None:
        return
    needed = ["power_mw", "macro_power_mw"]
    if not report.check(all(key in tile and key in top for key in needed),
                        f"power figures power_mw and macro_power_mw in the runs {tile_name} and {top_name}"):
        return

    # The tile's SRAMs are its macros; the top's macros are the four tiles,
    # whose own SRAMs are counted from the tile's run.
    tile_outside = tile["power_mw"] - tile["macro_power_mw"]
    tiles = top["macro_power_mw"] / tile["power_mw"]
    die_outside = top["power_mw"] - tiles * tile["macro_power_mw"]
    report.check(abs(tiles - round(tiles)) < 1e-6 and round(tiles) == 4,
                 f"maragheh_ns: macro power {top['macro_power_mw']:.3f} mW in {top_name} is "
                 f"{tiles:.4f} times the tile's {tile['power_mw']:.3f} mW in {tile_name} (4)")
    report.note(f"ns_tile: {tile_outside:.3f} mW outside the SRAMs at TT in {tile_name} "
                f"(release 1.2 {POWER_OUTSIDE_SRAMS_R018_MW['ns_tile']:.3f}, a sign-off goal at 1 GHz)")
    text = f"design: {die_outside:.3f} mW outside the 40 SRAMs at TT in {top_name} with {tile_name}"
    if grade == "1g":
        report.check(die_outside <= POWER_OUTSIDE_SRAMS_MAX_MW,
                     f"{text} (at most {POWER_OUTSIDE_SRAMS_MAX_MW:.2f}, 18% above release 1.2's "
                     f"{POWER_OUTSIDE_SRAMS_R018_MW['die']:.3f})")
    else:
        report.note(f"{text} (release 1.2 {POWER_OUTSIDE_SRAMS_R018_MW['die']:.3f}, judged at 1 GHz only)")


# The gates-bist step leaves one log and exit code a run. A workload run that
# did not pass gives no figure to judge.
def check_workload(report, runs):
    runs = Path(runs)
    for seed, minimum in sorted(WORKLOAD_MIN.items()):
        log = runs / f"gates.workload.{seed}.log"
        code = runs / f"gates.workload.{seed}.rc"
        if not report.check(log.is_file() and code.is_file(),
                            f"maragheh_ns: workload run of seed {seed} on the final netlists, {log} and its exit code"):
            continue
        text = log.read_text(errors="replace")
        status = code.read_text().strip()
        bench = re.search(r"^BENCH PASS$", text, re.M) and not re.search(r"^BENCH FAIL", text, re.M)
        figure = re.search(r"^FIGURE samples_per_kcycle (\d+)$", text, re.M)
        if not report.check(status == "0" and bench and figure,
                            f"maragheh_ns: workload seed {seed} in {log} exited {status or 'without a code'}"
                            f"{'' if bench else ', no BENCH PASS'}{'' if figure else ', no samples_per_kcycle figure'}"):
            continue
        value = int(figure.group(1))
        report.check(value >= minimum,
                     f"maragheh_ns: {value} samples per 1,000 cycles at seed {seed} in {log} "
                     f"(at least {minimum}, 2.5% below release 1.2's {WORKLOAD_R018[seed]})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", action="store_true", help="routed layouts and their sign-off reports")
    parser.add_argument("--grade", choices=GRADES, default="900",
                        help="speed grade whose sign-off runs and limits the final checks read")
    parser.add_argument("--tile-def")
    parser.add_argument("--top-def")
    parser.add_argument("--tile-config", default=ROOT / "flow" / "ns_tile" / "config.mk")
    parser.add_argument("--top-config", default=ROOT / "flow" / "maragheh_ns" / "config.mk")
    parser.add_argument("--tile-lef", default=TILE_RESULTS / "ns_tile.lef")
    parser.add_argument("--tile-signoff", help="sign-off folder or report.json of the tile (the grade's run)")
    parser.add_argument("--top-signoff", help="sign-off folder or report.json of the top (the grade's run)")
    parser.add_argument("--tile-run", help="configuration whose sign-off run the tile's figures come from")
    parser.add_argument("--top-run", help="configuration whose sign-off run the top's figures come from")
    parser.add_argument("--top-lef", default=TOP_RESULTS / "maragheh_ns.lef",
                        help="the top's abstract, with --final")
    parser.add_argument("--gates-runs", default=ROOT / "build" / "gates" / "bist" / "runs",
                        help="logs and exit codes of the workload runs on the final netlists")
    parser.add_argument("--tile-only", action="store_true")
    options = parser.parse_args()
    stage = "6_final.def" if options.final else "3_place.def"
    tile_def = Path(options.tile_def or TILE_RESULTS / stage)
    top_def = Path(options.top_def or TOP_RESULTS / stage)

    # Sign-off runs and limits of the grade
    suffix = GRADES[options.grade]
    tile_run = options.tile_run or f"ns_tile{suffix}"
    top_run = options.top_run or f"maragheh_ns{suffix}"
    tile_signoff = options.tile_signoff or ROOT / "build" / "signoff" / tile_run
    top_signoff = options.top_signoff or ROOT / "build" / "signoff" / top_run
    tile_limits = ROOT / "signoff" / f"ns_tile{suffix}.limits.toml"
    top_limits = ROOT / "signoff" / f"maragheh_ns{suffix}.limits.toml"

    report = Report()
    tile = top = None
    if tile_def.is_file():
        tile = check_tile(report, tile_def, read_settings(options.tile_config))
    else:
        report.check(False, f"ns_tile: no layout at {tile_def}")
    if options.tile_only:
        pass
    elif not top_def.is_file():
        report.check(False, f"maragheh_ns: no layout at {top_def}")
    elif tile:
        top = check_top(report, top_def, read_settings(options.top_config), options.tile_lef, tile)
        if options.final:
            check_notch_pins(report, Def(top_def), options.top_lef)

    # Whole design: the top's own cells and every tile copy
    if tile and top:
        mix, copies = top
        whole = {"cells": mix["cells"] + copies * tile["mix"]["cells"],
                 "slvt": mix["slvt"] + copies * tile["mix"]["slvt"],
                 "left_out": mix["left_out"] + Counter({group: copies * count for group, count in tile["mix"]["left_out"].items()}),
                 "unknown": set()}
        check_slvt(report, f"design (top and {copies} tiles)", whole)

    if options.final:
        print(f"grade {options.grade}: sign-off runs {tile_run} ({tile_signoff}) and {top_run} ({top_signoff})")
        for level, def_path in (("ns_tile", tile_def), ("maragheh_ns", top_def)):
            if def_path.is_file() and not (options.tile_only and level == "maragheh_ns"):
                check_hold_buffers(report, level, Def(def_path))
                check_overflow(report, level, def_path.parent.parent.parent.parent.parent / "logs" / "asap7"
                               / level / def_path.parent.name / "5_1_grt.log")
        if not options.tile_only:
            check_power(report, tile_signoff, top_signoff, options.grade)
            check_workload(report, options.gates_runs)
        drops = {"ns_tile": check_ir(report, "ns_tile", tile_signoff, tile_limits, tile_run)}
        if not options.tile_only:
            drops["maragheh_ns"] = check_ir(report, "maragheh_ns", top_signoff, top_limits, top_run)
            # Both levels' drops add on each rail
            if drops["ns_tile"] and drops["maragheh_ns"]:
                for net in sorted(drops["maragheh_ns"].keys() & drops["ns_tile"].keys()):
                    total = drops["maragheh_ns"][net] + drops["ns_tile"][net]
                    report.check(total <= RAIL_BUDGET_PCT, f"design: static IR drop on {net}, top and tile, "
                                 f"{total:.3f}% in {top_run} and {tile_run} (at most {RAIL_BUDGET_PCT:g}%)")
    print(f"check_targets: {report.failures} failed" + (f" (grade {options.grade})" if options.final else ""))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
