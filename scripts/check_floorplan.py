#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
import tomllib

UTILIZATION_BAND = 0.05
SUPPLY_USES = {"POWER", "GROUND"}
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("[expr"):
            expression = re.sub(r"^\[expr\s*\{(.*)\}\]$", r"\1", value)
            value = str(eval(expression, {"__builtins__": {}}, {}))
        settings[name] = value.strip("{}")
    return settings


def read_lef(paths):
    """Size and class of each cell, and the signal pin boxes of blocks."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        use = None
        layer = None
        for raw in open(path):
            words = raw.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "class": "", "pins": []}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                cells[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
            elif words[0] == "USE" and pin is not None:
                use = words[1]
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None and use not in SUPPLY_USES:
                box = tuple(float(word) for word in words[1:5])
                cells[name]["pins"].append((layer, box))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if match is None:
        return None
    return [part.split() for part in match.group(1).split(";") if part.strip()]


def transform(box, size, orient):
    """A box in a cell's own frame, in the frame of its placed outline (DEF orientations)."""
    width, height = size
    x1, y1, x2, y2 = box
    points = [(x1, y1), (x2, y2)]
    turns = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    moved = [turns[orient](x, y) for x, y in points]
    return (min(p[0] for p in moved), min(p[1] for p in moved), max(p[0] for p in moved), max(p[1] for p in moved))


def outline(size, orient):
    width, height = size
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else None


class Check:
    def __init__(self):
        self.misses = []

    def figure(self, name, value, passed, rule):
        print(f"{name:32s} {value:>14}   {rule:40s} {'ok' if passed else 'MISS'}")
        if not passed:
            self.misses.append(name)


def placed_components(statements_, cells, units, check):
    """Placed box, master and orientation of each component; None if a master is in no LEF."""
    components = {}
    for words in statements_:
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        if master not in cells:
            print(f"check_floorplan: {master} of {name} is in no LEF")
            return None
        status = next((w for w in words if w in ("PLACED", "FIXED", "FIRM", "COVER")), None)
        if status is None:
            check.figure(f"placed {name}", "unplaced", False, "every instance placed")
            continue
        at = words.index(status)
        x, y, orient = float(words[at + 2]) / units, float(words[at + 3]) / units, words[at + 5]
        width, height = outline(cells[master]["size"], orient)
        components[name] = {"master": master, "orient": orient, "box": (x, y, x + width, y + height),
                            "block": cells[master]["class"] == "BLOCK"}
    return components


def read_nets(statements_):
    """Pins of each net, and the net of each pin."""
    net_pins = {}
    pin_net = {}
    for words in statements_:
        if words[0] != "-":
            continue
        net = words[1]
        pins = []
        i = 2
        while i + 3 < len(words) and words[i] == "(":
            pins.append((words[i + 1], words[i + 2]))
            i += 4
        net_pins[net] = pins
        for pin in pins:
            pin_net[pin] = net
    return net_pins, pin_net


def buffered_sinks(net, net_pins, pin_net, components):
    """Pins that a net reaches directly or through buffers and inverters, their own inputs aside."""
    sinks = set()
    seen = set()
    nets = [net]
    while nets:
        net = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in net_pins.get(net, []):
            # repair may rebuffer a net with the kit's hold buffers or clock inverters (CKINVDC)
            if pin == "A" and components.get(inst, {}).get("master", "").startswith(("BUF", "INV", "HB", "CKINVDC")):
                nets.append(pin_net.get((inst, "Y")))
            else:
                sinks.add((inst, pin))
    return sinks


def trace_chain(chain, net_pins, pin_net, components, scan_flops):
    """Length, whether it reaches its scan output, last flop and flops of one chain."""
    net = pin_net.get(("PIN", f"scan_in[{chain}]"))
    last = None
    ended = False
    members = []
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        sinks = buffered_sinks(net, net_pins, pin_net, components)
        if ("PIN", f"scan_out[{chain}]") in sinks:
            ended = True
            break
        following = [inst for inst, pin in sinks if pin == "SI" and inst in scan_flops]
        if len(following) != 1:
            break
        last = following[0]
        members.append(last)
        net = pin_net.get((last, "QN"))
    return len(members), ended, last, members


