#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import re
import sys


class NetlistError(Exception):
    pass


def read_outputs(paths):
    outputs = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read cell models {path}: {error}")
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            name, body = match.groups()
            pins = set()
            pattern = r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)"
            for declaration in re.finditer(pattern, body):
                pins.update(pin.strip() for pin in declaration.group(1).split(","))
            outputs[name] = pins - {"input", "output", "inout"}
    if not outputs:
        raise NetlistError("the cell models hold no module")
    return outputs


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


# Read one flat module: the instances, and the driver of every net
def read_netlist(path, outputs):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read netlist {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+", text, re.M)
    if len(modules) != 1:
        raise NetlistError(f"{path} holds {len(modules)} modules, not one flat module")

    instances = {}
    drivers = {}
    aliases = {}
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        assign = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        instance = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not instance:
            raise NetlistError(f"cannot read netlist statement '{statement[:80]}'")
        cell, name, connections = instance.groups()
        name = net_name(name)
        if cell not in outputs:
            raise NetlistError(f"cell {cell} of {name} has no model")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net:
                pins[pin] = net_name(net)
        instances[name] = (cell, pins)
        for pin in outputs[cell]:
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    return instances, drivers, aliases


# Walk back from scan_out through buffers, inverters and flops to scan_in
def trace(index, instances, drivers, aliases):
    net = f"scan_out[{index}]"
    flops = []
    inverters = 0
    while True:
        while net in aliases:
            net = aliases[net]
        if net == f"scan_in[{index}]":
            break
        if net not in drivers:
            raise NetlistError(f"chain {index}: net {net} is driven by no cell and is not scan_in[{index}]")
        name, pin = drivers[net]
        cell, pins = instances[name]
        if cell.startswith("SDFH"):
            flops.append(name)
            inverters += 1
            net = pins.get("SI")
        elif re.match(r"(BUF|HB)", cell):
            net = pins.get("A")
        elif cell.startswith(("INV", "CKINV")):
            inverters += 1
            net = pins.get("A")
        else:
            raise NetlistError(f"chain {index} passes through {cell} {name}")
        if net is None:
            raise NetlistError(f"chain {index}: {name} has an open scan input")
        if len(flops) > len(instances):
            raise NetlistError(f"chain {index} runs in a loop")
    flops.reverse()
    return flops, inverters % 2


def read_report(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise NetlistError(f"cannot read scan report {path}: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) < 3 or fields[0] != "chain" or not fields[1].isdigit() or not fields[2].isdigit():
            raise NetlistError(f"cannot read scan report line '{line[:80]}'")
        names = [name.replace("\\", "") for name in fields[3:]]
        if len(names) != int(fields[2]):
            raise NetlistError(f"scan report gives chain {fields[1]} {fields[2]} flops but names {len(names)}")
        chains[int(fields[1])] = names
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--report", help="the flow's scan report, to compare with")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("--spare-prefix", help="name prefix of spare cells, whose flops belong on no chain")
    parser.add_argument("--joined", nargs="*", default=[],
                        help="spare flops that a change in metal joined to a chain, which the scan report lacks")
    options = parser.parse_args()

    # Read the netlist
    print(f"scan_chains: reading {options.netlist}")
    outputs = read_outputs(options.models)
    instances, drivers, aliases = read_netlist(options.netlist, outputs)
    flops_all = [name for name, (cell, _) in instances.items() if cell.startswith("SDFH")]
    spares = {name for name in flops_all if options.spare_prefix and name.startswith(options.spare_prefix)}
    joined = set(options.joined)
    if joined - spares:
        raise NetlistError(f"{sorted(joined - spares)[0]} is not a spare flop of the netlist")
    spares -= joined
    flop_count = len(flops_all) - len(spares)
    print(f"scan_chains: {len(instances)} instances, {flop_count} scan flops")
    if spares:
        print(f"scan_chains: {len(spares)} spare flops ({options.spare_prefix}*) belong on no chain")
    report = read_report(options.report) if options.report else None

    # Trace every chain
    lengths = []
    inversions = []
    on_chains = 0
    for index in range(options.chains):
        flops, inverted = trace(index, instances, drivers, aliases)
        if not flops:
            raise NetlistError(f"chain {index} holds no flop")
        stray = [name for name in flops if name in spares]
        if stray:
            raise NetlistError(f"chain {index} holds the spare flop {stray[0]}")
        if report is not None:
            if index not in report:
                raise NetlistError(f"scan report has no chain {index}")
            start_flops = [name for name in flops if name not in joined]
            if report[index] != start_flops:
                raise NetlistError(f"chain {index} has {len(start_flops)} flops of the start in the netlist, "
                                   f"the scan report {len(report[index])} or another order")
        print(f"scan_chains: chain {index:2d} {len(flops):5d} flops, {'inverting' if inverted else 'not inverting'}")
        for name in flops:
            if name in joined:
                print(f"scan_chains: chain {index:2d} holds {name} at place {flops.index(name) + 1}, "
                      f"joined by the change in metal")
                joined.discard(name)
        lengths.append(len(flops))
        inversions.append(inverted)
        on_chains += len(flops)
    if joined:
        raise NetlistError(f"the joined flop {sorted(joined)[0]} is on no chain")
    if on_chains != flop_count:
        raise NetlistError(f"{on_chains} of {flop_count} scan flops are on chains")
    if report is not None:
        print("scan_chains: chains agree with the scan report")

    # Write the chains for the testbench
    with open(options.include, "w") as include:
        include.write(f"localparam int CHAINS = {options.chains};\n")
        include.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        include.write(f"localparam bit INVERTS [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")
    print(f"scan_chains: wrote {options.include}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"scan_chains: FAIL {error}")
        sys.exit(1)
