"""Small edits of a flat routed netlist, for the failing cases of the simulation scripts."""

import re

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def instance_name(name):
    """Netlist spelling of an instance named in the flow's reports."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_]\w*", plain):
        return plain
    return "\\" + plain


def instances(text):
    for match in STATEMENT.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        yield match, master, name, dict(PIN.findall(body))


def find_instance(text, name):
    wanted = instance_name(name)
    for match, master, found, pins in instances(text):
        if found == wanted:
            return match, master, pins
    raise KeyError(f"instance {wanted} not in the netlist")


def replace_pin(text, match, pin, net):
    """The statement of match with pin connected to net (an empty net leaves it open)."""
    statement = match.group(0)
    edited, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % re.escape(pin), f".{pin}({net})", statement,
                            count=1)
    if count != 1:
        raise KeyError(f"pin {pin} not on {match.group(2)}")
    return text[:match.start()] + edited + text[match.end():]


def flop_behind_port(text, port):
    """The flop that drives an output port through buffers and inverters."""
    drivers = {}
    for match, master, name, pins in instances(text):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (match, master, name, pins)
    net = port
    for _ in range(16):
        if net not in drivers:
            raise KeyError(f"no cell drives {net}")
        match, master, name, pins = drivers[net]
        if master.startswith(("DFF", "SDF")):
            return match, master, name, pins
        if not master.startswith(("BUF", "INV", "HB")):
            raise KeyError(f"{port} is driven through {master} {name}, not only buffers")
        net = pins["A"]
    raise KeyError(f"no flop found behind {port}")
