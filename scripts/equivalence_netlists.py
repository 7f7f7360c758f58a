#!/usr/bin/env python3
"""Copies of the synthesized and routed netlists that let the proof pair every register.

lockups: the synthesized netlist with the routed netlist's lockup latches
added. Nothing reads them there, so the copy has the function of the
original. Each latch takes its data from the same flop and its clock from the
same gate as in the routed netlist.

unbalance: the routed netlist with the group balance undone. Every flop and
synthesized clock gate that hangs on another group's shared gate than in the
synthesized netlist goes back to its own group's gate, and the moves are
listed. Any other change of a clock root stops the script, since only the
shared gates have one enable outside shift.

enables: two copies of the routed netlist that bring the enables of the
groups' four shared gates out as ports, one with each gate's own enable and
one with the first gate's enable on all four ports. With the mode pins held,
the two are equal exactly when the four gates have one enable, and then a
unit passes the same clock pulses on any of them. The script stops unless
the four gates' clocks come from one source through buffers alone.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_text

# Synthesis writes names with $ unescaped, which netlist_text's pattern skips
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
SHARED_GATE = re.compile(r"u_clocks\.g_shared\[(\d+)\]\.u_gate\.u_icg$")
CLOCK_BUFFERS = ("BUF", "HB", "CKBUF")
CLOCK_INVERTERS = ("INV", "CKINV")


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.cells = {}
        self.drivers = {}
        for match, master, name, pins in instances(self.text):
            plain = name.replace("\\", "")
            self.cells[plain] = (master, pins)
            for pin, net in pins.items():
                if pin in netlist_text.OUTPUT_PINS:
                    self.drivers[net] = (plain, pin)

    def source(self, net):
        """Cell and pin behind a net through buffers and inverters, with the inversion count."""
        inversions = 0
        for _ in range(64):
            if net not in self.drivers:
                return None, net, inversions
            name, pin = self.drivers[net]
            master, pins = self.cells[name]
            if master.startswith(CLOCK_INVERTERS):
                inversions += 1
            elif not master.startswith(CLOCK_BUFFERS):
                return name, pin, inversions
            net = pins["A"]
        sys.exit(f"net {net}: no source within 64 buffers")

    def loads(self, net):
        """Cell pins that a net reaches through buffers and inverters."""
        readers = {}
        for name, (master, pins) in self.cells.items():
            for pin, pin_net in pins.items():
                if pin not in netlist_text.OUTPUT_PINS:
                    readers.setdefault(pin_net, []).append((name, pin))
        found = []
        pending = [net]
        while pending:
            for name, pin in readers.get(pending.pop(), []):
                master, pins = self.cells[name]
                if master.startswith(CLOCK_BUFFERS + CLOCK_INVERTERS):
                    pending.append(pins["Y"])
                else:
                    found.append((name, pin))
        return found

    def clock_gate(self, name):
        """Name of the gate whose output clocks a cell, or None below other logic."""
        master, pins = self.cells[name]
        if "CLK" not in pins:
            return None
        source, pin, inversions = self.source(pins["CLK"])
        if source is None or pin != "GCLK" or inversions % 2:
            return None
        return source

    def shared_gates(self):
        gates = {}
        for name in self.cells:
            found = SHARED_GATE.search(name)
            if found:
                gates[int(found.group(1))] = name
        if len(gates) != 4:
            sys.exit(f"found {len(gates)} shared gates, expected 4")
        return gates


def instances(text):
    for match in STATEMENT.finditer(text):
        master, name, body = match.groups()
        if master not in ("module", "input", "output", "wire", "inout"):
            yield match, master, name, dict(netlist_text.PIN.findall(body))


def clocked_units(netlist):
    """Flops, latches and synthesized gates with the gate above each."""
    units = {}
    for name, (master, pins) in netlist.cells.items():
        if not master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")) or "CLK" not in pins:
            continue
        if name.startswith("u_clocks."):
            continue
        units[name] = netlist.clock_gate(name)
    return units


def lockups(arguments):
    golden = Netlist(arguments.golden)
    routed = Netlist(arguments.routed)
    added = []
    for name, (master, pins) in sorted(routed.cells.items()):
        if not name.startswith("scan_lockup_"):
            continue
        if not master.startswith("DLL"):
            sys.exit(f"{name} is a {master}, not a latch")

        # The latch output may reach scan inputs alone
        for load, pin in routed.loads(pins["Q"]):
            if pin != "SI":
                sys.exit(f"{name} drives {load}/{pin}, not a scan input")

        flop, pin, inversions = routed.source(pins["D"])
        gate = routed.clock_gate(name)
        if flop not in golden.cells or gate not in golden.cells:
            sys.exit(f"{name}: data from {flop}, clock from {gate}, not both in the synthesized netlist")
        data = golden.cells[flop][1][pin]
        clock = golden.cells[gate][1]["GCLK"]
        if inversions % 2:
            added.append(f"  wire {name}_d;")
            added.append(f"  INVx1_ASAP7_75t_R {name}_inverter (.A({data}), .Y({name}_d));")
            data = f"{name}_d"
        added.append(f"  wire {name}_q;")
        added.append(f"  {master} {name} (.CLK({clock}), .D({data}), .Q({name}_q));")

    end = golden.text.rindex("endmodule")
    Path(arguments.output).write_text(golden.text[:end] + "\n".join(added) + "\n" + golden.text[end:])
    print(f"lockups: {sum(1 for line in added if ' DLL' in line)} latches added")


def unbalance(arguments):
    golden = Netlist(arguments.golden)
    routed = Netlist(arguments.routed)
    golden_gates = golden.shared_gates()
    routed_gates = routed.shared_gates()
    group_of = {name: group for group, name in routed_gates.items()}
    golden_group = {name: group for group, name in golden_gates.items()}
    golden_units = clocked_units(golden)
    routed_units = clocked_units(routed)

    moves = []
    for name, gate in sorted(routed_units.items()):
        if name not in golden_units or golden_units[name] == gate:
            continue
        before = golden_units[name]
        if gate not in group_of or before not in golden_group:
            sys.exit(f"{name} moved from {before} to {gate}, not between shared gates")
        moves.append((name, golden_group[before], group_of[gate]))
    missing = sorted(set(golden_units) - set(routed_units))
    if missing:
        sys.exit(f"{len(missing)} clocked cells of the synthesized netlist are not routed, such as {missing[0]}")

    # Clock pins back on the synthesized groups' gates, edited from the end
    back = {name: routed.cells[routed_gates[before]][1]["GCLK"] for name, before, after in moves}
    edits = []
    for match, master, name, pins in instances(routed.text):
        plain = name.replace("\\", "")
        if plain in back:
            edits.append((match, back[plain]))
    if len(edits) != len(back):
        sys.exit(f"found {len(edits)} of {len(back)} moved units in the routed netlist")
    text = routed.text
    for match, net in reversed(edits):
        text = netlist_text.replace_pin(text, match, "CLK", net)
    Path(arguments.output).write_text(text)

    with open(arguments.moves, "w") as listing:
        listing.write("# unit, group in synthesis, group after the balance\n")
        for name, before, after in moves:
            listing.write(f"{name} {before} {after}\n")
    print(f"unbalance: {len(moves)} units back on their own group's shared gate")


def add_outputs(text, outputs):
    """The netlist with output ports driven from the given nets."""
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        sys.exit("no module header")
    names = list(outputs)
    ports = header.group(1).rstrip() + "".join(f",\n    {name}" for name in names)
    declarations = "".join(f"\n  output {name};" for name in names)
    assignments = "".join(f"\n  assign {name} = {net};" for name, net in outputs.items())
    end = text.rindex("endmodule")
    return (text[:header.start(1)] + ports + text[header.end(1):header.end()] + declarations
            + text[header.end():end] + assignments + "\n" + text[end:])


def enables(arguments):
    routed = Netlist(arguments.routed)
    gates = routed.shared_gates()
    sources = set()
    for group, name in sorted(gates.items()):
        source, pin, inversions = routed.source(routed.cells[name][1]["CLK"])
        if inversions % 2:
            sys.exit(f"{name}: its clock passes an odd number of inverters")
        sources.add((source, pin))
    if len(sources) != 1:
        sys.exit(f"the shared gates' clocks come from {len(sources)} sources: {sorted(map(str, sources))}")
    enable = {group: routed.cells[name][1]["ENA"] for group, name in gates.items()}
    if arguments.wrong_enable:
        if arguments.wrong_enable not in routed.cells:
            sys.exit(f"no cell {arguments.wrong_enable}")
        enable[1] = routed.cells[arguments.wrong_enable][1]["ENA"]
    each = {f"shared_enable_{group}": enable[group] for group in sorted(gates)}
    first = {f"shared_enable_{group}": enable[0] for group in sorted(gates)}
    Path(arguments.each).write_text(add_outputs(routed.text, each))
    Path(arguments.first).write_text(add_outputs(routed.text, first))
    print(f"enables: shared gates clocked from {sources.pop()[0]}, enables " + ", ".join(enable[group] for group in sorted(gates)))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("lockups")
    step.add_argument("golden")
    step.add_argument("routed")
    step.add_argument("output")
    step.set_defaults(run=lockups)

    step = steps.add_parser("unbalance")
    step.add_argument("golden")
    step.add_argument("routed")
    step.add_argument("output")
    step.add_argument("moves")
    step.set_defaults(run=unbalance)

    step = steps.add_parser("enables")
    step.add_argument("routed")
    step.add_argument("each")
    step.add_argument("first")
    step.add_argument("--wrong-enable", help="clock gate whose enable feeds the second port, for a failing case")
    step.set_defaults(run=enables)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
