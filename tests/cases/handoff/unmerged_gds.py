#!/usr/bin/env python3
"""A GDS of the die's outline that places one standard cell with no layout, as a stream that missed the kit's GDS."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import lef_def_shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--cell", default="DFFHQNx1_ASAP7_75t_R")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    _, die = lef_def_shapes.read_def_header(arguments.def_path)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(arguments.design)
    top.shapes(layout.layer(235, 0)).insert(db.DBox(*die))
    empty = layout.create_cell(arguments.cell)
    top.insert(db.DCellInstArray(empty.cell_index(), db.DTrans(db.DVector(die[0] + 10.0, die[1] + 10.0))))
    layout.write(arguments.out)


if __name__ == "__main__":
    main()
