"""Pictures of a routed DEF: cells by unit, the clock tree, and global-route congestion."""

import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by instance name, in legend order
UNITS = [
    ("lane 0", r"g_lane\[0\]\.", 0x1f63c6),
    ("lane 1", r"g_lane\[1\]\.", 0x22b5c8),
    ("crossbar", r"u_xbar\.", 0xd62728),
    ("cache banks", r"g_bank\[\d+\]\.", 0x2ca02c),
    ("miss unit", r"u_miss\.", 0xff8c0e),
    ("loader", r"u_loader\.", 0x9467bd),
    ("result writer", r"u_writer\.", 0x8c564b),
    ("configuration registers", r"u_config\.", 0xf06ac8),
    ("clocking", r"u_clocks\.", 0xb5b800),
    ("memory BIST and scan lockups", r"u_mbist|mbist_|scan_lockup", 0x303030),
]
NEUTRAL = 0xc4c4c4
FADED = 0xe4e4e4
MACRO_FRAME = 0x000000

# Nets wider than this carry no unit, since resets, enables and scan
# controls reach every unit
ATTRIBUTION_FANOUT = 16

PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}
BUFFER_MASTER = re.compile(r"^(BUF|HB\d|CKINV)")
GATE_MASTER = re.compile(r"^ICG")
SINK_MASTER = re.compile(r"^(SDF|DFF|DHL|DLL|fakeram)")


def read_lefs(paths):
    masters = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": ""}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


