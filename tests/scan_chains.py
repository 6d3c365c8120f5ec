#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

CHAIN_LIMIT = 1000
BANK_CELL = "dmem_bank"
BANK_CHAINS = 4

module_pattern = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.M)
instance_pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
constant_pattern = re.compile(r"(\d+)'[bB]([01xXzZ]+)")


def split_bits(value):
    """Nets of a concatenation, least significant first, or None for an expression not split."""
    bits = []
    for item in value.strip()[1:-1].split(","):
        item = item.strip()
        if not item or "{" in item or "}" in item:
            return None
        if "'" in item:
            constant = constant_pattern.fullmatch(item)
            if not constant or int(constant.group(1)) != len(constant.group(2)):
                return None
            bits.extend(f"1'b{digit}" for digit in constant.group(2))
        else:
            bits.append(item)
    return bits[::-1]


def read_netlist(path, module=None):
    text = open(path).read()
    if module is None:
        header = text.index("module ")
    else:
        header = next(match.start(1) for match in module_pattern.finditer(text) if match.group(1) == module)
    start = text.index(";", header) + 1
    body = text[start:text.index("endmodule", start)]
    instances = {}
    loads = defaultdict(list)
    for cell, name, pins in instance_pattern.findall(body):
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, net in pin_pattern.findall(pins):
            net = net.strip()
            bits = split_bits(net) if net.startswith("{") else None
            if bits is None:
                connections[pin] = net
            else:
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{index}]"] = bit
        instances[name] = (cell, connections)
        for pin, net in connections.items():
            loads[net].append((name, pin))
    return instances, loads


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    # repair may rebuffer a data net with the kit's clock inverters (CKINVDC, function !A)
    return cell.startswith(("INV", "CKINVDC"))


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_clock_gate(cell):
    return cell.startswith("ICG")


def follow(net, instances, loads):
    """Next scan flop, bank chain or port reached from a net through buffers and inverters."""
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
            elif cell == BANK_CELL and pin.startswith("scan_in["):
                reached.append(("bank", (name, int(pin[8:-1])), inversions))
    return reached


def trace(instances, loads, chain, bank_chains=None):
    start = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    net = start
    while True:
        reached = follow(net, instances, loads)
        if len(reached) != 1:
            where = flops[-1] if flops else start
            found = ", ".join(describe(item[1]) for item in reached) or "nothing"
            raise ValueError(f"chain {chain}: after {describe(where)} the path reaches {found}")
        kind, target, path_inversions = reached[0]
        inversions += path_inversions
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain} ends at {target}")
            return flops, inversions
        if target in flops:
            raise ValueError(f"chain {chain}: loop at {describe(target)}")
        flops.append(target)
        if kind == "bank":
            bank, bank_chain = target
            if bank_chains is None or bank_chain >= len(bank_chains):
                raise ValueError(f"chain {chain} enters {describe(target)}, which the bank has not")
            if bank_chains[bank_chain] is None:
                raise ValueError(f"chain {chain} passes {describe(target)}, which does not trace")
            inversions += bank_chains[bank_chain][1]
            net = instances[bank][1].get(f"scan_out[{bank_chain}]")
            if net is None:
                raise ValueError(f"chain {chain}: {bank} has no net on scan_out[{bank_chain}]")
            continue
        # the flop stores and drives the complement of SI in shift mode
        inversions += 1
        net = instances[target][1]["QN"]


def describe(element):
    if isinstance(element, tuple):
        return f"{element[0]} chain {element[1]}"
    return element


def reconnect(text, name, net):
    start = re.search(r"(?<=\s)" + re.escape(name) + r"\s*\(", text).start()
    end = text.index(";", start)
    statement = re.sub(r"\.SI\s*\((\\\S+\s|[^()]*?)\)", lambda _: f".SI({net})", text[start:end])
    return text[:start] + statement + text[end:]


# a copy with two links of one chain swapped, or one link of another chain cut
def write_broken(path, output, fault, chains, module=None, swap_chain=0, cut_chain=1, label="chain"):
    instances, _ = read_netlist(path, module)
    text = open(path).read()
    if fault == "swap":
        first, second = chains[swap_chain][100], chains[swap_chain][200]
        first_net = instances[first][1]["SI"]
        second_net = instances[second][1]["SI"]
        text = reconnect(reconnect(text, first, second_net), second, first_net)
        print(f"swapped the scan inputs of {first} and {second} on {label} {swap_chain}")
    else:
        cut = chains[cut_chain][500]
        text = reconnect(text, cut, "1'b0")
        print(f"tied the scan input of {cut} on {label} {cut_chain} to 0")
    open(output, "w").write(text)


