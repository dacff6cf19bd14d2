#!/usr/bin/env python3
"""Copy a gate-level netlist with one gate swapped for its complement."""

import argparse
import re

# the kit has XOR2 and XNOR2 at the same drives and with the same pins,
# which the other inverting pairs do not
COMPLEMENTS = {
    "XOR2": "XNOR2",
    "XNOR2": "XOR2",
}

CELL = re.compile(r"^(\s*)(" + "|".join(COMPLEMENTS) + r")(x\w*_ASAP7_75t_\w+)(\s+)(\S+)", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", help="the gate to swap (default: the first that can be)")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    for match in CELL.finditer(text):
        indent, function, suffix, space, name = match.groups()
        if args.instance and name.lstrip("\\") != args.instance:
            continue
        swapped = f"{indent}{COMPLEMENTS[function]}{suffix}{space}{name}"
        text = text[:match.start()] + swapped + text[match.end():]
        print(f"break_gate: {name} {function}{suffix} -> {COMPLEMENTS[function]}{suffix}")
        break
    else:
        raise SystemExit("break_gate: no gate to swap")

    with open(args.output, "w") as result:
        result.write(text)


if __name__ == "__main__":
    main()
