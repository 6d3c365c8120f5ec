#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LIMIT_PCT = 25.0


def count(path):
    flavours = {"L": 0, "SL": 0, "R": 0}
    others = {}
    in_module = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_module = True
                continue
            if line.startswith("endmodule"):
                in_module = False
                continue
            match = INSTANCE.match(line) if in_module else None
            if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            master = match.group(1)
            if PHYSICAL.match(master):
                continue
            flavour = THRESHOLD.search(master)
            if flavour:
                flavours[flavour.group(1)] += 1
            else:
                others[master] = others.get(master, 0) + 1
    return flavours, others


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the logic cells of final netlists")
    parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST")
    args = parser.parse_args()

    status = 0
    for item in args.netlists:
        level, _, path = item.partition("=")
        if not path:
            print(f"{item}: expected LEVEL=NETLIST")
            status = 1
            continue
        try:
            flavours, others = count(path)
        except OSError as error:
            print(f"{level}: {path}: {error.strerror}")
            status = 1
            continue
        cells = sum(flavours.values())
        if cells == 0:
            print(f"{level}: {path}: no standard cell found")
            status = 1
            continue
        share = 100.0 * flavours["SL"] / cells
        verdict = "pass" if share <= LIMIT_PCT else "FAIL"
        if verdict == "FAIL":
            status = 1
        macros = ", ".join(f"{count} {master}" for master, count in sorted(others.items()))
        print(f"{level}: {cells} cells, slvt {flavours['SL']} ({share:.1f}%), lvt {flavours['L']}, "
              f"rvt {flavours['R']}; limit {LIMIT_PCT:.0f}%: {verdict}; not counted: {macros or 'none'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
