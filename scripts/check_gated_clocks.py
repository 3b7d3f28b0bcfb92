#!/usr/bin/env python3
# Gated SRAM clocks of a routed layout

import argparse
import re
import sys

from def_cells import ViewError, read_lefs, section

MACRO_MASTER = re.compile(r"^(fakeregfile|fakeram)_")
CLOCK_PINS = ("rclk", "wclk", "clk")

# Gate of each clock pin, below the wrapper that holds the macro
PORT_GATES = {
    "rclk": "u_read_gate.u_icg",
    "wclk": "u_write_gate.u_icg",
    "clk": "u_gate.u_icg",
}


class Layout:
    def __init__(self, path, cells):
        try:
            text = open(path).read()
        except OSError as error:
            raise ViewError(f"cannot read DEF {path}: {error}")
        self.cells = cells

        # Components
        count, body = section(text, "COMPONENTS", path)
        self.masters = {}
        for statement in body.split(";"):
            fields = statement.split()
            if not fields:
                continue
            if fields[0] != "-" or len(fields) < 3:
                raise ViewError(f"{path}: cannot read component '{statement.strip()[:80]}'")
            self.masters[unescape(fields[1])] = fields[2]
        if len(self.masters) != count:
            raise ViewError(f"{path}: COMPONENTS gives {count}, but {len(self.masters)} were read")
        unknown = sorted({master for master in self.masters.values() if master not in cells})
        if unknown:
            raise ViewError(f"{path}: {len(unknown)} masters are in no LEF, such as {unknown[0]}")

        # Input ports, which drive their nets
        count, body = section(text, "PINS", path)
        self.input_ports = set()
        read = 0
        for statement in body.split(";"):
            fields = statement.split()
            if not fields:
                continue
            if fields[0] != "-":
                raise ViewError(f"{path}: cannot read pin '{statement.strip()[:80]}'")
            read += 1
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
            if direction and direction.group(1) == "INPUT":
                self.input_ports.add(unescape(fields[1]))
        if read != count:
            raise ViewError(f"{path}: PINS gives {count}, but {read} were read")

        # Nets and the pins on them
        count, body = section(text, "NETS", path)
        self.net_pins = {}
        self.pin_net = {}
        for statement in body.split(";"):
            head = statement.split("+")[0]
            fields = head.split()
            if not fields:
                continue
            if fields[0] != "-" or len(fields) < 2:
                raise ViewError(f"{path}: cannot read net '{statement.strip()[:80]}'")
            net = unescape(fields[1])
            pins = [(unescape(owner), unescape(pin)) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.net_pins[net] = pins
            for pin in pins:
                self.pin_net[pin] = net
        if len(self.net_pins) != count:
            raise ViewError(f"{path}: NETS gives {count}, but {len(self.net_pins)} were read")

    def drivers(self, net):
        found = []
        for owner, pin in self.net_pins[net]:
            if owner == "PIN":
                if pin in self.input_ports:
                    found.append((owner, pin))
            elif pin in self.cells[self.masters[owner]].outputs:
                found.append((owner, pin))
        return found

    # Follow a net back through buffers to the first driver that is not a buffer
    # Returns the buffers passed, the last net and its driver, or None for a net without one driver.
    def trace(self, net):
        buffers = []
        seen = set()
        while True:
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return buffers, net, drivers
            owner, pin = drivers[0]
            if owner == "PIN" or not self.masters[owner].startswith("BUF") or owner in seen:
                return buffers, net, drivers
            seen.add(owner)
            buffers.append(owner)
            inputs = self.cells[self.masters[owner]].inputs
            net = self.pin_net.get((owner, inputs[0])) if len(inputs) == 1 else None
            if net is None:
                return buffers, None, []


def unescape(name):
    return name.replace("\\", "")


def driver_name(layout, driver):
    owner, pin = driver
    if owner == "PIN":
        return f"port {pin}"
    return f"{owner}/{pin} ({layout.masters[owner]})"


def wrapper_gate(macro, pin):
    cut = max(macro.rfind("."), macro.rfind("/"))
    if cut < 0:
        return PORT_GATES[pin]
    return macro[:cut + 1] + PORT_GATES[pin]


# Check one macro clock pin and its gate, and return the faults
def check_pin(layout, macro, pin, clock):
    name = f"{macro}/{pin}"
    net = layout.pin_net.get((macro, pin))
    if net is None:
        return [f"{name} is on no net"], None
    buffers, last, drivers = layout.trace(net)
    through = f" through {', '.join(buffers)}" if buffers else ""
    if last is None:
        return [f"{name}: buffer {buffers[-1]} has no input net"], None
    if not drivers:
        return [f"{name} is on net {last}{through}, which nothing drives"], None
    if len(drivers) > 1:
        return [f"{name} is on net {last}{through}, which {len(drivers)} pins drive: "
                + ", ".join(driver_name(layout, driver) for driver in drivers)], None

    # Driver must be the port's own gate
    expected = wrapper_gate(macro, pin)
    owner, driver_pin = drivers[0]
    if owner == "PIN" or not layout.masters[owner].startswith("ICG"):
        return [f"{name} is not gated: it is driven by {driver_name(layout, drivers[0])}"
                f"{through}, not by {expected}/GCLK"], None
    if owner != expected or driver_pin != "GCLK":
        return [f"{name} is driven by {driver_name(layout, drivers[0])}{through}, not by its own gate {expected}/GCLK"], None
    gate = owner
    faults = []

    # Gate clock on a tree net of the clock
    gate_clock = layout.pin_net.get((gate, "CLK"))
    if gate_clock is None:
        faults.append(f"{gate}/CLK is on no net")
    elif gate_clock == layout.pin_net.get((gate, "GCLK")):
        faults.append(f"{gate}/CLK is on its own GCLK net {gate_clock}")
    else:
        tree, root, root_drivers = layout.trace(gate_clock)
        if root is None or len(root_drivers) != 1:
            faults.append(f"{gate}/CLK is on net {gate_clock}, which has {len(root_drivers)} drivers"
                          f"{' after ' + ', '.join(tree) if tree else ''}")
        elif root_drivers[0] != ("PIN", clock):
            faults.append(f"{gate}/CLK is on net {gate_clock}, which comes from {driver_name(layout, root_drivers[0])}"
                          f", not from the tree of {clock}")
        elif not tree:
            faults.append(f"{gate}/CLK is on the port net {gate_clock}, not on a net of the {clock} tree")

    # Enable driven by logic, not by a tie cell
    enable = layout.pin_net.get((gate, "ENA"))
    if enable is None:
        faults.append(f"{gate}/ENA is on no net")
    else:
        _, source, source_drivers = layout.trace(enable)
        if source is None or not source_drivers:
            faults.append(f"{gate}/ENA is on net {enable}, which nothing drives")
        elif len(source_drivers) > 1:
            faults.append(f"{gate}/ENA is on net {enable}, which {len(source_drivers)} pins drive")
        elif source_drivers[0][0] != "PIN" and layout.masters[source_drivers[0][0]].startswith("TIE"):
            faults.append(f"{gate}/ENA is on tie net {source} of {driver_name(layout, source_drivers[0])}")

    line = f"{name}  buffers {', '.join(buffers) or 'none'}  gate {gate}  clock {gate_clock or 'none'}"
    return faults, line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock", default="clk_core", help="clock port whose tree must drive the gates")
    options = parser.parse_args()

    # Read the views
    print(f"gated_clocks: reading {options.def_path}")
    cells, _ = read_lefs(options.lef)
    layout = Layout(options.def_path, cells)
    if options.clock not in layout.input_ports:
        raise ViewError(f"{options.def_path} has no input port {options.clock}")
    macros = sorted(name for name, master in layout.masters.items() if MACRO_MASTER.match(master))
    if not macros:
        print("gated_clocks: FAIL the layout holds no fakeregfile or fakeram macro")
        return 1
    print(f"gated_clocks: {len(macros)} macros, gates on the tree of {options.clock}")

    # Check every clock pin of every macro
    pins = 0
    failed = 0
    bare = 0
    for macro in macros:
        master = layout.masters[macro]
        clock_pins = [pin for pin in CLOCK_PINS if pin in cells[master].inputs]
        if not clock_pins:
            print(f"gated_clocks: FAIL {macro} ({master}) has none of the clock pins {', '.join(CLOCK_PINS)}")
            bare += 1
            continue
        for pin in clock_pins:
            pins += 1
            faults, line = check_pin(layout, macro, pin, options.clock)
            if line:
                print(f"gated_clocks: {line}")
            for fault in faults:
                print(f"gated_clocks: FAIL {fault}")
            if faults:
                failed += 1

    if failed or bare:
        without = f", {bare} macros without a clock pin" if bare else ""
        print(f"gated_clocks: FAIL {failed} of {pins} clock pins of {len(macros)} macros{without}")
        return 1
    print(f"gated_clocks: all {pins} clock pins of {len(macros)} macros pass their own port's clock gate")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ViewError as error:
        print(f"gated_clocks: FAIL {error}")
        sys.exit(1)
