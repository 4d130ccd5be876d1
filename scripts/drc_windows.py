#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drc_windows.py: DRC windows sampled along the notch wall
# ---------------------------------------------------------------------------
# The sign-off deck runs on a sample of the die's windows, each written as
# window*.gds in its drc folder, and --seed draws another sample. This lists,
# for each draw, the windows that lie along the notch wall, and fails unless
# every window holding a sample pin was checked by some draw.
import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

# Via layers of the stream, V1 to V6: small shapes that mark a window's area
VIA_LAYERS = (21, 25, 35, 45, 55, 65)

# Margin by which a window's shapes reach past its edges, about 0.5 um
SLIVER_UM = 0.6


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"^DIEAREA(.*?);", text, re.M).group(1)
    outline = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    pins = []
    for match in re.finditer(r"^\s*-\s+(sample_\S+)\s+\+\s+NET[^;]*?\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                             r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text, re.M | re.S):
        name, x0, y0, x1, y1, x, y = match.groups()
        pins.append((name, (int(x) + int(x0)) / units, (int(y) + int(y0)) / units,
                     (int(x) + int(x1)) / units, (int(y) + int(y1)) / units))
    return outline, pins


def notch_wall(outline):
    xs = sorted({point[0] for point in outline})
    walls = [(first[0], min(first[1], second[1]), max(first[1], second[1]))
             for first, second in zip(outline, outline[1:] + outline[:1])
             if first[0] == second[0] and xs[0] < first[0] < xs[-1]]
    if len(walls) != 1:
        raise SystemExit(f"drc_windows: FAIL  {len(walls)} notch walls in the outline, one expected")
    return walls[0]


def window_count(drc_dir):
    report = Path(drc_dir).parent / "report.json"
    drc = json.loads(report.read_text())["checks"].get("drc")
    if drc is None:
        raise SystemExit(f"drc_windows: FAIL  no drc check in {report}")
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            return int(match.group(1)), int(match.group(2))
    raise SystemExit(f"drc_windows: FAIL  no window count in the drc notes of {report}")


def window_cell(path, step_x, step_y):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    # The box of the vias on every via layer together: at the notch wall the
    # cells end 2.16 um short of the wall and only the upper vias reach it.
    best = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in VIA_LAYERS or info.datatype != 0:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.count():
            box = region.bbox().to_dtype(layout.dbu)
            best = (0, box if best is None else best[1] + box)
    if best is None:
        return None
    # The window's shapes reach a little past its edges. A window at the notch
    # wall holds shapes only west of the wall, so the centre of their box can
    # fall in the window to the west: the window is the cell that the box
    # overlaps most.
    box = best[1]
    overlaps = []
    for column in range(math.floor(box.left / step_x), math.floor(box.right / step_x) + 1):
        for row in range(math.floor(box.bottom / step_y), math.floor(box.top / step_y) + 1):
            width = min(box.right, (column + 1) * step_x) - max(box.left, column * step_x)
            height = min(box.top, (row + 1) * step_y) - max(box.bottom, row * step_y)
            if width > 0 and height > 0:
                overlaps.append((width * height, column, row))
    if not overlaps:
        return None
    _, column, row = max(overlaps)
    # A window cut to a sliver by the die's edge (under the notch floor, its
    # cells end at the core's edge) holds only vias of its neighbour's margin:
    # a box thinner than the margin on both sides, against a cell's edge,
    # belongs to the window across that edge.
    if box.height() < 2 * SLIVER_UM:
        if (row + 1) * step_y - box.top < SLIVER_UM:
            row += 1
        elif box.bottom - row * step_y < SLIVER_UM:
            row -= 1
    if box.width() < 2 * SLIVER_UM:
        if (column + 1) * step_x - box.right < SLIVER_UM:
            column += 1
        elif box.left - column * step_x < SLIVER_UM:
            column -= 1
    return (column, row)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--drc", nargs="+", required=True, metavar="LABEL=DIR",
                        help="each draw's drc folder of a sign-off run, with a label")
    options = parser.parse_args()

    outline, pins = read_def(options.top_def)
    if len(pins) != 515:
        raise SystemExit(f"drc_windows: FAIL  {len(pins)} sample pins read from {options.top_def}, 515 expected")
    wall_x, wall_bottom, wall_top = notch_wall(outline)
    width = max(point[0] for point in outline)
    height = max(point[1] for point in outline)

    failures = 0
    checked = set()
    wall_cells = pin_cells = None
    for entry in options.drc:
        label, _, folder = entry.partition("=")
        files = sorted(Path(folder).glob("window*.gds"))
        ran, total = window_count(folder)
        if len(files) != ran:
            print(f"FAIL  {label}: {len(files)} window files in {folder}, the report says {ran}")
            failures += 1
            continue
        columns = round(math.sqrt(total * width / height))
        rows = total // columns
        if columns * rows != total:
            raise SystemExit(f"drc_windows: FAIL  {total} windows make no grid on {width} x {height} um")
        step_x, step_y = width / columns, height / rows
        wall_column = math.floor((wall_x - 1e-6) / step_x)
        wall_cells = {(wall_column, row) for row in range(math.floor(wall_bottom / step_y),
                                                           math.ceil(wall_top / step_y))}
        pin_cells = {(math.floor((pin[3] - 1e-6) / step_x), math.floor((pin[2] + pin[4]) / 2 / step_y)) for pin in pins}
        cells = {}
        empty = 0
        for path in files:
            cell = window_cell(path, step_x, step_y)
            if cell is None:
                empty += 1
            elif cell in cells:
                print(f"FAIL  {label}: {path.name} and {cells[cell]} both seem to cover column {cell[0]} row {cell[1]}")
                failures += 1
            else:
                cells[cell] = path.name
        along = sorted(cell for cell in cells if cell in wall_cells)
        checked |= {cell for cell in cells if cell in pin_cells}
        print(f"{label}: {ran} of {total} windows ({columns} x {rows}, {step_x:.3f} x {step_y:.3f} um), "
              f"{empty} without vias; along the wall: "
              + (", ".join(f"column {c} row {r} (y {r * step_y:.1f} to {(r + 1) * step_y:.1f} um, "
                           f"{'sample pins' if (c, r) in pin_cells else 'no pins'}, {cells[(c, r)]})" for c, r in along)
                 or "none"))
    if wall_cells is None:
        raise SystemExit("drc_windows: FAIL  no draw could be read")
    missed = sorted(pin_cells - checked)
    print(f"windows holding sample pins: {len(pin_cells)}; checked by some draw: {len(pin_cells & checked)}"
          + (f"; not checked: {', '.join(f'column {c} row {r}' for c, r in missed)}" if missed else ""))
    failures += bool(missed)
    print(f"drc_windows: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