def tcl_list(text):
    """Top-level elements of a Tcl list, each without its outer braces."""
    items = []
    depth = 0
    item = ""
    for char in text.strip():
        if char == "{":
            if depth:
                item += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                item += char
        elif char.isspace() and depth == 0:
            if item:
                items.append(item)
            item = ""
        else:
            item += char
    if item:
        items.append(item)
    return items


def raw_setting(path, name):
    for line in open(path):
        match = re.match(r"\s*set\s+%s\s+(.+?)\s*$" % name, line)
        if match:
            value = match.group(1)
            return value[1:-1] if value.startswith("{") and value.endswith("}") else value
    raise KeyError(f"{path} sets no {name}")


def unescaped(name):
    return name.replace("\\", "")


def has_prefix(name, prefixes):
    return any(unescaped(name).startswith(prefix) for prefix in prefixes)


def clock_root(flop, net_pins, pin_net, components):
    """The port whose clock reaches a flop, through buffers, inverters and clock gates."""
    pin = (flop, "CLK")
    for _ in range(64):
        net = pin_net.get(pin)
        if net is None:
            return None
        pins = net_pins[net]
        port = next((name for inst, name in pins if inst == "PIN"), None)
        if port is not None:
            return port
        driver = next(((inst, name) for inst, name in pins if name in ("Y", "GCLK")), None)
        if driver is None:
            return None
        master = components.get(driver[0], {}).get("master", "")
        pin = (driver[0], "CLK" if master.startswith("ICG") else "A")
    return None


