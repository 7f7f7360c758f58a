#!/usr/bin/env python3
"""Slack of each mode and corner side by side, from the sessions of eco_slack."""

import sys
from pathlib import Path

FIGURES = ["setup_all", "setup_reg_to_reg", "setup_macro_pins", "setup_memory_enables",
           "hold_all", "hold_reg_to_reg", "hold_macro_pins", "hold_memory_enables", "slew_violations"]


def read_set(folder):
    values = {}
    for path in sorted(folder.glob("*_??.txt")):
        for line in path.read_text().splitlines():
            if line.startswith("FAIL"):
                sys.exit(f"{path}: {line}")
            fields = line.split()
            if len(fields) == 4 and fields[2] in FIGURES:
                values[(fields[0], fields[1], fields[2])] = fields[3]
    if not values:
        sys.exit(f"no figures in {folder}")
    return values


def main():
    root = Path(sys.argv[1])
    names = sys.argv[2:]
    sets = [read_set(root / name) for name in names]
    keys = sorted({key[:2] for values in sets for key in values})
    widths = [24] + [max(len(name), 10) for name in names] + [10]
    header = ["mode corner figure"] + names + ["change"]
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    missing = 0
    for mode, corner in keys:
        for figure in FIGURES:
            row = [values.get((mode, corner, figure), "missing") for values in sets]
            missing += row.count("missing")
            try:
                change = f"{float(row[-1]) - float(row[-2]):+.1f}"
            except ValueError:
                change = ""
            cells = [f"{mode} {corner} {figure}"] + row + [change]
            print("  ".join(text.ljust(width) for text, width in zip(cells, widths)))
    if missing:
        sys.exit(f"{missing} figures missing")


if __name__ == "__main__":
    main()
