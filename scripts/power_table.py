#!/usr/bin/env python3
# Power tables of sign-off runs

import argparse
import collections
import json
import math
import pathlib
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage"]
KINDS = ["clock", "sequential", "combinational", "macro"]
SEQUENTIAL_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
CLOCK_TREE_NAME = re.compile(r"(clkbuf_|clkload|sram_clkbuf_)")
REPAIR_NAME = re.compile(r"(rebuffer|hold|input|output|load_slew)\d+$")
SYNTHESIS_NAME = re.compile(r"(_\d+_|clockgate\$_\d+|remap\d+)$")
TOP_CLOCK = "top level (clock tree, repair buffers)"
TOP_LOGIC = "top level (pass-through registers and other logic)"
UNNAMED = "synthesis-named cells, unit not in the name"
TOLERANCE_MW = 0.01

# Pins of the kit's cells and of the three macros
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rdata_out", "rd_out"}
INPUT_PINS = {"A", "A1", "A2", "A3", "A4", "A5", "B", "B1", "B2", "B3", "C", "C1", "C2", "CI", "D", "E", "CLK",
              "ENA", "SE", "SI", "RESETN", "SETN", "clk", "rclk", "wclk", "ren_in", "wen_in", "raddr_in", "waddr_in",
              "wdata_in", "wmask_in", "ce_in", "we_in", "addr_in", "wd_in"}


class Failure(Exception):
    pass


def progress(text):
    print(f"power_table: {text}", file=sys.stderr)


def milliwatts(value):
    return f"{value:.3f}"


def labelled(text, option):
    label, separator, value = text.partition("=")
    if not separator or not label or not value:
        raise Failure(f"{option} {text}: expected LABEL=PATH")
    return label, pathlib.Path(value)


def find_key(tree, key):
    if isinstance(tree, dict):
        if key in tree:
            value = tree[key]
            return value.get("value") if isinstance(value, dict) else value
        for value in tree.values():
            found = find_key(value, key)
            if found is not None:
                return found
    return None


