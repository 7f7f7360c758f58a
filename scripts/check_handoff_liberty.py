#!/usr/bin/env python3
"""Port arcs of a Liberty model against the worst setup and hold paths of each port in a timing report."""

import argparse
import bisect
import re
import sys

ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])?\s*(.*?)\s*$")
TIME_ONLY = re.compile(r"^\s*(-?\d+\.\d+)\s+([\^v])?\s*(.*?)\s*$")
CHECK_ROWS = ("library setup time", "library hold time", "clock gating setup time", "clock gating hold time",
              "recovery time", "removal time")


# Liberty
def group_end(text, start):
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        char = text[index]
        if char == '"':
            index = text.index('"', index + 1)
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


def groups(text, kind):
    pattern = re.compile(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % kind)
    found = []
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return found
        end = group_end(text, match.start())
        found.append((match.group(1), text[match.start():end]))
        position = end


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", text)]


def read_liberty(path):
    text = open(path).read()
    unit = re.search(r'time_unit\s*:\s*"1(\w+)"', text)
    if not unit or unit.group(1) != "ps":
        sys.exit("FAIL %s: time unit is not 1ps" % path)
    templates = {}
    for name, body in groups(text, "lu_table_template"):
        axes = {}
        for axis in (1, 2):
            variable = re.search(r"variable_%d\s*:\s*(\w+)" % axis, body)
            index = re.search(r'index_%d\s*\(\s*"([^"]*)"' % axis, body)
            if variable and index:
                axes[variable.group(1)] = (axis, numbers(index.group(1)))
        templates[name] = axes
    pins = {}
    cells = groups(text, "cell")
    if len(cells) != 1:
        sys.exit("FAIL %s: %d cells, one expected" % (path, len(cells)))
    for name, body in groups(cells[0][1], "pin"):
        arcs = []
        for _, timing in groups(body, "timing"):
            arc = {
                "related": (re.search(r'related_pin\s*:\s*"([^"]+)"', timing) or [None, None])[1],
                "type": re.search(r"timing_type\s*:\s*(\w+)", timing).group(1),
                "mode": (re.search(r'mode\s*\(\s*\w+\s*,\s*"(\w+)"\s*\)', timing) or [None, None])[1],
                "early": "sdf_cond" in timing,
                "tables": {},
            }
            for match in re.finditer(r"\b(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", timing):
                values = re.search(r"values\s*\((.*)\)", match.group(3), re.S)
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values.group(1))]
                arc["tables"][match.group(1)] = (templates.get(match.group(2), {}), rows)
            arcs.append(arc)
        capacitance = re.search(r"^\s*capacitance\s*:\s*([-\d.eE]+)", body, re.M)
        pins[name] = {"arcs": arcs, "capacitance": float(capacitance.group(1)) if capacitance else 0.0}
    return pins


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    low, high = index[position], index[position + 1]
    share = (point - low) / (high - low)
    return values[position] + share * (values[position + 1] - values[position])


def lookup(table, variables):
    """Table value at the given variables, linear in each axis."""
    axes, rows = table
    first = [v for v, (axis, _) in axes.items() if axis == 1]
    second = [v for v, (axis, _) in axes.items() if axis == 2]
    if not first:
        return rows[0][0]
    index_1 = axes[first[0]][1]
    if not second:
        return interpolate(index_1, rows[0] if len(rows) == 1 else [row[0] for row in rows], variables[first[0]])
    index_2 = axes[second[0]][1]
    across = [interpolate(index_2, row, variables[second[0]]) for row in rows]
    return interpolate(index_1, across, variables[first[0]])


# Timing report
def read_report(path):
    paths = []
    current = None
    for line in open(path):
        if line.startswith("PORT "):
            words = line.split()
            current = {"port": words[1], "direction": words[2], "delay": words[3], "lines": []}
            paths.append(current)
        elif current is not None:
            current["lines"].append(line.rstrip("\n"))
    if not paths:
        sys.exit("FAIL %s: no port paths" % path)
    return paths