class Design:
    def __init__(self, path, masters, keep_clock_routes):
        self.masters = masters
        self.units_per_micron = 1000.0
        self.die = None
        self.cells = {}
        self.nets = {}
        self.clock_nets = set()
        self.clock_routes = collections.defaultdict(list)
        self.read(path, keep_clock_routes)

    def read(self, path, keep_clock_routes):
        section = None
        statement = []
        net = None
        routing = False
        with open(path) as deffile:
            for line in deffile:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if section is None:
                    if head == "UNITS":
                        self.units_per_micron = float(words[3])
                    elif head == "DIEAREA":
                        numbers = [float(w) / self.units_per_micron for w in words if re.match(r"^-?\d+$", w)]
                        self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                    elif head in ("COMPONENTS", "NETS"):
                        section = head
                    continue
                if head == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue

                if section == "COMPONENTS":
                    statement += words
                    if statement[-1] == ";":
                        self.add_component(statement)
                        statement = []
                    continue

                # Nets: connections first, then the routing of each net
                if head == "-":
                    net = words[1]
                    self.nets[net] = []
                    routing = False
                    words = words[2:]
                if net is None:
                    continue
                if routing:
                    if keep_clock_routes and net in self.clock_nets:
                        self.clock_routes[net] += words
                elif "+" in words:
                    cut = words.index("+")
                    self.add_connections(net, words[:cut])
                    tail = words[cut:]
                    if "USE" in tail and tail[tail.index("USE") + 1:tail.index("USE") + 2] == ["CLOCK"]:
                        self.clock_nets.add(net)
                    starts = [tail.index(w) for w in ("ROUTED", "FIXED", "COVER") if w in tail]
                    if starts:
                        routing = True
                        if keep_clock_routes and net in self.clock_nets:
                            self.clock_routes[net] += tail[min(starts):]
                else:
                    self.add_connections(net, words)
                if words and words[-1] == ";":
                    net = None

    def add_component(self, words):
        name = words[1].replace("\\", "")
        master = words[2]
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            x = float(words[at + 2]) / self.units_per_micron
            y = float(words[at + 3]) / self.units_per_micron
            orient = words[at + 5]
        else:
            return
        width, height = self.masters.get(master, {"size": (0.0, 0.0)})["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        self.cells[name] = {"master": master, "box": (x, y, x + width, y + height)}

    def add_connections(self, net, words):
        text = " ".join(words)
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
            if inst != "PIN":
                self.nets[net].append((inst.replace("\\", ""), pin))
            else:
                self.nets[net].append(("PIN", pin))

    def master_class(self, cell):
        return self.masters.get(cell["master"], {}).get("class", "")

    def is_physical(self, cell):
        return any(cls in self.master_class(cell).split() for cls in PHYSICAL_CLASSES)

    def is_macro(self, cell):
        return self.master_class(cell).startswith("BLOCK")


def unit_of_name(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return None


def attribute_units(design):
    """Registers and named cells carry their unit; every other cell takes the
    most common unit among its nearest named neighbours, hop by hop."""
    unit = {}
    for name, cell in design.cells.items():
        if design.is_physical(cell):
            continue
        found = unit_of_name(name)
        if found is not None:
            unit[name] = found

    neighbours = collections.defaultdict(list)
    for net, pins in design.nets.items():
        if net in design.clock_nets:
            continue
        insts = [inst for inst, _ in pins if inst != "PIN"]
        if len(insts) < 2 or len(insts) > ATTRIBUTION_FANOUT + 1:
            continue
        for inst in insts:
            neighbours[inst].append(insts)

    frontier = set(unit)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in sorted(frontier):
            for insts in neighbours.get(name, ()):
                for other in insts:
                    if other not in unit and other in design.cells:
                        votes[other][unit[name]] += 1
        for name, counter in votes.items():
            unit[name] = min(counter, key=lambda index: (-counter[index], index))
        frontier = set(votes)
    return unit


class Picture:
    def __init__(self, design, width_px):
        self.design = design
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.width_px = width_px
        x1, y1, x2, y2 = design.die
        self.legend_x = x2 + 0.04 * (x2 - x1)
        self.text_height = 0.018 * (y2 - y1)
        self.legend_y = y2 - self.text_height

    def layer(self, colour, fill=True, dither=0, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, colour, fill, dither, width))
        return index

    def box(self, layer, x1, y1, x2, y2):
        self.top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    def path(self, layer, points, width):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))

    def text(self, layer, string, x, y, height=None, upright=False):
        height = height or self.text_height
        generator = db.TextGenerator.default_generator()
        region = generator.text(string, self.layout.dbu, height / generator.dheight())
        rotation = db.Trans.R90 if upright else db.Trans.R0
        place = db.Trans(rotation, db.Vector(int(x / self.layout.dbu), int(y / self.layout.dbu)))
        self.top.shapes(layer).insert(region.transformed(place))

    def legend(self, layer, text_layer, label):
        size = self.text_height
        if layer is not None:
            self.box(layer, self.legend_x, self.legend_y, self.legend_x + size, self.legend_y + size)
        self.text(text_layer, label, self.legend_x + 1.6 * size, self.legend_y)
        self.legend_y -= 1.7 * size

    def legend_gap(self):
        self.legend_y -= 0.8 * self.text_height

    def macros(self, frame_layer, text_layer):
        for name, cell in sorted(self.design.cells.items()):
            if not self.design.is_macro(cell):
                continue
            x1, y1, x2, y2 = cell["box"]
            for edge in ((x1, y1, x2, y1), (x2, y1, x2, y2), (x1, y2, x2, y2), (x1, y1, x1, y2)):
                self.path(frame_layer, [(edge[0], edge[1]), (edge[2], edge[3])], 0.5)
            label = macro_label(name)
            characters = max(len(label), 1)
            height = min(self.text_height * 0.9, 0.6 * (y2 - y1), 1.4 * (x2 - x1) / characters)
            if height < 0.5 * self.text_height and y2 - y1 > x2 - x1:
                height = min(self.text_height * 0.9, 0.6 * (x2 - x1), 1.4 * (y2 - y1) / characters)
                self.text(text_layer, label, x1 + 1.4 * height, y1 + 1.0, height, upright=True)
            else:
                self.text(text_layer, label, x1 + 0.8, y2 - 1.4 * height, height)

    def die_outline(self, layer):
        x1, y1, x2, y2 = self.design.die
        for edge in ((x1, y1, x2, y1), (x2, y1, x2, y2), (x1, y2, x2, y2), (x1, y1, x1, y2)):
            self.path(layer, [(edge[0], edge[1]), (edge[2], edge[3])], 0.4)

    def save(self, path):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("bitmap-oversampling", "2")
        view.show_layout(self.layout, False)
        for index, colour, fill, dither, width in self.layers:
            info = self.layout.get_info(index)
            node = lay.LayerPropertiesNode()
            node.source = "%d/%d" % (info.layer, info.datatype)
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = dither if fill else 1
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        x1, y1, x2, y2 = self.design.die
        right = self.legend_x + 0.42 * (x2 - x1)
        margin = 0.02 * (x2 - x1)
        box = db.DBox(x1 - margin, y1 - margin, right, y2 + margin)
        height_px = int(self.width_px * box.height() / box.width())
        view.zoom_box(box)
        view.save_image(path, self.width_px, height_px)


