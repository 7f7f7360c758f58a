#!/usr/bin/env python3
"""Copy of a Liberty model with the functional setup arc of one input 40 ps short."""

import argparse
import re
from pathlib import Path


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--pin", default="s_axis_tvalid")
    parser.add_argument("--shift-ps", type=float, default=-40.0)
    arguments = parser.parse_args()

    text = Path(arguments.liberty).read_text()
    pin = text.index('pin("%s")' % arguments.pin)
    setup = re.compile(r'mode\(\w+, "func"\);\s*related_pin : "\w+";\s*timing_type : setup_rising;')
    start = text.rindex("timing()", pin, setup.search(text, pin).start())
    end = group_end(text, start)
    shift = lambda number: "%.2f" % (float(number.group(0)) + arguments.shift_ps)
    arc = re.sub(r"values\((.*?)\);", lambda values: "values(%s);" % re.sub(r"-?\d+\.?\d*", shift, values.group(1)),
                 text[start:end], flags=re.S)
    Path(arguments.output).write_text(text[:start] + arc + text[end:])


if __name__ == "__main__":
    main()
