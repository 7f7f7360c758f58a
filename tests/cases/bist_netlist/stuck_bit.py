#!/usr/bin/env python3
"""Copy of a netlist with one write data bit of one macro tied high (a stuck-at-1 cell column)."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import netlist_text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--macro", default="g_bank[3].u_bank.u_data.u_ram")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    match, master, pins = netlist_text.find_instance(text, arguments.macro)
    statement = match.group(0)

    # the last element of the concatenation is bit 0
    data = re.search(r"\.wd_in\(\{(.*?)\}\)", statement, re.S)
    if not data:
        sys.exit(f"no write data bus on {arguments.macro}")
    bits = data.group(1).split(",")
    old = bits[-1].strip()
    bits[-1] = "\n    1'b1"
    edited = statement[:data.start(1)] + ",".join(bits) + statement[data.end(1):]
    text = text[:match.start()] + edited + text[match.end():]
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text)
    print(f"{arguments.macro} ({master}): write data bit 0 (was {old}) tied to 1")


if __name__ == "__main__":
    main()