def macro_label(name):
    words = []
    for part in name.split("."):
        group = re.match(r"g_(\w+)\[(\d+)\]", part)
        if group:
            words.append("%s %s" % (group.group(1), group.group(2)))
        elif part.startswith("u_") and part not in ("u_ram", "u_bank", "u_lane"):
            words.append(part[2:])
    return " ".join(words) or name


def placed_cells(design):
    for name, cell in design.cells.items():
        if not design.is_physical(cell) and not design.is_macro(cell):
            yield name, cell


def draw_units(design, picture, report):
    unit = attribute_units(design)
    unit_layers = [picture.layer(colour) for _, _, colour in UNITS]
    neutral = picture.layer(NEUTRAL)
    unattributed = picture.layer(0x8a8a8a, dither=2)
    frame = picture.layer(MACRO_FRAME, fill=False, width=1)
    text = picture.layer(0x000000)

    counts = collections.Counter()
    for name, cell in placed_cells(design):
        if BUFFER_MASTER.match(cell["master"]) and unit_of_name(name) is None:
            layer, key = neutral, "buffers"
        elif name in unit:
            layer, key = unit_layers[unit[name]], UNITS[unit[name]][0]
        else:
            layer, key = unattributed, "unattributed"
        picture.box(layer, *cell["box"])
        counts[key] += 1
    picture.die_outline(frame)
    picture.macros(frame, text)

    for (label, _, _), layer in zip(UNITS, unit_layers):
        picture.legend(layer, text, "%s (%d)" % (label, counts[label]))
    picture.legend(neutral, text, "buffers and clock inverters (%d)" % counts["buffers"])
    if counts["unattributed"]:
        picture.legend(unattributed, text, "no unit reached (%d)" % counts["unattributed"])
    picture.legend_gap()
    for line in ("Registers by name; other logic", "by its nearest registers", "over nets of fanout <= %d." % ATTRIBUTION_FANOUT,
                 "Taps, end caps and fill", "are not drawn."):
        picture.legend(None, text, line)
    for key, count in sorted(counts.items()):
        report.write("cells %s %d\n" % (key.replace(" ", "_"), count))


def route_segments(words, units_per_micron):
    """Wire centre lines of a DEF net's routing, vias and patches left out."""
    segments = []
    layer = None
    previous = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[index + 1]
            previous = None
            index += 2
            continue
        if word == "RECT":
            index += 7
            continue
        if word == "VIRTUAL":
            previous = None
            index += 1
            continue
        if word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
            continue
        if word == "(":
            close = words.index(")", index)
            coordinate = words[index + 1:close]
            x = previous[0] if coordinate[0] == "*" else float(coordinate[0]) / units_per_micron
            y = previous[1] if coordinate[1] == "*" else float(coordinate[1]) / units_per_micron
            if previous is not None and (x, y) != previous:
                segments.append((layer, previous, (x, y)))
            previous = (x, y)
            index = close + 1
            continue
        index += 1
    return segments


