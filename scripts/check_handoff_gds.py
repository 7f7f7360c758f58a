#!/usr/bin/env python3
"""The GDS has the design as its one top cell, within the die, with every cell it places drawn."""

import argparse
import fnmatch
import sys

import klayout.db as db

import lef_def_shapes as shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--allow-empty", default="", help="cells the kit ships without a layout")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    faults = []
    layout = db.Layout()
    layout.read(arguments.gds)
    _, die = shapes.read_def_header(arguments.def_path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.design]:
        faults.append("top cells %s, not %s alone" % (tops, arguments.design))
    top = layout.cell(arguments.design)
    placed = []
    outlines = []
    if top is not None:
        box = top.dbbox()
        grid = 0.0015
        if box.left < die[0] - grid or box.bottom < die[1] - grid or box.right > die[2] + grid or box.top > die[3] + grid:
            faults.append("drawing %s reaches beyond the die %s" % (box, die))
        if box.width() < 0.99 * (die[2] - die[0]) or box.height() < 0.99 * (die[3] - die[1]):
            faults.append("drawing %s covers less than the die %s" % (box, die))

        # A cell left as an empty abstract means the kit's layout was not merged
        placed = [layout.cell(index) for index in top.called_cells()]
        allowed = arguments.allow_empty.split()
        empty = sorted(cell.name for cell in placed if cell.is_empty() or cell.bbox().empty())
        outlines = [name for name in empty if any(fnmatch.fnmatch(name, pattern) for pattern in allowed)]
        empty = [name for name in empty if name not in outlines]
        for name in empty[:20]:
            faults.append("cell %s is placed but has no shapes" % name)
        if len(empty) > 20:
            faults.append("%d more empty cells" % (len(empty) - 20))
        if not placed:
            faults.append("the top cell places no cells")

    with open(arguments.report, "w") as report:
        report.write("GDS %s against the die of %s\n" % (arguments.gds, arguments.def_path))
        report.write("%d cells placed under %s, %d layers\n" % (len(placed), arguments.design, layout.layers()))
        for name in outlines:
            report.write("empty, as the kit ships no layout for it: %s\n" % name)
        for fault in faults:
            report.write("FAULT %s\n" % fault)
        passed = not faults
        verdict = "%s handoff_gds: %s" % ("PASS" if passed else "FAIL",
                                          "one top cell within the die, %d cells drawn, %d kit cells without layout"
                                          % (len(placed) - len(outlines), len(outlines))
                                          if passed else "%d faults" % len(faults))
        report.write(verdict + "\n")
    print(verdict)
    for fault in faults[:10]:
        print("FAULT " + fault)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
