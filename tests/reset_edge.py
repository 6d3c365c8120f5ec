#!/usr/bin/env python3
"""Structural check of a gate-level netlist: no signal that is asserted asynchronously reaches
synchronous logic, except a flip-flop that samples it alone, as a synchronizer stage does.

A reset asserted at an arbitrary time and taken by several flip-flops through their D logic can
reach some of them before a clock edge and others after it, so that the edge leaves them in a
state that neither the reset nor the function allows. The check finds every source of such a
change: the named reset ports, and the flip-flops with an asynchronous clear or preset. It holds
the released steady state (every reset port high, the named holds, and each flip-flop at the value
its D input gives there), changes one source at a time to its asserted value, and follows the
change through the combinational cells, where a cell output whose value the steady state decides
alike before and after the change stops it. A changed net may reach output ports (the port
gating), the asynchronous pins of flip-flops (which then change too), and the D input of a
flip-flop through buffers and inverters alone (a sampling stage). Any other input of a flip-flop,
clock gate, latch, memory or block is a violation, unless the holds keep that input from deciding
the flip-flop's next state (a scan input with scan enable low).
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict
from scan_chains import read_netlist
from netlist_edit import cell_kind, evaluate, parse_function, read_liberty, register_name

cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
pin_pattern = re.compile(r"(?<![\w])(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)")
ff_pattern = re.compile(r"\b(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}")
attribute_pattern = re.compile(r"\b(\w+)\s*:\s*\"([^\"]*)\"")
port_pattern = re.compile(r"\b(input|output|inout)\b\s*(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
module_pattern = re.compile(r"^\s*module\s+(\w+)", re.M)


class SequentialCell:
    def __init__(self):
        self.directions = {}
        self.clock_pins = set()
        self.async_pins = set()
        self.data_pins = set()
        self.state = None          # (next_state tree, first variable, second variable)
        self.outputs = {}          # output pin: function tree over the state variables


def read_sequential(paths):
    """Pin roles of every cell that is not wholly combinational: flip-flops, latches, clock gates, memories."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(cell_pattern.finditer(text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = SequentialCell()
            blocks = list(pin_pattern.finditer(body))
            for number, block in enumerate(blocks):
                block_end = blocks[number + 1].start() if number + 1 < len(blocks) else len(body)
                pin_text = body[block.end():block_end]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_text)
                if direction:
                    cell.directions.setdefault(block.group(2), direction.group(1))
                if re.search(r"\bclock\s*:\s*true", pin_text):
                    cell.clock_pins.add(block.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_text)
                if function and direction and direction.group(1) == "output":
                    cell.outputs[block.group(2)] = function.group(1)
            sequential = ff_pattern.search(body)
            gating = "clock_gating_integrated_cell" in body
            memory = not sequential and not gating and not any(cell.outputs.values())
            if not (sequential or gating or memory):
                continue
            if sequential:
                kind, first, second, group = sequential.groups()
                attributes = dict(attribute_pattern.findall(group))
                for key in ("clear", "preset"):
                    if key in attributes:
                        cell.async_pins |= set(re.findall(r"[A-Za-z_]\w*", attributes[key]))
                for key in ("clocked_on", "enable"):
                    if key in attributes:
                        cell.clock_pins |= set(re.findall(r"[A-Za-z_]\w*", attributes[key]))
                data = attributes.get("next_state", attributes.get("data_in"))
                if data is None:
                    raise ValueError(f"{match.group(1)}: no next_state or data_in")
                cell.data_pins = set(re.findall(r"[A-Za-z_]\w*", data))
                cell.state = (parse_function(data), first, second)
                cell.outputs = {pin: parse_function(text) for pin, text in cell.outputs.items()}
            else:
                cell.outputs = {}
            cells[cell_kind(match.group(1))] = cell
    return cells


def read_ports(paths):
    """Port directions of the modules in Verilog files, for blocks and memory models instantiated as cells."""
    modules = {}
    for path in paths:
        text = open(path).read()
        starts = list(module_pattern.finditer(text))
        for index, match in enumerate(starts):
            end = text.find("endmodule", match.end())
            body = text[match.end():end if end >= 0 else len(text)]
            cell = SequentialCell()
            for direction, name in port_pattern.findall(body):
                cell.directions.setdefault(name, direction)
            cells_name = match.group(1)
            modules[cells_name] = cell
    return modules


def base_pin(pin):
    return pin.split("[")[0]