def draw_clock(design, picture, report):
    faded = picture.layer(FADED)
    leaf_wire = picture.layer(0xffb870)
    trunk_wire = picture.layer(0xa00018)
    buffers = picture.layer(0x1030a0)
    gates = picture.layer(0xb000c0)
    frame = picture.layer(MACRO_FRAME, fill=False)
    text = picture.layer(0x000000)

    drivers = {}
    for net in design.clock_nets:
        for inst, pin in design.nets[net]:
            if inst in design.cells and pin in ("Y", "GCLK"):
                drivers[inst] = net

    for name, cell in placed_cells(design):
        if name in drivers and BUFFER_MASTER.match(cell["master"]):
            continue
        if GATE_MASTER.match(cell["master"]):
            continue
        picture.box(faded, *cell["box"])

    wire_length = collections.Counter()
    for net in sorted(design.clock_nets):
        sinks = [design.cells[inst]["master"] for inst, pin in design.nets[net]
                 if inst in design.cells and inst not in drivers]
        leaf = any(SINK_MASTER.match(master) for master in sinks)
        layer = leaf_wire if leaf else trunk_wire
        for _, start, end in route_segments(design.clock_routes.get(net, []), design.units_per_micron):
            picture.path(layer, [start, end], 0.25 if leaf else 0.6)
            wire_length["leaf" if leaf else "trunk"] += abs(end[0] - start[0]) + abs(end[1] - start[1])

    buffer_count = gate_count = 0
    for name, cell in placed_cells(design):
        x1, y1, x2, y2 = cell["box"]
        grow = 0.6
        if GATE_MASTER.match(cell["master"]):
            picture.box(gates, x1 - grow, y1 - grow, x2 + grow, y2 + grow)
            gate_count += 1
        elif name in drivers and BUFFER_MASTER.match(cell["master"]):
            picture.box(buffers, x1 - grow, y1 - grow, x2 + grow, y2 + grow)
            buffer_count += 1
    picture.die_outline(frame)
    picture.macros(frame, text)

    picture.legend(trunk_wire, text, "tree wires (%.0f um)" % wire_length["trunk"])
    picture.legend(leaf_wire, text, "leaf wires to flops, macros (%.0f um)" % wire_length["leaf"])
    picture.legend(buffers, text, "clock buffers and inverters (%d)" % buffer_count)
    picture.legend(gates, text, "clock gates (%d)" % gate_count)
    picture.legend(faded, text, "other cells")
    picture.legend_gap()
    picture.legend(None, text, "%d clock nets of the DEF" % len(design.clock_nets))
    report.write("clock_nets %d\nclock_buffers %d\nclock_gates %d\n" % (len(design.clock_nets), buffer_count, gate_count))
    report.write("clock_wire_trunk_um %.0f\nclock_wire_leaf_um %.0f\n" % (wire_length["trunk"], wire_length["leaf"]))


def read_congestion(path):
    """Gcell edges over the adjusted capacity, from the router's congestion report."""
    edges = []
    direction = None
    overflow = None
    with open(path) as rpt:
        for line in rpt:
            line = line.strip()
            if line.startswith("violation type:"):
                direction = line.split(":", 1)[1].split()[0]
            elif line.startswith("comment:"):
                found = re.search(r"congestion:(\d+)", line)
                if not found:
                    sys.exit("unparsed congestion line: %s" % line)
                overflow = int(found.group(1))
            elif line.startswith("bbox"):
                numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", line)]
                if len(numbers) < 4 or direction is None or overflow is None:
                    sys.exit("unparsed congestion entry: %s" % line)
                edges.append((direction, overflow, tuple(numbers[:4])))
                direction = overflow = None
            elif line.startswith("srcs:") or not line:
                continue
            else:
                sys.exit("unparsed congestion line: %s" % line)
    return edges


CONGESTION_STEPS = [(1, 0xffe680), (4, 0xffb000), (8, 0xff5a00), (16, 0xd00000), (32, 0x600000)]


