#!/usr/bin/env python3
# Spare cell report and reach check

import argparse
import re
import sys
from collections import defaultdict

from def_cells import ViewError, read_lefs

SPARE = re.compile(r"^spare_(c\d+)_([a-z0-9]+)_(\d+)$")


# Read placed components and the nets that join them
def read_layout(path, macros):
    try:
        text = open(path).read()
    except OSError as error:
        raise ViewError(f"cannot read DEF {path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ViewError(f"{path} gives no UNITS DISTANCE MICRONS")
    dbu = int(units.group(1))

    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ViewError(f"{path} has no COMPONENTS section")
    components = {}
    for statement in text[start:end].split(";")[1:]:
        fields = statement.split()
        if not fields:
            continue
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(fields))
        if not match:
            raise ViewError(f"{path}: component is not placed: '{' '.join(fields)[:80]}'")
        name, master, x, y, orient = match.groups()
        if master not in macros:
            raise ViewError(f"{path}: {master} is in no LEF")
        cell = macros[master]
        width, height = (cell.height, cell.width) if orient in ("E", "W", "FE", "FW") else (cell.width, cell.height)
        components[name.replace("\\", "")] = (master, int(x) / dbu + width / 2, int(y) / dbu + height / 2, cell)

    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ViewError(f"{path} has no NETS section")
    nets = {}
    for statement in text[start:end].split(";")[1:]:
        head = statement.split("+")[0].split()
        if not head:
            continue
        if head[0] != "-":
            raise ViewError(f"{path}: cannot read net '{statement.strip()[:80]}'")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        nets[head[1].replace("\\", "")] = [(component.replace("\\", ""), pin) for component, pin in pins if component != "PIN"]
    return components, nets


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--radius", type=float, required=True, help="largest distance from a cell to a cluster in um")
    parser.add_argument("--trial", help="name prefix of the gates of an earlier change to map onto the spares")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    print(f"spares: reading {options.def_path}")
    macros, _ = read_lefs(options.lef)
    components, nets = read_layout(options.def_path, macros)
    out = open(options.report, "w")

    # Gather the clusters
    clusters = defaultdict(list)
    for name, (master, x, y, _) in components.items():
        match = SPARE.match(name)
        if match:
            clusters[match.group(1)].append((name, master, x, y))
        elif name.startswith("spare_"):
            raise ViewError(f"spare cell {name} does not follow spare_CLUSTER_KIND_INDEX")
    if not clusters:
        print("spares: FAIL, the layout holds no spare cells")
        return 1
    centres = {}
    out.write(f"Spare clusters of {options.def_path}\n\n")
    out.write(f"{'cluster':8} {'centre x, y (um)':>18} {'spread':>7}  cells\n")
    for cluster in sorted(clusters):
        cells = clusters[cluster]
        centre = (sum(cell[2] for cell in cells) / len(cells), sum(cell[3] for cell in cells) / len(cells))
        centres[cluster] = centre
        spread = max(manhattan(centre, cell[2:]) for cell in cells)
        kinds = defaultdict(int)
        for cell in cells:
            kinds[cell[1].replace("_ASAP7_75t_R", "")] += 1
        contents = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        out.write(f"{cluster:8} {centre[0]:8.2f} {centre[1]:8.2f}  {spread:6.2f}  {len(cells)}: {contents}\n")
    spare_count = sum(len(cells) for cells in clusters.values())
    print(f"spares: {len(clusters)} clusters, {spare_count} cells")

    # Measure the distance from every placed standard cell to its nearest cluster
    worst = (0.0, None, None)
    placed = 0
    for name, (master, x, y, cell) in components.items():
        if not cell.is_standard_cell():
            continue
        placed += 1
        distance, cluster = min((manhattan((x, y), centre), cluster) for cluster, centre in centres.items())
        if distance > worst[0]:
            worst = (distance, name, cluster)
    out.write(f"\n{placed} placed standard cells, spares included; fill, taps and macros left out\n")
    out.write(f"largest distance to the nearest cluster centre: {worst[0]:.2f} um ({worst[1]}, nearest {worst[2]})\n")
    print(f"spares: {placed} placed standard cells, largest distance to a cluster {worst[0]:.2f} um at {worst[1]}")
    verdict = 0
    if worst[0] > options.radius:
        line = f"FAIL {worst[1]} is {worst[0]:.2f} um from the nearest cluster, over {options.radius:g} um"
        verdict = 1
    else:
        line = f"PASS every placed standard cell is within {options.radius:g} um of a cluster"
    out.write(line + "\n")
    print(f"spares: {line}")

    # Map the gates of the earlier change onto the free spares
    if options.trial:
        gates = [name for name in components if name.startswith(options.trial)]
        if not gates:
            print(f"spares: FAIL, no gate starts with {options.trial}")
            return 1
        free = defaultdict(list)
        for cluster, cells in clusters.items():
            for name, master, x, y in cells:
                if "TIE" not in master:
                    free[master].append((name, x, y))
        mapped = {}
        rows = []
        for gate in gates:
            master, x, y, _ = components[gate]
            candidates = free.get(master, [])
            if not candidates:
                rows.append((gate, master, None, None))
                continue
            choice = min(candidates, key=lambda spare: (manhattan((x, y), spare[1:]), spare[0]))
            candidates.remove(choice)
            mapped[gate] = choice
            rows.append((gate, master, choice, manhattan((x, y), choice[1:])))

        # Estimate the wire that each gate's nets take from the spare, as a star to every other pin
        wire = defaultdict(float)
        for net, pins in nets.items():
            members = {component for component, _ in pins}
            for gate in members & set(mapped):
                here = mapped[gate][1:]
                for other in members - {gate}:
                    there = mapped[other][1:] if other in mapped else components[other][1:3]
                    wire[gate] += manhattan(here, there)
        out.write(f"\nTrial: the {len(gates)} gates named {options.trial}* taken from the nearest free spare of their kind\n")
        out.write(f"{'gate':24} {'kind':12} {'spare':24} {'distance':>8} {'wire':>7}\n")
        missed = defaultdict(int)
        for gate, master, choice, distance in rows:
            kind = master.replace("_ASAP7_75t_R", "")
            if choice is None:
                out.write(f"{gate:24} {kind:12} {'none':24}\n")
                missed[kind] += 1
                continue
            flag = "  over the radius" if distance > options.radius else ""
            if flag:
                missed[kind] += 1
            out.write(f"{gate:24} {kind:12} {choice[0]:24} {distance:8.2f} {wire[gate]:7.1f}{flag}\n")
        within = len(gates) - sum(missed.values())
        summary = f"trial: {within} of {len(gates)} gates found a spare of their kind within {options.radius:g} um"
        if missed:
            summary += "; missed: " + ", ".join(f"{count} {kind}" for kind, count in sorted(missed.items()))
        out.write(summary + "\n")
        print(f"spares: {summary}")
    out.close()
    return verdict


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ViewError as error:
        print(f"spares: FAIL, {error}")
        sys.exit(1)
