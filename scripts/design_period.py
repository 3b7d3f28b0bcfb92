#!/usr/bin/env python3
"""Set the core clock period of a revision's design.json, in ns, as its period and its target."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_period.py DESIGN_JSON PERIOD_NS")
    name, period = sys.argv[1], float(sys.argv[2])
    with open(name) as source:
        design = json.load(source)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        sys.exit(f"design_period: FAIL {name} names clk_core {len(clocks)} times, not once")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = period
    with open(name, "w") as output:
        json.dump(design, output, indent=1)
    print(f"design_period: clk_core at {period} ns in {name}")


if __name__ == "__main__":
    main()