def draw_congestion(design, picture, report, congestion_path, bin_um):
    edges = read_congestion(congestion_path)
    if not edges:
        sys.exit("no congestion entries in %s" % congestion_path)
    unit = attribute_units(design)

    faded = picture.layer(FADED)
    step_layers = [picture.layer(colour) for _, colour in CONGESTION_STEPS]
    frame = picture.layer(MACRO_FRAME, fill=False)
    text = picture.layer(0x000000)

    for _, cell in placed_cells(design):
        picture.box(faded, *cell["box"])

    bins = collections.Counter()
    totals = collections.Counter()
    for direction, overflow, (x1, y1, x2, y2) in edges:
        bins[(int((x1 + x2) / 2 / bin_um), int((y1 + y2) / 2 / bin_um))] += overflow
        totals[direction] += overflow
    for (column, row), overflow in bins.items():
        layer = None
        for (threshold, _), step_layer in zip(CONGESTION_STEPS, step_layers):
            if overflow >= threshold:
                layer = step_layer
        picture.box(layer, column * bin_um, row * bin_um, (column + 1) * bin_um, (row + 1) * bin_um)
    picture.die_outline(frame)
    picture.macros(frame, text)

    for index, (threshold, _) in enumerate(CONGESTION_STEPS):
        upper = CONGESTION_STEPS[index + 1][0] - 1 if index + 1 < len(CONGESTION_STEPS) else None
        span = "%d to %d" % (threshold, upper) if upper and upper > threshold else ("%d" % threshold if upper else "%d or more" % threshold)
        picture.legend(step_layers[index], text, "%s tracks over" % span)
    picture.legend(faded, text, "cells")
    picture.legend_gap()
    total = sum(totals.values())
    picture.legend(None, text, "Overflow in %.2f um squares" % bin_um)
    picture.legend(None, text, "against adjusted capacity:")
    picture.legend(None, text, "%d tracks in %d gcells" % (total, len(edges)))
    picture.legend(None, text, "(%d horizontal, %d vertical),"  % (totals["Horizontal"], totals["Vertical"]))
    picture.legend(None, text, "from %s" % os.path.basename(congestion_path))

    # Overflow by the unit of the cells under each gcell
    grid = collections.defaultdict(collections.Counter)
    cell_bin = 2.0
    for name, cell in placed_cells(design):
        x1, y1, x2, y2 = cell["box"]
        key = (int((x1 + x2) / 2 / cell_bin), int((y1 + y2) / 2 / cell_bin))
        if BUFFER_MASTER.match(cell["master"]) and unit_of_name(name) is None:
            grid[key]["buffers"] += 1
        elif name in unit:
            grid[key][UNITS[unit[name]][0]] += 1
    macros = [(macro_label(name), cell["box"]) for name, cell in design.cells.items() if design.is_macro(cell)]
    by_unit = collections.Counter()
    for _, overflow, (x1, y1, x2, y2) in edges:
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        over = [label for label, box in macros if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        if over:
            by_unit["over " + over[0]] += overflow
            continue
        counter = grid.get((int(x / cell_bin), int(y / cell_bin)))
        by_unit[counter.most_common(1)[0][0] if counter else "no cells"] += overflow
    report.write("overflow_tracks %d\noverflow_gcells %d\n" % (total, len(edges)))
    for direction, overflow in sorted(totals.items()):
        report.write("overflow_%s %d\n" % (direction.lower(), overflow))
    for key, overflow in by_unit.most_common():
        report.write("overflow_under %s %d %.1f%%\n" % (key.replace(" ", "_"), overflow, 100.0 * overflow / total))
    columns = collections.Counter()
    for _, overflow, (x1, _, x2, _) in edges:
        columns[int((x1 + x2) / 2 / 20.0) * 20] += overflow
    for start, overflow in sorted(columns.items()):
        report.write("overflow_column_x %d %d %d %.1f%%\n" % (start, start + 20, overflow, 100.0 * overflow / total))
    for (column, row), overflow in bins.most_common(10):
        report.write("overflow_bin %.1f %.1f %d\n" % (column * bin_um, row * bin_um, overflow))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--view", choices=("units", "clock", "congestion"), required=True)
    parser.add_argument("--congestion")
    parser.add_argument("--bin", type=float, default=2.28, help="congestion square, um")
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lefs = [path for group in args.lef for path in group.split()]
    masters = read_lefs(lefs)
    design = Design(args.def_path, masters, keep_clock_routes=args.view == "clock")
    if design.die is None or not design.cells:
        sys.exit("no die or no components in %s" % args.def_path)
    missing = sorted({cell["master"] for cell in design.cells.values() if cell["master"] not in masters})
    if missing:
        sys.exit("masters missing from the LEFs: %s" % " ".join(missing[:10]))

    picture = Picture(design, args.width)
    with open(args.report, "w") as report:
        report.write("def %s\n" % args.def_path)
        if args.view == "units":
            draw_units(design, picture, report)
        elif args.view == "clock":
            if not design.clock_nets:
                sys.exit("no clock nets (USE CLOCK) in %s" % args.def_path)
            draw_clock(design, picture, report)
        else:
            if not args.congestion:
                sys.exit("--congestion is needed for the congestion view")
            report.write("congestion %s\n" % args.congestion)
            draw_congestion(design, picture, report, args.congestion, args.bin)
    picture.save(args.out)


if __name__ == "__main__":
    main()
