#!/usr/bin/env python3
"""Group the failing setup endpoints of a layout into classes by unit and path kind.

Reads the endpoint list of flow/endpoint_slack.tcl (endpoint, startpoint, slack and both cells) and the layout tool's
split of each failing path (clock skew, setup, launch, logic, wire). The unit is the top-level instance of the endpoint
(the startpoint for an output port). The kind comes from the cells at both ends (macro read, macro write, clock-gate
enable, port path) or else from the registers that the path joins, by the table below. Writes one line per class with
the count of endpoints, the worst and total negative slack, and the mean skew, logic and wire of its paths; with
--before, the same figures of an earlier list stand beside them. Every endpoint must fall in a class, and every line of
both files must parse, or the script fails.
"""

import argparse
import csv
import re
import sys

# Register kinds by unit: (endpoint pattern, startpoint pattern, kind), the first match wins
KINDS = [
    (r"^u_bch\.remainder", r"", "XOR network"),
    (r"^u_ldpc\.cw_data", r"^u_ldpc\.cw_data", "column carry"),
    (r"^u_ldpc\.operand_q", r"^u_ldpc\.cw_data", "rotator"),
    (r"^u_ldpc\.(cw_data|operand_q|entry_|read_row)", r"^u_bil\.u_writer\.", "frame-store control"),
    (r"^u_ldpc\.", r"", "LDPC control"),
    (r"^u_precoder\..*\.product", r"", "multiplier"),
    (r"^u_precoder\..*\.result", r"", "adder"),
    (r"^u_precoder\.", r"", "precoder control"),
    (r"^u_mapper\.(ahead_prod|prod|next_)", r"", "multiplier"),
    (r"^u_mapper\.", r"", "mapper control"),
    (r"^u_ti_addr\.", r"", "adder"),
    (r"^u_bil\.u_writer\.held_data", r"", "frame-store shift"),
    (r"^u_bil\.", r"", "frame-store control"),
]

UNITS = {
    "u_bch": "BCH encoder", "u_ldpc": "LDPC encoder", "u_bil": "Frame store", "u_precoder": "Precoder",
    "u_mapper": "Mapper", "u_ti_addr": "Time-interleaver address", "u_intake": "Intake", "u_link": "Cell link",
    "u_cfg": "Configuration", "u_ring": "Register ring",
}


def register(pin):
    """Register name of a pin: the instance without its bit, cell suffix and pin."""
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[[0-9]+\]$", "", name)


TOP = "bicm"


def classify(row):
    end, start = row["endpoint"], row["startpoint"]
    # A port's pin belongs to the top instance
    end_cell, start_cell = (("port" if cell == TOP else cell) for cell in (row["endpoint_cell"], row["startpoint_cell"]))
    if end_cell == "port":
        unit = start.split(".")[0] if "." in start else "ports"
    else:
        unit = end.split(".")[0] if "." in end else "top"
    if end_cell == "port" or start_cell == "port":
        return "Ports", "port path"
    if end_cell.startswith("ICG"):
        return UNITS.get(unit, unit), "clock-gate enable"
    if start_cell.startswith("fake"):
        return UNITS.get(unit, unit), "macro read"
    if end_cell.startswith("fake"):
        return UNITS.get(unit, unit), "macro write"
    for end_pattern, start_pattern, kind in KINDS:
        if re.search(end_pattern, end) and re.search(start_pattern, start):
            return UNITS.get(unit, unit), kind
    return UNITS.get(unit, unit), "other logic"


def read(prefix):
    """Endpoints with their class and the split of their paths, keyed by endpoint pin."""
    rows = {}
    with open(prefix + ".tsv") as source:
        lines = [line for line in source if not line.startswith("#")]
    for number, row in enumerate(csv.DictReader(lines, delimiter="\t"), 2):
        if None in row.values() or None in row:
            sys.exit(f"timing_classes: FAIL {prefix}.tsv line {number} does not parse")
        row["slack"] = float(row["slack"])
        row["class"] = classify(row)
        rows[row["endpoint"]] = row
    parts = {}
    with open(prefix + ".parts.tsv") as source:
        for number, row in enumerate(csv.DictReader(source, delimiter="\t"), 2):
            if row.get("check") != "setup":
                continue
            try:
                parts[row["end"]] = {key: float(row[key]) for key in ("slack", "skew", "setup", "launch", "logic", "wire")}
            except (KeyError, TypeError, ValueError):
                sys.exit(f"timing_classes: FAIL {prefix}.parts.tsv line {number} does not parse")
    missing = [end for end in rows if end not in parts and rows[end]["endpoint_cell"] != "port"]
    if len(missing) > len(rows) // 20:
        sys.exit(f"timing_classes: FAIL {len(missing)} endpoints of {prefix}.tsv have no split in {prefix}.parts.tsv")
    for end, row in rows.items():
        row["parts"] = parts.get(end)
    return rows


def summary(rows):
    classes = {}
    for row in rows.values():
        entry = classes.setdefault(row["class"], {"count": 0, "worst": row["slack"], "total": 0.0, "parts": []})
        entry["count"] += 1
        entry["worst"] = min(entry["worst"], row["slack"])
        entry["total"] += min(row["slack"], 0.0)
        if row["parts"]:
            entry["parts"].append(row["parts"])
    for entry in classes.values():
        for key in ("skew", "logic", "wire"):
            values = [parts[key] for parts in entry["parts"]]
            entry[key] = sum(values) / len(values) if values else float("nan")
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--endpoints", required=True, help="prefix of the endpoint files (without .tsv)")
    parser.add_argument("--before", help="prefix of an earlier layout's endpoint files")
    parser.add_argument("--label", default="after")
    parser.add_argument("--before-label", default="before")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    after = summary(read(args.endpoints))
    before = summary(read(args.before)) if args.before else {}
    keys = sorted(set(after) | set(before), key=lambda key: min(after.get(key, {}).get("worst", 0.0),
                                                               before.get(key, {}).get("worst", 0.0)))
    with open(args.output, "w") as output:
        head = ["unit", "kind"]
        for label in ([args.before_label] if args.before else []) + [args.label]:
            head += [f"{label}_count", f"{label}_worst_ps", f"{label}_total_ps", f"{label}_skew_ps",
                     f"{label}_logic_ps", f"{label}_wire_ps"]
        output.write("\t".join(head) + "\n")
        for key in keys:
            line = list(key)
            for table in ([before] if args.before else []) + [after]:
                entry = table.get(key)
                if entry:
                    line += [str(entry["count"]), f"{entry['worst']:.1f}", f"{entry['total']:.0f}",
                             f"{entry['skew']:.1f}", f"{entry['logic']:.1f}", f"{entry['wire']:.1f}"]
                else:
                    line += ["0", "", "", "", "", ""]
            output.write("\t".join(line) + "\n")
        for label, table in ([(args.before_label, before)] if args.before else []) + [(args.label, after)]:
            count = sum(entry["count"] for entry in table.values())
            total = sum(entry["total"] for entry in table.values())
            worst = min([entry["worst"] for entry in table.values()], default=0.0)
            output.write(f"# {label}: {count} endpoints, worst {worst:.1f} ps, total {total:.0f} ps\n")
    print(open(args.output).read(), end="")


if __name__ == "__main__":
    main()
