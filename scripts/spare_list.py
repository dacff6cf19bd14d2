#!/usr/bin/env python3
"""List the spare cells of a routed level from its DEF.

Every component named spare_* is written with its group, master, place
(lower left corner, in microns), orientation and placement status, and the
tie net of each input, so that a metal-only change knows what each group
holds and where. A DEF without spare cells, or a spare cell that is not
fixed, stops the script.
"""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(spare_\S+)\s+(\S+)\s+\+\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
NET = re.compile(r"^\s*-\s+(spare_g\d+_(?:lo|hi))\b")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    units = None
    cells = []
    ties = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                section = line.split()[0].lower()
            elif line.startswith("END "):
                section = None
                net = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    cells.append(match.groups())
                elif re.match(r"^\s*-\s+spare_", line):
                    sys.exit(f"spare_list: cannot read the component line: {line.strip()}")
            elif section == "nets":
                match = NET.match(line)
                if match:
                    net = match.group(1)
                elif re.match(r"^\s*-\s", line):
                    net = None
                if net:
                    for inst, pin in PIN.findall(line):
                        ties[(inst, pin)] = net
                if line.rstrip().endswith(";"):
                    net = None
    if units is None:
        sys.exit(f"spare_list: {path} gives no distance units")
    return units, cells, ties


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()
    units, cells, ties = read_def(args.def_file)
    if not cells:
        sys.exit(f"spare_list: no spare cells in {args.def_file}")
    loose = [name for name, master, status, x, y, orient in cells if status != "FIXED"]
    if loose:
        sys.exit(f"spare_list: {len(loose)} spare cells are not fixed, first {loose[0]}")
    groups = sorted({re.match(r"spare_(g\d+)_", name).group(1) for name, *_ in cells})
    print(f"# spare cells of {args.level}, from {args.def_file}")
    print("# written by scripts/spare_list.py; place is the lower left corner in microns")
    print(f"# {len(cells)} cells in {len(groups)} groups; inputs tied to the group's spare_gNN_lo or spare_gNN_hi, outputs open")
    print("cell\tgroup\tmaster\tx_um\ty_um\torient\tinputs")
    for name, master, status, x, y, orient in sorted(cells):
        group = re.match(r"spare_(g\d+)_", name).group(1)
        pins = sorted(f"{pin}={net}" for (inst, pin), net in ties.items() if inst == name)
        if master.startswith("TIE"):
            pins = [f"{entry} (driver)" for entry in pins]
        elif not pins:
            sys.exit(f"spare_list: {name} has no tied input")
        inputs = pins
        print(f"{name}\t{group}\t{master}\t{int(x) / units:.3f}\t{int(y) / units:.3f}\t{orient}\t{' '.join(sorted(inputs))}")


if __name__ == "__main__":
    main()
