#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests"))
from scan_chains import (BANK_CELL, instance_pattern, is_buffer, is_inverter, is_scan_flop, module_pattern,
                         pin_pattern, read_netlist, split_bits)
from netlist_edit import OUTPUT_PINS

KEYWORDS = ("input", "output", "inout", "wire", "assign")
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
declaration_pattern = re.compile(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(%s(?:\s*,\s*%s)*)\s*;" % (NAME, NAME))
net_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|1'b[01]|")
standard_cell_pattern = re.compile(r"_ASAP7_75t_[A-Z]+$")


def inverts(cell):
    return is_inverter(cell)


def is_repeater(cell):
    return is_buffer(cell) or inverts(cell)


class Level:
    def __init__(self, label, path, module):
        self.label = label
        self.path = path
        self.module = module
        self.failures = []
        self.ports = {}
        self.vectors = set()
        self.instances, self.loads = read_netlist(path, module)
        self.check_parsed()
        self.inputs = {bit for name, (direction, _) in self.ports.items() if direction == "input"
                       for bit in self.port_bits(name)}
        self.outputs = {bit for name, (direction, _) in self.ports.items() if direction == "output"
                        for bit in self.port_bits(name)}
        self.bank_ports = {}

    def fail(self, message):
        self.failures.append(f"{self.label}: {message}")

    def port_bits(self, name):
        width = self.ports[name][1]
        return [name] if width is None else [f"{name}[{index}]" for index in range(width)]

    # every statement of the module must be a declaration or an instance whose every pin was read,
    # since read_netlist skips whatever its patterns do not match
    def check_parsed(self):
        text = open(self.path).read()
        header = next(match for match in module_pattern.finditer(text) if match.group(1) == self.module)
        header_end = text.index(";", header.start())
        start = header_end + 1
        body = text[start:text.index("endmodule", start)]
        listed = re.findall(NAME, text[header.end():header_end])

        def line_of(position):
            return text.count("\n", 0, start + position) + 1

        def declarations(gap, offset):
            position = 0
            while True:
                match = declaration_pattern.match(gap, position)
                if not match:
                    rest = gap[position:]
                    if not rest.strip():
                        break
                    first = position + len(rest) - len(rest.lstrip())
                    end = gap.find(";", first)
                    end = len(gap) if end < 0 else end + 1
                    self.fail(f"line {line_of(offset + first)} not parsed: {' '.join(gap[first:end].split())[:100]}")
                    position = end
                    continue
                kind, msb, lsb, names = match.groups()
                width = None
                if msb is not None:
                    if lsb != "0":
                        self.fail(f"line {line_of(offset + match.start())}: range [{msb}:{lsb}] not read")
                    width = int(msb) + 1
                for name in re.findall(NAME, names):
                    if width is not None:
                        self.vectors.add(name)
                    if kind != "wire":
                        self.ports[name] = (kind, width)
                position = match.end()

        names = Counter()
        position = 0
        statements = 0
        for match in instance_pattern.finditer(body):
            declarations(body[position:match.start()], position)
            position = match.end()
            statements += 1
            cell, name, pins = match.groups()
            if cell in KEYWORDS:
                self.fail(f"line {line_of(match.start(1))} not parsed: {match.group(0).strip()[:100]}")
                continue
            names[name] += 1
            residue = pin_pattern.sub("", pins)
            if residue.replace(",", "").strip():
                self.fail(f"line {line_of(match.start(1))}: connections of {name} not parsed: {residue.strip()[:100]}")
            pin_names = Counter(pin for pin, _ in pin_pattern.findall(pins))
            for pin, count in pin_names.items():
                if count > 1:
                    self.fail(f"{name} connects pin {pin} {count} times")
            for pin, value in pin_pattern.findall(pins):
                value = value.strip()
                bits = split_bits(value) if value.startswith("{") else [value]
                if bits is None or any(not net_pattern.fullmatch(bit) for bit in bits):
                    self.fail(f"line {line_of(match.start(1))}: net of {name} pin {pin} not read: {value[:100]}")
                elif any(bit in self.vectors for bit in bits):
                    self.fail(f"line {line_of(match.start(1))}: {name} pin {pin} takes a whole bus: {value[:100]}")
        declarations(body[position:], position)

        for name, count in names.items():
            if count > 1:
                self.fail(f"instance {name} appears {count} times")
        if len(names) != len(self.instances):
            self.fail(f"{len(names)} instances in the text, {len(self.instances)} read")
        if set(listed) != set(self.ports):
            missing = sorted(set(listed) ^ set(self.ports))
            self.fail(f"ports listed and declared differ: {' '.join(missing[:10])}")
        self.statements = statements

    def direction(self, name, pin):
        cell = self.instances[name][0]
        if cell == BANK_CELL and self.bank_ports:
            port = self.bank_ports.get(pin.split("[")[0])
            return port[0] if port else "unknown"
        if standard_cell_pattern.search(cell):
            return "output" if pin in OUTPUT_PINS else "input"
        return "unknown"

    def drivers(self, net):
        found = [("port", net)] if net in self.inputs else []
        for name, pin in self.loads.get(net, []):
            if self.direction(name, pin) != "input":
                found.append((name, pin))
        return found

    # source of a net back through buffers and inverters: (kind, where, inverters)
    def source(self, net):
        inverters = 0
        seen = set()
        while True:
            if net is None or net == "":
                return "open", "an unconnected pin", inverters
            if net in ("1'b0", "1'b1"):
                return "constant", f"the constant {net}", inverters
            if net in seen:
                return "loop", f"a repeater loop through {net}", inverters
            seen.add(net)
            found = self.drivers(net)
            if len(found) != 1:
                where = ", ".join(f"{name}/{pin}" for name, pin in found) or "nothing"
                return "drivers", f"net {net}, driven by {where}", inverters
            name, pin = found[0]
            if name == "port":
                return "port", net, inverters
            cell, connections = self.instances[name]
            if is_repeater(cell) and pin == "Y":
                inverters += inverts(cell)
                net = connections.get("A")
                continue
            if is_scan_flop(cell) and pin == "QN":
                return "scan flop QN", f"{name}/QN", inverters
            if cell == BANK_CELL and pin.startswith("scan_out["):
                return "bank scan_out", f"{name}/{pin}", inverters
            unknown = ", direction unknown" if self.direction(name, pin) == "unknown" else ""
            return "other", f"{name}/{pin} ({cell}{unknown})", inverters

    # loads of a net forward through buffers and inverters
    def loads_from(self, net):
        reached = []
        repeaters = Counter()
        frontier = [(net, None)]
        seen = set()
        while frontier:
            net, driver = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                reached.append(("port", net, "output"))
            for name, pin in self.loads.get(net, []):
                if (name, pin) == driver:
                    continue
                cell, connections = self.instances[name]
                if is_repeater(cell) and pin == "A":
                    repeaters["inverter" if inverts(cell) else "buffer"] += 1
                    frontier.append((connections.get("Y"), (name, "Y")))
                else:
                    reached.append((name, pin, cell))
        return reached, repeaters

    def scan_flops(self):
        return sorted(name for name, (cell, _) in self.instances.items() if is_scan_flop(cell))


def check_scan_inputs(level):
    loads = Counter()
    repeaters = Counter()
    rows = []
    ports = [bit for bit in sorted(level.inputs, key=bit_order) if bit.startswith("scan_in[")]
    if not ports:
        level.fail("no scan_in ports")
    for port in ports:
        reached, path = level.loads_from(port)
        repeaters += path
        if not reached:
            level.fail(f"{port} has no load")
        targets = []
        for name, pin, cell in reached:
            if name == "port":
                level.fail(f"{port} reaches the output port {pin}")
            elif is_scan_flop(cell) and pin == "SI":
                loads["SI"] += 1
                targets.append(f"{name}/SI")
            elif cell == BANK_CELL and level.bank_ports and pin.startswith("scan_in["):
                loads["bank"] += 1
                targets.append(f"{name}/{pin}")
            else:
                level.fail(f"{port} reaches {name} pin {pin} ({cell})")
                targets.append(f"{name}/{pin} (not allowed)")
        rows.append((port, sum(path.values()), ", ".join(targets) or "none"))
    return ports, loads, repeaters, rows


def check_scan_enables(level, enable="scan_en"):
    sinks = [(name, "SE") for name in level.scan_flops()]
    sinks += [(name, "scan_en") for name, (cell, _) in level.instances.items() if cell == BANK_CELL]
    inverters = Counter()
    for name, pin in sinks:
        kind, where, count = level.source(level.instances[name][1].get(pin))
        if kind != "port" or where != enable:
            level.fail(f"{pin} of {name} comes from {where}, not {enable}")
        elif count % 2:
            level.fail(f"{pin} of {name} follows {enable} through {count} inverters")
        else:
            inverters[count] += 1
    return sinks, inverters


def check_scan_sources(level):
    sources = Counter()
    for name in level.scan_flops():
        kind, where, _ = level.source(level.instances[name][1].get("SI"))
        if kind == "port" and where.startswith("scan_in["):
            sources["scan input"] += 1
        elif kind in ("scan flop QN", "bank scan_out"):
            sources[kind] += 1
        else:
            level.fail(f"SI of {name} comes from {where}")
    return sources


def check_scan_outputs(level):
    ports = [bit for bit in sorted(level.outputs, key=bit_order) if bit.startswith("scan_out[")]
    for port in ports:
        kind, where, _ = level.source(port)
        if kind != "scan flop QN":
            level.fail(f"{port} comes from {where}, not a scan flip-flop QN")
    return ports


def bit_order(bit):
    match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, -1)


