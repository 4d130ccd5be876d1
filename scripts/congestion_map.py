#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# congestion_map.py: global-route overflow map and table by region
# ---------------------------------------------------------------------------
import argparse
import csv
import math
import os
import re
import sys
from collections import Counter, defaultdict


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Congestion report
# ---------------------------------------------------------------------------
TYPE_RE = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
SRCS_RE = re.compile(r"^\s+srcs:((?: net:\S+)*)\s*$")
COMMENT_RE = re.compile(r"^\s+comment: capacity:(-?\d+) usage:(\d+) congestion:(\d+)$")
BBOX_RE = re.compile(r"^\s+bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)$")


def read_report(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such report")
    entries = []
    entry = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            where = f"{path}:{number}"
            match = TYPE_RE.match(line)
            if match:
                if entry is not None:
                    raise InputError(f"{where}: entry before it has no bbox")
                entry = {"direction": "HORIZONTAL" if match.group(1) == "Horizontal" else "VERTICAL"}
                continue
            if entry is None:
                raise InputError(f"{where}: line outside an entry: {line[:80]!r}")
            match = SRCS_RE.match(line)
            if match and "nets" not in entry:
                entry["nets"] = match.group(1).split(" net:")[1:]
                continue
            match = COMMENT_RE.match(line)
            if match and "nets" in entry and "capacity" not in entry:
                entry["capacity"], entry["usage"], entry["overflow"] = map(int, match.groups())
                continue
            match = BBOX_RE.match(line)
            if match and "capacity" in entry and "nets" in entry:
                entry["box"] = tuple(float(value) for value in match.groups()[:4])
                entry["layer"] = match.group(5)
                entries.append(entry)
                entry = None
                continue
            raise InputError(f"{where}: unparsed line: {line[:80]!r}")
    if entry is not None:
        raise InputError(f"{path}: last entry has no bbox")
    return entries


# ---------------------------------------------------------------------------
# Per-layer gcell overflow (gcell_overflow.tcl)
# ---------------------------------------------------------------------------
def read_layers(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such layer file")
    edges = []
    totals = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                if fields[1] == "layer" and len(fields) == 12:
                    totals[fields[2]] = (float(fields[9]), int(fields[11]))
                    continue
                if fields[1] == "grid":
                    continue
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]!r}")
            if len(fields) != 8 or fields[1] not in ("HORIZONTAL", "VERTICAL"):
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]!r}")
            try:
                box = tuple(float(value) for value in fields[2:6])
                capacity, usage = float(fields[6]), float(fields[7])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]!r}")
            edges.append({"layer": fields[0], "direction": fields[1], "box": box,
                          "overflow": usage - capacity})
    if not totals:
        raise InputError(f"{path}: no layer totals")
    for layer, (over, count) in totals.items():
        listed = [edge for edge in edges if edge["layer"] == layer]
        if len(listed) != count or abs(sum(edge["overflow"] for edge in listed) - over) > 1e-6:
            raise InputError(f"{path}: layer {layer} lists {len(listed)} edges, its total says {count}")
    return edges


# ---------------------------------------------------------------------------
# LEF: block sizes, pin directions and pin shapes
# ---------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such LEF")
        master = pin = None
        layer = None
        with open(path) as stream:
            for line in stream:
                fields = line.replace(";", " ").split()
                if not fields:
                    continue
                key = fields[0]
                if key == "MACRO" and len(fields) > 1:
                    master = masters.setdefault(fields[1], {"class": "", "size": None, "pins": {}})
                elif master is None:
                    continue
                elif key == "CLASS" and pin is None:
                    master["class"] = fields[1]
                elif key == "SIZE":
                    master["size"] = (float(fields[1]), float(fields[3]))
                elif key == "PIN" and len(fields) > 1:
                    pin = master["pins"].setdefault(fields[1], {"direction": "", "rect": None})
                elif key == "DIRECTION" and pin is not None:
                    pin["direction"] = fields[1]
                elif key == "LAYER" and pin is not None:
                    layer = fields[1]
                elif key == "RECT" and pin is not None and pin["rect"] is None:
                    pin["rect"] = tuple(float(value) for value in fields[1:5])
                    pin["layer"] = layer
                elif key == "END" and pin is not None and len(fields) > 1 and fields[1] in master["pins"]:
                    pin = None
                elif key == "END" and len(fields) > 1 and fields[1] in masters:
                    master = pin = None
    return masters


