#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# timing_classes.py: failing setup paths sorted into classes by cause
# ---------------------------------------------------------------------------
import argparse
import pathlib
import re
import statistics
import sys

SRAMS = {"fakeram_256x64", "fakeram7_256x32", "fakeram7_256x34", "fakeregfile_128x64", "fakeregfile_64x64"}
NORTH = {"u_tile1", "u_tile3"}
WORST = 10

CLASSES = [
    ("sram_out", "SRAM outputs"),
    ("sram_in", "SRAM inputs"),
    ("dedup", "dedup probe"),
    ("floyd", "Floyd loop"),
    ("port_tile", "tile ports"),
    ("port_north", "tile ports, north tiles"),
    ("port_south", "tile ports, south tiles"),
    ("pins_north", "top pins, north tiles' memory ports"),
    ("pins_south", "top pins, south tiles' memory ports"),
    ("top_pins", "top pins, other"),
    ("icg", "clock-gate enables"),
    ("spine", "spine"),
    ("rest", "rest"),
]


class ReportError(Exception):
    pass


# ---------------------------------------------------------------------------
# Report lines
# ---------------------------------------------------------------------------
TWO = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:([\^v])\s+)?(\S.*?)\s*$")
ONE = re.compile(r"^\s*(-?\d+\.\d+)\s+(\S.*?)\s*$")
PIN = re.compile(r"^(\S+) \(([^()\s]+)\)$")
EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
TERMS = {"clock source latency", "clock uncertainty", "clock reconvergence pessimism", "library setup time",
         "clock gating setup time", "input external delay", "output external delay", "max_delay",
         "clock network delay (propagated)", "clock network delay (ideal)", "data check setup time"}
# Repeaters and hold buffers by the names that the repairs give them
REPEATER = re.compile(r"^(?:.*/)?(?:rebuffer|load_slew|wire|split|input|output|max_length|buf)\d+$")
HOLD = re.compile(r"^(?:.*/)?hold\d+$")
SINGLE = {"data arrival time", "data required time", "slack (VIOLATED)", "slack (MET)"}


def parse_line(text, number):
    match = TWO.match(text)
    if match:
        delay, time, _, what = match.groups()
        delay, time = float(delay), float(time)
        edge = EDGE.match(what)
        if edge:
            return {"kind": "edge", "delay": delay, "time": time, "clock": edge.group(1)}
        if what in TERMS:
            return {"kind": what, "delay": delay, "time": time}
        pin = PIN.match(what)
        if pin:
            name, ref = pin.groups()
            if ref in ("in", "out"):
                return {"kind": "port", "delay": delay, "time": time, "pin": name, "instance": name, "ref": ref}
            if "/" not in name:
                raise ReportError(f"line {number}: pin without instance: {text.strip()}")
            return {"kind": "pin", "delay": delay, "time": time, "pin": name,
                    "instance": name.rsplit("/", 1)[0], "ref": ref}
        raise ReportError(f"line {number}: unknown path line: {text.strip()}")
    match = ONE.match(text)
    if match and match.group(2) in SINGLE:
        return {"kind": match.group(2), "time": float(match.group(1))}
    raise ReportError(f"line {number}: unparsed line: {text.strip()}")


def read_report(path):
    """Split a full_clock_expanded report into paths of parsed lines."""
    paths = []
    current = None
    state = "outside"
    for number, text in enumerate(path.read_text().splitlines(), 1):
        stripped = text.strip()
        if state == "outside":
            if not stripped or stripped.startswith("Warning ") or stripped == "No paths found.":
                continue
            if stripped.startswith("Startpoint: "):
                current = {"start": stripped.split()[1], "lines": [], "line": number}
                paths.append(current)
                state = "header"
                continue
            raise ReportError(f"line {number}: text outside a path: {stripped}")
        if state == "header":
            if stripped.startswith("Endpoint: "):
                current["end"] = stripped.split()[1]
            elif stripped.startswith("Path Group: "):
                current["group"] = stripped[len("Path Group: "):]
            elif stripped.startswith("Path Type: "):
                if stripped != "Path Type: max":
                    raise ReportError(f"line {number}: not a setup path: {stripped}")
            elif stripped.startswith("(") and stripped.endswith(")"):
                current.setdefault("notes", []).append(stripped)
            elif stripped.split() == ["Delay", "Time", "Description"]:
                state = "body"
            elif stripped:
                raise ReportError(f"line {number}: unparsed header line: {stripped}")
            continue
        if not stripped or set(stripped) == {"-"}:
            continue
        line = parse_line(text, number)
        current["lines"].append(line)
        if line["kind"].startswith("slack"):
            current["slack"] = line["time"]
            state = "outside"
    if state != "outside":
        raise ReportError(f"{path}: the last path has no slack line")
    for item in paths:
        if "end" not in item or "group" not in item:
            raise ReportError(f"line {item['line']}: path without endpoint or group")
    return paths


