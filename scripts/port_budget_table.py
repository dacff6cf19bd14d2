#!/usr/bin/env python3
"""Set the pin times of the ways in flat timing against the way's port budgets."""

import argparse
import re
import sys

# rows of the table: name, direction, ports
ROWS = [
    ("near key", "input", ["near_key_valid", "near_key_write", "near_key_data[*]"]),
    ("far key", "output", ["far_key_valid", "far_key_write", "far_key_data[*]"]),
    ("near result", "output", ["near_res_hit", "near_res_err", "near_res_data[*]", "near_res_pass_*"]),
    ("far result", "input", ["far_res_hit", "far_res_err", "far_res_data[*]"]),
    ("reset in", "input", ["near_key_rst_n"]),
    ("reset out", "output", ["far_key_rst_n"]),
    ("scan in", "input", ["scan_in[*]", "scan_en"]),
    ("scan out", "output", ["scan_out[*]"]),
    ("way_id", "input", ["way_id[*]"]),
]

# The clock pins of neighbouring ways must arrive within this bound of each
# other, the bound that the way's early input budgets and its outputs' hold
# budgets allow for (specification, Clock tree).
CLOCK_BOUND = 30.0
# data movement that an early input budget leaves between the flat arrival
# and the budget
MOVEMENT = 10.0
NEIGHBOURS = [("u_way0", "u_way1"), ("u_way2", "u_way3")]


def matcher(patterns):
    expression = "|".join(re.escape(pattern).replace(r"\*", ".*") for pattern in patterns)
    return re.compile(f"^(?:{expression})$")


def object_names(text):
    found = re.fullmatch(r"\[get_ports \{([^}]*)\}\]", text.strip())
    if not found:
        raise SystemExit(f"port_budget_table: unparsed object list {text}")
    return found.group(1).split()


def read_budgets(path):
    budget = {"delays": [], "constant": [], "bounded": []}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("create_clock"):
            budget["period"] = float(re.search(r"-period (\S+)", line).group(1))
        elif line.startswith("set_clock_uncertainty"):
            side, value = re.match(r"set_clock_uncertainty -(setup|hold) (\S+)", line).groups()
            budget[side] = float(value)
        elif line.startswith(("set_input_delay", "set_output_delay")):
            found = re.match(r"set_(input|output)_delay -clock clk -(min|max) (\S+) (\[get_ports .*\])$", line)
            if not found:
                raise SystemExit(f"port_budget_table: {path}:{number}: unparsed delay: {line}")
            direction, side, value, objects = found.groups()
            budget["delays"].append((direction, side, float(value), object_names(objects)))
        elif line.startswith("set_case_analysis"):
            budget["constant"].extend(object_names(line.split(" ", 2)[2]))
        elif line.startswith("set_max_delay"):
            found = re.match(r"set_max_delay -ignore_clock_latency -from (\[get_ports .*\]) (\S+)$", line)
            if not found:
                raise SystemExit(f"port_budget_table: {path}:{number}: unparsed bound: {line}")
            budget["bounded"].append((object_names(found.group(1)), float(found.group(2))))
    for key in ("period", "setup", "hold"):
        if key not in budget:
            raise SystemExit(f"port_budget_table: {path} gives no clk {key}")
    return budget


def read_wires(path):
    """The wire inside the way from each output's driver to its pin, at FF."""
    wires = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "wire" and len(words) == 4:
            wires[words[1]] = None if words[2] == "-" else float(words[2])
        else:
            raise SystemExit(f"port_budget_table: {path}:{number}: unparsed line: {line.rstrip()}")
    if not wires:
        raise SystemExit(f"port_budget_table: {path} gives no output wire")
    return wires


def read_measured(path):
    measured = {"clock_pins": {}, "pins": []}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[:1] and words[0].startswith("#"):
            continue
        if words[:2] == ["clock", "period"]:
            measured["period"] = float(words[2])
        elif words[:1] == ["mean"] and len(words) == 11:
            measured["clock_pins"][words[1]] = (float(words[9]) + float(words[10])) / 2
        elif words[:1] == ["pin"] and len(words) == 7:
            times = [None if word == "-" else float(word) for word in words[4:7]]
            measured["pins"].append((words[1], words[2], words[3], times[0], times[1], times[2]))
        else:
            raise SystemExit(f"port_budget_table: {path}:{number}: unparsed line: {line.rstrip()}")
    if "period" not in measured or len(measured["clock_pins"]) != 4 or not measured["pins"]:
        raise SystemExit(f"port_budget_table: {path} lacks the period, the four ways or their pins")
    return measured


