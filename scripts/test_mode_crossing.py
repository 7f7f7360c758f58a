#!/usr/bin/env python3
"""Combinational readers of test_mode in a gate-level netlist of aln_engine."""

import argparse
import gzip
import re
import sys
from collections import deque
from pathlib import Path

CAPTURE = re.compile(r"^u_clocks\.u_capture\.")
GROUP_GATE = re.compile(r"^u_clocks\.g_(shared|lane|control)\b")
GROUP_GATES = 9

# Allowed readers
# test_mode may rise while clk runs, to start a capture straight from
# functional mode, so a pin that reads it without a flop between is only
# safe where the term cannot move then or where a glitch does no harm. Each
# rule gives an instance pattern, a pin pattern, the pin roles and the
# reason. The role "stop" names a combinational cell where the trace ends.
ALLOWED = [
    ("reset bypass", r"^u_clocks\.u_\w*reset_sync\.u_bypass(_early)?$", r"", {"stop"},
     "test bypass of a reset synchronizer, an AND-OR whose raw reset term has test_mode as its "
     "other input, so that the raw pin stops at this cell in the functional modes"),
    ("root switch clear", r"^u_clocks\.u_root_mux\.", r"", {"async"},
     "asynchronous clear of the root switch's flops, which closes either side at once"),
    ("capture start stage", r"^u_clocks\.u_root_mux\.test_mode_sync_fall\b", r"^D$", {"data"},
     "first of two stages on clk, on its falling edge, ahead of the second on the next rising edge, which "
     "the capture controller and the gate selects read. Its only other reader is the root switch's clk-side "
     "gate beside it, whose latch closes half a period later"),
    ("root switch test side", r"^u_clocks\.u_root_mux\.test_sync_first\b", r"^D$", {"data"},
     "first flop of the root switch's test side, on the falling edge of test_clk, against which "
     "the tester drives test_mode"),
    ("shift sequencer", r"^u_clocks\.u_sequencer\.", r"^D$", {"data"},
     "shift sequencer on test_clk, which takes test_mode only together with scan_en"),
    ("memory hold", r"^g_(bank|lane)\[\d+\]\.u_(bank|lane)\.u_(data|tag|stack|store)\.u_ram$",
     r"^(ce_in|we_in)$", {"data"},
     "macro enables behind the memory hold (test_mode AND the sequencer's hold flop). A word written "
     "in the cycle in which test_mode rises may be lost, which the interface description allows"),
    ("divider gate", r"^u_clocks\.u_divider\.u_gate\.", r"^ENA$", {"enable"},
     "configuration clock gate, opened by the shift bypass (test_mode AND scan_en) and by the "
     "power-up reset outside test mode. Neither term moves when test_mode rises with scan_en low "
     "and both resets released"),
    ("configuration reset stretch", r"^u_config\.(?!u_engine\.)", r"^D$", {"data"},
     "synchronous reset of the register file and slave through the power-up stretch, which "
     "test_mode cuts. The term is 0 once the power-up reset has ended"),
]

SYNCHRONIZER = ("synchronizer",
                "first flop of a two-flop synchronizer, whose data comes from the pin through buffers and "
                "inverters alone and whose output feeds the data input of one more flop and nothing else")


# Liberty
def liberty_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


GROUP_OR_ATTRIBUTE = re.compile(r"\s*([A-Za-z_][\w.]*)\s*(?:\(([^)]*)\)\s*(\{|;)?|:\s*(\"[^\"]*\"|[^;\n]*)\s*;?)")


def parse_groups(text):
    """Nested groups of a Liberty file as (kind, argument, attributes, children)."""
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    length = len(text)
    while position < length:
        if text[position] in " \t\r\n;":
            position += 1
            continue
        if text[position] == "}":
            stack.pop()
            position += 1
            continue
        match = GROUP_OR_ATTRIBUTE.match(text, position)
        if not match:
            position = text.find("\n", position)
            position = length if position < 0 else position
            continue
        name, argument, opening, value = match.groups()
        position = match.end()
        if opening == "{":
            group = (name, argument.strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif value is not None:
            stack[-1][2][name] = value.strip().strip('"')
    return root


def variables(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression or ""))


class Cell:
    """Kind of a cell (logic, flop, latch, gate or macro) and the role of each input pin."""

    def __init__(self, name, kind, directions, roles):
        self.name = name
        self.kind = kind
        self.directions = directions
        self.roles = roles

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("output", "inout")]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


GATE_PINS = {"clock_gate_enable_pin": "enable", "clock_gate_test_pin": "enable", "clock_gate_clock_pin": "clock"}
STORAGE = ("ff", "latch", "ff_bank", "latch_bank")


