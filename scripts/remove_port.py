#!/usr/bin/env python3
"""Turn ports of a flat gate-level netlist into plain wires."""

import argparse
import re


def remove_ports(text, top, ports):
    start = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\(", text)
    if start is None:
        raise SystemExit(f"remove_port: no module {top}")
    header_end = text.index(");", start.end())
    body_end = text.index("endmodule", header_end)
    header = text[start.end():header_end]
    body = text[header_end:body_end]

    names = [name.strip() for name in header.split(",")]
    kept = [name for name in names if name not in ports]
    missing = set(ports) - set(names)
    if missing:
        raise SystemExit(f"remove_port: {top} has no port {', '.join(sorted(missing))}")
    header = ",\n    ".join(kept)

    # the declaration stays, as a wire, so that the cells that drove the
    # port still have a net to drive
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            raise SystemExit(f"remove_port: {port} of {top} is not declared as one output")

    return text[:start.end()] + header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as result:
        result.write(remove_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
