#!/usr/bin/env python3
"""Copy of a netlist with the scan input of one flop in the middle of a chain left open."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import netlist_text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    arguments = parser.parse_args()

    flops = []
    for line in Path(arguments.chains).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "chain" and int(words[1]) == arguments.chain and words[2] == "flop":
            flops.append(words[3])
    if not flops:
        sys.exit(f"chain {arguments.chain} has no flops in {arguments.chains}")
    victim = flops[len(flops) // 2]

    text = Path(arguments.netlist).read_text()
    match, master, pins = netlist_text.find_instance(text, victim)
    text = netlist_text.replace_pin(text, match, "SI", "")
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text)
    print(f"chain {arguments.chain}: scan input of flop {len(flops) // 2 + 1} of {len(flops)} "
          f"({victim}, {master}, was {pins['SI']}) left open")


if __name__ == "__main__":
    main()
