#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# tile_budgets.py: tables of the tile's port budgets
# ---------------------------------------------------------------------------
import argparse
import fnmatch
import pathlib
import re
import sys
import tomllib

CORNERS = ("SS", "TT", "FF")


# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
def evaluate(text, variables):
    text = text.strip()
    expression = re.fullmatch(r"\[expr\s*\{(.*)\}\]", text)
    if expression:
        text = expression.group(1)
    text = re.sub(r"\$(\w+)", lambda match: repr(variables[match.group(1)]), text)
    if not re.fullmatch(r"[0-9.eE+\-*/() ]+", text):
        raise ValueError(f"cannot evaluate '{text}'")
    return float(eval(text))


def ports_of(text):
    match = re.search(r"\[get_ports\s+\{?([^}\]]*)\}?\]", text)
    if not match:
        raise ValueError(f"no get_ports in '{text}'")
    return match.group(1).split()


def read_sdc(path):
    variables = {}
    groups = []
    environment = {}
    special = {}
    comment = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            comment = []
            continue
        if line.startswith("#"):
            text = line.lstrip("#").strip()
            if text and not text.startswith("---"):
                comment.append(text)
            continue
        words = line.split()
        try:
            if words[0] == "set" and len(words) >= 3:
                # Only numbers are kept: the other variables name pins and lists.
                try:
                    variables[words[1]] = evaluate(" ".join(words[2:]), variables)
                except (ValueError, KeyError):
                    pass
            elif words[0] in ("set_input_delay", "set_output_delay"):
                side = "max" if "-max" in words else "min" if "-min" in words else None
                if side is None:
                    raise ValueError("a delay without -max or -min")
                value = evaluate(words[words.index(f"-{side}") + 1], variables)
                direction = "input" if words[0] == "set_input_delay" else "output"
                name = comment[0] if comment else "ports"
                patterns = ports_of(line)
                group = next((g for g in groups if g["name"] == name and g["direction"] == direction
                              and g["patterns"] == patterns), None)
                if group is None:
                    group = {"name": name, "direction": direction, "patterns": patterns}
                    groups.append(group)
                group[side] = value
            elif words[0] == "set_driving_cell":
                environment["driver"] = words[words.index("-lib_cell") + 1]
            elif words[0] == "set_load":
                environment["load"] = evaluate(words[1], variables)
            elif words[0] == "create_clock":
                for port in ports_of(line):
                    special[port] = "clock"
            elif words[0] == "set_case_analysis" and "get_ports" in line:
                for port in ports_of(line):
                    special[port] = f"held at {words[1]}"
        except (ValueError, KeyError, IndexError) as error:
            raise ValueError(f"{path}:{number}: {error}") from None
    for group in groups:
        for side in ("max", "min"):
            if side not in group:
                raise ValueError(f"{path}: {group['name']} ({group['direction']}) has no -{side} delay")
    return variables, groups, environment, special