def report_level(level, banks=0):
    flops = level.scan_flops()
    print(f"{level.label} {level.module} ({level.path}): {level.statements} instance statements and every "
          f"declaration parsed, {len(level.instances)} instances, {len(flops)} scan flip-flops"
          + (f", {banks} {BANK_CELL} instances" if banks else ""))

    ports, loads, repeaters, rows = check_scan_inputs(level)
    bank_loads = f", {loads['bank']} scan_in pins of banks" if banks else ""
    print(f"{level.label} scan inputs: {len(ports)} ports, {loads['SI'] + loads['bank']} loads "
          f"({loads['SI']} SI pins of scan flip-flops{bank_loads}), "
          f"through {repeaters['buffer']} buffers and {repeaters['inverter']} inverters")
    print("  port          repeaters  loads")
    for port, count, targets in rows:
        print(f"  {port:12}  {count:9}  {targets}")

    sinks, inverters = check_scan_enables(level)
    flop_pins = sum(1 for _, pin in sinks if pin == "SE")
    depth = ", ".join(f"{count} inverters: {number}" for count, number in sorted(inverters.items()))
    bank_pins = f" and {len(sinks) - flop_pins} bank scan_en pins" if banks else ""
    print(f"{level.label} scan enables: {flop_pins} SE pins{bank_pins}, "
          f"{sum(inverters.values())} of them from scan_en through buffers and an even number of inverters ({depth})")

    sources = check_scan_sources(level)
    bank_sources = f", {sources['bank scan_out']} from bank scan_out pins" if banks else ""
    print(f"{level.label} scan data: {len(flops)} SI pins, {sources['scan input']} from scan inputs, "
          f"{sources['scan flop QN']} from scan flip-flop QN pins{bank_sources}")

    if not banks:
        outputs = check_scan_outputs(level)
        print(f"{level.label} scan outputs: {len(outputs)} ports, each from a scan flip-flop QN through repeaters")


