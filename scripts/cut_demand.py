#!/usr/bin/env python3
"""Nets that cross each vertical cut of a placed top, against the horizontal tracks there.

A net crosses a cut when its pins lie on both sides; a bank pin counts at its own place on
the bank's edge. The tracks are those of the horizontal layers, over the die's height, with
the layers that a macro's abstract blocks left out where the cut passes over it.
"""
import argparse
import re


def read_macro_pins(lef_path):
    text = open(lef_path).read()
    macro = re.search(r"MACRO (\S+)", text).group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    pins = {}
    for match in re.finditer(r"\n  PIN (\S+)(.*?)\n  END \1", text, re.S):
        rect = re.search(r"RECT\s+([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+)", match.group(2))
        if rect:
            x1, y1, x2, y2 = map(float, rect.groups())
            pins[match.group(1)] = ((x1 + x2) / 2, (y1 + y2) / 2)
    blocked = set(re.findall(r"LAYER (M\d+)", text[text.index("  OBS"):]))
    return macro, float(size.group(1)), float(size.group(2)), pins, blocked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--layers", default="M2:0.039,M4:0.048,M6:0.064",
                        help="horizontal signal layers and their track pitch in um")
    parser.add_argument("--step", type=float, default=20.0)
    args = parser.parse_args()

    macro, width, height, pins, blocked = read_macro_pins(args.macro_lef)
    if not pins:
        raise SystemExit(f"cut_demand: no pin shapes read from {args.macro_lef}")
    layers = [(name, float(pitch)) for name, pitch in (item.split(":") for item in args.layers.split(","))]

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    die_width, die_height = int(die.group(3)) / units, int(die.group(4)) / units
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             text, re.M):
        places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units,
                                  match.group(2), match.group(5))
    macros = [(x, y) for x, y, master, _ in places.values() if master == macro]

    cuts = [args.step * index for index in range(1, int(die_width / args.step) + 1)]
    crossing = dict.fromkeys(cuts, 0)
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);", nets, re.M | re.S):
        xs = []
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            if instance not in places:
                continue
            x, y, master, orient = places[instance]
            pin = pin.replace("\\", "")
            if master == macro and pin in pins:
                offset = pins[pin][0]
                x += width - offset if orient in ("FN", "S", "MY") else offset
            xs.append(x)
        if len(xs) > 1:
            low, high = min(xs), max(xs)
            for cut in cuts:
                if low < cut < high:
                    crossing[cut] += 1

    print(f"{'cut x (um)':>10} {'nets':>6} {'tracks':>7} {'use':>6}")
    for cut in cuts:
        covered = sum(height for x, y in macros if x < cut < x + width)
        tracks = 0
        for name, pitch in layers:
            span = die_height - covered if name in blocked else die_height
            tracks += int(span / pitch)
        print(f"{cut:10.0f} {crossing[cut]:6d} {tracks:7d} {crossing[cut] / tracks:6.0%}")


if __name__ == "__main__":
    main()