# ---------------------------------------------------------------------------
# One path
# ---------------------------------------------------------------------------
def vt_of(ref):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if ref.endswith(suffix):
            return name
    return "macro"


def measure(item):
    lines = item["lines"]
    try:
        arrival_end = next(i for i, line in enumerate(lines) if line["kind"] == "data arrival time")
        required_end = next(i for i, line in enumerate(lines) if line["kind"] == "data required time")
    except StopIteration:
        raise ReportError(f"line {item['line']}: path without arrival or required time")
    launch = lines[:arrival_end]
    capture = lines[arrival_end + 1:required_end]

    # launch clock and first data point
    edge = next((line["delay"] for line in launch if line["kind"] == "edge"), 0.0)
    external = [i for i, line in enumerate(launch) if line["kind"] == "input external delay"]
    if external:
        index = external[0]
        launch_clock = launch[index]["time"] - launch[index]["delay"] - edge
        external_in = launch[index]["delay"]
        data = [line for line in launch[index + 1:] if line["kind"] in ("pin", "port")]
    else:
        external_in = None
        starts = [i for i, line in enumerate(launch) if line["kind"] == "pin" and line["instance"] == item["start"]]
        if not starts:
            raise ReportError(f"line {item['line']}: startpoint {item['start']} not on its path")
        launch_clock = launch[starts[0]]["time"] - edge
        data = [line for line in launch[starts[0] + 1:] if line["kind"] in ("pin", "port")]
    if len(data) < 2:
        raise ReportError(f"line {item['line']}: data path of fewer than two points")

    # cell and wire arcs after the launch point
    cell = wire = buffer = hold = 0.0
    stages = set()
    for previous, line in zip(data, data[1:]):
        if line["kind"] == "pin" and previous["kind"] == "pin" and line["instance"] == previous["instance"]:
            cell += line["delay"]
            if HOLD.match(line["instance"]):
                hold += line["delay"]
            elif REPEATER.match(line["instance"]) or line["ref"].startswith(("BUF", "HB")):
                buffer += line["delay"]
            else:
                stages.add(line["instance"])
        else:
            wire += line["delay"]
    first, last = data[0], data[-1]
    vts = {}
    for line in data[1:-1]:
        if line["kind"] == "pin" and line["instance"] != first["instance"]:
            vts[line["instance"]] = vt_of(line["ref"])

    # capture clock and check
    capture_edge = next((line["delay"] for line in capture if line["kind"] == "edge"), None)
    budget = next((line["delay"] for line in capture if line["kind"] == "max_delay"), None)
    pins = [line for line in capture if line["kind"] in ("pin", "port")]
    capture_clock = pins[-1]["time"] - capture_edge if pins and capture_edge is not None else 0.0
    terms = {line["kind"]: line["delay"] for line in capture if line["kind"] in TERMS}
    required = lines[required_end]["time"]
    arrival = lines[arrival_end]["time"]
    if abs(required - arrival - item["slack"]) > 0.01:
        raise ReportError(f"line {item['line']}: slack {item['slack']} is not required {required} less arrival {arrival}")

    # Skew is as timed, early capture against late launch, with the
    # reconvergence credit.
    crpr = terms.get("clock reconvergence pessimism", 0.0)
    item.update(
        launch_pin=first, end_pin=last, external_in=external_in, external_out=terms.get("output external delay"),
        launch_delay=first["delay"] if external_in is None else external_in + first["delay"],
        launch_clock=launch_clock, capture_clock=capture_clock, crpr=crpr,
        skew=capture_clock + crpr - launch_clock if pins else 0.0,
        setup=-terms.get("library setup time", terms.get("clock gating setup time", 0.0)),
        uncertainty=-terms.get("clock uncertainty", 0.0), cell=cell, wire=wire, buffer=buffer, hold=hold,
        stages=len(stages), vts=vts,
        period=capture_edge - edge if capture_edge is not None else budget)

    # A tile's timing view holds its own tree, so the skew has no meaning there.
    if "ns_tile" in (first.get("ref"), last.get("ref")):
        item["skew"] = None
    return item


# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------
def region(name):
    match = re.match(r"^(u_tile\d)/", name)
    return match.group(1) if match else "spine"


def unit_of(name):
    name = re.sub(r"^u_tile\d/", "", name)
    match = re.match(r"^(g_lane\[\d+\]|u_\w+)[./]", name)
    if match:
        return re.sub(r"\[\d+\]", "", match.group(1))
    return "clockgate" if name.startswith("clockgate") else "top level"