# Rows of instances.tsv
def read_instances(path):
    if not path.is_file():
        raise Failure(f"no file {path}")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path}:1: header {header}, expected {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise Failure(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}: {line.strip()!r}")
            try:
                figures = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: a power figure is not a number: {line.strip()!r}")
            if not all(math.isfinite(figure) for figure in figures):
                raise Failure(f"{path}:{number}: a power figure is not finite: {line.strip()!r}")
            internal, switching, leakage, total = figures
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                raise Failure(f"{path}:{number}: parts do not add up to total_w: {line.strip()!r}")
            rows.append({"instance": fields[0], "cell": fields[1], "internal": internal * 1e3,
                         "switching": switching * 1e3, "leakage": leakage * 1e3, "total": total * 1e3})
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def kind_of(row):
    cell = row["cell"]
    if cell.startswith("fake"):
        return "macro"
    if CLOCK_TREE_NAME.match(row["instance"]) or cell.startswith("ICG"):
        return "clock"
    if cell.startswith(SEQUENTIAL_PREFIXES):
        return "sequential"
    return "combinational"


def unit_of(row):
    instance = row["instance"]
    if "." in instance:
        return instance.split(".")[0]
    if CLOCK_TREE_NAME.match(instance) or REPAIR_NAME.match(instance):
        return TOP_CLOCK
    if SYNTHESIS_NAME.match(instance):
        return UNNAMED
    return TOP_LOGIC


# Connections of the routed netlist
def read_netlist(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[().,;{}\[\]:=]", text)
    cells = {}
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise Failure(f"{path}: expected {token!r} at token {position}, found {found!r}")
        position += 1

    def name():
        nonlocal position
        token = tokens[position]
        position += 1
        return token[1:] if token.startswith("\\") else token

    def nets():
        nonlocal position
        found = []
        if tokens[position] == "{":
            position += 1
            while tokens[position] != "}":
                found += nets()
                if tokens[position] == ",":
                    position += 1
            position += 1
            return found
        token = tokens[position]
        if re.match(r"\d", token):
            position += 1
            return found
        net = name()
        if tokens[position] == "[":
            end = tokens.index("]", position)
            net += "".join(tokens[position:end + 1])
            position = end + 1
        return [net]

    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "input", "output", "inout", "wire", "assign"):
            if token == "assign":
                raise Failure(f"{path}: assign statements are not read")
            position = tokens.index(";", position) + 1
            continue
        if token == "endmodule":
            position += 1
            continue
        master = name()
        instance = name()
        expect("(")
        inputs = []
        outputs = []
        pins = {}
        while tokens[position] != ")":
            expect(".")
            pin = name()
            expect("(")
            connected = nets() if tokens[position] != ")" else []
            expect(")")
            pins[pin] = connected
            if pin in OUTPUT_PINS:
                outputs += connected
            elif pin in INPUT_PINS:
                inputs += connected
            else:
                raise Failure(f"{path}: pin {pin} of {master} {instance} is neither a known input nor output")
            if tokens[position] == ",":
                position += 1
        expect(")")
        expect(";")
        cells[instance] = (master, inputs, outputs, pins)
    return cells


# Give each synthesis-named cell the unit that its outputs feed, seen through repair buffers, or else the unit
# that drives it
def trace_units(cells, units):
    sinks = collections.defaultdict(list)
    drivers = {}
    for instance, (master, inputs, outputs, pins) in cells.items():
        for net in inputs:
            sinks[net].append(instance)
        for net in outputs:
            drivers[net] = instance
    traced = {}
    named = {instance: unit for instance, unit in units.items() if unit not in (UNNAMED, TOP_CLOCK)}

    def reached(instance, step, seen):
        found = collections.Counter()
        for net in (cells[instance][2] if step == "sinks" else cells[instance][1]):
            neighbours = sinks.get(net, []) if step == "sinks" else [drivers[net]] if net in drivers else []
            for neighbour in neighbours:
                if neighbour in seen:
                    continue
                seen.add(neighbour)
                if neighbour in named:
                    found[named[neighbour]] += 1
                elif neighbour in traced:
                    found[traced[neighbour]] += 1
                elif units.get(neighbour) == TOP_CLOCK:
                    found += reached(neighbour, step, seen)
        return found

    pending = [instance for instance, unit in units.items() if unit == UNNAMED and instance in cells]
    for step in ("sinks", "drivers"):
        changed = True
        while changed and pending:
            changed = False
            left = []
            for instance in pending:
                found = reached(instance, step, {instance})
                if found:
                    traced[instance] = sorted(found.items(), key=lambda item: (-item[1], item[0]))[0][0]
                    changed = True
                else:
                    left.append(instance)
            pending = left
    return traced


# Duty lines of the probe
def read_duty(path):
    if not path.is_file():
        raise Failure(f"no file {path}")
    duty = {}
    pattern = re.compile(r"duty: (\S+)( ce (\d+))? read (\d+) write (\d+) of (\d+) cycles$")
    with open(path) as lines:
        text = lines.read().splitlines()
    for number, line in enumerate(text, start=1):
        match = pattern.match(line.strip())
        if not match:
            raise Failure(f"{path}:{number}: not a duty line: {line.strip()!r}")
        cycles = int(match.group(6))
        if cycles == 0:
            raise Failure(f"{path}:{number}: no cycles counted")
        duty[match.group(1)] = {"read": 100.0 * int(match.group(4)) / cycles,
                                "write": 100.0 * int(match.group(5)) / cycles, "cycles": cycles}
    if not duty:
        raise Failure(f"{path}: no duty lines")
    return duty


def duty_of(duty, macro):
    wrapper = macro.rsplit(".", 1)[0]
    found = [figures for path, figures in duty.items() if path == wrapper or path.endswith("." + wrapper)]
    if len(found) != 1:
        raise Failure(f"{len(found)} duty lines for the wrapper of {macro}")
    return found[0]


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return "\n".join(lines) + "\n"


def read_run(label, folder, limits, duty_file):
    progress(f"{label}: reading {folder}")
    rows = read_instances(folder / "power" / "instances.tsv")
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise Failure(f"no file {report_path}")
    report = json.load(open(report_path))
    figures = {}
    for key in ["power_mw"] + [f"{name}_power_mw" for name in PARTS + KINDS] + ["workload_ns"]:
        figures[key] = find_key(report, key)
    if not isinstance(figures["power_mw"], (int, float)):
        raise Failure(f"{report_path}: no power_mw")

    # Add the specification's SRAM power only where the tool's table leaves it out
    macros = [row for row in rows if row["cell"].startswith("fake")]
    for row in macros:
        if row["cell"] not in limits:
            raise Failure(f"no macro_mw for {row['cell']} in the limits")
    allowance = sum(limits[row["cell"]] for row in macros)
    listed = sum(row["total"] for row in rows)
    if abs(listed - figures["power_mw"]) <= TOLERANCE_MW:
        added = 0.0
    elif abs(listed + allowance - figures["power_mw"]) <= TOLERANCE_MW:
        added = allowance
    else:
        raise Failure(f"{label}: instances add up to {listed:.4f} mW, {listed + allowance:.4f} mW with "
                      f"{len(macros)} SRAMs at their specification power, but report.json gives "
                      f"{figures['power_mw']:.4f} mW")
    progress(f"{label}: {len(rows)} instances, {listed:.3f} mW listed, {added:.3f} mW of SRAM power added, "
             f"{figures['power_mw']:.3f} mW in report.json")
    physical = [row for row in rows if row["cell"].startswith(PHYSICAL_PREFIXES)]
    progress(f"{label}: {len(physical)} fill, decap and tap cells at {sum(row['total'] for row in physical):.6f} mW")

    units = {row["instance"]: unit_of(row) for row in rows}
    netlist = folder / "layout" / "final.v"
    traced = None
    clocking = None
    if netlist.is_file():
        progress(f"{label}: tracing synthesis-named cells in {netlist}")
        cells = read_netlist(netlist)
        absent = [row["instance"] for row in rows
                  if row["instance"] not in cells and not row["cell"].startswith(PHYSICAL_PREFIXES)]
        if absent:
            raise Failure(f"{netlist}: {len(absent)} instances of the power table are not in it, {absent[0]} first")
        traced = trace_units(cells, units)
        clocking = register_clocking(cells, rows)
        progress(f"{label}: {len(traced)} of {sum(unit == UNNAMED for unit in units.values())} traced to a unit")
    else:
        progress(f"{label}: no file {netlist}, so the unit table has no traced column")
    duty = None
    if duty_file:
        duty = read_duty(duty_file)
        cycles = sorted({entry["cycles"] for entry in duty.values()})
        progress(f"{label}: {len(duty)} duty lines over {', '.join(map(str, cycles))} cycles, "
                 f"workload of {figures['workload_ns']} ns in report.json")
    return {"label": label, "rows": rows, "figures": figures, "added": added, "units": units, "traced": traced,
            "macros": macros, "duty": duty, "clocking": clocking}


# Count the flops behind a clock gate of the RTL, behind one that synthesis inferred, and on the free-running tree,
# with their power, from the cell that drives each flop's clock pin
def register_clocking(cells, rows):
    drivers = {}
    for instance, (master, inputs, outputs, pins) in cells.items():
        for net in outputs:
            drivers[net] = instance
    power = {row["instance"]: row["total"] for row in rows}
    groups = collections.defaultdict(lambda: [0, 0.0])
    for instance, (master, inputs, outputs, pins) in cells.items():
        if kind_of({"cell": master, "instance": instance}) != "sequential":
            continue
        clock = pins.get("CLK", [])
        if len(clock) != 1:
            raise Failure(f"flop {instance} has no clock net")

        # Walk up the tree's buffers to a gate or to the clock port
        net = clock[0]
        group = "on the free-running clock tree"
        for step in range(100):
            if net not in drivers:
                break
            driver = drivers[net]
            driver_master, _, _, driver_pins = cells[driver]
            if driver_master.startswith("ICG"):
                group = "behind a clock gate that synthesis inferred" if driver.startswith("clockgate") \
                    else "behind a clock gate of the RTL"
                break
            if driver_master.startswith("TIE"):
                group = "spare, with the clock tied off"
                break
            if not driver_master.startswith(("BUF", "CKINV", "INV")) or len(driver_pins.get("A", [])) != 1:
                raise Failure(f"the clock of flop {instance} passes {driver_master} {driver}")
            net = driver_pins["A"][0]
        else:
            raise Failure(f"the clock of flop {instance} passes 100 buffers")
        if instance not in power:
            raise Failure(f"flop {instance} is not in the power table")
        groups[group][0] += 1
        groups[group][1] += power[instance]
    return groups


def clocking_table(runs):
    groups = ["behind a clock gate of the RTL", "behind a clock gate that synthesis inferred",
              "on the free-running clock tree", "spare, with the clock tied off"]
    header = ["Flops"] + [f"{run['label']} (count, mW)" for run in runs]
    lines = []
    for group in groups:
        cells = [group]
        for run in runs:
            count, watts = run["clocking"].get(group, [0, 0.0])
            cells.append(f"{count}, {milliwatts(watts)}")
        lines.append(cells)
    return table("Flops by the clock that reaches them, with their power", header, lines)


def part_table(runs):
    header = ["Figure"]
    for run in runs:
        header += [f"{run['label']} (mW)", f"{run['label']} report.json (mW)"]
    lines = []
    sums = []
    for run in runs:
        part = {name: sum(row[name] for row in run["rows"]) for name in PARTS}
        kind = collections.Counter()
        for row in run["rows"]:
            kind[kind_of(row)] += row["total"]
        sums.append((part, kind))

    def line(text, values, report_keys):
        cells = [text]
        for run, value, key in zip(runs, values, report_keys):
            reported = run["figures"].get(key) if key else None
            cells += [milliwatts(value) if value is not None else "",
                      milliwatts(reported) if isinstance(reported, (int, float)) else ""]
        lines.append(cells)

    for name in PARTS:
        line(name.capitalize(), [part[name] for part, kind in sums], [f"{name}_power_mw"] * len(runs))
    for name, text in zip(KINDS, ["Clock", "Sequential", "Combinational", "Macros"]):
        line(text, [kind[name] for part, kind in sums], [f"{name}_power_mw"] * len(runs))
    line("SRAM power of the specification", [run["added"] for run in runs], [None] * len(runs))
    line("Total", [sum(row["total"] for row in run["rows"]) + run["added"] for run in runs],
         ["power_mw"] * len(runs))
    return table("Power by part and by kind", header, lines)


def unit_table(runs):
    header = ["Unit"]
    for run in runs:
        header.append(f"{run['label']} by name (mW)")
        if run["traced"] is not None:
            header.append(f"{run['label']} traced (mW)")
    names = set()
    sums = []
    for run in runs:
        by_name = collections.Counter()
        by_trace = collections.Counter()
        for row in run["rows"]:
            unit = run["units"][row["instance"]]
            if row["cell"].startswith("fake"):
                unit = f"{unit} macros"
            by_name[unit] += row["total"]
            if run["traced"] is not None:
                by_trace[run["traced"].get(row["instance"], unit)] += row["total"]
        names |= set(by_name) | set(by_trace)
        sums.append((by_name, by_trace))
    top = [TOP_CLOCK, TOP_LOGIC, UNNAMED]
    order = sorted(name for name in names if name not in top) + [name for name in top if name in names]
    lines = []
    for name in order:
        cells = [name]
        for run, (by_name, by_trace) in zip(runs, sums):
            cells.append(milliwatts(by_name[name]))
            if run["traced"] is not None:
                cells.append(milliwatts(by_trace[name]))
        lines.append(cells)
    cells = ["SRAM power of the specification"]
    total = ["Total"]
    for run in runs:
        listed = sum(row["total"] for row in run["rows"])
        cells += [milliwatts(run["added"])] * (2 if run["traced"] is not None else 1)
        total += [milliwatts(listed + run["added"])] * (2 if run["traced"] is not None else 1)
    return table("Power by unit", header, lines + [cells, total])


def macro_table(runs):
    instances = sorted({row["instance"] for run in runs for row in run["macros"]})
    duties = {}
    for run in runs:
        if run["duty"] is not None:
            duties[run["label"]] = [duty_of(run["duty"], instance) for instance in instances]
            if len(run["duty"]) != len(instances):
                raise Failure(f"{run['label']}: {len(run['duty'])} duty lines for {len(instances)} macros")

    # Give the duty once where every run measured the same
    shared = len(duties) > 1 and all(duty == next(iter(duties.values())) for duty in duties.values())
    header = ["Macro"]
    if shared:
        header += ["Read duty (%)", "Write duty (%)"]
    for run in runs:
        header.append(f"{run['label']} (mW)")
        if run["label"] in duties and not shared:
            header += [f"{run['label']} read duty (%)", f"{run['label']} write duty (%)"]
    lines = []
    for index, instance in enumerate(instances):
        cells = [instance]
        if shared:
            duty = next(iter(duties.values()))[index]
            cells += [f"{duty['read']:.2f}", f"{duty['write']:.2f}"]
        for run in runs:
            power = {row["instance"]: row["total"] for row in run["macros"]}
            if instance not in power:
                raise Failure(f"{run['label']}: no macro {instance}")
            cells.append(milliwatts(power[instance]))
            if run["label"] in duties and not shared:
                duty = duties[run["label"]][index]
                cells += [f"{duty['read']:.2f}", f"{duty['write']:.2f}"]
        lines.append(cells)
    title = "Power and port duty of each SRAM macro"
    if any(run["added"] for run in runs):
        title += ", without the specification's SRAM power"
    return table(title, header, lines)


def main():
    parser = argparse.ArgumentParser(description="Power tables of sign-off runs in reStructuredText")
    parser.add_argument("runs", nargs="+", metavar="LABEL=FOLDER", help="sign-off run folder and its label")
    parser.add_argument("--duty", action="append", default=[], metavar="LABEL=FILE",
                        help="duty lines of the probe for the run of that label")
    parser.add_argument("--limits", default="signoff/bicm.limits.toml", help="limits with the SRAM power")
    options = parser.parse_args()
    try:
        limits_path = pathlib.Path(options.limits)
        if not limits_path.is_file():
            raise Failure(f"no file {limits_path}")
        limits = tomllib.load(open(limits_path, "rb")).get("power", {}).get("macro_mw", {})
        if not limits:
            raise Failure(f"{limits_path}: no [power] macro_mw")
        duty_files = dict(labelled(text, "--duty") for text in options.duty)
        runs = []
        for text in options.runs:
            label, folder = labelled(text, "run")
            runs.append(read_run(label, folder, limits, duty_files.pop(label, None)))
        if duty_files:
            raise Failure(f"duty given for no run: {', '.join(duty_files)}")
        sequential = collections.Counter(row["cell"] for run in runs for row in run["rows"]
                                         if kind_of(row) == "sequential")
        progress("sequential masters: " + ", ".join(f"{cell} {count}" for cell, count in sorted(sequential.items())))
        print(part_table(runs))
        print(unit_table(runs))
        print(macro_table(runs))
        if all(run["clocking"] is not None for run in runs):
            print(clocking_table(runs))
    except Failure as failure:
        print(f"power_table: FAIL {failure}", file=sys.stderr)
        return 1
    progress("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
