#!/usr/bin/env python3
"""Compare the slacks of one level under the project's and the hand-off constraints."""

import argparse
import math
import sys


def read_slacks(path):
    worst = {}
    ports = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if len(words) >= 3 and words[0] == "worst" and words[1] in ("setup", "hold"):
                worst[words[1]] = (float(words[2]), " ".join(words[3:]))
            elif len(words) == 4 and words[0] == "port":
                ports[words[1]] = (slack(words[2]), slack(words[3]))
            else:
                raise SystemExit(f"compare_slacks: {path}:{number}: unparsed line: {line.rstrip()}")
    if set(worst) != {"setup", "hold"} or not ports:
        raise SystemExit(f"compare_slacks: {path} holds no worst slacks or no ports")
    return worst, ports


def slack(word):
    if word.upper() in ("INF", "+INF"):
        return math.inf
    if word.upper() == "-INF":
        return -math.inf
    return float(word)


def difference(first, second):
    if first == second:
        return 0.0
    return abs(first - second)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("project")
    parser.add_argument("handoff")
    parser.add_argument("--label", required=True)
    parser.add_argument("--tolerance", type=float, default=3.0)
    arguments = parser.parse_args()

    project_worst, project_ports = read_slacks(arguments.project)
    handoff_worst, handoff_ports = read_slacks(arguments.handoff)
    if set(project_ports) != set(handoff_ports):
        raise SystemExit(f"compare_slacks: {arguments.label}: the two sessions list different ports")

    misses = 0
    for check in ("setup", "hold"):
        project, path = project_worst[check]
        handoff = handoff_worst[check][0]
        gap = difference(project, handoff)
        verdict = "pass" if gap <= arguments.tolerance else "MISS"
        misses += verdict == "MISS"
        print(f"{verdict} {arguments.label} worst {check} {project:+.3f} ps under the project's constraints, "
              f"{handoff:+.3f} ps under the hand-off's, {gap:.3f} ps apart ({path})")

    worst_gap = 0.0
    worst_port = None
    for name in sorted(project_ports):
        for index, check in enumerate(("setup", "hold")):
            project = project_ports[name][index]
            handoff = handoff_ports[name][index]
            gap = difference(project, handoff)
            if gap > arguments.tolerance:
                print(f"MISS {arguments.label} port {name} {check} {project:+.3f} against {handoff:+.3f} ps")
                misses += 1
            if worst_port is None or gap > worst_gap:
                worst_gap = gap
                worst_port = f"{name} {check}"
    print(f"{'pass' if misses == 0 else 'MISS'} {arguments.label} ports, {len(project_ports)} compared, "
          f"largest gap {worst_gap:.3f} ps at {worst_port}, bound {arguments.tolerance:.0f}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