class Netlist:
    def __init__(self, path, module, functions, sequential, blocks):
        self.instances, self.loads = read_netlist(path, module)
        self.functions = functions
        self.roles = {}
        unknown = set()
        for name, (cell, _) in self.instances.items():
            kind = cell_kind(cell)
            if kind in functions and kind not in sequential:
                self.roles[name] = ("comb", functions[kind])
            elif kind in sequential:
                self.roles[name] = ("seq", sequential[kind])
            elif cell in blocks:
                self.roles[name] = ("block", blocks[cell])
            else:
                unknown.add(cell)
        if unknown:
            raise ValueError(f"cells with no function or pin directions: {', '.join(sorted(unknown))}")
        self.drivers = {}
        for name, (cell, connections) in self.instances.items():
            role, info = self.roles[name]
            for pin, net in connections.items():
                if self.is_output(name, pin):
                    self.drivers[net] = (name, pin)

    def is_output(self, name, pin):
        role, info = self.roles[name]
        if role == "comb":
            return pin in info
        return info.directions.get(base_pin(pin)) == "output"

    def propagate(self, fixed):
        """Values that follow from the fixed nets through the combinational cells."""
        values = {"1'b0": 0, "1'b1": 1}
        values.update(fixed)
        pending = list(values)
        for name, (role, pins) in self.roles.items():
            if role == "comb":
                connections = self.instances[name][1]
                if all(pin in pins for pin in connections):
                    for pin, tree in pins.items():
                        value = evaluate(tree, {})
                        if pin in connections and value is not None:
                            values[connections[pin]] = value
                            pending.append(connections[pin])
        while pending:
            net = pending.pop()
            for name, _ in self.loads.get(net, []):
                role, pins = self.roles[name]
                if role != "comb":
                    continue
                connections = self.instances[name][1]
                inputs = {pin: values.get(other) for pin, other in connections.items() if pin not in pins}
                for pin, tree in pins.items():
                    output = connections.get(pin)
                    if output is None or output in values or output in fixed:
                        continue
                    value = evaluate(tree, inputs)
                    if value is not None:
                        values[output] = value
                        pending.append(output)
        return values

    def flop_outputs(self, name, inputs, state_value):
        """Output values of a flip-flop holding state_value (the value of its first state variable)."""
        _, cell = self.roles[name]
        connections = self.instances[name][1]
        tree, first, second = cell.state
        result = {}
        for pin, function in cell.outputs.items():
            if pin in connections:
                value = evaluate(function, {first: state_value, second: None if state_value is None else 1 - state_value})
                if value is not None:
                    result[connections[pin]] = value
        return result


def steady_state(netlist, fixed):
    """Propagate, and set each flip-flop whose D value is known to the state it then takes, until nothing changes."""
    fixed = dict(fixed)
    flops = [name for name, (role, info) in netlist.roles.items() if role == "seq" and info.state]
    while True:
        values = netlist.propagate(fixed)
        changed = False
        for name in flops:
            _, cell = netlist.roles[name]
            connections = netlist.instances[name][1]
            tree, first, second = cell.state
            inputs = {pin: values.get(net) for pin, net in connections.items() if pin in cell.data_pins}
            state = evaluate(tree, inputs)
            if state is None:
                continue
            for net, value in netlist.flop_outputs(name, inputs, state).items():
                if fixed.get(net) != value:
                    fixed[net] = value
                    changed = True
        if not changed:
            return fixed, values


def sample_chain(netlist, net, sources):
    """True when the net is a source, or is driven from one through buffers and inverters alone."""
    for _ in range(64):
        if net in sources:
            return True
        driver = netlist.drivers.get(net)
        if driver is None:
            return False
        name, _ = driver
        role, pins = netlist.roles[name]
        connections = netlist.instances[name][1]
        inputs = [other for pin, other in connections.items() if pin not in pins]
        if role != "comb" or len(inputs) != 1:
            return False
        net = inputs[0]
    return False


def data_pin_matters(netlist, name, pin, values):
    """Whether some value of the flip-flop's other unknown data inputs lets this pin decide its next state."""
    _, cell = netlist.roles[name]
    connections = netlist.instances[name][1]
    tree = cell.state[0]
    known = {other: values.get(connections.get(other)) for other in cell.data_pins if other != pin}
    unknown = [other for other, value in known.items() if value is None]
    for choice in range(1 << len(unknown)):
        inputs = dict(known)
        for bit, other in enumerate(unknown):
            inputs[other] = (choice >> bit) & 1
        if evaluate(tree, {**inputs, pin: 0}) != evaluate(tree, {**inputs, pin: 1}):
            return True
    return False