def path_figures(path):
    """Launch edge, port arrival and edge, data arrival, capture clock, its delay and the check's own row."""
    text = "\n".join(path["lines"])
    if "No paths found" in text:
        return None
    figures = {"text": text}
    start = re.search(r"Startpoint: \S+ \((?:input|output) port clocked by (\S+)\)|Startpoint: .*\n?.*clocked by (\S+)\)", text)
    figures["launch_clock"] = (start.group(1) or start.group(2)) if start else None
    end = re.search(r"Endpoint: .*\n?.*clocked by (\S+)\)", text)
    figures["capture_clock"] = end.group(1) if end else None
    section = "launch"
    for line in path["lines"]:
        row = ROW.match(line)
        if row:
            delay, time, edge, description = float(row.group(1)), float(row.group(2)), row.group(3), row.group(4)
        else:
            single = TIME_ONLY.match(line)
            if not single:
                continue
            delay, time, edge, description = None, float(single.group(1)), single.group(2), single.group(3)
        clock = re.match(r"clock (\S+) \((rise|fall) edge\)", description)
        if clock and section == "launch" and "launch_edge" not in figures:
            figures["launch_edge"] = time
        elif clock and section == "capture":
            figures["capture_edge"] = time
            figures["capture_edge_kind"] = clock.group(2)
        elif description.endswith("(in)") or description.endswith("(out)"):
            figures["port_arrival"] = time
            figures["port_edge"] = edge
        elif description == "data arrival time" and section == "launch":
            figures["data_arrival"] = time
            section = "capture"
        elif description == "clock network delay (propagated)" and section == "capture":
            figures["capture_latency"] = delay
        elif description in CHECK_ROWS and section == "capture":
            figures["check_row"] = delay
            figures["check"] = description
        elif description in ("max_delay", "min_delay") and section == "capture":
            figures["bound"] = description
        elif description.startswith("slack"):
            figures["slack"] = time
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--ports", required=True, help="report of the worst max and min path of every port")
    parser.add_argument("--load", type=float, required=True, help="output load of the report, fF")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    parser.add_argument("--derates", type=float, nargs=2, required=True, metavar=("LATE", "EARLY"),
                        help="cell and net derates of the report's constraints")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    pins = read_liberty(arguments.liberty)
    compared = 0
    largest = 0.0
    misses = []
    skipped = []
    for path in read_report(arguments.ports):
        port, direction, delay = path["port"], path["direction"], path["delay"]
        figures = path_figures(path)
        label = "%s %s" % (port, "setup" if delay == "max" else "hold") if direction == "input" \
            else "%s %s" % (port, "clock to output, late" if delay == "max" else "clock to output, early")
        if figures is None:
            skipped.append("%s: no path" % label)
            continue
        if "bound" in figures:
            skipped.append("%s: bounded by %s, which the model leaves out" % (label, figures["bound"]))
            continue
        needed = ["port_arrival", "port_edge", "data_arrival", "launch_edge"]
        if direction == "input":
            needed += ["capture_latency", "check_row", "capture_edge_kind"]
        missing = [key for key in needed if figures.get(key) is None]
        if missing:
            misses.append("%s: report lacks %s" % (label, ", ".join(missing)))
            continue
        base = re.sub(r"\[\d+\]$", "", port)
        pin = pins.get(port) or pins.get(base) or {"arcs": [], "capacitance": 0.0}
        arcs = pin["arcs"]
        transition = "rise" if figures["port_edge"] == "^" else "fall"
        if direction == "input":
            clock = figures["capture_clock"]
            kind = "setup" if delay == "max" else "hold"
            wanted_type = "%s_%s" % (kind, "rising" if figures["capture_edge_kind"] == "rise" else "falling")
            inside = figures["data_arrival"] - figures["port_arrival"]
            if kind == "setup":
                expected = inside - figures["capture_latency"] - figures["check_row"]
            else:
                expected = figures["capture_latency"] + figures["check_row"] - inside
            table_name = "%s_constraint" % transition
            candidates = [arc for arc in arcs if arc["type"] == wanted_type and arc["related"] == clock
                          and arc["mode"] in (None, "func")]
            variables = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
        else:
            clock = figures["launch_clock"]
            # Output arcs are written without the derates, which the chip's
            # own derates then apply to the model as to any cell
            expected = (figures["data_arrival"] - figures["launch_edge"]) / arguments.derates[0 if delay == "max" else 1]
            table_name = "cell_%s" % transition
            early = delay == "min"
            candidates = [arc for arc in arcs if arc["type"] in ("rising_edge", "falling_edge")
                          and arc["related"] == clock and arc["early"] == early and arc["mode"] in (None, "func")]
            # The timer counts the model pin's own capacitance into its load
            variables = {"input_net_transition": 0.0,
                         "total_output_net_capacitance": arguments.load + pin["capacitance"]}
        if not candidates and clock == "cfg_clk":
            # A port with paths on both clocks keeps one arc to the master clock
            candidates = [arc for arc in arcs if arc["related"] == "clk" and arc["mode"] in (None, "func")
                          and arc["type"] in ([wanted_type] if direction == "input" else ("rising_edge", "falling_edge"))
                          and (direction == "input" or arc["early"] == (delay == "min"))]
        values = [lookup(arc["tables"][table_name], variables) for arc in candidates if table_name in arc["tables"]]
        if not values:
            misses.append("%s: no %s arc to %s in the model" % (label, table_name, clock))
            continue
        value = max(values) if delay == "max" or direction == "input" else min(values)
        compared += 1
        largest = max(largest, abs(value - expected))
        if abs(value - expected) > arguments.tolerance:
            misses.append("%s to %s: model %.2f ps, report %.2f ps" % (label, clock, value, expected))

    with open(arguments.report, "w") as report:
        report.write("Liberty %s against %s, %.1f ps tolerance, %.1f fF output load\n"
                     % (arguments.liberty, arguments.ports, arguments.tolerance, arguments.load))
        report.write("%d arcs compared, largest difference %.2f ps, %d misses, %d paths not compared\n"
                     % (compared, largest, len(misses), len(skipped)))
        for line in misses:
            report.write("MISS %s\n" % line)
        for line in skipped:
            report.write("not compared: %s\n" % line)
        passed = compared > 0 and not misses
        verdict = "%s handoff_liberty: %d port arcs %s the port timing report" % (
            "PASS" if passed else "FAIL", compared, "match" if passed else "compared, %d miss" % len(misses))
        report.write(verdict + "\n")
    print(verdict)
    for line in misses[:10]:
        print("MISS " + line)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
