#!/usr/bin/env python3
"""Threshold flavours of the standard cells of a routed netlist, by unit.

A cell belongs to the unit whose instance path it bears. Cells that synthesis named by number are given the unit that
their outputs feed, seen through repair buffers, as the power tables do (scripts/power_table.py), so that part is an
estimate. Clock tree cells, hold buffers, other repair buffers and spare cells have rows of their own. Taps, fill and
decaps are left out, as the project's SLVT check leaves them out. Fails on a netlist that it cannot read or on a cell
without a flavour.
"""

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import power_table  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD = re.compile(r"^hold\d+$")
SPARE = re.compile(r"^spare_")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    try:
        cells = power_table.read_netlist(pathlib.Path(args.netlist))
    except power_table.Failure as failure:
        sys.exit(f"vt_units: FAIL {failure}")
    units = {}
    for instance, (master, inputs, outputs, pins) in cells.items():
        if SKIPPED.match(master) or master.startswith("fake"):
            continue
        if HOLD.match(instance):
            units[instance] = "hold buffers"
        elif SPARE.match(instance):
            units[instance] = "spare clusters"
        else:
            units[instance] = power_table.unit_of({"instance": instance})
    traced = power_table.trace_units(cells, units)
    counts = collections.defaultdict(collections.Counter)
    for instance, unit in units.items():
        master = cells[instance][0]
        match = FLAVOUR.search(master)
        if not match:
            sys.exit(f"vt_units: FAIL {instance} ({master}) has no threshold flavour")
        if unit == power_table.UNNAMED:
            unit = traced.get(instance, power_table.UNNAMED) + (" (traced)" if instance in traced else "")
        counts[unit][NAMES[match.group(1)]] += 1
    merged = collections.defaultdict(collections.Counter)
    for unit, count in counts.items():
        merged[unit.replace(" (traced)", "")] += count
    total = collections.Counter()
    for count in merged.values():
        total += count
    with open(args.output, "w") as output:
        output.write(f"# {args.label}: standard cells by threshold flavour and unit, from {args.netlist}; cells named by "
                     "number are counted with the unit that their outputs feed\n")
        output.write("unit\tcells\tRVT\tLVT\tSLVT\tSLVT_pct_of_unit\tSLVT_pct_of_all_SLVT\n")
        for unit in sorted(merged, key=lambda name: -merged[name]["SLVT"]):
            count = merged[unit]
            cells_here = sum(count.values())
            output.write(f"{unit}\t{cells_here}\t{count['RVT']}\t{count['LVT']}\t{count['SLVT']}\t"
                         f"{100.0 * count['SLVT'] / max(cells_here, 1):.1f}\t"
                         f"{100.0 * count['SLVT'] / max(total['SLVT'], 1):.1f}\n")
        all_cells = sum(total.values())
        output.write(f"total\t{all_cells}\t{total['RVT']}\t{total['LVT']}\t{total['SLVT']}\t"
                     f"{100.0 * total['SLVT'] / max(all_cells, 1):.1f}\t100.0\n")
    print(open(args.output).read(), end="")


if __name__ == "__main__":
    main()
