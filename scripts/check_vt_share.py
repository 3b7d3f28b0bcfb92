#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import sys
from collections import Counter

from def_cells import Layout, ViewError, read_lefs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    options = parser.parse_args()

    # Read the views
    print(f"vt_share: reading {options.def_path}")
    macros, _ = read_lefs(options.lef)
    layout = Layout(options.def_path)
    masters = layout.masters(macros)

    # Count logic cells by threshold
    thresholds = Counter()
    left_out = Counter()
    for macro in masters:
        if macro.is_block():
            left_out["macros"] += 1
        elif macro.is_physical_only():
            left_out[macro.physical_kind()] += 1
        elif macro.is_standard_cell():
            thresholds[macro.name.rsplit("_", 1)[-1]] += 1
        else:
            raise ViewError(f"{macro.name} is neither a standard cell nor a macro (CLASS {macro.kind})")
    cells = sum(thresholds.values())
    if not cells:
        raise ViewError("no standard cells to count")
    print("vt_share: left out " + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))
    for threshold in sorted(thresholds):
        print(f"vt_share: {threshold:>3} {thresholds[threshold]:7d} cells  {100.0 * thresholds[threshold] / cells:5.1f}%")

    # Judge the SLVT share
    share = 100.0 * thresholds["SL"] / cells
    if share > options.limit:
        print(f"vt_share: FAIL {thresholds['SL']} of {cells} cells are SLVT ({share:.1f}%), over the limit of {options.limit:g}%")
        return 1
    print(f"vt_share: PASS {thresholds['SL']} of {cells} cells are SLVT ({share:.1f}%), limit {options.limit:g}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ViewError as error:
        print(f"vt_share: FAIL {error}")
        sys.exit(1)
