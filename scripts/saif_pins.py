#!/usr/bin/env python3
"""Net activity of a flat netlist's simulation rewritten onto the pins of its cells.

The simulator writes the toggles of the top's nets only, while the power and
IR tools look activity up on cell pins, so every pin gets its net's entry.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_text

NET_ENTRY = re.compile(r"^\((\S+)\s+(\(T0.*)\)\s*$")


def timing_name(name):
    """Instance name as the timer spells it: brackets escaped, no leading backslash."""
    plain = name.strip()
    if plain.startswith("\\"):
        plain = plain[1:]
        plain = re.sub(r"(?<!\\)([\[\]/])", r"\\\1", plain)
    return plain


def net_key(name):
    return name.strip().lstrip("\\").replace("\\", "")


def expand(netlist, source, target):
    header = []
    scopes = []
    nets = {}
    # Only the nets of the netlist's own scope count. Models below it, such
    # as the testbench's memory models, write scopes of their own.
    blocks = []
    for line in Path(source).read_text(errors="replace").splitlines():
        stripped = line.strip()
        entry = NET_ENTRY.match(stripped)
        if entry:
            if blocks == ["INSTANCE", "INSTANCE", "NET"]:
                nets[net_key(entry.group(1))] = (entry.group(1), entry.group(2))
        elif stripped.startswith("(INSTANCE"):
            blocks.append("INSTANCE")
            if len(blocks) <= 2:
                scopes.append(stripped)
        elif stripped.startswith("(NET") or stripped.startswith("(PORT"):
            blocks.append("NET")
        elif stripped == ")" and blocks:
            blocks.pop()
        elif not scopes and stripped:
            header.append(stripped)
    if not nets or not scopes:
        raise ValueError(f"{source}: no nets or no instance scope")

    out = header + scopes + ["(NET"]
    out += [f"({name} {durations})" for name, durations in nets.values()]
    out.append(")")
    cells = 0
    pins = 0
    for match, master, name, connections in netlist_text.instances(Path(netlist).read_text()):
        entries = []
        for pin, net in connections.items():
            found = nets.get(net_key(net)) if net else None
            if found:
                entries.append(f"({pin} {found[1]})")
        if not entries:
            continue
        cells += 1
        pins += len(entries)
        out += [f"(INSTANCE {timing_name(name)}", "(PORT"] + entries + [")", ")"]
    out += [")"] * len(scopes)
    out.append(")")
    Path(target).write_text("\n".join(out) + "\n")
    return len(nets), cells, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    nets, cells, pins = expand(arguments.netlist, arguments.source, arguments.target)
    print(f"{nets} nets, {pins} pins of {cells} cells")


if __name__ == "__main__":
    main()