def row_budget(budget, direction, ports, names):
    """Budget of a row as {max, min}, or a word for a row that is not timed."""
    pattern = matcher(ports)
    members = [name for name in names if pattern.match(name)]
    if not members:
        raise SystemExit(f"port_budget_table: no way pin matches {' '.join(ports)}")
    if all(matcher(budget["constant"]).match(name) for name in members):
        return "held by case analysis"
    for objects, bound in budget["bounded"]:
        if all(matcher(objects).match(name) for name in members):
            return f"bounded to {bound:.0f} ps, no hold"
    values = {}
    for name in members:
        for kind, side, value, objects in budget["delays"]:
            if kind == direction and matcher(objects).match(name):
                values.setdefault(side, set()).add(value)
    if set(values) != {"max", "min"} or any(len(found) != 1 for found in values.values()):
        raise SystemExit(f"port_budget_table: {' '.join(ports)} has no single {direction} budget")
    delay = {side: found.pop() for side, found in values.items()}
    if direction == "input":
        return {"max": delay["max"], "min": delay["min"]}
    return {"max": budget["period"] - delay["max"] - budget["setup"], "min": budget["hold"] - delay["min"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budget", action="append", required=True, help="MODE=SDC")
    parser.add_argument("--measured", action="append", required=True, help="MODE:CORNER=TSV")
    parser.add_argument("--wires", required=True, help="TSV of the wire inside the way from each output's driver to its pin")
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    budgets = dict(item.split("=", 1) for item in arguments.budget)
    budgets = {mode: read_budgets(path) for mode, path in budgets.items()}
    wires = read_wires(arguments.wires)
    sessions = {}
    for item in arguments.measured:
        key, path = item.split("=", 1)
        mode, corner = key.split(":")
        if mode not in budgets:
            raise SystemExit(f"port_budget_table: no budget for mode {mode}")
        sessions[(mode, corner)] = read_measured(path)
        if abs(sessions[(mode, corner)]["period"] - budgets[mode]["period"]) > 1e-3:
            raise SystemExit(f"port_budget_table: {mode} at {corner} runs clk at another period than its budget")

    misses = 0
    table = []
    for mode in budgets:
        mode_sessions = {corner: data for (name, corner), data in sessions.items() if name == mode}
        if not mode_sessions:
            raise SystemExit(f"port_budget_table: no session of mode {mode}")
        corners = "/".join(sorted(mode_sessions))
        names = sorted({pin[1] for data in mode_sessions.values() for pin in data["pins"]})
        for label, direction, ports in ROWS:
            budget = row_budget(budgets[mode], direction, ports, names)
            pattern = matcher(ports)
            late = []
            early = []
            own = []
            for corner, data in mode_sessions.items():
                for way, name, pin_direction, latest, earliest, own_delay in data["pins"]:
                    if not pattern.match(name):
                        continue
                    if pin_direction != direction:
                        raise SystemExit(f"port_budget_table: {way}/{name} is an {pin_direction}")
                    where = f"{way}/{name} {corner}"
                    if latest is not None:
                        late.append((latest, where))
                    if earliest is not None:
                        early.append((earliest, where))
                    if own_delay is not None and corner == "FF":
                        # Flat timing gives an output's arrival at its
                        # driver; the wire inside the way to the pin is added.
                        if direction == "output":
                            if name not in wires:
                                raise SystemExit(f"port_budget_table: no wire of output {name} in {arguments.wires}")
                            if wires[name] is None:
                                raise SystemExit(f"port_budget_table: output {name} is timed flat, yet has no timed wire")
                            own.append((own_delay + wires[name], where, wires[name]))
                        else:
                            own.append((own_delay, where, None))
            if isinstance(budget, str):
                if late or early:
                    raise SystemExit(f"port_budget_table: {label} is {budget}, yet flat timing times it")
                table.append([label, mode, budget, "not timed flat", "", "", "", "", "", "", ""])
                print(f"pass {label} {mode}: {budget}, no timed path flat")
                continue
            if not late or not early:
                raise SystemExit(f"port_budget_table: no timed pin of {label} in {mode}")
            if direction == "input":
                setup_value, setup_where = max(late)
                hold_value, hold_where = min(early)
                setup_slack = budget["max"] - setup_value
                hold_slack = hold_value - budget["min"]
            else:
                setup_value, setup_where = min(late)
                hold_value, hold_where = max(early)
                setup_slack = setup_value - budget["max"]
                hold_slack = budget["min"] - hold_value
            # The driving end: an output's own earliest arrival at its pin,
            # from this way's mean, must keep its hold budget. For an input,
            # the data's delay from its launching register's clock pin is
            # given, from which the early budget is derived (less the clock
            # bound and data movement).
            own_text = ""
            own_slack_text = ""
            own_where = ""
            if own:
                own_value, own_where, own_wire = min(own, key=lambda item: item[0])
                own_text = f"{own_value:.1f}"
                if own_wire is not None:
                    own_where = f"{own_where}, {own_wire:.1f} of it the wire in the way"
                if direction == "output":
                    own_slack = own_value - budget["min"]
                    own_slack_text = f"{own_slack:+.1f}"
                    hold_slack = min(hold_slack, own_slack)
                else:
                    own_slack_text = f"budget {own_value - CLOCK_BOUND - MOVEMENT:.1f}"
            verdict = "pass" if setup_slack >= 0 and hold_slack >= 0 else "MISS"
            misses += verdict == "MISS"
            print(f"{verdict} {label} {mode} at {corners}: setup {setup_value:.1f} against {budget['max']:.1f}, "
                  f"slack {setup_slack:+.1f} ({setup_where}); hold {hold_value:.1f} against {budget['min']:.1f}, "
                  f"slack {hold_slack:+.1f} ({hold_where})"
                  + (f"; own early {own_text} at FF, {own_slack_text} ({own_where})" if own else ""))
            table.append([label, mode, f"{budget['max']:.0f}", f"{setup_value:.1f}", f"{setup_slack:+.1f}",
                          f"{budget['min']:.0f}", f"{hold_value:.1f}", f"{hold_slack:+.1f}",
                          own_text, own_slack_text, f"{setup_where}; {hold_where}" + (f"; {own_where}" if own else "")])

        spread = []
        for corner, data in mode_sessions.items():
            for first, second in NEIGHBOURS:
                gap = abs(data["clock_pins"][first] - data["clock_pins"][second])
                spread.append((gap, f"{first} and {second} {corner}"))
        gap, where = max(spread)
        slack = CLOCK_BOUND - gap
        verdict = "pass" if slack >= 0 else "MISS"
        misses += verdict == "MISS"
        print(f"{verdict} clock {mode} at {corners}: neighbouring clock pins {gap:.1f} apart against {CLOCK_BOUND:.0f}, "
              f"slack {slack:+.1f} ({where})")
        table.append(["clock", mode, f"{CLOCK_BOUND:.0f} between neighbours", f"{gap:.1f}", f"{slack:+.1f}",
                      "", "", "", "", "", where])

    with open(arguments.table, "w") as file:
        file.write(".. generated by make port-budgets (scripts/port_budget_table.py)\n\n")
        file.write(".. list-table::\n   :header-rows: 1\n\n")
        header = ["Ports", "Mode", "Late budget (ps)", "Latest (ps)", "Slack (ps)",
                  "Early budget (ps)", "Earliest (ps)", "Slack (ps)", "Own early at FF (ps)",
                  "Own slack or derived budget (ps)", "Worst at (late; early; own)"]
        for row in [header] + table:
            file.write(f"   * - {row[0]}\n")
            for cell in row[1:]:
                file.write(f"     - {cell}\n" if cell else "     -\n")
    print(f"port_budget_table: {misses} budgets exceeded, table in {arguments.table}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
