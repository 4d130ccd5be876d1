#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# measure_power.py: sign-off power by cell class and group
# ---------------------------------------------------------------------------
import argparse
import json
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

import measure_cells
from measure_cells import CLASSES, MeasureError

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = [
    ("clock network", ("clock_gate", "clock_buffer")),
    ("registers", ("register",)),
    ("combinational", ("hold_buffer", "buffer", "polarity", "logic", "tap", "filler")),
]
TOLERANCE_MW = 0.001


def read_instances(path):
    rows = {}
    with measure_cells.open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise MeasureError(f"unexpected header in {path}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                raise MeasureError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise MeasureError(f"{path}:{number}: parts do not add to the total")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise MeasureError(f"no instance in {path}")
    return rows


# Sign-off's own grouping: instances listed as clock or sequential by its
# clock session, SRAMs and blocks as macros, the rest combinational
def signoff_groups(path, rows, library):
    listed = {"clock": set(), "sequential": set()}
    with measure_cells.open_text(path) as handle:
        for line in handle:
            if line.startswith("GROUP "):
                words = line.split(None, 2)
                if len(words) != 3 or words[1] not in listed:
                    raise MeasureError(f"unparsed group line in {path}: {line.strip()}")
                listed[words[1]].add(words[2].strip())
    if not listed["clock"] or not listed["sequential"]:
        raise MeasureError(f"no clock or sequential group in {path}")
    totals = Counter()
    for name, (cell, values) in rows.items():
        if cell in measure_cells.SRAMS or cell in library.blocks:
            group = "macro"
        elif name in listed["clock"]:
            group = "clock"
        elif name in listed["sequential"]:
            group = "sequential"
        else:
            group = "combinational"
        totals[group] += values[3]
    return totals, listed


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by cell class and group.")
    parser.add_argument("run", help="sign-off run folder (power/, layout/, report.json)")
    parser.add_argument("--limits", help="limits file with power.macro_mw, where the level holds SRAMs")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a hard block")
    parser.add_argument("--lib", action="append", default=[], help="timing view of a hard block")
    parser.add_argument("--block-run", help="sign-off run whose total each hard block counts with")
    parser.add_argument("--hold-prefix", default=measure_cells.HOLD_PREFIX)
    parser.add_argument("--output", help="text report (also printed)")
    args = parser.parse_args()

    lines = []
    try:
        run = Path(args.run)
        report = json.loads(measure_cells.open_text(run / "report.json").read())
        figures = report.get("figures", {})

        library = measure_cells.standard_library()
        for path in args.lef:
            library.read_lef(path, block=True)
        for path in args.lib:
            library.read_liberty(path)
        netlist = measure_cells.read_def(run / "layout" / "final.def")
        classes = measure_cells.classify(netlist, library, args.hold_prefix)
        rows = read_instances(run / "power" / "instances.tsv")

        extra = sorted(set(rows) ^ set(netlist.cells))
        if extra:
            raise MeasureError(f"{len(extra)} instances differ between the layout and the power table, "
                               f"such as {extra[0]}")
        for name, (cell, _) in rows.items():
            if netlist.cells[name] != cell:
                raise MeasureError(f"{name} is {netlist.cells[name]} in the layout and {cell} in the power table")

        block_mw = 0.0
        if any(classes[name] == "block" for name in rows):
            if not args.block_run:
                raise MeasureError("the layout holds hard blocks, and no --block-run gives their power")
            block_report = json.loads(measure_cells.open_text(Path(args.block_run) / "report.json").read())
            block_mw = block_report["figures"]["power_mw"]

        # Classes
        power = defaultdict(lambda: [0.0] * 4)
        counts = Counter()
        srams = Counter()
        for name, (cell, values) in rows.items():
            key = classes[name]
            counts[key] += 1
            power[key] = [sum(pair) for pair in zip(power[key], values)]
            if key == "sram":
                srams[cell] += 1
        missing = [key for key in measure_cells.EXPECTED["final"] if not counts[key]]
        if missing:
            raise MeasureError(f"no instance in class {', '.join(missing)}")
        estimate = 0.0
        if srams:
            if not args.limits or not Path(args.limits).is_file():
                raise MeasureError("the layout holds SRAMs, and no readable --limits gives power.macro_mw")
            with open(args.limits, "rb") as handle:
                macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw")
            if not macro_mw:
                raise MeasureError(f"no power.macro_mw in {args.limits}")
        for cell, count in srams.items():
            if cell not in macro_mw:
                raise MeasureError(f"no power.macro_mw entry for {cell}")
            estimate += count * macro_mw[cell]

        title = f"{netlist.top}: {run} (power at the run's workload, {report.get('name', '?')})"
        lines.append(title)
        lines.append(f"  {'class':32s} {'cells':>8s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} "
                     f"{'total_mW':>9s}")
        labels = dict(CLASSES)
        for key, label in CLASSES + [("sram", "SRAMs, Liberty power")]:
            lines.append(f"  {label:32s} {counts[key]:8d} " + " ".join(f"{value:9.3f}" for value in power[key]))
        lines.append(f"  {'SRAMs, power.macro_mw estimate':32s} {sum(srams.values()):8d} {'':29s} {estimate:9.3f}")
        if counts["block"]:
            lines.append(f"  {'hard blocks, at their own run':32s} {counts['block']:8d} {'':29s} "
                         f"{counts['block'] * block_mw:9.3f}")
        lines.append("")

        # Groups
        lines.append(f"  {'group':40s} {'total_mW':>9s}")
        outside = 0.0
        for label, keys in GROUPS:
            value = sum(power[key][3] for key in keys)
            outside += value
            lines.append(f"  {label:40s} {value:9.3f}")
            if label == "combinational":
                for key in keys:
                    lines.append(f"    {labels[key]:38s} {power[key][3]:9.3f}")
        sram_mw = power["sram"][3] + estimate
        lines.append(f"  {'SRAMs (Liberty and estimate)':40s} {sram_mw:9.3f}")
        lines.append(f"  {'total outside the SRAMs':40s} {outside:9.3f}")
        total = outside + sram_mw
        lines.append(f"  {'total of this level':40s} {total:9.3f}")
        if counts["block"]:
            die = total + counts["block"] * block_mw
            lines.append(f"  {'total with the hard blocks':40s} {die:9.3f}")
            total = die
        lines.append("")

        # Reconciliation with the sign-off report
        found, listed = signoff_groups(run / "power" / "clocks.log", rows, library)
        found["macro"] += estimate + counts["block"] * block_mw
        checks = [("total", "power_mw", total), ("clock", "clock_power_mw", found["clock"]),
                  ("sequential", "sequential_power_mw", found["sequential"]),
                  ("combinational", "combinational_power_mw", found["combinational"]),
                  ("macro", "macro_power_mw", found["macro"]),
                  ("clock network, these classes", "clock_power_mw", power["clock_gate"][3] + power["clock_buffer"][3]),
                  ("registers, these classes", "sequential_power_mw", power["register"][3])]
        lines.append(f"  {'against the sign-off report':40s} {'here':>9s} {'report':>9s} {'diff':>9s}")
        misses = []
        for label, figure, value in checks:
            if figure not in figures:
                raise MeasureError(f"no {figure} in {run / 'report.json'}")
            difference = value - figures[figure]
            lines.append(f"  {label:40s} {value:9.3f} {figures[figure]:9.3f} {difference:9.3f}")
            if abs(difference) > TOLERANCE_MW and "classes" not in label:
                misses.append(label)
        clock_here = {name for name in rows if classes[name] in ("clock_gate", "clock_buffer")}
        lines.append(f"  clock network cells: {len(clock_here)} here, {len(listed['clock'])} in sign-off's clock "
                     f"group, {len(clock_here ^ listed['clock'])} differ")
        lines.append("")
        if misses:
            raise MeasureError(f"sign-off groups not reproduced: {', '.join(misses)}")
    except MeasureError as error:
        print("\n".join(lines))
        measure_cells.fail(error)
    text = "\n".join(lines)
    print(text)
    if args.output:
        Path(args.output).write_text(text + "\n")


if __name__ == "__main__":
    main()
