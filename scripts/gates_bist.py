#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gates_bist.py: BIST and workload runs on the final netlists, judged
# ---------------------------------------------------------------------------
# Reads the logs and exit codes that `make gates-bist` leaves, one run a
# file pair NAME.log and NAME.rc:
#   gates.bist.SEED         BIST of all 40 SRAMs, none faulty
#   gates.faultBIT.1        BIST with the SRAM of pass bit BIT made faulty
#   gates.workload.SEED     the bench workload on the final netlists
#   rtl.workload.SEED       the same workload on the RTL, same simulator and seed
# and passes only when every run that the BIST map and the seeds call for is
# there, exited 0 and printed BENCH PASS; every BIST run took the same number
# of cycles, within the requirements' 50,000; each faulty SRAM was reported at
# its own pass bit and no other; and each workload run on the netlists gave
# the RTL's figure and cycle count. A missing run, log line or map row fails.
import argparse
import re
import sys
from pathlib import Path

INSTANCES = 40
BIST_LIMIT = 50000


class Miss(Exception):
    pass


def read_map(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0].isdigit():
            if len(fields) < 9:
                raise Miss(f"{path}: map row with {len(fields)} fields: {line.strip()}")
            bit = int(fields[0])
            rows[bit] = {"register": fields[1], "bit": fields[3], "instance": fields[6], "macro": fields[7]}
    if sorted(rows) != list(range(INSTANCES)):
        raise Miss(f"{path}: pass bits {sorted(rows)[:3]}... are not 0 to {INSTANCES - 1}")
    return rows


def read_run(runs, name):
    log = runs / f"{name}.log"
    code = runs / f"{name}.rc"
    if not log.is_file() or not code.is_file():
        raise Miss(f"{name}: no log or exit code in {runs}")
    text = log.read_text(errors="replace")
    rc = code.read_text().strip()
    if rc != "0":
        raise Miss(f"{name}: exit code {rc or 'empty'}")
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        raise Miss(f"{name}: no BENCH PASS")
    return text


def number(text, pattern, name):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Miss(f"{name}: no line matching {pattern!r}")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--seeds", nargs="+", required=True, type=int)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    runs = Path(args.runs)

    lines = []
    misses = []

    def judge(name, work):
        try:
            lines.append(work())
        except Miss as miss:
            misses.append(str(miss))
            lines.append(f"FAIL  {miss}")

    try:
        rows = read_map(args.map)
    except (Miss, OSError) as miss:
        rows = {}
        misses.append(str(miss))

    # BIST with no fault: BIST_DONE and BIST_PASS, every pass bit set (the
    # bench checks both), and the cycle count
    cycles = {}

    def bist(seed):
        name = f"gates.bist.{seed}"
        text = read_run(runs, name)
        cycles[name] = number(text, r"^FIGURE bist_cycles (\d+)$", name)
        return f"pass  {name}: all 40 SRAMs passed, BIST in {cycles[name]} cycles"

    for seed in args.seeds:
        judge(f"bist {seed}", lambda seed=seed: bist(seed))

    # One faulty SRAM a run: exactly its own pass bit cleared
    def fault(bit):
        row = rows[bit]
        name = f"gates.fault{bit}.1"
        text = read_run(runs, name)
        match = re.search(r"^BIST found instances ([0-9a-fA-F]+) \((\S+)\) faulty and no other$", text, re.M)
        if not match:
            raise Miss(f"{name}: no BIST report line")
        reported = int(match.group(1), 16)
        if reported != 1 << bit:
            raise Miss(f"{name}: {row['instance']} reported at bits {reported:010x}, expected bit {bit} alone")
        armed = re.findall(r"^(.+?)\.arm_fault: bit 0 of word 5 stuck at 1$", text, re.M)
        if len(armed) != 1:
            raise Miss(f"{name}: {len(armed)} SRAMs made faulty, one expected")
        levels = [level for level in re.split(r"[.\\ ]+", armed[0]) if level]
        tile, macro = row["instance"].split("/")
        want = [tile] + macro.split(".")
        if levels[-len(want):] != want:
            raise Miss(f"{name}: faulty SRAM {armed[0]} is not {row['instance']}")
        cycles[name] = number(text, r"^bist_fault: (\d+) clk cycles", name)
        return (f"pass  {name}: {row['instance']} ({row['macro']}) reported at pass bit {bit} alone, "
                f"{row['register']} bit {row['bit']}")

    for bit in sorted(rows):
        judge(f"fault {bit}", lambda bit=bit: fault(bit))

    bist_cycles = {value for key, value in cycles.items() if key.startswith("gates.bist.")}
    if len(bist_cycles) > 1:
        misses.append(f"BIST took different cycle counts: {sorted(bist_cycles)}")
    elif bist_cycles and max(bist_cycles) > BIST_LIMIT:
        misses.append(f"BIST took {max(bist_cycles)} cycles, over {BIST_LIMIT}")

    # Workload: the netlists give the RTL's figure and cycle count
    def workload(seed):
        figures = {}
        for kind in ("gates", "rtl"):
            name = f"{kind}.workload.{seed}"
            text = read_run(runs, name)
            figures[kind] = (number(text, r"^FIGURE samples_per_kcycle (\d+)$", name),
                             number(text, r"^workload: (\d+) clk cycles", name))
        if figures["gates"] != figures["rtl"]:
            raise Miss(f"workload seed {seed}: netlists {figures['gates']} against RTL {figures['rtl']} "
                       "(samples per 1,000 cycles, cycles)")
        return (f"pass  workload seed {seed}: {figures['gates'][0]} samples per 1,000 cycles in "
                f"{figures['gates'][1]} cycles on the final netlists, as on the RTL")

    for seed in args.seeds:
        judge(f"workload {seed}", lambda seed=seed: workload(seed))

    verdict = "FAIL" if misses else "PASS"
    report = ["BIST and workload on the final netlists",
              "Generated by scripts/gates_bist.py from the runs of make gates-bist; do not edit.",
              ""] + lines + ["", f"gates_bist: {verdict}"]
    report += [f"  miss: {miss}" for miss in misses]
    Path(args.out).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