# ---------------------------------------------------------------------------
# Netlist ports
# ---------------------------------------------------------------------------
def read_ports(path, module):
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if re.match(rf"\s*module\s+{re.escape(module)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\S+\s*\(", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                ports.update((bit, direction) for bit in bits)
    if not ports:
        raise ValueError(f"no ports of {module} in {path}")
    return ports


# ---------------------------------------------------------------------------
# Sign-off session facts
# ---------------------------------------------------------------------------
def read_references(run, mode, clock):
    found = {}
    for corner in CORNERS:
        path = run / "timing" / mode / corner / "sta.tsv"
        if not path.is_file():
            continue
        total, count, latency, register = 0.0, 0, {}, None
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "sink" and fields[1] == clock:
                total += float(fields[3])
                count += 1
                latency[fields[2]] = float(fields[3])
            elif fields[0] == "reference" and fields[1] == clock:
                register = fields[2]
        if not count or register not in latency:
            raise ValueError(f"{path}: no registers or reference of {clock}")
        found[corner] = {"mean": 1000.0 * total / count, "register": register,
                         "latency": 1000.0 * latency[register], "latencies": latency}
    if "SS" not in found:
        raise ValueError(f"no sign-off timing facts of mode {mode} under {run}")
    return found


def read_handoff(path, clock):
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "reference" and fields[1] == clock:
            return fields[2]
    raise ValueError(f"{path}: no reference of {clock}")


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
def read_config(path):
    """A sign-off configuration with its included files: their [[timing.clock]]
    and [[timing.port]] lists added up, as the sign-off command adds them."""
    config = tomllib.loads(path.read_text())
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    timing = {"clock": [], "port": []}
    for part in [config] + [tomllib.loads(pathlib.Path(name).read_text()) for name in includes]:
        for key in timing:
            timing[key] += part.get("timing", {}).get(key, [])
    config["timing"] = timing
    return config


def percent(value, period):
    return f"{100.0 * value / period:.1f}"


def text_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def rst_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Port budgets of the tile from its SDC and sign-off run")
    parser.add_argument("--sdc", default="constraints/ns_tile_func.sdc")
    parser.add_argument("--config", default="signoff/ns_tile.toml")
    parser.add_argument("--signoff", default="build/signoff/ns_tile", help="the tile's sign-off run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--handoff-facts", help="facts.tsv of the hand-off SDC's session")
    parser.add_argument("--run", default="", help="run name for the tables' titles")
    parser.add_argument("--out", required=True, help="folder for the TSV, text and RST tables")
    arguments = parser.parse_args()

    sdc = pathlib.Path(arguments.sdc)
    run = pathlib.Path(arguments.signoff)
    variables, groups, environment, special = read_sdc(sdc)
    ports = read_ports(run / "layout" / "final.v", "ns_tile")
    references = read_references(run, arguments.mode, arguments.clock)

    # Period and specification
    config = read_config(pathlib.Path(arguments.config))
    period = variables.get("period")
    for clock in config["timing"]["clock"]:
        if clock["name"] == arguments.clock and arguments.mode in clock.get("modes", [arguments.mode]):
            if period is not None and abs(1000.0 * clock["period_ns"] - period) > 1e-6:
                raise ValueError(f"{sdc} period {period} ps, the specification {clock['period_ns']} ns")
            period = 1000.0 * clock["period_ns"]
    if period is None:
        raise ValueError(f"no period of {arguments.clock} in {sdc}")
    spec = next(port for port in config["timing"]["port"] if port["name"] == "*")
    if environment.get("driver") != spec["driver"] or abs(environment.get("load", -1) - spec["load_ff"]) > 1e-9:
        raise ValueError(f"{sdc} port environment {environment} differs from {arguments.config}")

    # Groups against the netlist
    covered = set()
    rows = []
    for group in groups:
        bits = set()
        for pattern in group["patterns"]:
            matched = {port for port, direction in ports.items()
                       if direction == group["direction"] and fnmatch.fnmatchcase(port, pattern)}
            if not matched:
                raise ValueError(f"{sdc}: {pattern} matches no {group['direction']} of ns_tile")
            bits |= matched
        covered |= bits
        load = environment["driver"] if group["direction"] == "input" else f"{environment['load']:g} fF"
        rows.append([group["name"], group["direction"], " ".join(group["patterns"]), len(bits),
                     f"{group['max']:.1f}", percent(group["max"], period),
                     f"{group['min']:.1f}", percent(group["min"], period),
                     f"{period - group['max']:.1f}", load])
    for port in sorted(set(ports) - covered):
        if port not in special:
            raise ValueError(f"{port} of ns_tile has no delay in {sdc}")
        rows.append(["no budget", ports[port], port, 1, "", "", "", "", "", special[port]])

    header = ["Group", "Direction", "Ports", "Bits", "Max ps", "Max %", "Min ps", "Min %", "Tile ps", "Driver or load"]

    # References per corner
    written = read_handoff(pathlib.Path(arguments.handoff_facts), arguments.clock) if arguments.handoff_facts else None
    corner_header = ["Corner", "Mean arrival ps", "Sign-off register", "Its arrival ps"]
    if written:
        corner_header += ["Hand-off register arrival ps"]
    corner_rows = []
    for corner, found in references.items():
        row = [corner, f"{found['mean']:.3f}", found["register"], f"{found['latency']:.3f}"]
        if written:
            latency = found["latencies"].get(written)
            row.append("" if latency is None else f"{1000.0 * latency:.3f}")
        corner_rows.append(row)

    # Files
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    suffix = f", {arguments.run}" if arguments.run else ""
    with open(out / "tile_budgets.tsv", "w") as tsv:
        tsv.write("\t".join(header) + "\n")
        tsv.writelines("\t".join(map(str, row)) + "\n" for row in rows)
    with open(out / "tile_clock_arrival.tsv", "w") as tsv:
        tsv.write("\t".join(corner_header) + "\n")
        tsv.writelines("\t".join(map(str, row)) + "\n" for row in corner_rows)

    note = (f"Period {period:.0f} ps ({arguments.clock}, {arguments.mode}). Port delays count from the "
            f"{arguments.clock} arrival at the register nearest the registers' mean arrival.")
    written_note = (f"The hand-off SDC names {written}." if written else
                    "The hand-off SDC of each corner names the register of the sign-off session of that corner.")
    text = "\n\n".join(part for part in [
        f"ns_tile port budgets{suffix}", note,
        text_table(header, rows), text_table(corner_header, corner_rows), written_note] if part)
    (out / "tile_budgets.txt").write_text(text + "\n")

    quoted = [[f"``{cell}``" if column == 2 else cell for column, cell in enumerate(row)] for row in rows]
    rst = "\n\n".join([
        rst_table(f"Tile port budgets{suffix}", header, quoted, [12, 8, 26, 6, 7, 6, 7, 6, 7, 15]),
        rst_table(f"Tile clock arrival per corner{suffix}", corner_header,
                  [[row[0], row[1], f"``{row[2]}``", *row[3:]] for row in corner_rows],
                  [10, 16, 46, 14] + ([14] if written else []))])
    (out / "tile_budgets.rst").write_text(rst + "\n")
    print(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"tile_budgets.py: {error}", file=sys.stderr)
        sys.exit(1)
