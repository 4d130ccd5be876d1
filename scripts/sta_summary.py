#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# sta_summary.py: tables and verdict of the project's timing runs
# ---------------------------------------------------------------------------
import argparse
import math
import pathlib
import sys


def read_facts(folder):
    path = pathlib.Path(folder) / "facts.tsv"
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    facts = {}
    for line in path.read_text().splitlines():
        key, *values = line.split("\t")
        facts.setdefault(key, []).append(values)
    if "error" in facts:
        raise ValueError(f"{folder}: {facts['error'][0][0]}")
    if "end" not in facts:
        raise ValueError(f"{folder}: the run stopped before its end")
    return facts


def value(facts, key, column=0):
    if key not in facts:
        raise ValueError(f"no {key} in the run")
    text = facts[key][0][column]
    number = float(text)
    if not math.isfinite(number):
        raise ValueError(f"{key} is {text}")
    return number


def table(heading, rows):
    widths = [max(len(str(row[i])) for row in [heading] + rows) for i in range(len(heading))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [heading] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def loaded(facts, limit, misses, name):
    if value(facts, "unlinked"):
        misses.append(f"{name}: {facts['unlinked'][0][0]} cells without a Liberty view")
    if value(facts, "unannotated") > limit:
        misses.append(f"{name}: {facts['unannotated'][0][0]} loaded nets without parasitics")


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
def flat(runs, args, lines, misses):
    rows = []
    for run in runs:
        name = pathlib.Path(run).name
        try:
            facts = read_facts(run)
            loaded(facts, args.unannotated, misses, name)
            figures = {key: value(facts, key) for key in
                       ("setup_slack", "setup_tns", "hold_slack", "hold_tns")}
            ends = {check: facts[f"{check}_end"][0] for check in ("setup", "hold")}
        except (ValueError, KeyError, IndexError) as error:
            misses.append(f"{name}: cannot read ({error})")
            rows.append([name, "-", "-", "-", "-", "-", "-", "-"])
            continue
        for check in ("setup", "hold"):
            if figures[f"{check}_slack"] < 0 or figures[f"{check}_tns"] < 0:
                misses.append(f"{name}: {check} slack {figures[check + '_slack']:.3f} ps, "
                              f"TNS {figures[check + '_tns']:.3f} ps at {ends[check][1]}")
        rows.append([facts["mode"][0][0], facts["corner"][0][0],
                     f"{figures['setup_slack']:.1f}", f"{figures['setup_tns']:.1f}",
                     f"{figures['hold_slack']:.1f}", f"{figures['hold_tns']:.1f}",
                     ends["setup"][1], ends["hold"][1]])
    lines += table(["mode", "corner", "setup WS", "setup TNS", "hold WS", "hold TNS",
                    "worst setup endpoint", "worst hold endpoint"], rows)


def sram(runs, args, lines, misses):
    for run in runs:
        name = pathlib.Path(run).name
        try:
            facts = read_facts(run)
            loaded(facts, args.unannotated, misses, name)
            margin = value(facts, "sram_margin")
            groups = sorted((float(slack), instance, group, pin)
                            for slack, instance, group, pin in facts.get("sram_group", []))
            free = facts["sram_unconstrained"][0]
        except (ValueError, KeyError, IndexError) as error:
            misses.append(f"{name}: cannot read ({error})")
            continue
        if not groups:
            misses.append(f"{name}: no SRAM pin was timed")
        under = [group for group in groups if group[0] < margin]
        lines.append(f"{name}: {len(groups)} pin groups on {facts['sram_instances'][0][0]} SRAMs, "
                     f"{facts['sram_tied'][0][0]} pins held constant, {free[0]} reached but unconstrained, "
                     f"{len(under)} groups under {margin:g} ps")
        lines += table(["slack (ps)", "instance", "group", "worst pin"],
                       [[f"{slack:.1f}", instance, group, pin] for slack, instance, group, pin in groups[:10]])
        lines.append("")
        if under:
            misses.append(f"{name}: {len(under)} SRAM pin groups under {margin:g} ps, "
                          f"worst {under[0][0]:.1f} ps at {under[0][3]}")
        if int(free[0]):
            misses.append(f"{name}: {free[0]} SRAM pins have no required time, first {free[1]}")


def clock(runs, args, lines, misses):
    rows = []
    for run in runs:
        name = pathlib.Path(run).name
        try:
            facts = read_facts(run)
            loaded(facts, args.unannotated, misses, name)
            worst = {kind: facts[f"clock_worst_{kind}"][0] for kind in ("tree", "register", "macro")}
            for kind in worst:
                float(worst[kind][0])
            limit = value(facts, "clock_slew_limit")
            if limit <= 0:
                raise ValueError(f"clock slew limit {limit:g}")
            counted = int(value(facts, "clock_pins_over"))
            sdc_limits = int(value(facts, "sdc_limits"))
            pins = int(value(facts, "clock_network_pins"))
            over = sorted([row[:3] for row in facts.get("clock_pin_over", [])] +
                          facts.get("clock_limit_over", []), key=lambda row: -float(row[0]))
            if counted != len(facts.get("clock_pin_over", [])):
                raise ValueError(f"{counted} pins over, {len(facts.get('clock_pin_over', []))} listed")
        except (ValueError, KeyError, IndexError) as error:
            misses.append(f"{name}: cannot read ({error})")
            continue
        for slew, bound, pin in over[:10]:
            misses.append(f"{name}: clock slew {slew} ps over {bound} ps at {pin}")
        if len(over) > 10:
            misses.append(f"{name}: {len(over) - 10} more clock slew violations")
        rows.append([facts["top"][0][0], facts["mode"][0][0], facts["corner"][0][0], str(pins),
                     f"{float(worst['tree'][0]):.1f} {worst['tree'][1]}",
                     f"{float(worst['register'][0]):.1f} {worst['register'][1]}",
                     f"{float(worst['macro'][0]):.1f} {worst['macro'][1]}",
                     f"{limit:g}", str(sdc_limits), str(len(over))])
    lines += table(["level", "mode", "corner", "network pins", "worst buffer or gate pin (ps)",
                    "worst register clock pin (ps)", "worst SRAM clock pin (ps)", "limit (ps)",
                    "SDC limits", "violations"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("flat", "sram", "clock"))
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--report", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--unannotated", type=int, default=5,
                        help="loaded nets without parasitics that are tolerated")
    args = parser.parse_args()

    lines = [args.title, ""] if args.title else []
    misses = []
    {"flat": flat, "sram": sram, "clock": clock}[args.kind](args.runs, args, lines, misses)
    lines += ["", "FAIL" if misses else "PASS"] + [f"  {miss}" for miss in misses]

    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