def make_cell(group):
    name, attributes, children = group[1], group[2], group[3]
    directions = {}
    clocks = set()
    roles = {}
    for child in children:
        if child[0] not in ("pin", "bus"):
            continue
        for pin in (part.strip() for part in child[1].split(",")):
            directions[pin] = child[2].get("direction", "input")
            if child[2].get("clock") == "true":
                clocks.add(pin)
            for key, role in GATE_PINS.items():
                if child[2].get(key) == "true":
                    roles[pin] = role
    kinds = {child[0] for child in children}
    cell = Cell(name, "logic", directions, roles)
    if "clock_gating_integrated_cell" in attributes or roles:
        cell.kind = "gate"
        for pin in cell.inputs():
            roles.setdefault(pin, "enable")
    elif kinds & set(STORAGE):
        cell.kind = "flop" if kinds & {"ff", "ff_bank"} else "latch"
        for child in children:
            if child[0] in STORAGE:
                fields = child[2]
                for pin in variables(fields.get("clocked_on")) | variables(fields.get("enable")):
                    roles[pin] = "clock"
                for pin in variables(fields.get("clear")) | variables(fields.get("preset")):
                    roles[pin] = "async"
        for pin in cell.inputs():
            roles.setdefault(pin, "data")
    elif kinds & {"memory", "statetable"} or clocks:
        cell.kind = "macro"
        for pin in cell.inputs():
            roles[pin] = "clock" if pin in clocks else "data"
    return cell


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in parse_groups(liberty_text(path))[3]:
            for group in library[3]:
                if group[0] == "cell":
                    cell = make_cell(group)
                    cells.setdefault(cell.name, cell)
    return cells


