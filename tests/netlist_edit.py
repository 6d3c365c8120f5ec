#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from scan_chains import read_netlist

DEPTH_LIMIT = 8
OUTPUT_PINS = ("Y", "Q", "QN", "H", "L", "SN", "CON", "GCLK")

cell_pattern = re.compile(r"^\s*cell\s*\(\s*(\w+)\s*\)", re.M)
pin_block_pattern = re.compile(r"(?<![\w])pin\s*\(\s*(\w+)\s*\)")
direction_pattern = re.compile(r"\bdirection\s*:\s*(\w+)")
function_pattern = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"")
token_pattern = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!*&+|^()'])")


def register_name(instance):
    return instance.lstrip("\\").split("$")[0]


def cell_kind(cell):
    """Cell name without its threshold voltage suffix, since every flavour has the same function."""
    return re.sub(r"_[A-Z]+$", "", cell)


# liberty functions, three-valued: None is unknown

def parse_function(text):
    tokens = token_pattern.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"function not understood: {text}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function: {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token == "!":
            node = ("not", primary())
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            node = ("pin", token)
        else:
            raise ValueError(f"function not understood: {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"function not understood: {text}")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return values.get(node[1])
    if kind == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    return None if left is None or right is None else left ^ right


def read_liberty(paths):
    """Output functions of the combinational cells; sequential cells and clock gates are left out."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in cell_pattern.finditer(text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating" in body:
                continue
            pins = {}
            blocks = list(pin_block_pattern.finditer(body))
            for number, block in enumerate(blocks):
                block_end = blocks[number + 1].start() if number + 1 < len(blocks) else len(body)
                pin_text = body[block.end():block_end]
                direction = direction_pattern.search(pin_text)
                function = function_pattern.search(pin_text)
                if direction and direction.group(1) == "output" and function:
                    pins[block.group(1)] = parse_function(function.group(1))
            if pins:
                functions[cell_kind(match.group(1))] = pins
    return functions


def propagate(instances, loads, functions, fixed):
    """Values that follow from the fixed nets through combinational cells."""
    values = {"1'b0": 0, "1'b1": 1}
    values.update(fixed)
    pending = list(values)

    # tie cells
    for name, (cell, connections) in instances.items():
        pins = functions.get(cell_kind(cell))
        if pins and all(pin in pins for pin in connections):
            for pin, tree in pins.items():
                value = evaluate(tree, {})
                if pin in connections and value is not None:
                    values[connections[pin]] = value
                    pending.append(connections[pin])

    while pending:
        net = pending.pop()
        for name, _ in loads.get(net, []):
            cell, connections = instances[name]
            pins = functions.get(cell_kind(cell))
            if not pins:
                continue
            inputs = {pin: values.get(other) for pin, other in connections.items() if pin not in pins}
            for pin, tree in pins.items():
                output = connections.get(pin)
                if output is None or output in values:
                    continue
                value = evaluate(tree, inputs)
                if value is not None:
                    values[output] = value
                    pending.append(output)
    return values


def drivers_of(instances):
    drivers = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return drivers


def reconnect(text, name, pin, net):
    start = re.search(r"(?<=\s)" + re.escape(name) + r"\s*\(", text).start()
    end = text.index(";", start)
    statement, count = re.subn(r"\." + pin + r"\s*\((\\\S+\s|[^()]*?)\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise ValueError(f"{name} has {count} connections of pin {pin}")
    return text[:start] + statement + text[end:]


def matching_registers(instances, pattern):
    registers = sorted(name for name, (cell, connections) in instances.items()
                       if "D" in connections and re.fullmatch(pattern, register_name(name)))
    if not registers:
        raise ValueError(f"no register matches {pattern}")
    return registers


def tie(args, instances, text):
    for name in matching_registers(instances, args.register):
        cell, connections = instances[name]
        if args.pin not in connections:
            raise ValueError(f"{name} ({cell}) has no pin {args.pin}")
        text = reconnect(text, name, args.pin, f"1'b{args.value}")
        print(f"tied {args.pin} of {register_name(name)} ({cell}), on net {connections[args.pin]}, to {args.value}")
    return text


def reset_entry(register, instances, drivers, functions, reset_nets):
    """The gate nearest to the D pin that takes a reset net where its own output is no reset net."""
    frontier = [instances[register][1]["D"]]
    visited = set()
    for depth in range(DEPTH_LIMIT):
        entries = []
        next_frontier = []
        for net in frontier:
            name = drivers.get(net)
            if name is None or name in visited:
                continue
            visited.add(name)
            cell, connections = instances[name]
            pins = functions.get(cell_kind(cell))
            if not pins:
                continue
            for pin, other in connections.items():
                if pin in pins:
                    continue
                if other in reset_nets and net not in reset_nets:
                    entries.append((name, pin, other))
                elif other not in reset_nets:
                    next_frontier.append(other)
        if len(entries) == 1:
            return entries[0], depth
        if len(entries) > 1:
            found = ", ".join(f"{register_name(name)}.{pin}" for name, pin, _ in entries)
            raise ValueError(f"{register_name(register)}: the reset enters at {found}, more than one gate")
        frontier = next_frontier
    raise ValueError(f"{register_name(register)}: no reset within {DEPTH_LIMIT} gates of D")


def cut_reset(args, instances, loads, text):
    functions = read_liberty(args.liberty)
    cells = {cell_kind(cell) for cell, _ in instances.values()}
    print(f"{len(functions)} combinational cells read, {len(cells & set(functions))} of the netlist's {len(cells)} kinds")

    # both states of the reset with the other inputs held; a net known in both with two values is a reset net
    synchronizers = [name for name in instances if re.fullmatch(args.synchronizer, register_name(name))]
    if len(synchronizers) != 1:
        raise ValueError(f"{len(synchronizers)} instances match the synchronizer {args.synchronizer}")
    sync_connections = instances[synchronizers[0]][1]
    states = []
    for state in (0, 1):
        fixed = {args.reset_port: state}
        for hold in args.hold:
            port, value = hold.split("=")
            fixed[port] = int(value)
        for pin, net in sync_connections.items():
            if pin == "Q":
                fixed[net] = state
            elif pin == "QN":
                fixed[net] = 1 - state
        states.append(propagate(instances, loads, functions, fixed))
    held, released = states
    reset_nets = {net for net, value in released.items()
                  if net in held and held[net] != value and not net.startswith("1'b")}
    print(f"{len(reset_nets)} nets follow the reset of {register_name(synchronizers[0])} and {args.reset_port}")

    drivers = drivers_of(instances)
    for register in matching_registers(instances, args.register):
        (name, pin, net), depth = reset_entry(register, instances, drivers, functions, reset_nets)
        value = released[net]
        cell, connections = instances[name]
        fanout = sum(1 for pin_name, other in connections.items() if pin_name in OUTPUT_PINS
                     for _, load_pin in loads.get(other, []) if load_pin not in OUTPUT_PINS)
        text = reconnect(text, name, pin, f"1'b{value}")
        print(f"cut the reset of {register_name(register)}: pin {pin} of {register_name(name)} ({cell}, "
              f"{depth} cells between it and D, fanout {fanout}), on net {net}, tied to its released value {value}")
    return text


def async_clear(args, instances, text):
    """Give every matching register the cell and the asynchronous pins of a model register."""
    models = [name for name, (cell, connections) in instances.items()
              if "D" in connections and re.fullmatch(args.like, register_name(name))]
    if len(models) != 1:
        raise ValueError(f"{len(models)} instances match the model {args.like}")
    model_cell, model_connections = instances[models[0]]
    extra = {pin: net for pin, net in model_connections.items() if pin in args.pins}
    if set(extra) != set(args.pins):
        raise ValueError(f"{register_name(models[0])} lacks pins {sorted(set(args.pins) - set(extra))}")
    for name in matching_registers(instances, args.register):
        cell, connections = instances[name]
        start = re.search(r"(?<=\s)" + re.escape(name) + r"\s*\(", text).start()
        cell_start = text.rindex(cell, 0, start)
        end = text.index(";", start)
        statement = text[start:end]
        closing = statement.rindex(")")
        pins = "".join(f", .{pin}({net})" for pin, net in extra.items())
        statement = statement[:closing] + pins + statement[closing:]
        text = text[:cell_start] + model_cell + text[cell_start + len(cell):start] + statement + text[end:]
        print(f"{register_name(name)}: {cell} became {model_cell} with {', '.join(f'{p} on {n}' for p, n in extra.items())}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    tie_parser = commands.add_parser("tie", help="tie a pin of every matching register")
    tie_parser.add_argument("--register", required=True, help="regular expression on the register name")
    tie_parser.add_argument("--pin", required=True)
    tie_parser.add_argument("--value", required=True, choices=["0", "1"])
    cut_parser = commands.add_parser("cut-reset", help="remove the synchronous reset of every matching register")
    cut_parser.add_argument("--register", required=True, help="regular expression on the register name")
    cut_parser.add_argument("--liberty", nargs="+", required=True)
    cut_parser.add_argument("--reset-port", default="rst_n")
    cut_parser.add_argument("--synchronizer", default=r"u_core_reset\.sync")
    cut_parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    clear_parser = commands.add_parser("async-clear", help="clear every matching register as a model register is")
    clear_parser.add_argument("--register", required=True, help="regular expression on the register name")
    clear_parser.add_argument("--like", required=True, help="regular expression on the model register's name")
    clear_parser.add_argument("--pins", nargs="+", default=["SETN", "RESETN"])
    args = parser.parse_args()

    instances, loads = read_netlist(args.netlist)
    text = open(args.netlist).read()
    try:
        if args.command == "tie":
            text = tie(args, instances, text)
        elif args.command == "async-clear":
            text = async_clear(args, instances, text)
        else:
            text = cut_reset(args, instances, loads, text)
    except ValueError as error:
        print(f"NETLIST_EDIT: FAIL, {error}")
        return 1
    open(args.output, "w").write(text)
    print(f"NETLIST_EDIT: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
