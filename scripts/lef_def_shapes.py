"""Die, pins and power straps of a DEF, macro pins and obstructions of a LEF, and the sign-off feed points."""

import collections
import re

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_def_section(path, section):
    """Statements of one DEF section, each as a list of words up to its ';'."""
    statements = []
    inside = False
    words = []
    with open(path) as deffile:
        for line in deffile:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                break
            words += line.split()
            if words and words[-1] == ";":
                statements.append(words)
                words = []
    return statements


def read_def_header(path):
    units = die = None
    with open(path) as deffile:
        for line in deffile:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif line.startswith("COMPONENTS") or line.startswith("PINS"):
                break
    if units is None or die is None:
        raise ValueError("no UNITS or DIEAREA in %s" % path)
    return units, tuple(value / units for value in die)


def read_def_pins(path, units):
    """{pin: {"direction", "use", "shapes": [(layer, (x1, y1, x2, y2))]}} in microns."""
    pins = {}
    for words in read_def_section(path, "PINS"):
        name = words[1].replace("\\", "")
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT":
                pending = []
            elif word == "LAYER":
                layer = words[index + 1]
                numbers = []
                scan = index + 2
                while len(numbers) < 4 and scan < len(words):
                    if re.match(r"^-?\d+$", words[scan]):
                        numbers.append(int(words[scan]))
                    scan += 1
                pending.append((layer, numbers))
                index = scan
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                for layer, (x1, y1, x2, y2) in pending:
                    corners = [ORIENT[orient](*corner) for corner in ((x1, y1), (x2, y2))]
                    xs = [x + corner[0] for corner in corners]
                    ys = [y + corner[1] for corner in corners]
                    pin["shapes"].append((layer, (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)))
                pending = []
                index += 6
                continue
            index += 1
        pins[name] = pin
    return pins


def read_def_straps(path, units, layers):
    """{net: [(layer, rect)]} of the special wires of some layers that have a width."""
    straps = collections.defaultdict(list)
    for words in read_def_section(path, "SPECIALNETS"):
        net = words[1]
        index = 2
        while index < len(words):
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(words):
                layer, width = words[index + 1], words[index + 2]
                if layer in layers and re.match(r"^\d+$", width) and int(width) > 0:
                    scan = index + 3
                    points = []
                    while scan < len(words) and words[scan] not in ("NEW", ";") and len(points) < 2:
                        if words[scan] == "(":
                            x, y = words[scan + 1], words[scan + 2]
                            if points:
                                x = points[-1][0] if x == "*" else int(x)
                                y = points[-1][1] if y == "*" else int(y)
                            else:
                                x, y = int(x), int(y)
                            points.append((x, y))
                            scan += 4
                            continue
                        scan += 1
                    if len(points) == 2:
                        half = int(width) / 2
                        (xa, ya), (xb, yb) = points
                        if ya == yb:
                            rect = (min(xa, xb), ya - half, max(xa, xb), ya + half)
                        else:
                            rect = (xa - half, min(ya, yb), xa + half, max(ya, yb))
                        straps[net].append((layer, tuple(value / units for value in rect)))
                    index = scan
                    continue
            index += 1
    return straps


def read_feed_points(path):
    """{net: [(layer, x, y)]} from the [power.sources] table of a sign-off power file."""
    points = collections.defaultdict(list)
    net = None
    for line in open(path):
        start = re.match(r"^\s*(\w+)\s*=\s*\[", line)
        if start:
            net = start.group(1)
        for layer, x, y in re.findall(r'\[\s*"(\w+)"\s*,\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\]', line):
            points[net].append((layer, float(x), float(y)))
    return points


def bumps_of(points, pad):
    """Bump centres: feed points on one strap within a pad's height belong to one bump."""
    bumps = []
    by_strap = collections.defaultdict(list)
    for layer, x, y in points:
        by_strap[(layer, x)].append(y)
    for (layer, x), ys in sorted(by_strap.items()):
        ys.sort()
        group = [ys[0]]
        for y in ys[1:] + [None]:
            if y is not None and y - group[0] <= pad:
                group.append(y)
                continue
            bumps.append((layer, x, (group[0] + group[-1]) / 2))
            if y is not None:
                group = [y]
    return bumps


def read_lef_macro(path):
    """SIZE, CLASS and pins of the one macro of a LEF, with its obstruction layers."""
    macro = {"name": None, "size": None, "class": None, "foreign": None, "pins": {}, "obstructions": collections.defaultdict(list)}
    pin = None
    port = None
    layer = None
    in_obstruction = False
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        head = words[0]
        if head == "MACRO":
            macro["name"] = words[1]
        elif head == "FOREIGN" and pin is None:
            macro["foreign"] = words[1:4]
        elif head == "CLASS" and pin is None and not in_obstruction and port is None:
            macro["class"] = words[1]
        elif head == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif head == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "ports": []}
            macro["pins"][words[1]] = pin
        elif head == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif head == "USE" and pin is not None:
            pin["use"] = words[1]
        elif head == "PORT" and pin is not None:
            port = {"class": None, "shapes": []}
            pin["ports"].append(port)
        elif head == "CLASS" and port is not None:
            port["class"] = words[1]
        elif head == "OBS":
            in_obstruction = True
        elif head == "LAYER":
            layer = words[1]
        elif head == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obstruction:
                macro["obstructions"][layer].append(rect)
            elif port is not None:
                port["shapes"].append((layer, rect))
        elif head == "END":
            if len(words) == 1:
                if port is not None:
                    port = None
                elif in_obstruction:
                    in_obstruction = False
            elif pin is not None and words[1] in macro["pins"]:
                pin = None
    return macro
