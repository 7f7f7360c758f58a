#!/usr/bin/env python3
"""Copy of a netlist with the reset path of the m_axis_tvalid flop cut.

The flops have no reset pin, because every reset is synchronous, so the reset
reaches the flop through its data input, which is left open here.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import netlist_text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="m_axis_tvalid")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    match, master, name, pins = netlist_text.flop_behind_port(text, arguments.port)
    text = netlist_text.replace_pin(text, match, "D", "")
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text)
    print(f"{arguments.port}: data input of {name} ({master}, was {pins['D']}) left open")


if __name__ == "__main__":
    main()