def check_source(netlist, source, asserted, fixed, steady, ports):
    """Follow the assertion of one source; returns the violations and what the change reached."""
    changed_fixed = dict(fixed)
    changed_fixed.update(asserted)
    after = netlist.propagate(changed_fixed)
    changed = set(asserted)
    pending = list(asserted)
    reached = defaultdict(list)
    violations = []
    sources = set(asserted)
    while pending:
        net = pending.pop()
        if net in ports:
            reached["output port"].append(net)
        for name, pin in netlist.loads.get(net, []):
            role, info = netlist.roles[name]
            cell, connections = netlist.instances[name]
            if role == "comb":
                if pin in info:
                    continue
                for output_pin in info:
                    output = connections.get(output_pin)
                    if output is None or output in changed:
                        continue
                    if output in steady and output in after and steady[output] == after[output]:
                        continue
                    changed.add(output)
                    pending.append(output)
                continue
            if netlist.is_output(name, pin):
                continue
            where = f"{register_name(name)}.{pin} ({cell})"
            if role == "seq" and pin in info.async_pins:
                reached["asynchronous pin"].append(where)
                for output_pin, output in connections.items():
                    if netlist.is_output(name, output_pin) and output not in changed:
                        changed.add(output)
                        sources.add(output)
                        pending.append(output)
            elif role == "seq" and info.state and pin in info.data_pins and not data_pin_matters(netlist, name, pin, after):
                reached["held-off data pin"].append(where)
            elif role == "seq" and info.state and pin in info.data_pins and sample_chain(netlist, net, sources):
                reached["sampling flip-flop"].append(where)
            elif role == "seq" and pin in info.clock_pins:
                violations.append(f"{where}: a clock pin")
            else:
                violations.append(f"{where}: synchronous input")
    return violations, reached


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--module", help="the module to check (default: the first)")
    parser.add_argument("--liberty", nargs="+", required=True, help="the cell libraries")
    parser.add_argument("--ports", nargs="*", default=[], help="Verilog files with the ports of blocks and memories")
    parser.add_argument("--reset", action="append", default=[], metavar="PORT",
                        help="an active-low reset port that may be asserted at any time")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="a port held at a value in the mode checked")
    args = parser.parse_args()

    try:
        functions = read_liberty(args.liberty)
        sequential = read_sequential(args.liberty)
        blocks = read_ports(args.ports)
        netlist = Netlist(args.netlist, args.module, functions, sequential, blocks)
    except (ValueError, OSError) as error:
        print(f"RESET_EDGE: FAIL, {error}")
        return 1

    text = open(args.netlist).read()
    declared = re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M)
    inputs = {name for direction, name in declared if direction == "input"}
    ports = {name for direction, name in declared if direction == "output"}
    ports |= {net for net in netlist.loads if base_pin(net) in ports}
    fixed = {}
    for port in args.reset:
        if port not in inputs:
            print(f"RESET_EDGE: FAIL, no input port {port}")
            return 1
        fixed[port] = 1
    for hold in args.hold:
        port, value = hold.split("=")
        if port not in inputs:
            print(f"RESET_EDGE: FAIL, no input port {port}")
            return 1
        fixed[port] = int(value)

    asynchronous = [name for name, (role, info) in netlist.roles.items()
                    if role == "seq" and any(pin in info.async_pins and net not in ("1'b0", "1'b1")
                                             for pin, net in netlist.instances[name][1].items())]
    fixed, steady = steady_state(netlist, fixed)
    print(f"{len(netlist.instances)} instances; {len(args.reset)} reset ports; "
          f"{len(asynchronous)} flip-flops with an asynchronous clear or preset")

    failures = 0
    sources = [(port, {port: 0}) for port in args.reset]
    for name in sorted(asynchronous):
        connections = netlist.instances[name][1]
        outputs = {net: 1 - fixed[net] for pin, net in connections.items()
                   if netlist.is_output(name, pin) and net in fixed}
        if not outputs:
            print(f"RESET_EDGE: FAIL, {register_name(name)} has no known steady state")
            return 1
        sources.append((register_name(name), outputs))
    for label, asserted in sources:
        violations, reached = check_source(netlist, label, asserted, fixed, steady, ports)
        summary = "; ".join(f"{len(items)} {kind}: {', '.join(sorted(items)[:4])}"
                            + (f" and {len(items) - 4} more" if len(items) > 4 else "")
                            for kind, items in sorted(reached.items()))
        status = "ok" if not violations else f"{len(violations)} violations"
        print(f"source {label}: {status}; reaches {summary or 'nothing'}")
        if violations:
            units = defaultdict(int)
            for violation in violations:
                units[violation.split(".")[0]] += 1
            print("  violations by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())))
        for violation in sorted(violations)[:10]:
            print(f"  {violation}")
        if len(violations) > 10:
            print(f"  and {len(violations) - 10} more")
        failures += len(violations)
    if failures:
        print(f"RESET_EDGE: FAIL, {failures} synchronous inputs change at once with an asynchronously asserted signal")
        return 1
    print(f"RESET_EDGE: PASS, {len(sources)} sources checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
