#!/usr/bin/env python3
# Core utilization by cells and macros

import argparse
import sys
from collections import Counter

from def_cells import Layout, ViewError, read_lefs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest utilization in percent")
    parser.add_argument("--plan", type=float, required=True, help="planned utilization in percent")
    options = parser.parse_args()

    # Read the views
    print(f"utilization: reading {options.def_path}")
    macros, sites = read_lefs(options.lef)
    layout = Layout(options.def_path)
    masters = layout.masters(macros)
    width, height = layout.core(sites)
    core_area = width * height
    print(f"utilization: core {width:.3f} x {height:.3f} um, {core_area:.0f} um2 from {len(layout.rows)} rows")

    # Add up the areas
    area = Counter()
    count = Counter()
    for macro in masters:
        if macro.is_block():
            kind = "macros"
        elif macro.is_physical_only():
            kind = macro.physical_kind()
        elif macro.is_standard_cell():
            kind = "cells"
        else:
            raise ViewError(f"{macro.name} is neither a standard cell nor a macro (CLASS {macro.kind})")
        area[kind] += macro.area()
        count[kind] += 1
    if not count["cells"]:
        raise ViewError("no standard cells to count")
    for kind in sorted(count):
        note = "" if kind in ("cells", "macros") else "  (left out)"
        print(f"utilization: {kind:8} {count[kind]:7d}  {area[kind]:9.1f} um2  {100.0 * area[kind] / core_area:5.1f}%{note}")

    # Judge cells and macros against the core
    used = 100.0 * (area["cells"] + area["macros"]) / core_area
    print(f"utilization: {used:.1f}% of the core, planned {options.plan:g}%, {used - options.plan:+.1f} points")
    if used > options.limit:
        print(f"utilization: FAIL {used:.1f}% is over the limit of {options.limit:g}%")
        return 1
    print(f"utilization: PASS {used:.1f}%, limit {options.limit:g}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ViewError as error:
        print(f"utilization: FAIL {error}")
        sys.exit(1)
