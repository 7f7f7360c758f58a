#!/usr/bin/env python3
"""One Liberty model of a corner from the timing models of the functional and shift modes."""

import argparse
import re
import sys

MODE_GROUP = "aln_engine_mode"


def group_end(text, start):
    """Index just past the group whose opening brace is at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        char = text[index]
        if char == '"':
            index = text.index('"', index + 1)
        elif text.startswith("/*", index):
            index = text.index("*/", index) + 1
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


def groups(text, kind, start=0, end=None):
    """(name, start, end) of every group of a kind between start and end, not nested ones."""
    end = len(text) if end is None else end
    found = []
    pattern = re.compile(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % kind)
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        close = group_end(text, match.start())
        found.append((match.group(1), match.start(), close))
        position = close


def timing_groups(text, pin_start, pin_end):
    return [text[start:end] for _, start, end in groups(text, "timing", pin_start, pin_end)]


def related_pin(timing):
    match = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
    return match.group(1) if match else None


def with_mode(timing, mode):
    return timing.replace("{", '{\n        mode(%s, "%s");' % (MODE_GROUP, mode), 1)


def read_port_clocks(path):
    clocks = {}
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if len(words) == 3:
                clocks[words[0]] = words[2]
            elif words:
                sys.exit("unparsed line in %s: %s" % (path, line.strip()))
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--func", required=True, help="model written with the functional constraints")
    parser.add_argument("--shift", required=True, help="model written with the shift constraints")
    parser.add_argument("--port-clocks", required=True, help="port, direction and clock of the functional mode")
    parser.add_argument("--library", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    func = open(arguments.func).read()
    shift = re.sub(r"\btemplate_(\d+)\b", r"shift_template_\1", open(arguments.shift).read())
    port_clocks = read_port_clocks(arguments.port_clocks)

    func_cells = groups(func, "cell")
    shift_cells = groups(shift, "cell")
    if len(func_cells) != 1 or len(shift_cells) != 1:
        sys.exit("each model must hold exactly one cell")
    cell_name, cell_start, cell_end = func_cells[0]
    _, shift_start, shift_end = shift_cells[0]

    # Shift mode arcs to test_clk, by pin
    shift_arcs = {}
    for name, start, end in groups(shift, "pin", shift_start, shift_end):
        arcs = [timing for timing in timing_groups(shift, start, end) if related_pin(timing) == "test_clk"]
        if arcs:
            shift_arcs[name] = arcs
    if not shift_arcs:
        sys.exit("the shift model has no arcs to test_clk")
    shift_pins = len(shift_arcs)
    shift_templates = [shift[start:end] for _, start, end in groups(shift, "lu_table_template", 0, shift_start)]

    # Functional pins: arcs of cfg_clk ports move to the internal cfg_clk pin
    pieces = []
    position = cell_start
    moved = 0
    for name, start, end in groups(func, "pin", cell_start, cell_end):
        pin = func[start:end]
        body_end = pin.rindex("}")
        for timing in timing_groups(func, start, end):
            updated = timing
            if port_clocks.get(name) == "cfg_clk" and related_pin(timing) == "clk":
                updated = updated.replace('related_pin : "clk"', 'related_pin : "cfg_clk"')
                moved += 1
            pin = pin.replace(timing, with_mode(updated, "func"), 1)
        body_end = pin.rindex("}")
        extra = "".join("      %s\n" % with_mode(timing, "shift") for timing in shift_arcs.pop(name, []))
        pin = pin[:body_end] + extra + "    " + pin[body_end:]
        pieces.append(func[position:start])
        pieces.append(pin)
        position = end
    if shift_arcs:
        sys.exit("shift arcs on pins the functional model lacks: %s" % " ".join(sorted(shift_arcs)))
    if any(clock == "cfg_clk" for clock in port_clocks.values()) and not moved:
        sys.exit("ports on cfg_clk are listed, but no arc moved to it")

    # The divided clock as an internal pin, and the two modes
    cell_head_end = func.index("{", cell_start) + 1
    cell_text = "".join(pieces) + func[position:cell_end]
    additions = """
    mode_definition(%s) {
      mode_value(func) {
      }
      mode_value(shift) {
      }
    }
    pin("cfg_clk") {
      direction : internal;
      clock : true;
    }
    generated_clock(cfg_clk) {
      clock_pin : "cfg_clk";
      master_pin : "clk";
      edges : "1 2 5";
    }
""" % MODE_GROUP
    cell_text = cell_text[:cell_head_end - cell_start] + additions + cell_text[cell_head_end - cell_start:]

    header = func[:cell_start]
    header = re.sub(r"library\s*\(\s*\S+?\s*\)", "library (%s)" % arguments.library, header, count=1)
    last_template = [end for _, _, end in groups(header, "lu_table_template")][-1]
    header = header[:last_template] + "\n  " + "\n  ".join(shift_templates) + header[last_template:]

    with open(arguments.out, "w") as out:
        out.write(header + cell_text + func[cell_end:])
    print("%s: %s with %d cfg_clk arcs and the shift arcs of %d pins"
          % (arguments.out, cell_name, moved, shift_pins))


if __name__ == "__main__":
    main()