def write_include(path, source, lengths, inverts):
    with open(path, "w") as include:
        include.write(f"// written by tests/scan_chains.py from {source}\n")
        include.write(f"localparam int CHAINS = {len(lengths)};\n")
        include.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
        include.write("localparam bit CHAIN_INVERTS [CHAINS] = '{%s};\n" % ", ".join(map(str, inverts)))


def report(failures):
    for failure in failures:
        print(f"SCAN_TRACE: {failure}")
    if failures:
        print("SCAN_TRACE: FAIL")
        return 1
    print("SCAN_TRACE: PASS")
    return 0


def trace_bank(args):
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

    write_include(args.include, args.netlist, lengths, inverts)

    if args.fault:
        if failures:
            print("SCAN_TRACE: the netlist to break must trace cleanly")
            return 1
        write_broken(args.netlist, args.output, args.fault, orders)
        return 0

    return report(failures)


def clock_root(net, instances, drivers):
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name, pin = drivers[net]
        net = instances[name][1].get(pin, net)
    return net


def trace_top(args):
    failures = []

    # the bank's own chains, as the bank mode traces them
    bank_instances, bank_loads = read_netlist(args.bank, BANK_CELL)
    bank_flops = {name for name, (cell, _) in bank_instances.items() if is_scan_flop(cell)}
    bank_chains = []
    bank_orders = []
    print(f"bank: {len(bank_instances)} instances, {len(bank_flops)} scan flip-flops")
    for chain in range(BANK_CHAINS):
        try:
            flops, inversions = trace(bank_instances, bank_loads, chain)
        except ValueError as error:
            failures.append(f"bank {error}")
            bank_chains.append(None)
            bank_orders.append([])
            continue
        bank_chains.append((len(flops), inversions))
        bank_orders.append(flops)
        print(f"bank chain {chain}: {len(flops)} flip-flops, {inversions - len(flops)} inverters")
    bank_chained = [flop for order in bank_orders for flop in order]
    if len(set(bank_chained)) != len(bank_chained):
        failures.append("bank: scan flip-flops on more than one chain")
    unchained = sorted(bank_flops - set(bank_chained))
    if unchained:
        failures.append(f"bank: {len(unchained)} scan flip-flops on no chain, first {unchained[0]}")

    # the top, with each bank chain as one link
    text = open(args.netlist).read()
    header = next(match for match in module_pattern.finditer(text) if match.group(1) != BANK_CELL)
    module = header.group(1)
    if args.chains is None:
        ports = re.compile(r"\binput\s*\[(\d+):0\]\s*scan_in\s*;").search(text, header.end())
        if ports is None:
            print(f"SCAN_TRACE: {module} declares no scan_in bus")
            return 1
        args.chains = int(ports.group(1)) + 1
    instances, loads = read_netlist(args.netlist, module)
    scan_flops = {name for name, (cell, _) in instances.items() if is_scan_flop(cell)}
    banks = sorted(name for name, (cell, _) in instances.items() if cell == BANK_CELL)
    drivers = {}
    for name, (cell, connections) in instances.items():
        if (is_buffer(cell) or is_inverter(cell) or cell.startswith("CKINV")) and "Y" in connections:
            drivers[connections["Y"]] = (name, "A")
        elif is_clock_gate(cell) and "GCLK" in connections:
            drivers[connections["GCLK"]] = (name, "CLK")
    print(f"top {module}: {len(instances)} instances, {len(scan_flops)} scan flip-flops, {len(banks)} banks")

    sync_stages = set()
    for pattern in args.sync_first_stage:
        matched = {flop for flop in scan_flops if fnmatch.fnmatchcase(flop.replace("\\", ""), pattern)}
        if not matched:
            failures.append(f"no scan flip-flop matches the synchronizer first stage {pattern}")
        sync_stages |= matched
    if args.sync_first_stage:
        print(f"{len(sync_stages)} scan flip-flops are synchronizer first stages")

    lengths = []
    inverts = []
    chained = defaultdict(list)
    print("chain  length  top flops  bank chain       inverters  scan_out  clock")
    for chain in range(args.chains):
        try:
            elements, inversions = trace(instances, loads, chain, bank_chains)
        except ValueError as error:
            failures.append(str(error))
            lengths.append(0)
            inverts.append(0)
            continue
        for element in elements:
            chained[element].append(chain)
        flops = [element for element in elements if not isinstance(element, tuple)]
        segments = [element for element in elements if isinstance(element, tuple)]
        length = len(flops) + sum(bank_chains[bank_chain][0] for _, bank_chain in segments)
        lengths.append(length)
        inverts.append(inversions % 2)
        path_inverters = inversions - length

        clocks = {clock_root(instances[flop][1].get("CLK", ""), instances, drivers) for flop in flops}
        clocks |= {clock_root(instances[bank][1].get("clk", ""), instances, drivers) for bank, _ in segments}
        bank_text = ", ".join(f"{bank}/{bank_chain}" for bank, bank_chain in segments) or "-"
        polarity = "inverted" if inversions % 2 else "true"
        print(f"{chain:5}  {length:6}  {len(flops):9}  {bank_text:15}  {path_inverters:9}  {polarity:8}  "
              f"{' '.join(sorted(clocks))}")

        if length > CHAIN_LIMIT:
            failures.append(f"chain {chain} holds {length} flip-flops, over {CHAIN_LIMIT}")
        if len(clocks) != 1:
            failures.append(f"chain {chain} is clocked by {' and '.join(sorted(clocks))}")
        if elements and elements[-1] in sync_stages:
            failures.append(f"chain {chain} ends on the synchronizer first stage {elements[-1]}")
        expected = []
        if chain < len(banks) * BANK_CHAINS:
            expected = [(f"u_bank{chain // BANK_CHAINS}", chain % BANK_CHAINS)]
        if segments != expected:
            failures.append(f"chain {chain} passes {bank_text}, not {describe(expected[0]) if expected else 'no bank'}")

    unchained = sorted(scan_flops - set(chained))
    if unchained:
        failures.append(f"{len(unchained)} scan flip-flops on no chain, first {unchained[0]}")
    missed = [(bank, chain) for bank in banks for chain in range(BANK_CHAINS)
              if bank_chains[chain] is not None and (bank, chain) not in chained]
    if missed:
        failures.append(f"{len(missed)} bank chains on no top chain, first {describe(missed[0])}")
    shared = [element for element, chains in chained.items() if len(chains) > 1]
    if shared:
        failures.append(f"{len(shared)} scan flip-flops or bank chains on more than one chain")
    top_flops = sum(1 for element in chained if not isinstance(element, tuple))
    print(f"total  {sum(lengths):6}  {top_flops:9}")

    write_include(args.include, f"{args.netlist} and {args.bank}", lengths, inverts)

    if args.fault:
        if failures:
            print("SCAN_TRACE: the netlists to break must trace cleanly")
            return 1
        # swap inside the first long chain of top flops, cut inside a bank chain
        if args.fault == "swap":
            orders = {chain: trace(instances, loads, chain, bank_chains)[0]
                      for chain in range(len(banks) * BANK_CHAINS, args.chains)}
            long_chains = [chain for chain, order in orders.items() if len(order) > 200]
            if not long_chains:
                print("SCAN_TRACE: no chain of the top's own flip-flops is long enough to swap in")
                return 1
            write_broken(args.netlist, args.output, "swap", orders, module, swap_chain=long_chains[0])
        else:
            write_broken(args.bank, args.output, "cut", bank_orders, BANK_CELL, label="bank chain")
        return 0

    return report(failures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--bank", help="bank netlist; traces the top netlist through its banks")
    parser.add_argument("--chains", type=int)
    parser.add_argument("--include", required=True)
    parser.add_argument("--sync-first-stage", action="append", default=[], metavar="PATTERN")
    parser.add_argument("--break", dest="fault", choices=["swap", "cut"])
    parser.add_argument("--output")
    args = parser.parse_args()

    if args.bank:
        return trace_top(args)
    if args.chains is None:
        args.chains = BANK_CHAINS
    return trace_bank(args)


if __name__ == "__main__":
    sys.exit(main())
