#!/usr/bin/env python3
"""Cells and nets that differ between two DEFs of one design: the ECO's start and its result."""

import argparse
import collections
import hashlib
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def statements(path, section):
    """Statements of one DEF section, each joined onto one line."""
    inside = False
    current = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " "):
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            current.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(current)
                current = []
    if not inside:
        sys.exit(f"{path}: no {section} section")


def components(path):
    cells = {}
    pattern = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    for text in statements(path, "COMPONENTS"):
        match = pattern.match(text)
        if not match:
            sys.exit(f"{path}: unread component: {text[:120]}")
        name, master, x, y, orient = match.groups()
        cells[name] = (master, (int(x), int(y), orient))
    return cells


def nets(path):
    found = {}
    for text in statements(path, "NETS"):
        name = text.split()[1]
        head, _, routing = text.partition(" + ROUTED")
        pins = sorted(re.findall(r"\( (\S+) (\S+) \)", head))
        found[name] = (tuple(pins), hashlib.sha1(routing.encode()).hexdigest())
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("result")
    args = parser.parse_args()

    before, after = components(args.start), components(args.result)
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    kept = [name for name in before if name in after]
    logic_added = [name for name in added if not PHYSICAL.match(after[name][0])]
    logic_removed = [name for name in removed if not PHYSICAL.match(before[name][0])]
    logic_kept = [name for name in kept if not PHYSICAL.match(before[name][0])]
    fill_kept = [name for name in kept if PHYSICAL.match(before[name][0])]
    resized = [name for name in logic_kept if before[name][0] != after[name][0]]
    logic_moved = [name for name in logic_kept if before[name][1] != after[name][1]]
    fill_changed = [name for name in fill_kept if before[name] != after[name]]

    print(f"cells_added {len(logic_added)}")
    for master, count in sorted(collections.Counter(after[name][0] for name in logic_added).items()):
        print(f"  {master} {count}")
    print(f"cells_removed {len(logic_removed)}")
    for name in logic_removed:
        print(f"  {name} {before[name][0]}")
    print(f"cells_resized {len(resized)}")
    for name in resized:
        print(f"  {name} {before[name][0]} -> {after[name][0]}")
    print(f"cells_moved {len(logic_moved)}")
    for name in logic_moved:
        print(f"  {name} {before[name][1]} -> {after[name][1]}")
    physical_added = len(added) - len(logic_added)
    physical_removed = len(removed) - len(logic_removed)
    print(f"fill_cells_added {physical_added} fill_cells_removed {physical_removed} fill_cells_changed {len(fill_changed)}")

    net_before, net_after = nets(args.start), nets(args.result)
    new_nets = [name for name in net_after if name not in net_before]
    gone_nets = [name for name in net_before if name not in net_after]
    common = [name for name in net_before if name in net_after]
    reconnected = [name for name in common if net_before[name][0] != net_after[name][0]]
    rerouted = [name for name in common if net_before[name][1] != net_after[name][1]]
    print(f"nets_added {len(new_nets)} nets_removed {len(gone_nets)}")
    print(f"nets_reconnected {len(reconnected)}")
    for name in reconnected:
        print(f"  {name}")
    print(f"nets_rerouted {len(rerouted)} (of the start's nets, reconnected ones included)")
    for name in rerouted:
        print(f"  {name}")


if __name__ == "__main__":
    main()
