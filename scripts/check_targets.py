#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_targets.py: placed layouts held to floorplan and scan targets
# ---------------------------------------------------------------------------
import argparse
import os
import re
import sys
from pathlib import Path

ROOT         = Path(__file__).resolve().parent.parent
FLOW_HOME    = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM     = FLOW_HOME / "platforms" / "asap7"
BUILD        = ROOT / "build" / "flow"
TILE_RESULTS = BUILD / "ns_tile" / "results" / "asap7" / "ns_tile" / "base"
TOP_RESULTS  = BUILD / "maragheh_ns" / "results" / "asap7" / "maragheh_ns" / "base"
SRAMS        = ["fakeram_256x64", "fakeram7_256x32", "fakeram7_256x34", "fakeregfile_128x64", "fakeregfile_64x64"]

UTILIZATION_TOLERANCE = 0.05
BUFFER_PREFIXES       = ("BUF", "HB")
INVERTER_PREFIXES     = ("INV",)
SCAN_EN_MAX_FANOUT    = 64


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
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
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
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.path = path
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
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
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            self.pins[name] = {
                "net": net,
                "use": use.group(1) if use else "SIGNAL",
                "layers": layers,
                "x": int(place.group(1)) / self.units if place else None,
                "y": int(place.group(2)) / self.units if place else None,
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
            loads = netlist.loads.get(net, [])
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
    on_chains = set()
    chain_lengths = {}
    last_stages = []
    for spec in settings["SCAN_CHAINS"].split():
        clock, bits = spec.split(":")
        first, _, last = bits.partition("-")
        lengths = []
        for bit in range(int(first), int(last or first) + 1):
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
    first_stages = [name for name in last_stages if "meta_q" in name]
    report.check(not first_stages, f"{level}: no chain ends on a synchronizer's first stage"
                 + (f" ({first_stages[0]})" if first_stages else ""))
    flops = [name for name, entry in layout.components.items() if entry[0].startswith("SDF")]
    report.check(len(on_chains) == len(flops), f"{level}: {len(on_chains)} of {len(flops)} scan flops on chains")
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


def utilization(layout, lef):
    movable = fixed = 0.0
    for name, entry in layout.components.items():
        master = lef.macros.get(entry[0])
        if master is None or master["class"] == "BLOCK":
            continue
        area = master["width"] * master["height"]
        if entry[4] == "FIXED":
            fixed += area
        else:
            movable += area
    rows = sum(count * step * 0.27 for _, _, _, count, step in layout.rows)
    return movable / (rows - fixed)


# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
def check_tile(report, def_path, settings):
    lef = Lef([PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
              + sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
              + [PLATFORM / "lef" / f"{sram}.lef" for sram in SRAMS])
    layout = Def(def_path)
    print(f"ns_tile: {def_path}")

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
    return check_chains(report, layout, netlist, settings, "ns_tile"), ports


def check_top(report, def_path, settings, tile_lef, tile_chains, tile_ports):
    lef = Lef([PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
              + sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
              + [tile_lef])
    layout = Def(def_path)
    print(f"maragheh_ns: {def_path}")
    print(f"      maragheh_ns: utilization {utilization(layout, lef):.3f} of the rows")

    die = layout.die_box()
    middle = (die[0] + die[2]) / 2
    tiles = check_macros(report, layout, lef, settings, "maragheh_ns")
    masters = {layout.components[name][0] for name, _, _ in tiles}
    report.check(masters == {"ns_tile"} and len(tiles) == 4,
                 f"maragheh_ns: {len(tiles)} tiles of one master ({', '.join(sorted(masters))})")
    for name, face, _ in tiles:
        box = layout.box(name, lef)
        spine = "east" if (box[0] + box[2]) / 2 < middle else "west"
        report.check(face == spine, f"maragheh_ns: {name} pins face {face}, toward the spine ({spine})")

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
    per_tile = len(tile_chains.get("clk", []))
    for tile in range(4):
        for chain in range(per_tile):
            bit = tile * tile_ports + chain
            port = layout.pins.get(f"scan_in[{bit}]")
            stops = netlist.next_stops(port["net"]) if port else []
            if stops != [(f"u_tile{tile}", f"scan_in[{chain}]")]:
                wrong.append(f"scan_in[{bit}]")
            driver = netlist.pin_net.get((f"u_tile{tile}", f"scan_out[{chain}]"))
            if not driver or ("PIN", f"scan_out[{bit}]") not in netlist.next_stops(driver):
                wrong.append(f"scan_out[{bit}]")
    report.check(per_tile > 0 and not wrong, f"maragheh_ns: {per_tile} chains of each tile on scan ports {tile_ports} x tile + chain"
                 + (f" ({len(wrong)} wrong, first {wrong[0]})" if wrong else ""))
    check_chains(report, layout, netlist, settings, "maragheh_ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", default=TILE_RESULTS / "3_place.def")
    parser.add_argument("--top-def", default=TOP_RESULTS / "3_place.def")
    parser.add_argument("--tile-config", default=ROOT / "flow" / "ns_tile" / "config.mk")
    parser.add_argument("--top-config", default=ROOT / "flow" / "maragheh_ns" / "config.mk")
    parser.add_argument("--tile-lef", default=TILE_RESULTS / "ns_tile.lef")
    parser.add_argument("--tile-only", action="store_true")
    options = parser.parse_args()

    report = Report()
    tile_chains, tile_ports = check_tile(report, options.tile_def, read_settings(options.tile_config))
    if not options.tile_only:
        check_top(report, options.top_def, read_settings(options.top_config), options.tile_lef, tile_chains, tile_ports)
    print(f"check_targets: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
