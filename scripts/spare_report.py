#!/usr/bin/env python3
# Spare cell report and reach check

import argparse
import re
import sys
from collections import defaultdict

import numpy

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


def kind_name(master):
    return master.replace("_ASAP7_75t_R", "")


# Sort the spares into free and used, and check the pins of the used ones
# A spare is free while every input is on one tie net of its own cluster and every output is open. An input on no net
# floats, and a tie net that another output drives is shorted, so both fail.
def spare_states(clusters, components, nets):
    pin_nets = {(component, pin): net for net, pins in nets.items() for component, pin in pins}
    states = {}
    faults = []
    for cluster, cells in clusters.items():
        tie = re.compile(rf"^spare_{cluster}_tie_\d+$")
        for name, master, _, _ in cells:
            if "TIE" in master:
                continue
            cell = components[name][3]
            inputs = {pin: pin_nets.get((name, pin)) for pin in cell.inputs}
            outputs = {pin: pin_nets.get((name, pin)) for pin in cell.outputs}
            for pin, net in inputs.items():
                if net is None:
                    faults.append(f"{name} input {pin} is on no net")
            input_nets = set(inputs.values())
            free = len(input_nets) == 1 and None not in input_nets and bool(tie.match(input_nets.pop())) \
                and not any(outputs.values())
            states[name] = (free, {**inputs, **outputs})
    for net, pins in nets.items():
        match = re.match(r"^spare_(c\d+)_tie_(\d+)$", net)
        if not match:
            continue
        drivers = sorted(f"{component}/{pin}" for component, pin in pins
                         if component in components and pin in components[component][3].outputs)
        expected = f"spare_{match.group(1)}_tielo_{match.group(2)}/L"
        if drivers != [expected]:
            faults.append(f"tie net {net} is driven by {', '.join(drivers) or 'nothing'}, not {expected} alone")
    return states, faults


# Largest distance from a placed cell to the nearest spare of each kind
def kind_distances(cells, spares):
    x = numpy.array([cell[0] for cell in cells])
    y = numpy.array([cell[1] for cell in cells])
    nearest = numpy.full(len(cells), numpy.inf)
    for spare_x, spare_y in spares:
        numpy.minimum(nearest, numpy.abs(x - spare_x) + numpy.abs(y - spare_y), out=nearest)
    worst = int(numpy.argmax(nearest))
    return float(nearest[worst]), worst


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
            kinds[kind_name(cell[1])] += 1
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

    # Find the free and the used spares
    states, faults = spare_states(clusters, components, nets)
    free_count = sum(1 for free, _ in states.values() if free)
    print(f"spares: {free_count} of {len(states)} spares free, {len(states) - free_count} used, tie cells left out")

    # Measure the reach of each kind, over all its spares and over the free ones
    cells = [(x, y, name) for name, (master, x, y, cell) in components.items()
             if cell.is_standard_cell() and not name.startswith("spare_")]
    spares_by_kind = defaultdict(list)
    for cluster_cells in clusters.values():
        for name, master, x, y in cluster_cells:
            if name in states:
                spares_by_kind[kind_name(master)].append((x, y, states[name][0]))
    out.write(f"\nLargest distance from a placed cell to the nearest spare of each kind, over {len(cells)} cells "
              f"(spares, fill, decap, taps and macros left out)\n")
    out.write(f"{'kind':12} {'spares':>6} {'any (um)':>9} {'free':>5} {'free (um)':>9}  farthest cell from a free spare\n")
    far = []
    for kind in sorted(spares_by_kind):
        found = spares_by_kind[kind]
        reach, _ = kind_distances(cells, [(x, y) for x, y, _ in found])
        free_spares = [(x, y) for x, y, free in found if free]
        if free_spares:
            free_reach, worst = kind_distances(cells, free_spares)
            free_text, worst_text = f"{free_reach:9.2f}", cells[worst][2]
        else:
            free_reach, free_text, worst_text = float("inf"), f"{'none':>9}", ""
        flag = f"  over {options.radius:g} um" if free_reach > options.radius else ""
        if flag:
            far.append(kind)
        out.write(f"{kind:12} {len(found):6d} {reach:9.2f} {len(free_spares):5d} {free_text}  {worst_text}{flag}\n")
    line = f"kinds that leave a placed cell more than {options.radius:g} um from a free spare: {', '.join(far) or 'none'}"
    out.write(line + "\n")
    print(f"spares: {line}")

    # List the free spares of each cluster and the pins of the used ones
    kinds = sorted(spares_by_kind)
    out.write(f"\nFree spares in each cluster ({free_count} of {len(states)} free)\n")
    out.write(f"{'cluster':8}" + "".join(f" {kind:>8}" for kind in kinds) + "\n")
    for cluster in sorted(clusters):
        counts = defaultdict(int)
        for name, master, _, _ in clusters[cluster]:
            if name in states and states[name][0]:
                counts[kind_name(master)] += 1
        out.write(f"{cluster:8}" + "".join(f" {counts[kind]:8d}" for kind in kinds) + "\n")
    used = sorted(name for name, (free, _) in states.items() if not free)
    out.write(f"\nUsed spares: {len(used)}\n")
    for name in used:
        joined = " ".join(f"{pin}={net or 'open'}" for pin, net in states[name][1].items())
        out.write(f"{name:28} {kind_name(components[name][0]):12} {joined}\n")
        print(f"spares: used {name} {joined}")
    for fault in faults:
        line = f"FAIL {fault}"
        out.write(line + "\n")
        print(f"spares: {line}")
        verdict = 1
    if not faults:
        out.write("PASS every spare input is on a net, and every tie net is driven by its tie cell alone\n")

    # Map the gates of the earlier change onto the free spares
    if options.trial:
        gates = [name for name in components if name.startswith(options.trial)]
        if not gates:
            print(f"spares: FAIL, no gate starts with {options.trial}")
            return 1
        free = defaultdict(list)
        for cluster, cluster_cells in clusters.items():
            for name, master, x, y in cluster_cells:
                if name in states and states[name][0]:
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
            kind = kind_name(master)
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
