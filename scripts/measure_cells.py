#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# measure_cells.py: cells and cell area by class
# ---------------------------------------------------------------------------
import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
SRAMS = ("fakeram_256x64", "fakeram7_256x32", "fakeram7_256x34", "fakeregfile_128x64", "fakeregfile_64x64")
HOLD_PREFIX = "hold"

CLASSES = [
    ("register", "registers"),
    ("clock_gate", "clock gates"),
    ("clock_buffer", "clock buffers and inverters"),
    ("hold_buffer", "hold buffers"),
    ("buffer", "other buffers"),
    ("polarity", "register polarity inverters"),
    ("logic", "logic"),
    ("tap", "tap cells"),
    ("filler", "filler and decap cells"),
]
STANDARD = [key for key, _ in CLASSES]
EXPECTED = {
    "synth": ["register", "clock_gate", "buffer", "polarity", "logic"],
    "final": ["register", "clock_gate", "clock_buffer", "hold_buffer", "buffer", "polarity", "logic", "tap", "filler"],
}


class MeasureError(Exception):
    pass


def fail(message):
    sys.exit(f"measure: FAIL  {message}")


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise MeasureError(f"cannot read {path}")
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path)


# ---------------------------------------------------------------------------
# Library
# ---------------------------------------------------------------------------
class Library:
    def __init__(self):
        self.area = {}
        self.direction = defaultdict(dict)
        self.clock_pins = defaultdict(set)
        self.kind = {}
        self.function = defaultdict(dict)
        self.blocks = set()

    # Area, pins and directions of every macro in a LEF
    def read_lef(self, path, block=False):
        macro = pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    if block:
                        self.blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    self.area[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    self.direction[macro][pin] = words[1].lower()
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    # Register, clock gate and buffer facts of every cell in a Liberty file
    def read_liberty(self, path):
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = 0
        with open_text(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match and depth == 1:
                    cell, cell_depth = match.group(1), depth
                    self.kind.setdefault(cell, "combinational")
                elif cell:
                    match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
                    if match and depth == cell_depth + 1:
                        pin, pin_depth = match.group(1), depth
                    elif re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", text) and depth == cell_depth + 1:
                        if self.kind[cell] != "clock_gate":
                            self.kind[cell] = "register"
                    elif text.startswith("clock_gating_integrated_cell"):
                        self.kind[cell] = "clock_gate"
                    elif re.match(r"area\s*:", text) and depth == cell_depth + 1 and cell not in self.area:
                        self.area[cell] = float(re.search(r":\s*([\d.eE+-]+)", text).group(1))
                    elif pin and depth == pin_depth + 1:
                        match = re.match(r'(direction|function|clock)\s*:\s*"?([^";]+)"?\s*;', text)
                        if match:
                            key, value = match.group(1), match.group(2).strip()
                            if key == "direction":
                                self.direction[cell].setdefault(pin, value)
                            elif key == "function":
                                self.function[cell][pin] = value
                            elif value == "true":
                                self.clock_pins[cell].add(pin)
                depth += text.count("{") - text.count("}")
                if cell and depth <= cell_depth:
                    cell = pin = None
                elif pin and depth <= pin_depth:
                    pin = None

    def inputs(self, cell):
        return [pin for pin, way in self.direction.get(cell, {}).items() if way == "input"]

    def outputs(self, cell):
        return [pin for pin, way in self.direction.get(cell, {}).items() if way == "output"]

    # "buffer" or "inverter" for a one-input cell whose output follows the input
    def follower(self, cell):
        inputs, outputs = self.inputs(cell), self.outputs(cell)
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.function[cell].get(outputs[0], "").replace(" ", "")
        if function in (inputs[0], f"({inputs[0]})"):
            return "buffer"
        if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"!({inputs[0]})", f"{inputs[0]}'"):
            return "inverter"
        return None


def standard_library(corner="TT"):
    library = Library()
    for vt in ("R", "L", "SL"):
        library.read_lef(PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
    for sram in SRAMS:
        library.read_lef(PLATFORM / "lef" / f"{sram}.lef")
        library.read_liberty(PLATFORM / "lib" / "NLDM" / f"{sram}.lib")
    for vt in ("RVT", "LVT", "SLVT"):
        for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_2*.lib*"))
            if len(found) != 1:
                raise MeasureError(f"no single Liberty file for {family} {vt} {corner}")
            library.read_liberty(found[0])
    for cell in ("DFFHQNx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_R", "BUFx2_ASAP7_75t_R", "INVx1_ASAP7_75t_R"):
        if cell not in library.kind or cell not in library.area:
            raise MeasureError(f"Liberty or LEF lacks {cell}")
    return library


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
class Netlist:
    def __init__(self, top):
        self.top = top
        self.cells = {}
        self.pins = {}

    def connect(self, name, pin, net):
        if net:
            self.pins.setdefault(name, {})[pin] = net


def plain(name):
    return name.replace("\\", "").strip()


def verilog_bits(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in re.findall(r"\\\S+\s|[^,{}\s]+(?:\s*\[[^\]]*\])?", expression[1:-1]):
            bits.extend(verilog_bits(part, widths))
        return bits
    if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ_]+", expression):
        return [None]
    match = re.fullmatch(r"([\w$]+)\s*\[(\d+):(\d+)\]", expression)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]
    name = plain(expression)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_verilog(path, top):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        raise MeasureError(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[text.index(";", start.end()) + 1:end]
    netlist = Netlist(top)
    widths = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire"):
            match = re.fullmatch(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            if not match:
                raise MeasureError(f"unparsed declaration in {path}: {statement[:80]}")
            _, high, low, names = match.groups()
            for name in names.split(","):
                name = plain(name)
                if high is not None:
                    widths[name] = (int(high), int(low))
            continue
        if head == "assign":
            raise MeasureError(f"assign statements are not handled ({path}): {statement[:80]}")
        match = re.fullmatch(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise MeasureError(f"unparsed statement in {path}: {statement[:80]}")
        cell, name, connections = match.groups()
        name = plain(name)
        netlist.cells[name] = cell
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            bits = verilog_bits(expression, widths)
            if len(bits) == 1:
                netlist.connect(name, pin, bits[0])
            else:
                for index, bit in enumerate(reversed(bits)):
                    netlist.connect(name, f"{pin}[{index}]", bit)
    if not netlist.cells:
        raise MeasureError(f"no instances in {path}")
    return netlist


def read_def(path):
    netlist = None
    section = None
    statement = []
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    netlist = Netlist(words[1])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                if not match:
                    raise MeasureError(f"unparsed component in {path}: {text[:80]}")
                netlist.cells[plain(match.group(1))] = match.group(2)
            elif section == "NETS":
                match = re.match(r"\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", text)
                if not match:
                    raise MeasureError(f"unparsed net in {path}: {text[:80]}")
                net = plain(match.group(1))
                for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
                    if owner != "PIN":
                        netlist.connect(plain(owner), plain(pin), net)
    if netlist is None or not netlist.cells:
        raise MeasureError(f"no design or no components in {path}")
    if section is not None or statement:
        raise MeasureError(f"{path} ends inside {section}")
    return netlist


# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------
def classify(netlist, library, hold_prefix=HOLD_PREFIX):
    unknown = sorted({cell for cell in netlist.cells.values() if cell not in library.area})
    if unknown:
        raise MeasureError(f"no LEF or Liberty area for {', '.join(unknown[:5])}")

    drivers, loads = {}, defaultdict(list)
    for name, pins in netlist.pins.items():
        cell = netlist.cells.get(name)
        if cell is None:
            raise MeasureError(f"net connects unknown instance {name}")
        for pin, net in pins.items():
            way = library.direction.get(cell, {}).get(re.sub(r"\[\d+\]$", "", pin))
            if way == "output":
                drivers[net] = (name, pin)
            elif way == "input":
                loads[net].append((name, pin))

    classes = {}
    for name, cell in netlist.cells.items():
        if cell.startswith("TAPCELL"):
            classes[name] = "tap"
        elif cell.startswith(("FILLER", "DECAP")):
            classes[name] = "filler"
        elif cell in SRAMS:
            classes[name] = "sram"
        elif cell in library.blocks or cell not in library.kind:
            classes[name] = "block"
        elif library.kind[cell] in ("register", "clock_gate"):
            classes[name] = library.kind[cell]

    # Clock network: backward from every clock pin of a register, clock gate
    # or SRAM, through buffers, inverters and clock gates
    queue = []
    for name, cell in netlist.cells.items():
        for pin in library.clock_pins.get(cell, ()):
            net = netlist.pins.get(name, {}).get(pin)
            if net:
                queue.append(net)
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name, pin = drivers[net]
        cell = netlist.cells[name]
        if library.kind.get(cell) == "clock_gate":
            queue.extend(netlist.pins[name][clock] for clock in library.clock_pins[cell] if clock in netlist.pins[name])
        elif library.follower(cell) and name not in classes:
            classes[name] = "clock_buffer"
            queue.extend(netlist.pins[name][input] for input in library.inputs(cell) if input in netlist.pins[name])

    hold_name = re.compile(re.escape(hold_prefix) + r"\d+")
    for name, cell in netlist.cells.items():
        if name in classes:
            continue
        kind = library.follower(cell)
        if kind == "buffer":
            classes[name] = "hold_buffer" if hold_name.fullmatch(name) else "buffer"
        elif hold_name.fullmatch(name):
            raise MeasureError(f"hold buffer {name} is a {cell}, not a buffer")
        elif kind == "inverter":
            net = netlist.pins.get(name, {}).get(library.inputs(cell)[0])
            driver = drivers.get(net)
            registered = driver and classes.get(driver[0]) == "register"
            classes[name] = "polarity" if registered else "logic"
        else:
            classes[name] = "logic"
    return classes


def tally(netlist, library, classes):
    counts, areas = Counter(), Counter()
    for name, cell in netlist.cells.items():
        counts[classes[name]] += 1
        areas[classes[name]] += library.area[cell]
    return counts, areas


def report(title, counts, areas, expected, lines):
    missing = [key for key in expected if not counts[key]]
    if missing:
        raise MeasureError(f"{title}: no cell in class {', '.join(missing)}")
    standard = sum(areas[key] for key in STANDARD)
    lines.append(title)
    lines.append(f"  {'class':32s} {'cells':>8s} {'area_um2':>12s} {'share':>7s}")
    for key, label in CLASSES:
        share = 100.0 * areas[key] / standard if standard else 0.0
        lines.append(f"  {label:32s} {counts[key]:8d} {areas[key]:12.3f} {share:6.1f}%")
    lines.append(f"  {'standard cells':32s} {sum(counts[key] for key in STANDARD):8d} {standard:12.3f}")
    placed = [key for key in STANDARD if key != "filler"]
    lines.append(f"  {'placed cells, no filler or decap':32s} {sum(counts[key] for key in placed):8d} "
                 f"{sum(areas[key] for key in placed):12.3f}")
    functional = [key for key in STANDARD if key not in ("filler", "tap")]
    lines.append(f"  {'functional cells':32s} {sum(counts[key] for key in functional):8d} "
                 f"{sum(areas[key] for key in functional):12.3f}")
    for key, label in (("sram", "SRAM macros"), ("block", "hard blocks (not counted above)")):
        if counts[key]:
            lines.append(f"  {label:32s} {counts[key]:8d} {areas[key]:12.3f}")
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description="Cells and cell area by class, synthesized and final.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=SYNTH.v,FINAL.def",
                        help="a level's top module with its synthesized netlist and final DEF or Verilog")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a hard block in a level")
    parser.add_argument("--lib", action="append", default=[], help="timing view of a hard block, for its clock pins")
    parser.add_argument("--hold-prefix", default=HOLD_PREFIX)
    parser.add_argument("--output", help="text report (also printed)")
    args = parser.parse_args()

    lines = []
    try:
        library = standard_library()
        for path in args.lef:
            library.read_lef(path, block=True)
        for path in args.lib:
            library.read_liberty(path)
        for level in args.level:
            top, _, files = level.partition("=")
            paths = files.split(",")
            if not top or len(paths) != 2:
                raise MeasureError(f"--level wants NAME=SYNTH.v,FINAL.def, not {level}")
            for form, path in zip(("synth", "final"), paths):
                netlist = read_def(path) if path.endswith(".def") else read_verilog(path, top)
                if netlist.top != top:
                    raise MeasureError(f"{path} holds {netlist.top}, not {top}")
                classes = classify(netlist, library, args.hold_prefix)
                counts, areas = tally(netlist, library, classes)
                report(f"{top}, {form}: {path}", counts, areas, EXPECTED[form], lines)
    except MeasureError as error:
        fail(error)
    text = "\n".join(lines)
    print(text)
    if args.output:
        Path(args.output).write_text(text + "\n")


if __name__ == "__main__":
    main()