# Netlist
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*?);", re.S | re.M)
STATEMENT = re.compile(rf"^\s*({NAME})\s+({NAME})\s*\((.*?)\)\s*;", re.S | re.M)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.S | re.M)
CONNECTION = re.compile(rf"\.({NAME})\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        depth += {"{": 1, "}": -1}.get(character, 0)
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


class Netlist:
    """A flat netlist: port directions, and each instance's master and pin nets."""

    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.widths = {}
        self.ports = {}
        for kind, high, low, names in DECLARATION.findall(text):
            for name in (plain(part.strip()) for part in names.split(",")):
                if name:
                    self.widths[name] = (int(high), int(low)) if high else None
                    if kind != "wire":
                        self.ports[name] = kind
        self.instances = {}
        for master, name, body in STATEMENT.findall(text):
            if master not in KEYWORDS:
                pins = {plain(pin): self.bits(expression) for pin, expression in CONNECTION.findall(body.strip())}
                self.instances[plain(name)] = (plain(master), pins)
        self.assigns = [(self.bits(left), self.bits(right)) for left, right in ASSIGN.findall(text)]

    def bits(self, expression):
        """Nets of an expression, most significant first, with None for a constant."""
        expression = expression.strip()
        if expression.startswith("{"):
            return [net for part in split_top(expression[1:-1]) for net in self.bits(part)]
        match = re.match(rf"^({NAME})\s*(?:\[(\d+)(?::(\d+))?\])?$", expression)
        if not match:
            return [None] if expression else []
        name = plain(match.group(1).strip())
        if match.group(2) is None:
            if self.widths.get(name) is None:
                return [name]
            high, low = self.widths[name]
        else:
            high = int(match.group(2))
            low = int(match.group(3)) if match.group(3) is not None else high
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def is_output(self, net):
        return self.ports.get(net.split("[")[0]) == "output"


# Trace
class Trace:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = {}
        self.unknown_masters = set()
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                if any(net is not None for nets in pins.values() for net in nets):
                    self.unknown_masters.add(master)
                continue
            for pin, nets in pins.items():
                if cell.directions.get(pin, "input") != "input":
                    continue
                for bit, net in enumerate(nets):
                    if net is not None:
                        label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                        self.loads.setdefault(net, []).append((name, pin, label))
        self.aliases = {}
        for left, right in netlist.assigns:
            for target, source in zip(left, right):
                if target is not None and source is not None:
                    self.aliases.setdefault(source, []).append(target)

    def master(self, name):
        return self.cells.get(self.netlist.instances[name][0])

    def output_nets(self, name):
        master, pins = self.netlist.instances[name]
        return [net for pin in self.cells[master].outputs() for net in pins.get(pin, []) if net is not None]

    def forward(self, start, stop_patterns):
        """Sequential pins, stop cells and output ports that start reaches, each with one path."""
        reached = []
        path = {start: []}
        queue = deque([start])
        while queue:
            net = queue.popleft()
            for alias in self.aliases.get(net, []):
                if alias not in path:
                    path[alias] = path[net]
                    queue.append(alias)
            if self.netlist.is_output(net):
                reached.append(("port", net, "", "output", path[net]))
            for name, pin, label in self.loads.get(net, []):
                cell = self.master(name)
                if cell.kind != "logic":
                    reached.append((cell.kind, name, label, cell.roles.get(pin, "data"), path[net]))
                elif any(re.search(pattern, name) for pattern in stop_patterns):
                    reached.append(("stop", name, label, "stop", path[net]))
                else:
                    for output in self.output_nets(name):
                        if output not in path:
                            path[output] = path[net] + [name]
                            queue.append(output)
        return reached

    def buffered_loads(self, net):
        """Flop data pins that net reaches through buffers and inverters, and whether anything else reads it."""
        found = []
        other = False
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            pending += self.aliases.get(current, [])
            other = other or self.netlist.is_output(current)
            for name, pin, label in self.loads.get(current, []):
                cell = self.master(name)
                if cell.kind == "logic" and single_input(cell):
                    pending += self.output_nets(name)
                elif cell.kind == "flop" and cell.roles.get(pin) == "data":
                    found.append(name)
                else:
                    other = True
        return found, other

    def synchronizer_first_stage(self, name, path):
        if not all(single_input(self.master(step)) for step in path):
            return False
        loads = set()
        for net in self.output_nets(name):
            found, other = self.buffered_loads(net)
            if other:
                return False
            loads.update(found)
        return len(loads) == 1


def single_input(cell):
    return len(cell.inputs()) == 1 and len(cell.outputs()) == 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--port", default="test_mode")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    port = arguments.port
    lines = []

    def say(text):
        lines.append(text)
        print(text)

    cells = read_cells(arguments.liberty)
    netlist = Netlist(arguments.netlist)
    trace = Trace(netlist, cells)

    # What the check must see
    problems = []
    if netlist.ports.get(port) != "input":
        problems.append(f"no input port {port}")
    problems += [f"cell {master} is in no Liberty file" for master in sorted(trace.unknown_masters)]
    gates = [name for name, (master, pins) in netlist.instances.items()
             if GROUP_GATE.search(name) and master in cells and cells[master].kind == "gate"]
    if len(gates) != GROUP_GATES:
        problems.append(f"{len(gates)} group, lane and control clock gates under u_clocks, not {GROUP_GATES}")
    if not any(CAPTURE.search(name) and master in cells and cells[master].kind == "flop"
               for name, (master, pins) in netlist.instances.items()):
        problems.append("no flop of the capture controller (u_clocks.u_capture)")
    for problem in problems:
        say(f"FAIL {problem} in {arguments.netlist}")

    # Endpoints
    allowed = {rule[0]: [] for rule in ALLOWED}
    allowed[SYNCHRONIZER[0]] = []
    refused = 0
    stop_patterns = [rule[1] for rule in ALLOWED if "stop" in rule[3]]
    reached = [] if problems else trace.forward(port, stop_patterns)
    for kind, name, pin, role, path in reached:
        via = f"through {len(path)} cells, last {' > '.join(path[-3:])}" if path else "directly"
        if kind == "flop" and role == "data" and trace.synchronizer_first_stage(name, path):
            allowed[SYNCHRONIZER[0]].append(f"{name} {pin}")
            continue
        if kind in ("flop", "latch") and role == "data" and CAPTURE.search(name):
            say(f"FAIL capture controller {kind} {name} pin {pin} reads {port} {via}")
            refused += 1
            continue
        if kind == "gate" and role == "enable" and GROUP_GATE.search(name):
            say(f"FAIL clock gate {name} pin {pin} reads {port} {via}")
            refused += 1
            continue
        rule = next((rule for rule in ALLOWED
                     if role in rule[3] and re.search(rule[1], name) and re.search(rule[2], pin)), None)
        if rule is None:
            say(f"FAIL {kind} {name} pin {pin} ({role}) reads {port} {via}, and no rule allows it")
            refused += 1
        else:
            allowed[rule[0]].append(f"{name} {pin}")

    reasons = {rule[0]: rule[4] for rule in ALLOWED}
    reasons[SYNCHRONIZER[0]] = SYNCHRONIZER[1]
    for rule, pins in allowed.items():
        if pins:
            say(f"allowed {rule}, {len(pins)} pins ({pins[0]} first): {reasons[rule]}")

    failed = bool(problems) or refused > 0
    verdict = (f"{'FAIL' if failed else 'PASS'} {port} crossing in {arguments.netlist}: "
               f"{len(reached)} endpoints, {refused} combinational readers refused")
    print(verdict)
    if arguments.report:
        listing = [f"  {rule}: {pin}" for rule, pins in allowed.items() for pin in pins]
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text("\n".join(lines + ["", "Allowed endpoints:"] + listing + ["", verdict]) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
