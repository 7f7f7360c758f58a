#!/usr/bin/env python3
"""LEF abstract for integration: the router's abstract with obstructions up to the signal layers,
and the supply pins with their M8 and M9 straps and a bump port at each sign-off feed point."""

import argparse
import re
import sys

import lef_def_shapes as shapes


def rect_text(rect):
    return "        RECT  %s ;" % " ".join("%.3f" % value for value in rect)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--power", required=True, help="sign-off power file with the feed points")
    parser.add_argument("--bumps", required=True, help="Tcl file that sets bump_pad")
    parser.add_argument("--obstruction-layers", required=True)
    parser.add_argument("--strap-layers", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    obstruction_layers = arguments.obstruction_layers.split()
    strap_layers = arguments.strap_layers.split()
    pad = re.search(r"set bump_pad\s+([\d.]+)", open(arguments.bumps).read())
    if not pad:
        sys.exit("no bump_pad in %s" % arguments.bumps)
    pad = float(pad.group(1))

    units, _ = shapes.read_def_header(arguments.def_path)
    straps = shapes.read_def_straps(arguments.def_path, units, strap_layers)
    feed_points = shapes.read_feed_points(arguments.power)
    if not feed_points:
        sys.exit("no feed points in %s" % arguments.power)

    lines = open(arguments.abstract).read().splitlines()
    out = []
    index = 0
    supply_pins = 0
    bump_ports = 0
    while index < len(lines):
        line = lines[index]
        pin = re.match(r"^\s*PIN (\S+)\s*$", line)
        if pin and pin.group(1) in feed_points:
            net = pin.group(1)
            end = next(i for i in range(index, len(lines)) if re.match(r"^\s*END %s\s*$" % re.escape(net), lines[i]))
            block = lines[index:end + 1]
            use = next((l.strip() for l in block if l.strip().startswith("USE")), "USE POWER ;")
            net_straps = [(layer, rect) for layer, rect in straps.get(net, []) if layer in strap_layers]
            missing = [layer for layer in strap_layers if layer not in {l for l, _ in net_straps}]
            if missing:
                sys.exit("no %s straps of %s in %s" % (" ".join(missing), net, arguments.def_path))
            out += ["  PIN %s" % net, "    DIRECTION INOUT ;", "    %s" % use, "    PORT"]
            for layer in strap_layers:
                out.append("      LAYER %s ;" % layer)
                out += [rect_text(rect) for strap_layer, rect in net_straps if strap_layer == layer]
            out.append("    END")

            # A bump lands on the strap under its pad
            for layer, x, y in shapes.bumps_of(feed_points[net], pad):
                under = [rect for strap_layer, rect in net_straps if strap_layer == layer and rect[0] <= x <= rect[2]]
                if not under:
                    sys.exit("no %s strap of %s under the bump at %.3f %.3f" % (layer, net, x, y))
                strap = under[0]
                out += ["    PORT", "      CLASS BUMP ;", "      LAYER %s ;" % layer,
                        rect_text((strap[0], max(strap[1], y - pad / 2), strap[2], min(strap[3], y + pad / 2))),
                        "    END"]
                bump_ports += 1
            out.append("  END %s" % net)
            supply_pins += 1
            index = end + 1
            continue

        # Obstructions of the signal layers only
        if line.strip() == "OBS":
            end = next(i for i in range(index + 1, len(lines)) if lines[i].strip() == "END")
            out.append(line)
            keep = False
            for entry in lines[index + 1:end]:
                layer = re.match(r"^\s*LAYER (\S+)", entry)
                if layer:
                    keep = layer.group(1) in obstruction_layers
                if keep:
                    out.append(entry)
            out.append(lines[end])
            index = end + 1
            continue

        out.append(line)
        index += 1

    if supply_pins != len(feed_points):
        sys.exit("supply pins %s not all in the abstract" % " ".join(sorted(feed_points)))
    with open(arguments.out, "w") as lef:
        lef.write("# Written by scripts/handoff_lef.py from the abstract of the final layout\n")
        lef.write("\n".join(out) + "\n")
    print("%s: %d supply pins with %d bump ports, obstructions on %s"
          % (arguments.out, supply_pins, bump_ports, " ".join(obstruction_layers)))


if __name__ == "__main__":
    main()
