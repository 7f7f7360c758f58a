#!/usr/bin/env python3
"""Index of the hand-off folder: each view with its size and hash, and the power and IR reports
copied where they exist, or named with the target that makes them where they don't."""

import argparse
import hashlib
import os
import shutil
import sys
import time
from pathlib import Path

VIEWS = [
    ("{design}.gds", "final layout merged with the kit's cells and fill, as the flow wrote it"),
    ("{design}.def", "routed database as DEF"),
    ("{design}.odb", "routed database of the layout tool"),
    ("{design}.lef", "abstract: outline, pins, obstructions on M1 to M7, M8 and M9 supply straps, bump ports"),
    ("{design}_slow.lib", "timing model at the slow corner (clk, cfg_clk and test_clk)"),
    ("{design}_fast.lib", "timing model at the fast corner (clk, cfg_clk and test_clk)"),
    ("{design}.v", "final netlist without fill, decap and tap cells"),
    ("{design}.physical.v", "final netlist with fill, decap and tap cells and the supply connections"),
    ("{design}_slow.spef", "parasitics for the slow corner"),
    ("{design}_fast.spef", "parasitics for the fast corner (the kit's rules hold one model, so as slow)"),
    ("sdc/func.sdc", "functional mode constraints as read on the final netlist"),
    ("sdc/shift.sdc", "scan shift mode constraints as read on the final netlist"),
    ("sdc/capture.sdc", "scan capture mode constraints as read on the final netlist"),
    ("sdc/mbist.sdc", "memory self-test mode constraints as read on the final netlist"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--design", default="aln_engine")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--commit", default="")
    parser.add_argument("--reports", nargs="*", default=[], help="NAME|SOURCE|MADE BY|WORKLOAD")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    folder = Path(arguments.dir)
    lines = ["Hand-off views of %s" % arguments.design, ""]
    layout = Path(arguments.layout)
    stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(layout.stat().st_mtime)) if layout.exists() else "missing"
    lines.append("Layout: %s (%s UTC); scripts of commit %s" % (layout, stamp, arguments.commit or "unknown"))
    lines.append("")

    missing_views = []
    for pattern, description in VIEWS:
        name = pattern.format(design=arguments.design)
        path = folder / name
        if not path.exists():
            missing_views.append(name)
            continue
        lines.append("%-24s %12d  %s  %s" % (name, path.stat().st_size, sha256(path)[:16], description))

    lines += ["", "Power and IR reports, with the workload that made each"]
    power = folder / "power"
    power.mkdir(exist_ok=True)
    absent = 0
    for item in arguments.reports:
        fields = item.split("|")
        if len(fields) != 4:
            sys.exit("unparsed report entry: %s" % item)
        name, source, made_by, workload = fields
        if os.path.isfile(source):
            shutil.copyfile(source, power / name)
            lines.append("power/%-22s copied from %s; %s" % (name, source, workload))
            if name.endswith(".txt"):
                verdicts = [line.strip() for line in open(source, errors="replace")
                            if line.startswith(("PASS", "FAIL"))]
                lines += ["    %s" % verdict for verdict in verdicts]
        else:
            (power / name).unlink(missing_ok=True)
            lines.append("power/%-22s NOT MADE: %s does not exist, made by '%s'; %s" % (name, source, made_by, workload))
            absent += 1

    Path(arguments.out).write_text("\n".join(lines) + "\n")
    if missing_views:
        sys.exit("views missing from %s: %s" % (folder, " ".join(missing_views)))
    print("%s: %d views, %d of %d power and IR reports not made yet"
          % (arguments.out, len(VIEWS), absent, len(arguments.reports)))


if __name__ == "__main__":
    main()
