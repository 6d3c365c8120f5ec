#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

CHAIN_LIMIT = 1000

instance_pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_netlist(path):
    text = open(path).read()
    start = text.index(";", text.index("module ")) + 1
    body = text[start:text.index("endmodule", start)]
    instances = {}
    loads = defaultdict(list)
    for cell, name, pins in instance_pattern.findall(body):
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in pin_pattern.findall(pins)}
        instances[name] = (cell, connections)
        for pin, net in connections.items():
            loads[net].append((name, pin))
    return instances, loads


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith("INV")


def is_scan_flop(cell):
    return cell.startswith("SDF")


def follow(net, instances, loads):
    """Next scan flop or port reached from a net through buffers and inverters."""
    reached = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            reached.append(("port", net, inversions))
        for name, pin in loads.get(net, []):
            cell, connections = instances[name]
            if is_scan_flop(cell) and pin == "SI":
                reached.append(("flop", name, inversions))
            elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                frontier.append((connections["Y"], inversions + is_inverter(cell)))
    return reached


def trace(instances, loads, chain):
    start = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    net = start
    while True:
        reached = follow(net, instances, loads)
        if len(reached) != 1:
            where = flops[-1] if flops else start
            found = ", ".join(item[1] for item in reached) or "nothing"
            raise ValueError(f"chain {chain}: after {where} the path reaches {found}")
        kind, target, path_inversions = reached[0]
        inversions += path_inversions
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain} ends at {target}")
            return flops, inversions
        if target in flops:
            raise ValueError(f"chain {chain}: loop at {target}")
        flops.append(target)
        # the flop stores and drives the complement of SI in shift mode
        inversions += 1
        net = instances[target][1]["QN"]


def reconnect(text, name, net):
    start = re.search(re.escape(name) + r"\s*\(", text).start()
    end = text.index(";", start)
    statement = re.sub(r"\.SI\s*\((\\\S+\s|[^()]*?)\)", lambda _: f".SI({net})", text[start:end])
    return text[:start] + statement + text[end:]


# a copy with two links of chain 0 swapped, or one link of chain 1 cut
def write_broken(path, output, fault, chains):
    instances, _ = read_netlist(path)
    text = open(path).read()
    if fault == "swap":
        first, second = chains[0][100], chains[0][200]
        first_net = instances[first][1]["SI"]
        second_net = instances[second][1]["SI"]
        text = reconnect(reconnect(text, first, second_net), second, first_net)
        print(f"swapped the scan inputs of {first} and {second} on chain 0")
    else:
        cut = chains[1][500]
        text = reconnect(text, cut, "1'b0")
        print(f"tied the scan input of {cut} on chain 1 to 0")
    open(output, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--include", required=True)
    parser.add_argument("--break", dest="fault", choices=["swap", "cut"])
    parser.add_argument("--output")
    args = parser.parse_args()

    instances, loads = read_netlist(args.netlist)
    scan_flops = {name for name, (cell, _) in instances.items() if is_scan_flop(cell)}
    failures = []
    lengths = []
    inverts = []
    chained = defaultdict(list)
    orders = []

    print(f"{len(instances)} instances, {len(scan_flops)} scan flip-flops")
    print("chain  length  inverters  scan_out")
    for chain in range(args.chains):
        try:
            flops, inversions = trace(instances, loads, chain)
        except ValueError as error:
            failures.append(str(error))
            lengths.append(0)
            inverts.append(0)
            orders.append([])
            continue
        orders.append(flops)
        for flop in flops:
            chained[flop].append(chain)
        lengths.append(len(flops))
        inverts.append(inversions % 2)
        polarity = "inverted" if inversions % 2 else "true"
        print(f"{chain:5}  {len(flops):6}  {inversions - len(flops):9}  {polarity}")
        if len(flops) > CHAIN_LIMIT:
            failures.append(f"chain {chain} holds {len(flops)} flip-flops, over {CHAIN_LIMIT}")

    unchained = sorted(scan_flops - set(chained))
    if unchained:
        failures.append(f"{len(unchained)} scan flip-flops on no chain, first {unchained[0]}")
    shared = [flop for flop, chains in chained.items() if len(chains) > 1]
    if shared:
        failures.append(f"{len(shared)} scan flip-flops on more than one chain")
    print(f"total  {sum(lengths):6}")

    with open(args.include, "w") as include:
        include.write(f"// written by tests/scan_chains.py from {args.netlist}\n")
        include.write(f"localparam int CHAINS = {args.chains};\n")
        include.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
        include.write("localparam bit CHAIN_INVERTS [CHAINS] = '{%s};\n" % ", ".join(map(str, inverts)))

    if args.fault:
        if failures:
            print("SCAN_TRACE: the netlist to break must trace cleanly")
            return 1
        write_broken(args.netlist, args.output, args.fault, orders)
        return 0

    for failure in failures:
        print(f"SCAN_TRACE: {failure}")
    if failures:
        print("SCAN_TRACE: FAIL")
        return 1
    print("SCAN_TRACE: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
