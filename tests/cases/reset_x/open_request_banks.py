#!/usr/bin/env python3
"""Copy of a netlist with the data inputs of the lanes' request bank flops left open.

The flops then hold an unknown value for ever. Only the crossbar's
allocation reads them, so the check finds the fault only with traffic.
"""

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
    parser.add_argument("--register", default="u_lane.request_banks")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    found = [(match.start(), match.end(), name) for match, master, name, pins in
             netlist_text.instances(text)
             if arguments.register in name and master.startswith(("DFF", "SDF")) and "D" in pins]
    if not found:
        sys.exit(f"no flop of {arguments.register} with a data input in {arguments.netlist}")

    # edit from the end so that earlier offsets stay valid
    for start, end, name in reversed(found):
        statement = text[start:end]
        edited, count = re.subn(r"\.D\(\s*[^()]*?\s*\)", ".D()", statement, count=1)
        if count != 1:
            sys.exit(f"no data pin on {name}")
        text = text[:start] + edited + text[end:]
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text)
    print(f"{arguments.register}: data inputs of {len(found)} flops left open")


if __name__ == "__main__":
    main()