def classes_of(item, level):
    start, end = item["launch_pin"], item["end_pin"]
    start_ref = start["ref"] if start["kind"] == "pin" else "port"
    end_ref = end["ref"] if end["kind"] == "pin" else "port"
    found = []
    if start_ref in SRAMS:
        found.append("sram_out")
    if end_ref in SRAMS:
        found.append("sram_in")
    names = (item["start"], end.get("instance", ""))
    if any("u_dedup." in name for name in names):
        found.append("dedup")
    if any(".u_lane." in name for name in names):
        found.append("floyd")
    from_port = item["external_in"] is not None or start["kind"] == "port"
    to_port = end["kind"] == "port"
    if level == "tile":
        if from_port or to_port:
            found.append("port_tile")
    else:
        tiles = set()
        if level == "top":
            for pin, ref in ((start, start_ref), (end, end_ref)):
                if ref == "ns_tile":
                    tiles.add(pin["instance"])
        else:
            regions = {region(item["start"]), region(end.get("instance", end["pin"]))}
            if len(regions) > 1:
                tiles = regions - {"spine"}
        if tiles:
            found.append("port_north" if tiles & NORTH else "port_south")
        if from_port or to_port:
            port = start["pin"] if from_port else end["pin"]
            memory = re.match(r"^mem(\d)_", port)
            if memory:
                found.append("pins_north" if f"u_tile{memory.group(1)}" in NORTH else "pins_south")
            else:
                found.append("top_pins")
    if end_ref.startswith("ICG") and end["pin"].rsplit("/", 1)[-1] in ("ENA", "SE"):
        found.append("icg")
    if level != "tile" and not found and region(item["start"]) == "spine" and region(end["pin"]) == "spine":
        found.append("spine")
    return found or ["rest"]


def limit_of(item):
    reasons = []
    if item["launch_pin"]["ref"] in SRAMS:
        reasons.append(f"SRAM access {item['launch_delay']:.0f}")
    if item["external_in"] is not None:
        reasons.append(f"input delay {item['external_in']:.0f}")
    if item["external_out"] is not None:
        reasons.append(f"output delay {-item['external_out']:.0f}")
    if item["skew"] is not None and item["skew"] < -20:
        reasons.append(f"skew {item['skew']:.0f}")
    path = item["cell"] + item["wire"]
    if path and (item["wire"] + item["buffer"]) / path >= 0.35:
        reasons.append(f"wire and repeaters {100 * (item['wire'] + item['buffer']) / path:.0f}%")
    if item["hold"] >= 30:
        reasons.append(f"hold buffers {item['hold']:.0f}")
    if item["stages"] >= 12:
        reasons.append(f"depth {item['stages']}")
    return ", ".join(reasons) or "mixed"


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
def read_facts(folder):
    path = folder / "facts.tsv"
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    facts = {}
    for line in path.read_text().splitlines():
        key, *values = line.split("\t")
        facts.setdefault(key, []).append(values)
    if "error" in facts:
        raise ReportError(f"{folder}: {facts['error'][0][0]}")
    if "end" not in facts:
        raise ReportError(f"{folder}: the session stopped before its end")
    return facts


def read_run(folder):
    folder = pathlib.Path(folder)
    facts = read_facts(folder)
    if facts["form"][0][0] == "hierarchy":
        level = "flat"
    elif facts["top"][0][0] == "ns_tile":
        level = "tile"
    elif "tile_views" in facts:
        level = "top"
    else:
        raise ReportError(f"{folder}: the top without its tiles' views")
    if int(facts["unlinked"][0][0]):
        raise ReportError(f"{folder}: {facts['unlinked'][0][0]} cells without a Liberty view")
    paths = [measure(item) for item in read_report(folder / "paths.rpt")]
    if len(paths) != int(facts["paths"][0][0]):
        raise ReportError(f"{folder}: {len(paths)} paths read, the session found {facts['paths'][0][0]}")
    for item in paths:
        item["classes"] = classes_of(item, level)
    return {"folder": folder, "facts": facts, "level": level, "mode": facts["mode"][0][0],
            "period": float(facts["period"][0][0]), "limit": float(facts["slack_max"][0][0]), "paths": paths}


def vt_mix(items):
    counts = {}
    for item in items:
        for vt in item["vts"].values():
            counts[vt] = counts.get(vt, 0) + 1
    total = sum(counts.values())
    if not total:
        return "-"
    return " ".join(f"{name} {100 * counts[name] / total:.0f}%" for name in ("RVT", "LVT", "SLVT", "macro") if name in counts)


def share(items, part):
    path = sum(item["cell"] + item["wire"] for item in items)
    return f"{100 * sum(item[part] for item in items) / path:.0f}%" if path else "-"