# bad copies of the top netlist, and one of the bank netlist

def rewire(text, instance, changes):
    match = re.search(r"(?<=\s)" + re.escape(instance) + r"\s*\(", text)
    end = text.index(";", match.start())
    statement = text[match.start():end]
    for pin, net in changes.items():
        net = f"{net} " if net.startswith("\\") else net
        statement, count = re.subn(r"\.%s\s*\((\\\S+\s|[^()]*?)\)" % pin, lambda _: f".{pin}({net})", statement)
        if count != 1:
            raise ValueError(f"{instance} has no single pin {pin}")
    return text[:match.start()] + statement + text[end:]


def first_direct_load(level):
    for port in sorted((bit for bit in level.inputs if bit.startswith("scan_in[")), key=bit_order):
        reached, _ = level.loads_from(port)
        for name, pin, cell in reached:
            if is_scan_flop(cell) and pin == "SI":
                return port, name
    raise ValueError(f"no scan input drives a scan flip-flop of the {level.label} directly")


def write_bad(level, fault, output):
    text = open(level.path).read()
    if fault in ("load-to-d", "bank-load-to-d"):
        port, flop = first_direct_load(level)
        connections = level.instances[flop][1]
        text = rewire(text, flop, {"D": connections["SI"], "SI": connections["D"]})
        print(f"moved the load of {port} at {flop} from SI to D, and its D net to SI")
    elif fault == "se-from-net":
        flop = next(name for name in level.scan_flops() if level.source(level.instances[name][1]["D"])[0] == "other")
        net = level.instances[flop][1]["D"]
        text = rewire(text, flop, {"SE": net})
        print(f"drove SE of {flop} from its D net {net}")
    else:
        port, flop = first_direct_load(level)
        net = level.instances[flop][1]["D"]
        # the copy reaches D through a continuous assignment, which the netlist reader skips
        copy = "scan_input_copy"
        text = rewire(text, flop, {"D": copy})
        end = text.index("endmodule", text.index(f"module {level.module}"))
        text = text[:end] + f" wire {copy};\n assign {copy} = {port};\n" + text[end:]
        print(f"drove D of {flop} from {port} by an assign statement, in place of {net}")
    open(output, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="top netlist")
    parser.add_argument("--bank", required=True, help="bank netlist")
    parser.add_argument("--break", dest="fault", choices=["load-to-d", "se-from-net", "assign", "bank-load-to-d"])
    parser.add_argument("--output")
    args = parser.parse_args()
    if args.fault and not args.output:
        parser.error("--break needs --output")

    try:
        bank = Level("bank", args.bank, BANK_CELL)
        top_module = next((match.group(1) for match in module_pattern.finditer(open(args.netlist).read())
                           if match.group(1) != BANK_CELL), None)
        if top_module is None:
            print(f"SCAN_INPUTS: no top module in {args.netlist}")
            print("SCAN_INPUTS: FAIL")
            return 1
        top = Level("top", args.netlist, top_module)
    except (OSError, ValueError, StopIteration) as error:
        print(f"SCAN_INPUTS: netlist not read: {error}")
        print("SCAN_INPUTS: FAIL")
        return 1
    top.bank_ports = bank.ports

    # bank instances must carry every bank port bit, so that a bus split cannot shift a chain
    banks = sorted(name for name, (cell, _) in top.instances.items() if cell == BANK_CELL)
    expected = {bit for name in bank.ports for bit in bank.port_bits(name)}
    for name in banks:
        pins = set(top.instances[name][1])
        if pins != expected:
            top.fail(f"{name} pins differ from the bank ports: {' '.join(sorted(pins ^ expected)[:8])}")
    if not banks:
        top.fail(f"no {BANK_CELL} instances")

    report_level(bank)
    report_level(top, len(banks))
    failures = bank.failures + top.failures

    if args.fault:
        if failures:
            print("SCAN_INPUTS: the netlists to break must pass first")
            return 1
        write_bad(bank if args.fault.startswith("bank") else top, args.fault, args.output)
        return 0

    for failure in failures:
        print(f"SCAN_INPUTS: {failure}")
    if failures:
        print("SCAN_INPUTS: FAIL")
        return 1
    print("with scan_en low every SE pin is low, so every scan flip-flop takes D, and no scan input "
          "reaches anything but an SI pin")
    print("SCAN_INPUTS: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
