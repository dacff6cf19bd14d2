#!/usr/bin/env python3
"""List the outline, pins and clock insertion of the hand-off views."""

import argparse
import collections
import re
import sys


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    if not macro or not size:
        raise SystemExit(f"handoff_views: {path} has no MACRO or SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE (\w+) ;", body)
        direction = re.search(r"DIRECTION (\w+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        if not shapes:
            raise SystemExit(f"handoff_views: pin {name} of {path} has no shape")
        pins.append({"name": name, "use": use.group(1) if use else "SIGNAL",
                     "direction": direction.group(1) if direction else "", "shapes": shapes})
    if not pins:
        raise SystemExit(f"handoff_views: {path} has no pins")
    return macro.group(1), width, height, pins


def edge_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] < 0.01 else "inside"


def report_abstract(path):
    macro, width, height, pins = read_abstract(path)
    lines = [f"{macro} outline {width:.3f} x {height:.3f} um"]
    signals = collections.Counter()
    supplies = collections.defaultdict(collections.Counter)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            for shape in pin["shapes"]:
                supplies[pin["name"]][shape[0]] += 1
            continue
        edges = {(edge_of(shape, width, height), shape[0]) for shape in pin["shapes"]}
        for edge, layer in edges:
            signals[(edge, layer)] += 1
    for (edge, layer), count in sorted(signals.items()):
        lines.append(f"{macro} signal pins {edge} {layer} {count}")
    for name, layers in sorted(supplies.items()):
        shapes = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
        lines.append(f"{macro} supply pin {name} {shapes}")
    return lines


def report_timing_view(path):
    text = open(path).read()
    cell = re.search(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    area = re.search(r"^\s*area\s*:\s*([0-9.]+)\s*;", text, re.M)
    if not cell or not area:
        raise SystemExit(f"handoff_views: {path} has no cell or area")
    lines = [f"{cell.group(1)} {path} area {float(area.group(1)):.1f} um2"]
    found = 0
    for pin in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)^\s{4}\}', text, re.M | re.S):
        name, body = pin.groups()
        delays = {}
        for arc in re.finditer(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\([^)]*\)\s*\{\s*values\(\s*\"([-0-9.eE]+)", body):
            delays[arc.group(1)] = float(arc.group(2))
        if delays:
            if set(delays) != {"min", "max"}:
                raise SystemExit(f"handoff_views: {path} pin {name} lacks a min or max clock tree path")
            lines.append(f"{cell.group(1)} {path} clock {name} insertion {delays['min']:.1f} to {delays['max']:.1f} ps")
            found += 1
    if not found:
        raise SystemExit(f"handoff_views: {path} gives no clock insertion")
    return lines


def report_placements(path, masters):
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not design or not units:
        raise SystemExit(f"handoff_views: {path} has no DESIGN or UNITS")
    scale = float(units.group(1))
    lines = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M):
        name, master, x, y, orient = match.groups()
        if master in masters:
            lines.append(f"{design.group(1)} places {name} {master} at {int(x) / scale:.3f} {int(y) / scale:.3f} {orient}")
    if not lines:
        raise SystemExit(f"handoff_views: {path} places none of {' '.join(masters)}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--lib", nargs="+", default=[])
    parser.add_argument("--def", dest="layout", help="a DEF whose blocks are listed")
    parser.add_argument("--blocks", nargs="+", default=[])
    arguments = parser.parse_args()
    for path in arguments.lef:
        print("\n".join(report_abstract(path)))
    for path in arguments.lib:
        print("\n".join(report_timing_view(path)))
    if arguments.layout:
        print("\n".join(report_placements(arguments.layout, arguments.blocks)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
