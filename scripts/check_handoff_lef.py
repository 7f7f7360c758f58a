#!/usr/bin/env python3
"""The LEF abstract's size, pins, obstructions, straps and bump ports against the final DEF and the feed points."""

import argparse
import sys

import lef_def_shapes as shapes

GRID = 0.0015


def same(first, second):
    return all(abs(a - b) <= GRID for a, b in zip(first, second))


def on_edge(rect, die):
    x1, y1, x2, y2 = rect
    return (abs(x1 - die[0]) <= GRID or abs(y1 - die[1]) <= GRID
            or abs(x2 - die[2]) <= GRID or abs(y2 - die[3]) <= GRID)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--obstruction-layers", required=True)
    parser.add_argument("--strap-layers", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    obstruction_layers = set(arguments.obstruction_layers.split())
    strap_layers = arguments.strap_layers.split()
    faults = []
    macro = shapes.read_lef_macro(arguments.lef)
    units, die = shapes.read_def_header(arguments.def_path)
    def_pins = shapes.read_def_pins(arguments.def_path, units)
    straps = shapes.read_def_straps(arguments.def_path, units, strap_layers)
    feed_points = shapes.read_feed_points(arguments.power)

    # Outline
    if macro["name"] != arguments.design:
        faults.append("macro %s, not %s" % (macro["name"], arguments.design))
    if macro["class"] != "BLOCK":
        faults.append("class %s, not BLOCK" % macro["class"])
    size = (die[2] - die[0], die[3] - die[1])
    if macro["size"] is None or not same(macro["size"], size):
        faults.append("size %s, the DEF's die is %.3f x %.3f" % (macro["size"], size[0], size[1]))

    # Signal pins: name, direction, layer and place, on the die's edge
    signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signals) - set(lef_signals)):
        faults.append("pin %s of the DEF is missing" % name)
    for name in sorted(set(lef_signals) - set(signals)):
        faults.append("pin %s is not in the DEF" % name)
    for name in sorted(set(signals) & set(lef_signals)):
        expected, found = signals[name], lef_signals[name]
        if expected["direction"] != found["direction"]:
            faults.append("pin %s is %s, the DEF's is %s" % (name, found["direction"], expected["direction"]))
        found_shapes = sorted(shape for port in found["ports"] for shape in port["shapes"])
        expected_shapes = sorted(expected["shapes"])
        if len(found_shapes) != len(expected_shapes) or not all(
                a[0] == b[0] and same(a[1], b[1]) for a, b in zip(found_shapes, expected_shapes)):
            faults.append("pin %s at %s, the DEF's at %s" % (name, found_shapes, expected_shapes))
        for layer, rect in found_shapes:
            if not on_edge(rect, die):
                faults.append("pin %s on %s at %s is off the die's edge" % (name, layer, rect))

    # Obstructions cover the die on the signal layers and nowhere else
    for layer in sorted(obstruction_layers - set(macro["obstructions"])):
        faults.append("no obstruction on %s" % layer)
    for layer in sorted(set(macro["obstructions"]) - obstruction_layers):
        faults.append("obstruction on %s, above the signal layers" % layer)
    for layer, rects in sorted(macro["obstructions"].items()):
        if layer in obstruction_layers and not any(same(rect, die) for rect in rects):
            faults.append("obstruction on %s does not cover the die" % layer)

    # Supply pins: the DEF's straps, and a bump port on a strap at each bump
    bump_count = 0
    for net in sorted(feed_points):
        pin = macro["pins"].get(net)
        if pin is None:
            faults.append("supply pin %s is missing" % net)
            continue
        strap_shapes = sorted(shape for port in pin["ports"] if port["class"] != "BUMP" for shape in port["shapes"])
        expected_shapes = sorted(straps.get(net, []))
        if not expected_shapes:
            faults.append("the DEF has no %s straps of %s" % (" ".join(strap_layers), net))
        if len(strap_shapes) != len(expected_shapes) or not all(
                a[0] == b[0] and same(a[1], b[1]) for a, b in zip(strap_shapes, expected_shapes)):
            faults.append("%s straps: %d in the LEF, %d in the DEF, or placed apart"
                          % (net, len(strap_shapes), len(expected_shapes)))
        bump_ports = [port for port in pin["ports"] if port["class"] == "BUMP"]
        bump_count += len(bump_ports)
        for layer, x, y in feed_points[net]:
            holding = [port for port in bump_ports for shape_layer, rect in port["shapes"]
                       if shape_layer == layer and rect[0] - GRID <= x <= rect[2] + GRID
                       and rect[1] - GRID <= y <= rect[3] + GRID]
            if not holding:
                faults.append("feed point %s %.3f %.3f of %s lies in no bump port" % (layer, x, y, net))
        for port in bump_ports:
            for layer, rect in port["shapes"]:
                if not any(layer == strap_layer and rect[0] >= strap[0] - GRID and rect[2] <= strap[2] + GRID
                           and rect[1] >= strap[1] - GRID and rect[3] <= strap[3] + GRID
                           for strap_layer, strap in expected_shapes):
                    faults.append("bump port of %s at %s is on no strap" % (net, rect))

    with open(arguments.report, "w") as report:
        report.write("LEF %s against %s and the feed points of %s\n" % (arguments.lef, arguments.def_path, arguments.power))
        report.write("size %s, %d signal pins, %d supply pins, %d bump ports, obstructions on %s\n"
                     % (macro["size"], len(lef_signals), len(feed_points), bump_count,
                        " ".join(sorted(macro["obstructions"]))))
        for fault in faults:
            report.write("FAULT %s\n" % fault)
        passed = not faults and bool(signals)
        verdict = "%s handoff_lef: %s" % ("PASS" if passed else "FAIL",
                                          "outline, %d pins and the supply straps match the DEF" % len(signals)
                                          if passed else "%d faults" % len(faults))
        report.write(verdict + "\n")
    print(verdict)
    for fault in faults[:10]:
        print("FAULT " + fault)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