def check_top(options, settings, cells, limits, text, check):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    sections = {name: statements(text, name) for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS")}
    for name, parts in sections.items():
        if parts is None:
            print(f"check_floorplan: {options.def_file} has no {name} section")
            return 1
    components = placed_components(sections["COMPONENTS"], cells, units, check)
    if components is None:
        return 1

    # die: near square
    width, height = die[2] - die[0], die[3] - die[1]
    tolerance = float(settings["aspect_tolerance"])
    aspect = height / width
    check.figure("die_um", f"{width:.2f}x{height:.2f}", True, "from the floorplan")
    check.figure("die_aspect", f"{aspect:.3f}", abs(aspect - 1) <= tolerance, f"height over width 1 +- {tolerance:g}")

    # banks: two rows of four in the settings' column order, north row facing south, south row facing north
    bank_master = settings["bank_master"]
    columns = [tcl_list(pair) for pair in tcl_list(raw_setting(options.settings, "bank_columns"))]
    banks = {n: c for n, c in components.items() if c["master"] == bank_master}
    planned = [bank for pair in columns for bank in pair]
    check.figure("banks", len(banks), sorted(banks) == sorted(planned), f"{len(planned)} of {bank_master}")
    if sorted(banks) != sorted(planned):
        print(f"check_floorplan: the layout has the banks {sorted(banks)}")
        return 1
    wanted = {"north": settings["north_orient"], "south": settings["south_orient"]}
    bank_pins = [box for layer, box in cells[bank_master]["pins"]]
    for index, (north, south) in enumerate(columns):
        for row, name in (("north", north), ("south", south)):
            bank = banks[name]
            orient = DEF_ORIENT.get(bank["orient"], bank["orient"])
            check.figure(f"orient {name}", orient, orient == wanted[row], f"{wanted[row]} in the {row} row")
            x1, y1, x2, y2 = bank["box"]
            boxes = [transform(box, cells[bank_master]["size"], bank["orient"]) for box in bank_pins]
            centre = sum((b[1] + b[3]) / 2 for b in boxes) / len(boxes) / (y2 - y1)
            facing = centre < 0.5 if row == "north" else centre > 0.5
            check.figure(f"pins_face_spine {name}", f"{centre:.2f}", facing, "pin centre in the bank's half next to the spine")
        same_column = abs(banks[north]["box"][0] - banks[south]["box"][0]) < 0.001
        above = banks[north]["box"][1] > banks[south]["box"][3]
        check.figure(f"column {index}", f"{north}/{south}", same_column and above, "north bank above south bank, one x")

    # gaps between partitions: neighbours in a row, and the spine
    gap_limit = float(settings["gap_limit"])
    gaps = []
    for row in (0, 1):
        line = sorted((banks[pair[row]] for pair in columns), key=lambda b: b["box"][0])
        names = [pair[row] for pair in sorted(columns, key=lambda p: banks[p[row]]["box"][0])]
        for left, right, left_name, right_name in zip(line, line[1:], names, names[1:]):
            gaps.append((f"gap {left_name}-{right_name}", right["box"][0] - left["box"][2]))
    spine = min(banks[pair[0]]["box"][1] for pair in columns) - max(banks[pair[1]]["box"][3] for pair in columns)
    gaps.append(("gap spine", spine))
    for name, gap in gaps:
        check.figure(name, f"{gap:.3f}", 0 < gap <= gap_limit + 1e-6, f"over 0, at most {gap_limit:g} um")
    spine_y = (min(banks[pair[0]]["box"][1] for pair in columns) + max(banks[pair[1]]["box"][3] for pair in columns)) / 2

    # strips and the areas between partitions
    first = min(b["box"][0] for b in banks.values())
    last = max(b["box"][2] for b in banks.values())
    bottom = min(b["box"][1] for b in banks.values())
    top = max(b["box"][3] for b in banks.values())
    margin = float(settings["core_margin"])
    strip_min = float(settings["strip_min_width"])
    west_strip = (die[0] + margin, bottom, first, top)
    east_strip = (last, bottom, die[2] - margin, top)
    check.figure("west_strip_um", f"{first - west_strip[0]:.2f}", first - west_strip[0] >= strip_min - 0.001, f"{strip_min:g} um or more")
    check.figure("east_strip_um", f"{east_strip[2] - last:.2f}", east_strip[2] - last >= strip_min - 0.001, f"{strip_min:g} um or more")
    areas = {"west strip": [west_strip], "east strip": [east_strip],
             "spine": [(first, max(banks[pair[1]]["box"][3] for pair in columns), last,
                        min(banks[pair[0]]["box"][1] for pair in columns))],
             "channels": []}
    for row in (0, 1):
        line = sorted((banks[pair[row]]["box"] for pair in columns), key=lambda b: b[0])
        for left, right in zip(line, line[1:]):
            areas["channels"].append((left[2], left[1], right[0], left[3]))
    cell_area = {name: 0.0 for name in areas}
    for cell in components.values():
        if cell["block"]:
            continue
        x, y = cell["box"][0], cell["box"][1]
        for name, boxes in areas.items():
            if any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in boxes):
                cell_area[name] += (cell["box"][2] - cell["box"][0]) * (cell["box"][3] - cell["box"][1])
                break
    for name, boxes in areas.items():
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        check.figure(f"utilization {name}", f"{100 * cell_area[name] / area:.1f} %", True,
                     f"cells and taps over {area:.0f} um2")
    logic = [c for c in components.values() if not c["block"] and c["master"] != settings["tap_cell"]]
    check.figure("cells", len(logic), True, "placed cells, taps and banks aside")

    # parts of the floorplan where it puts them: registers by name
    def inside(cell, box):
        x1, y1, x2, y2 = cell["box"]
        return box[0] <= (x1 + x2) / 2 <= box[2] and box[1] <= (y1 + y2) / 2 <= box[3]

    flops = {n: c for n, c in components.items() if cells[c["master"]]["class"] != "BLOCK"
             and (c["master"].startswith("SDFH") or c["master"].startswith("DFF") or c["master"].startswith("ICG"))}
    # the spine's ends, as far as a gap reaches, count as part of the strips they open into
    spine_box = areas["spine"][0]
    west_mouth = (spine_box[0], spine_box[1], spine_box[0] + gap_limit, spine_box[3])
    east_mouth = (spine_box[2] - gap_limit, spine_box[1], spine_box[2], spine_box[3])
    for part, strip, boxes in (("arbiter", "west", (west_strip, west_mouth)), ("south", "west", (west_strip, west_mouth)),
                               ("dma", "west", (west_strip, west_mouth)), ("east", "east", (east_strip, east_mouth))):
        prefixes = tcl_list(raw_setting(options.settings, f"{part}_cells"))
        members = [c for n, c in flops.items() if has_prefix(n, prefixes)]
        outside = [c for c in members if not any(inside(c, box) for box in boxes)]
        check.figure(f"{part}_registers_out_of_strip", f"{len(outside)}/{len(members)}", members and not outside,
                     f"all in the {strip} strip or the spine's end")
    reach = float(settings["return_reach"])
    template = raw_setting(options.settings, "return_cells")
    for pair in columns:
        for name in pair:
            index = int(re.search(r"(\d+)$", name).group(1))
            prefix = template.replace("%d", str(index))
            members = [c for n, c in flops.items() if unescaped(n).startswith(prefix)]
            x1, y1, x2, y2 = banks[name]["box"]
            far = [c for c in members if not (x1 - gap_limit <= c["box"][0] <= x2 + gap_limit
                                              and abs(c["box"][1] - spine_y) <= reach)]
            check.figure(f"return_registers {name}", f"{len(far)}/{len(members)} far", members and not far,
                         f"beside the bank, within {reach:g} um of the spine")

    # pins: sides, layers, and the south ones near the west strip
    side_layers = settings["pin_layers_side"].split()
    south_layers = settings["pin_layers_south"].split()
    south_end = first + float(settings["south_pin_reach"])
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    misplaced = []
    too_high = []
    signal_pins = 0
    for words in sections["PINS"]:
        if words[0] != "-":
            continue
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
        limit = top_supply if use in SUPPLY_USES else top_layer
        if any(layer_number(layer) is None or layer_number(layer) > layer_number(limit) for layer in layers):
            too_high.append(name)
        if use in SUPPLY_USES:
            continue
        signal_pins += 1
        if "PLACED" not in words and "FIXED" not in words:
            misplaced.append(name)
            continue
        at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
        x, y = float(words[at + 2]) / units, float(words[at + 3]) / units
        if name.startswith("slot") or name.startswith("issue_"):
            good = x <= die[0] + 0.5 and all(layer in side_layers for layer in layers)
        elif name.startswith("ret"):
            good = x >= die[2] - 0.5 and all(layer in side_layers for layer in layers)
        else:
            good = y <= die[1] + 0.5 and x <= south_end and all(layer in south_layers for layer in layers)
        if not good:
            misplaced.append(name)
    check.figure("signal_pins", signal_pins, signal_pins > 0, "top ports")
    check.figure("pins_off_side", len(misplaced), not misplaced,
                 f"slot, issue west and ret east ({'/'.join(side_layers)}); rest south to x {south_end:.0f} ({'/'.join(south_layers)})")
    for name in misplaced[:10]:
        print(f"    off side: {name}")
    check.figure("pins_above_top_layer", len(too_high), not too_high, f"signals to {top_layer}, supply to {top_supply}")

    flow_top = settings["signal_layers"].split("-")[-1]
    check.figure("flow_top_signal_layer", flow_top, layer_number(flow_top) <= layer_number(top_layer), f"{top_layer} or lower")
    wire_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", text[text.index("\nNETS"):]))
    supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", text[text.index("\nSPECIALNETS"):text.index("\nNETS")]))
    check.figure("signal_wire_layers", ",".join(sorted(wire_layers)) or "none",
                 all(layer_number(l) <= layer_number(top_layer) for l in wire_layers), f"{top_layer} or lower")
    check.figure("supply_wire_layers", ",".join(sorted(supply_layers)) or "none",
                 all(layer_number(l) <= layer_number(top_supply) for l in supply_layers), f"{top_supply} or lower")

    # bumps: each source point on an m9 strap of its net
    if options.bumps:
        bumps = tomllib.load(open(options.bumps, "rb"))["power"]["sources"]
        straps = {}
        for match in re.finditer(r"- (\w+) .*?;", text[text.index("\nSPECIALNETS"):text.index("\nNETS")], re.S):
            straps[match.group(1)] = [tuple(float(v) / units for v in m) + (float(w) / units,) for w, m in
                                      ((w, (a, b, c, d)) for w, a, b, c, d in
                                       re.findall(r"M9 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", match.group(0)))]
        for net, points in sorted(bumps.items()):
            off = [p for p in points if p[0] != "M9" or not any(
                abs(p[1] - s[0]) <= s[4] / 2 and min(s[1], s[3]) <= p[2] <= max(s[1], s[3]) for s in straps.get(net, []))]
            check.figure(f"bump_points {net}", f"{len(points)}", points and not off, "each on an M9 strap of its net")

    # scan: the banks' chains from the ports to each bank, the top's own traced flop by flop
    net_pins, pin_net = read_nets(sections["NETS"])
    bank_chains = int(settings["scan_first_chain"]) // len(planned)
    unwired = 0
    for name in planned:
        index = int(re.search(r"(\d+)$", name).group(1))
        for chain in range(bank_chains):
            port = index * bank_chains + chain
            into = buffered_sinks(pin_net.get(("PIN", f"scan_in[{port}]")), net_pins, pin_net, components)
            out_of = buffered_sinks(pin_net.get((name, f"scan_out[{chain}]")), net_pins, pin_net, components)
            unwired += ((name, f"scan_in[{chain}]") not in into) + (("PIN", f"scan_out[{port}]") not in out_of)
    check.figure("bank_scan_ports", unwired, unwired == 0, f"scan_in and scan_out[{bank_chains * len(planned) - 1}:0] on the banks")

    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    first_chain = int(settings["scan_first_chain"])
    chain_count = int(settings["scan_chains"])
    limit = int(settings["scan_chain_limit"])
    sync_patterns = settings.get("sync_first_stages", "").split()
    lengths = {}
    on_chains = set()
    for chain in range(first_chain, first_chain + chain_count):
        length, ended, last, members = trace_chain(chain, net_pins, pin_net, components, scan_flops)
        on_chains.update(members)
        roots = {clock_root(flop, net_pins, pin_net, components) for flop in members}
        ends_on_sync = last is not None and any(fnmatch.fnmatchcase(unescaped(last), p) for p in sync_patterns)
        root = next(iter(roots)) if len(roots) == 1 else None
        lengths.setdefault(root, []).append(length)
        check.figure(f"scan_chain_{chain}", f"{length} {root or ','.join(sorted(map(str, roots)))}",
                     ended and 0 < length <= limit and not ends_on_sync and root is not None,
                     f"scan_in to scan_out[{chain}], {limit} at most, one clock, no synchronizer at the end")
    chains = sum(1 for group in lengths.values() for n in group if n)
    check.figure("scan_chains", chains, chains == chain_count, f"{chain_count}")
    for root, group in sorted(lengths.items(), key=lambda item: str(item[0])):
        spread = max(group) - min(group)
        check.figure(f"scan_chain_spread {root}", spread, spread <= 1, "chains of one clock differ by one at most")
    left_out = len(scan_flops - on_chains)
    check.figure("scan_flops_off_chains", left_out, left_out == 0, f"all {len(scan_flops)} scan flops stitched")

    if check.misses:
        print(f"check_floorplan: {len(check.misses)} misses: {', '.join(check.misses)}")
        return 1
    print("check_floorplan: all figures within their limits")
    return 0


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan check of a placed partition or of the top")
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limits", required=True, help="the specification's limits, for the routing layers")
    parser.add_argument("--top", action="store_true", help="the top level with its banks, not a partition")
    parser.add_argument("--bumps", help="supply bumps of the top, as written by its grid step")
    options = parser.parse_args()

    settings = read_settings(options.settings)
    cells = read_lef(options.lef)
    limits = tomllib.load(open(options.limits, "rb"))
    text = open(options.def_file).read()
    check = Check()
    if options.top:
        return check_top(options, settings, cells, limits, text, check)

    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    sections = {name: statements(text, name) for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS")}
    for name, parts in sections.items():
        if parts is None:
            print(f"check_floorplan: {options.def_file} has no {name} section")
            return 1

    components = placed_components(sections["COMPONENTS"], cells, units, check)
    if components is None:
        return 1

    # utilization: cells, taps and macros over the core
    used = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in components.values())
    target = float(settings["core_utilization"])
    utilization = used / core_area
    check.figure("utilization_pct", f"{100 * utilization:.1f}",
                 abs(utilization - target) <= UTILIZATION_BAND,
                 f"{100 * (target - UTILIZATION_BAND):.0f} to {100 * (target + UTILIZATION_BAND):.0f}")
    check.figure("core_um", f"{core[2] - core[0]:.2f}x{core[3] - core[1]:.2f}", True, "from the floorplan")

    # macros: orientation, pins facing a free channel, keep-outs
    macros = {n: c for n, c in components.items() if c["block"]}
    intended = {settings["macro_data"]: settings["data_orient"].split(), settings["macro_check"]: [settings["check_orient"]]}
    west = min(c["box"][0] for c in macros.values()) if macros else 0
    channel = {settings["macro_data"]: float(settings["pair_channel"]), settings["macro_check"]: float(settings["check_channel"])}
    halo = float(settings["macro_halo"])
    blockages = [tuple(float(v) / units for v in match) for match in
                 re.findall(r"- PLACEMENT[^;]*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)]
    check.figure("macros", len(macros), len(macros) == 5, "four data and one check macro")
    for name, macro in sorted(macros.items()):
        master = macro["master"]
        wanted = intended[master][0] if len(intended[master]) == 1 or macro["box"][0] == west else intended[master][1]
        orient = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}.get(macro["orient"], macro["orient"])
        check.figure(f"orient {name}", orient, orient == wanted, f"{wanted}, as the floorplan places it")

        pins = [transform(box, cells[master]["size"], macro["orient"]) for layer, box in cells[master]["pins"]]
        x1, y1, x2, y2 = macro["box"]
        width, height = x2 - x1, y2 - y1
        centre_x = sum((p[0] + p[2]) / 2 for p in pins) / len(pins)
        side = "west" if centre_x < width / 2 else "east"
        if side == "west":
            front = (max([core[0]] + [m["box"][2] for m in macros.values() if m["box"][2] <= x1 and overlaps((0, y1, x1, y2), m["box"])]), y1, x1, y2)
        else:
            front = (x2, y1, min([core[2]] + [m["box"][0] for m in macros.values() if m["box"][0] >= x2 and overlaps((x2, y1, die[2], y2), m["box"])]), y2)
        gap = front[2] - front[0]
        check.figure(f"pin channel {name}", f"{side} {gap:.2f}", gap >= channel[master] - 0.01,
                     f"pins face a channel of {channel[master]:g} um or more")
        covered = any(b[0] <= front[0] + halo and b[2] >= front[2] - halo and b[1] <= y1 and b[3] >= y2 for b in blockages)
        check.figure(f"keep-out {name}", "yes" if covered else "no", covered, "channel under a placement blockage")

    # legal macros: inside the core, apart from each other, on the placement grid
    outside = [n for n, m in macros.items() if m["box"][0] < core[0] - 0.001 or m["box"][1] < core[1] - 0.001
               or m["box"][2] > core[2] + 0.001 or m["box"][3] > core[3] + 0.001]
    check.figure("macros_outside_core", len(outside), not outside, "every macro inside the core")
    names = sorted(macros)
    crossing = [f"{a}/{b}" for i, a in enumerate(names) for b in names[i + 1:] if overlaps(macros[a]["box"], macros[b]["box"])]
    check.figure("macro_overlaps", len(crossing), not crossing, "no two macros overlap")
    site_width = float(settings["site_width"])
    off_grid = [n for n, m in macros.items() if abs(((m["box"][0] - core[0]) / site_width) - round((m["box"][0] - core[0]) / site_width)) > 0.01]
    check.figure("macros_off_sites", len(off_grid), not off_grid, "every macro on a site boundary")

    # no cell within the halo of a macro
    near = 0
    for name, cell in components.items():
        if cell["block"]:
            continue
        for macro in macros.values():
            x1, y1, x2, y2 = macro["box"]
            if overlaps(cell["box"], (x1 - halo + 0.001, y1 - halo + 0.001, x2 + halo - 0.001, y2 + halo - 0.001)):
                near += 1
                break
    check.figure("cells_in_macro_halo", near, near == 0, f"none within {halo:g} um of a macro")

    # pins: south edge on the vertical layers, or the logic's part of a side edge
    south_layers = settings["pin_layers_south"].split()
    side_layer = settings["pin_layer_side"]
    reach = float(settings["pin_side_reach"])
    reach_east = float(settings["pin_side_reach_east"])
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    misplaced = []
    too_high = []
    signal_pins = 0
    for words in sections["PINS"]:
        if words[0] != "-":
            continue
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
        limit = top_supply if use in SUPPLY_USES else top_layer
        if any(layer_number(layer) is None or layer_number(layer) > layer_number(limit) for layer in layers):
            too_high.append(name)
        if use in SUPPLY_USES:
            continue
        signal_pins += 1
        if "PLACED" not in words and "FIXED" not in words:
            misplaced.append(name)
            continue
        at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
        x, y = float(words[at + 2]) / units, float(words[at + 3]) / units
        on_south = y <= die[1] + 0.5 and all(layer in south_layers for layer in layers)
        on_west = x <= die[0] + 0.5 and y <= die[1] + reach
        on_east = x >= die[2] - 0.5 and y <= die[1] + reach_east
        on_side = (on_west or on_east) and all(layer == side_layer for layer in layers)
        if not (on_south or on_side):
            misplaced.append(name)
    check.figure("signal_pins", signal_pins, signal_pins > 0, "bank ports")
    check.figure("pins_off_side", len(misplaced), not misplaced,
                 f"south ({'/'.join(south_layers)}) or sides ({side_layer}, west {reach:g} um, east {reach_east:g} um)")
    for name in misplaced[:10]:
        print(f"    off side: {name}")
    check.figure("pins_above_top_layer", len(too_high), not too_high, f"signals to {top_layer}, supply to {top_supply}")

    # routing layers of the flow and of any wires in the DEF
    flow_top = settings["signal_layers"].split("-")[-1]
    check.figure("flow_top_signal_layer", flow_top, layer_number(flow_top) <= layer_number(top_layer), f"{top_layer} or lower")
    wire_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", text[text.index("\nNETS"):]))
    supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", text[text.index("\nSPECIALNETS"):text.index("\nNETS")]))
    check.figure("signal_wire_layers", ",".join(sorted(wire_layers)) or "none",
                 all(layer_number(l) <= layer_number(top_layer) for l in wire_layers), f"{top_layer} or lower")
    check.figure("supply_wire_layers", ",".join(sorted(supply_layers)) or "none",
                 all(layer_number(l) <= layer_number(top_supply) for l in supply_layers), f"{top_supply} or lower")

    # scan chains, traced through the nets: scan_in[k], QN to SI, last QN (through buffers) to scan_out[k]
    net_pins, pin_net = read_nets(sections["NETS"])
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    chain_count = int(settings["scan_chains"])
    limit = int(settings["scan_chain_limit"])
    sync_patterns = settings.get("sync_first_stages", "").split()
    lengths = []
    on_chains = set()
    for chain in range(chain_count):
        length, ended, last, members = trace_chain(chain, net_pins, pin_net, components, scan_flops)
        on_chains.update(members)
        lengths.append(length)
        ends_on_sync = last is not None and any(fnmatch.fnmatchcase(last.replace("\\", ""), p) for p in sync_patterns)
        check.figure(f"scan_chain_{chain}", length, ended and 0 < length <= limit and not ends_on_sync,
                     f"scan_in[{chain}] to scan_out[{chain}], {limit} flops at most, no synchronizer at the end")
    check.figure("scan_chains", len([n for n in lengths if n]), len([n for n in lengths if n]) == chain_count, f"{chain_count}")
    spread = max(lengths) - min(lengths) if lengths else 0
    check.figure("scan_chain_spread", spread, spread <= 1, "balanced: lengths differ by one at most")
    left_out = len(scan_flops - on_chains)
    check.figure("scan_flops_off_chains", left_out, left_out == 0, f"all {len(scan_flops)} scan flops stitched")

    if check.misses:
        print(f"check_floorplan: {len(check.misses)} misses: {', '.join(check.misses)}")
        return 1
    print("check_floorplan: all figures within their limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