def table(heading, rows):
    widths = [max(len(str(row[i])) for row in [heading] + rows) for i in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(heading, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def summarize(run, baseline):
    failing = [item for item in run["paths"] if item["slack"] < 0]
    by_end = {}
    if baseline:
        by_end = {item["end_pin"]["pin"]: item["slack"] for item in baseline["paths"]}
    rows = []
    notes = []
    for key, title in CLASSES:
        members = [item for item in failing if item["classes"][0] == key]
        if not members:
            continue
        members.sort(key=lambda item: item["slack"])
        worst = members[0]
        top = members[:WORST]
        overlap = {}
        for item in members:
            for other in item["classes"][1:]:
                overlap[other] = overlap.get(other, 0) + 1
        row = [title, len(members), f"{worst['slack']:.1f}", f"{sum(item['slack'] for item in members):.0f}",
               vt_mix(top), f"{statistics.median(item['stages'] for item in top):.0f}",
               share(top, "wire"), share(top, "buffer"), share(top, "hold"),
               f"{worst['launch_delay']:.0f}", "-" if worst["skew"] is None else f"{worst['skew']:.0f}", limit_of(worst)]
        if baseline:
            known = [by_end[item["end_pin"]["pin"]] for item in members if item["end_pin"]["pin"] in by_end]
            row.append(f"{min(known):.1f}" if known else f"> {baseline['limit']:g}")
        units = {}
        for item in members:
            unit = unit_of(item["end_pin"].get("instance", item["end_pin"]["pin"]))
            units[unit] = units.get(unit, 0) + 1
        tiles = {}
        for item in members:
            for tile in sorted(set(re.findall(r"\bu_tile\d\b", item["launch_pin"]["pin"] + " " + item["end_pin"]["pin"]))):
                tiles[tile] = tiles.get(tile, 0) + 1
        notes.append(f"{title}: worst {worst['launch_pin']['pin']} -> {worst['end_pin']['pin']}; "
                     + ("in " + ", ".join(f"{name} {count}" for name, count in sorted(tiles.items())) + "; " if tiles else "")
                     + "ending in "
                     + ", ".join(f"{name} {count}" for name, count in sorted(units.items(), key=lambda pair: -pair[1]))
                     + "; also " + (", ".join(f"{name} {count}" for name, count in sorted(overlap.items())) or "none"))
        rows.append(row)
    heading = ["class", "ends", "worst", "TNS", f"Vt of worst {WORST}", "stages", "wire", "repeaters", "hold",
               "launch", "skew", "limit"]
    if baseline:
        heading.append(f"{1e6 / baseline['period']:.0f} MHz worst")
    facts = run["facts"]
    lines = [f"{run['level']} {run['mode']} SS, period {run['period']:g} ps: {len(failing)} failing endpoints, "
             f"worst {float(facts['setup_slack'][0][0]):.1f} ps, TNS {float(facts['setup_tns'][0][0]):.1f} ps "
             f"({run['folder']})", ""]
    lines += table(heading, rows) + [""] + notes if rows else ["no failing endpoint"]
    return lines, failing


def port_lines(run):
    facts = run["facts"]
    lines = []
    for side in ("input", "output"):
        ends = sorted((float(slack), start, end) for slack, start, end in facts.get(f"{side}_path", []))
        if not ends:
            raise ReportError(f"{run['folder']}: no {side} port path")
        ports = []
        for slack, start, end in ends:
            port = start if side == "input" else end
            if port not in [name for name, _ in ports]:
                ports.append((port, slack))
        lines.append(f"{side} ports, worst {ends[0][0]:.1f} ps ({ends[0][1]} -> {ends[0][2]}); "
                     + ", ".join(f"{name} {slack:.1f}" for name, slack in ports[:12]))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="timing_paths.tcl output folders")
    parser.add_argument("--baseline", nargs="*", default=[],
                        help="runs of the other grade, matched by level and mode")
    parser.add_argument("--report", required=True)
    parser.add_argument("--endpoints", help="one line per failing endpoint and its classes")
    args = parser.parse_args()

    try:
        baselines = {}
        for folder in args.baseline:
            run = read_run(folder)
            baselines[(run["level"], run["mode"])] = run
        lines = []
        endpoints = []
        for folder in args.runs:
            run = read_run(folder)
            block, failing = summarize(run, baselines.get((run["level"], run["mode"])))
            lines += block + [""]
            if run["level"] == "tile":
                lines += port_lines(run) + [""]
            endpoints += [f"{run['level']}\t{run['mode']}\t{item['slack']:.3f}\t{','.join(item['classes'])}\t"
                          f"{item['launch_pin']['pin']}\t{item['end_pin']['pin']}" for item in failing]
    except (ReportError, KeyError, IndexError, ValueError) as error:
        print(f"timing_classes: {error}", file=sys.stderr)
        return 1

    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    if args.endpoints:
        pathlib.Path(args.endpoints).write_text("\n".join(endpoints) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
