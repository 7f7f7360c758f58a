#!/usr/bin/env python3
"""Copy of a LEF abstract with one pin moved 1 um along its edge, one pin dropped and the width 1 um short."""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--moved", default="s_axis_tvalid")
    parser.add_argument("--dropped", default="m_axi_arvalid")
    arguments = parser.parse_args()

    text = Path(arguments.lef).read_text()
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    text = text.replace(size.group(0), "SIZE %.3f BY %s ;" % (float(size.group(1)) - 1.0, size.group(2)), 1)

    moved = re.search(r"(PIN %s\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+) ;" % re.escape(arguments.moved), text, re.S)
    x1, y1, x2, y2 = (float(value) for value in moved.group(2, 3, 4, 5))
    if x1 < 1e-3 or x2 > float(size.group(1)) - 1e-3:
        y1, y2 = y1 + 1.0, y2 + 1.0
    else:
        x1, x2 = x1 + 1.0, x2 + 1.0
    text = text[:moved.start()] + moved.group(1) + "%.3f %.3f %.3f %.3f ;" % (x1, y1, x2, y2) + text[moved.end():]

    dropped = re.search(r"\n\s*PIN %s\n.*?END %s\n" % ((re.escape(arguments.dropped),) * 2), text, re.S)
    text = text[:dropped.start()] + "\n" + text[dropped.end():]
    Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