def place_rect(rect, origin, size, orient):
    # DEF orientations: the placed box keeps its lower left at the origin
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("N", "R0"):
        box = (x0, y0, x1, y1)
    elif orient in ("FN", "MY"):
        box = (width - x1, y0, width - x0, y1)
    elif orient in ("S", "R180"):
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient in ("FS", "MX"):
        box = (x0, height - y1, x1, height - y0)
    else:
        raise InputError(f"orientation {orient} is not handled")
    return (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------
def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such DEF")
    design = {"units": None, "die": None, "components": {}, "pins": {}, "regions": {}, "nets": {}}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not stripped:
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
                    design["die"] = [(int(x), int(y)) for x, y in points]
                elif words[0] in ("COMPONENTS", "PINS", "REGIONS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-" and statement:
                store(design, section, " ".join(statement))
                statement = []
            statement.append(stripped)
            if stripped.endswith(";"):
                store(design, section, " ".join(statement))
                statement = []
    if design["units"] is None or not design["die"]:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    scale = design["units"]
    design["die"] = [(x / scale, y / scale) for x, y in design["die"]]
    if len(design["die"]) == 2:
        (x0, y0), (x1, y1) = design["die"]
        design["die"] = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    for component in design["components"].values():
        component["origin"] = (component["origin"][0] / scale, component["origin"][1] / scale)
    for pin in design["pins"].values():
        if pin["point"] is not None:
            pin["point"] = (pin["point"][0] / scale, pin["point"][1] / scale)
    for name, box in design["regions"].items():
        design["regions"][name] = tuple(value / scale for value in box)
    return design


def store(design, section, text):
    words = text.split()
    if words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
        if match:
            design["components"][name] = {"master": words[2],
                                          "origin": (int(match.group(1)), int(match.group(2))),
                                          "orient": match.group(3)}
    elif section == "PINS":
        use = re.search(r"\+ USE (\S+)", text)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        net = re.search(r"\+ NET (\S+)", text)
        design["pins"][name] = {"use": use.group(1) if use else "SIGNAL",
                                "net": net.group(1) if net else name,
                                "point": (int(placed.group(1)), int(placed.group(2))) if placed else None}
    elif section == "REGIONS":
        points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if len(points) >= 2:
            xs = [int(x) for x, _ in points]
            ys = [int(y) for _, y in points]
            design["regions"][name] = (min(xs), min(ys), max(xs), max(ys))
    elif section == "NETS":
        head = text.split(" + ")[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        use = re.search(r"\+ USE (\S+)", text)
        design["nets"][name] = {"use": use.group(1) if use else "SIGNAL", "connections": connections}


# ---------------------------------------------------------------------------
# Floorplan geometry
# ---------------------------------------------------------------------------
REGION_NAMES = {
    "tile": {"over": "over SRAM", "wide_gap": "SRAM channel", "narrow_gap": "column back gap",
             "stack_gap": "between stacked SRAMs", "below": "south strip", "above": "above short columns",
             "outside": "logic field", "block_pins": "SRAM pin band"},
    "top": {"over": "over tile", "wide_gap": "spine", "narrow_gap": "tile gap east-west",
            "stack_gap": "tile-to-tile gap", "below": "south strip", "above": "north strip",
            "outside": "other", "block_pins": "tile pin band"},
}


class Floorplan:
    def __init__(self, design, masters, pin_band, block_pin_band, corner_radius, wide_gap):
        self.die = design["die"]
        self.pin_band = pin_band
        self.block_pin_band = block_pin_band
        self.corner_radius = corner_radius
        self.wide_gap = wide_gap
        self.blocks = []
        self.block_pins = []
        for name, component in sorted(design["components"].items()):
            master = masters.get(component["master"])
            if master is None or master["class"] != "BLOCK":
                continue
            if master["size"] is None:
                raise InputError(f"block {component['master']} has no SIZE in the LEF")
            width, height = master["size"]
            if component["orient"] in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
                raise InputError(f"{name}: rotated blocks are not handled")
            x, y = component["origin"]
            self.blocks.append({"name": name, "master": component["master"],
                                "box": (x, y, x + width, y + height)})
            for pin_name, pin in master["pins"].items():
                if pin["rect"] is None or pin_name in ("VDD", "VSS"):
                    continue
                box = place_rect(pin["rect"], component["origin"], master["size"], component["orient"])
                self.block_pins.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        if not self.blocks:
            raise InputError("the DEF places no block that the LEFs name as CLASS BLOCK")
        self.kind = "top" if any(not block["master"].startswith("fake") for block in self.blocks) else "tile"
        self.names = REGION_NAMES[self.kind]
        self.ports = [pin["point"] for pin in design["pins"].values()
                      if pin["use"] not in ("POWER", "GROUND") and pin["point"] is not None]
        self.port_grid = bucket(self.ports, pin_band)
        self.block_pin_grid = bucket(self.block_pins, block_pin_band)
        self.corners = concave_corners(self.die)
        self.field = (min(block["box"][0] for block in self.blocks), min(block["box"][1] for block in self.blocks),
                      max(block["box"][2] for block in self.blocks), max(block["box"][3] for block in self.blocks))

    def region(self, x, y):
        for corner in self.corners:
            if math.hypot(x - corner[0], y - corner[1]) <= self.corner_radius:
                return "notch corner"
        if near(self.port_grid, self.pin_band, x, y):
            return "port pin band"
        if near(self.block_pin_grid, self.block_pin_band, x, y):
            return self.names["block_pins"]
        for block in self.blocks:
            x0, y0, x1, y1 = block["box"]
            if x0 <= x <= x1 and y0 <= y <= y1:
                return self.names["over"]
        fx0, fy0, fx1, fy1 = self.field
        if not fx0 <= x <= fx1:
            return self.names["outside"]
        if y < fy0:
            return self.names["below"]
        south = [block["box"] for block in self.blocks if block["box"][3] <= y and block["box"][0] <= x <= block["box"][2]]
        north = [block["box"] for block in self.blocks if block["box"][1] >= y and block["box"][0] <= x <= block["box"][2]]
        if south and north:
            return self.names["stack_gap"]
        west = [block["box"] for block in self.blocks if block["box"][2] <= x and block["box"][1] <= y <= block["box"][3]]
        east = [block["box"] for block in self.blocks if block["box"][0] >= x and block["box"][1] <= y <= block["box"][3]]
        if west and east:
            gap = min(box[0] for box in east) - max(box[2] for box in west)
            return self.names["wide_gap" if gap >= self.wide_gap else "narrow_gap"]
        if y > fy1 or south:
            return self.names["above"]
        return self.names["outside"]


def bucket(points, size):
    grid = defaultdict(list)
    for point in points:
        grid[(int(point[0] // size), int(point[1] // size))].append(point)
    return grid


def near(grid, distance, x, y):
    cell_x, cell_y = int(x // distance), int(y // distance)
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            for px, py in grid.get((cell_x + dx, cell_y + dy), ()):
                if abs(px - x) <= distance and abs(py - y) <= distance:
                    return True
    return False


def concave_corners(polygon):
    area = sum(polygon[i][0] * polygon[(i + 1) % len(polygon)][1] - polygon[(i + 1) % len(polygon)][0] * polygon[i][1]
               for i in range(len(polygon)))
    corners = []
    for i, point in enumerate(polygon):
        before = polygon[i - 1]
        after = polygon[(i + 1) % len(polygon)]
        cross = (point[0] - before[0]) * (after[1] - point[1]) - (point[1] - before[1]) * (after[0] - point[0])
        if cross * area < 0:
            corners.append(point)
    return corners


# ---------------------------------------------------------------------------
# Net classes
# ---------------------------------------------------------------------------
def net_class(name, design, masters, block_names):
    net = design["nets"].get(name)
    if net is None:
        return "not in DEF"
    if net["use"] == "CLOCK" or name.startswith("clknet"):
        return "clock"
    sinks = []
    port = False
    block = False
    for instance, pin in net["connections"]:
        if instance == "PIN":
            port = True
            continue
        if instance in block_names:
            block = True
        master = masters.get(design["components"].get(instance, {}).get("master", ""), {})
        direction = master.get("pins", {}).get(pin, {}).get("direction", "INPUT")
        if direction != "OUTPUT":
            sinks.append(pin)
    if sinks and all(pin == "SE" for pin in sinks):
        return "scan enable"
    if sinks and all(pin in ("SI", "SE") for pin in sinks):
        return "scan chain"
    if port:
        return "port bus"
    if block:
        return "block pin"
    return "logic"


# ---------------------------------------------------------------------------
# Grouping
# ---------------------------------------------------------------------------
def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def key_of(direction, box):
    return (direction, tuple(round(value, 3) for value in box))


def group(entries, layer_edges, floorplan, classes):
    rows = []
    if layer_edges is None:
        for entry in entries:
            rows.append({"layer": entry["layer"], "direction": entry["direction"], "box": entry["box"],
                         "overflow": entry["overflow"], "nets": entry["nets"]})
    else:
        by_key = {key_of(entry["direction"], entry["box"]): entry for entry in entries}
        for edge in layer_edges:
            entry = by_key.get(key_of(edge["direction"], edge["box"]))
            if entry is None:
                raise InputError(f"layer file edge {edge['layer']} {edge['box']} is not in the report")
            rows.append({"layer": edge["layer"], "direction": edge["direction"], "box": edge["box"],
                         "overflow": edge["overflow"], "nets": entry["nets"]})
        report_total = sum(entry["overflow"] for entry in entries)
        layer_total = sum(edge["overflow"] for edge in layer_edges)
        if abs(report_total - layer_total) > 1e-6:
            raise InputError(f"the report holds {report_total} tracks and the layer file {layer_total:g}: not one run")
    for row in rows:
        row["region"] = floorplan.region(*centre(row["box"]))
        row["classes"] = Counter(classes[name] for name in row["nets"])
    return rows


def write_tables(rows, out_dir, stem, title):
    edges = defaultdict(int)
    tracks = defaultdict(float)
    layers = sorted({row["layer"] for row in rows})
    regions = sorted({row["region"] for row in rows}, key=lambda name: -sum(r["overflow"] for r in rows if r["region"] == name))
    for row in rows:
        edges[(row["region"], row["layer"])] += 1
        tracks[(row["region"], row["layer"])] += row["overflow"]
    nets = defaultdict(dict)
    for row in rows:
        for name in row["nets"]:
            nets[row["region"]][name] = None
    class_names = ["clock", "scan enable", "scan chain", "port bus", "block pin", "logic", "not in DEF"]

    lines = [title, ""]
    header = f"{'region':<22}" + "".join(f"{layer:>9}" for layer in layers) + f"{'tracks':>9}{'edges':>8}"
    lines += ["Overflow in tracks (edges) by region and layer", "", header, "-" * len(header)]
    for region in regions:
        cells = ""
        for layer in layers:
            count = edges.get((region, layer), 0)
            cells += f"{format_tracks(tracks.get((region, layer), 0)) + f'({count})' if count else '-':>9}"
        total = sum(tracks.get((region, layer), 0) for layer in layers)
        count = sum(edges.get((region, layer), 0) for layer in layers)
        lines.append(f"{region:<22}{cells}{format_tracks(total):>9}{count:>8}")
    total_cells = "".join(f"{format_tracks(sum(tracks.get((r, layer), 0) for r in regions)):>9}" for layer in layers)
    lines.append("-" * len(header))
    lines.append(f"{'total':<22}{total_cells}{format_tracks(sum(tracks.values())):>9}{sum(edges.values()):>8}")
    lines += ["", "Nets over the overflowing edges by region and class (distinct nets)", ""]
    header = f"{'region':<22}" + "".join(f"{name:>12}" for name in class_names) + f"{'nets':>8}"
    lines += [header, "-" * len(header)]
    for region in regions:
        counter = Counter(CLASSES[name] for name in nets[region])
        lines.append(f"{region:<22}" + "".join(f"{counter.get(name, 0):>12}" for name in class_names)
                     + f"{len(nets[region]):>8}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out_dir, f"{stem}_regions.txt"), "w") as stream:
        stream.write(text)

    with open(os.path.join(out_dir, f"{stem}_edges.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["region", "layer", "direction", "x0_um", "y0_um", "x1_um", "y1_um", "overflow", "nets", "classes"])
        for row in sorted(rows, key=lambda r: (r["region"], r["layer"], r["box"])):
            writer.writerow([row["region"], row["layer"], row["direction"], *row["box"], format_tracks(row["overflow"]),
                             " ".join(row["nets"]),
                             " ".join(f"{name}:{count}" for name, count in sorted(row["classes"].items()))])
    return text


def format_tracks(value):
    return f"{value:g}"


CLASSES = {}


# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
LAYER_COLOURS = {"M2": 0x1f77b4, "M3": 0xd62728, "M4": 0x2ca02c, "M5": 0xff7f0e, "M6": 0x9467bd,
                 "M7": 0x8c564b, "-": 0xd62728}


def draw(rows, design, floorplan, png, width, title, window=None):
    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("MAP")
    die_layer = layout.layer(1, 0, "die")
    block_layer = layout.layer(2, 0, "blocks")
    region_layer = layout.layer(3, 0, "placement regions")
    pin_layer = layout.layer(4, 0, "ports")
    text_layer = layout.layer(5, 0, "labels")
    top.shapes(die_layer).insert(kdb.DPolygon([kdb.DPoint(x, y) for x, y in design["die"]]))
    die_x = [x for x, _ in design["die"]]
    die_y = [y for _, y in design["die"]]
    span = max(max(die_x) - min(die_x), max(die_y) - min(die_y))
    if window:
        die_x = [window[0], window[2]]
        die_y = [window[1], window[3]]
        span = max(window[2] - window[0], window[3] - window[1])
    for block in floorplan.blocks:
        box = kdb.DBox(*block["box"])
        top.shapes(block_layer).insert(box)
        text = kdb.DText(block["name"].replace(".u_macro", ""), kdb.DTrans(box.center()))
        text.size = span / 90
        text.halign = kdb.HAlign.HAlignCenter
        text.valign = kdb.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)
    for box in design["regions"].values():
        top.shapes(region_layer).insert(kdb.DBox(*box))
    marker = span / 400
    for point in floorplan.ports:
        top.shapes(pin_layer).insert(kdb.DBox(point[0] - marker / 2, point[1] - marker / 2,
                                              point[0] + marker / 2, point[1] + marker / 2))
    layer_ids = {}
    grow = span / 300
    for row in rows:
        if row["layer"] not in layer_ids:
            layer_ids[row["layer"]] = layout.layer(10 + len(layer_ids), 0, f"overflow {row['layer']}")
        x0, y0, x1, y1 = row["box"]
        top.shapes(layer_ids[row["layer"]]).insert(kdb.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
    heading = kdb.DText(title, kdb.DTrans(kdb.DVector(min(die_x), max(die_y) + span / 40)))
    heading.size = span / 45
    top.shapes(text_layer).insert(heading)
    legend_y = min(die_y) - span / 30
    for index, name in enumerate(sorted(layer_ids)):
        x = min(die_x) + index * span / 9
        top.shapes(layer_ids[name]).insert(kdb.DBox(x, legend_y - span / 80, x + span / 80, legend_y))
        label = kdb.DText(f"{name}", kdb.DTrans(kdb.DVector(x + span / 60, legend_y - span / 80)))
        label.size = span / 60
        top.shapes(text_layer).insert(label)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(span / 60))
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("bitmap-oversampling", "1")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).set_cell_name("MAP")
    view.add_missing_layers()
    # dither pattern 0 is solid and 1 hollow
    styles = {die_layer: (0x000000, 0xffffff, 1, 1), block_layer: (0x404040, 0xdde4ee, 0, 1),
              region_layer: (0xb0a060, 0xfff6d5, 0, 1), pin_layer: (0x17becf, 0x17becf, 0, 1),
              text_layer: (0x000000, 0x000000, 1, 1)}
    for name, layer_index in layer_ids.items():
        colour = LAYER_COLOURS.get(name, 0x000000)
        styles[layer_index] = (colour, colour, 0, 2)
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        frame, fill, dither, frame_width = (0, 0, 1, 1)
        for key, value in styles.items():
            info = layout.get_info(key)
            if properties.source_layer == info.layer and properties.source_datatype == info.datatype:
                frame, fill, dither, frame_width = value
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = dither
        properties.width = frame_width
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.max_hier()
    view.zoom_box(kdb.DBox(min(die_x) - span / 20, min(die_y) - span / 12, max(die_x) + span / 4, max(die_y) + span / 12))
    height = int(width * (max(die_y) - min(die_y) + span / 6) / (max(die_x) - min(die_x) + 0.3 * span))
    view.save_image(png, width, height)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Global-route overflow map and table by region.")
    parser.add_argument("--report", required=True, help="congestion report of global_route")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the blocks' and cells' macros")
    parser.add_argument("--layers", help="per-layer overflow from gcell_overflow.tcl, from the same run")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--stem", default="congestion")
    parser.add_argument("--title", default="")
    parser.add_argument("--pin-band", type=float, default=4.0, help="um about a port")
    parser.add_argument("--block-pin-band", type=float, default=1.5, help="um about a block pin")
    parser.add_argument("--corner-radius", type=float, default=10.0, help="um about a concave die corner")
    parser.add_argument("--wide-gap", type=float, default=5.0, help="um from which a gap between blocks is a channel")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--window", help="x0,y0,x1,y1 in um: draw this part only")
    parser.add_argument("--no-image", action="store_true")
    parser.add_argument("--empty-ok", action="store_true", help="accept a report with no entry")
    args = parser.parse_args()

    try:
        entries = read_report(args.report)
        if not entries and not args.empty_ok:
            raise InputError(f"{args.report}: no entry (give --empty-ok where the log says no overflow)")
        layer_edges = read_layers(args.layers) if args.layers else None
        masters = read_lefs(args.lef)
        design = read_def(args.def_file)
        floorplan = Floorplan(design, masters, args.pin_band, args.block_pin_band, args.corner_radius, args.wide_gap)
        block_names = {block["name"] for block in floorplan.blocks}
        for entry in entries:
            for name in entry["nets"]:
                if name not in CLASSES:
                    CLASSES[name] = net_class(name, design, masters, block_names)
        rows = group(entries, layer_edges, floorplan, CLASSES)
    except InputError as error:
        print(f"congestion_map: {error}", file=sys.stderr)
        return 1

    os.makedirs(args.out_dir, exist_ok=True)
    title = args.title or f"{os.path.basename(args.def_file)}: {sum(r['overflow'] for r in rows):g} tracks on {len(rows)} gcell edges"
    print(write_tables(rows, args.out_dir, args.stem, title), end="")
    if not args.no_image:
        png = os.path.join(args.out_dir, f"{args.stem}_map.png")
        window = None
        if args.window:
            try:
                window = [float(value) for value in args.window.split(",")]
            except ValueError:
                window = []
            if len(window) != 4 or window[0] >= window[2] or window[1] >= window[3]:
                print(f"congestion_map: --window {args.window}: x0,y0,x1,y1 expected", file=sys.stderr)
                return 1
        draw(rows, design, floorplan, png, args.width, title, window)
        if not os.path.isfile(png) or os.path.getsize(png) == 0:
            print(f"congestion_map: {png} was not written", file=sys.stderr)
            return 1
        print(f"wrote {png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
