#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutants.py: mutated RTL copies for the mutant proofs
# ---------------------------------------------------------------------------
import argparse
import pathlib
import shutil
import sys

# Each case names the file it changes and the edits, as exact text. The
# numbers are those of the top's mutant report of release 1.2 (R018).
CASES = {
    # survivor 28: held_leader[2] stuck at 0 at the register's Q
    "held-leader-bit2": ("ns_lane.sv", [
        ("  logic [HELD-1:0][3:0]          held_leader;\n",
         "  logic [HELD-1:0][3:0]          held_leader;\n"
         "  logic [HELD-1:0][3:0]          held_leader_q;\n"
         "\n"
         "  always_comb begin\n"
         "    held_leader       = held_leader_q;\n"
         "    held_leader[0][2] = 1'b0;\n"
         "  end\n"),
        ("      held_leader <= next_leader;\n",
         "      held_leader_q <= next_leader;\n"),
    ]),
    # mutant 109, caught: insert stuck at 1 as the enable of held_offset
    "held-offset-insert": ("ns_lane.sv", [
        ("    if (insert) begin\n      held_offset <= next_offset;\n",
         "    held_offset <= next_offset;\n    if (insert) begin\n"),
    ]),
    # survivor 23: scan_mode stuck at 0 at pin A of the bypass inverter
    "bypass-scan-mode": ("ns_reset_sync.sv", [
        ("  INVx2_ASAP7_75t_R u_bypass_inv (\n    .A (scan_mode),\n",
         "  INVx2_ASAP7_75t_R u_bypass_inv (\n    .A (1'b0),\n"),
    ]),
    # the same pin stuck at 1, which holds the reset in functional mode
    "bypass-scan-mode-high": ("ns_reset_sync.sv", [
        ("  INVx2_ASAP7_75t_R u_bypass_inv (\n    .A (scan_mode),\n",
         "  INVx2_ASAP7_75t_R u_bypass_inv (\n    .A (1'b1),\n"),
    ]),
}

# The lane is proved behind a wrapper that bounds both fanouts to
# MAX_FANOUT, as the fanout register does for every value it accepts.
BOUND_BODY = """

  logic [4:0] bounded_f1;
  logic [4:0] bounded_f2;

  assign bounded_f1 = cfg_f1 > 5'(MAX_FANOUT) ? 5'(MAX_FANOUT) : cfg_f1;
  assign bounded_f2 = cfg_f2 > 5'(MAX_FANOUT) ? 5'(MAX_FANOUT) : cfg_f2;

  ns_lane u_lane (
    .*,
    .cfg_f1 (bounded_f1),
    .cfg_f2 (bounded_f2)
  );

endmodule
"""


def mutate(rtl, case, out):
    name, edits = CASES[case]
    text = (rtl / name).read_text()
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"mutants.py: {case}: {name} holds the text to change {text.count(old)} times, not once")
        text = text.replace(old, new)
    out.mkdir(parents=True, exist_ok=True)
    (out / name).write_text(text)


def bound(rtl, out):
    text = (rtl / "ns_lane.sv").read_text()
    start = text.index("module ns_lane")
    end = text.index(");", start) + 2
    header = text[start:end].replace("module ns_lane", "module ns_lane_bounded", 1)
    out.mkdir(parents=True, exist_ok=True)
    (out / "ns_lane_bounded.sv").write_text(header + BOUND_BODY)


def main():
    parser = argparse.ArgumentParser(description="write mutated copies of the RTL")
    parser.add_argument("--rtl", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--bound", action="store_true", help="also write the lane's fanout wrapper")
    parser.add_argument("--golden", nargs="*", default=[], help="files copied unchanged")
    parser.add_argument("case", nargs="?", choices=sorted(CASES))
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.golden:
        shutil.copy(args.rtl / name, args.out / name)
    if args.case:
        mutate(args.rtl, args.case, args.out)
    if args.bound:
        bound(args.rtl, args.out)


if __name__ == "__main__":
    main()
