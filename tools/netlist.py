import re

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = r"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)"
PIN = re.compile(CONNECTION.format(pin=r"(\w+)"))
OUTPUT_PINS = ("Y", "QN", "GCLK", "CON", "SN")
REPEATER = re.compile(r"^(INV|BUF|HB|CKINV|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
REGISTER = re.compile(r"^(DFF|SDF)")


class NetlistError(Exception):
    pass


class Cell:
    def __init__(self, match):
        self.match = match
        self.kind = match.group(1)
        self.name = match.group(2)
        self.pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}


# Cells by the net that each drives
def drivers(text):
    found = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "primitive"):
            continue
        cell = Cell(match)
        for pin in OUTPUT_PINS:
            if pin in cell.pins:
                found[cell.pins[pin]] = cell
    return found


# The register that drives a net through buffers and inverters, and the nets on the way, the port's first
def register_behind(driven, net, limit=20):
    path = [net]
    while len(path) <= limit:
        cell = driven.get(path[-1])
        if cell is None:
            raise NetlistError(f"{net} is not driven from a register through buffers and inverters")
        if REGISTER.match(cell.kind):
            return cell, path
        if not REPEATER.match(cell.kind) or "A" not in cell.pins:
            raise NetlistError(f"{net} is driven through {cell.name} ({cell.kind}), not from a register")
        path.append(cell.pins["A"])
    raise NetlistError(f"no register within {limit} buffers of {net}")


def with_connection(text, cell, pin, net):
    connection = re.compile(CONNECTION.format(pin=pin)).search(cell.match.group(3))
    if connection is None:
        raise NetlistError(f"{cell.name} has no {pin} connection")
    start = cell.match.start(3) + connection.start(1)
    end = cell.match.start(3) + connection.end(1)
    return text[:start] + net + (" " if net.startswith("\\") else "") + text[end:]


def with_kind(text, cell, kind):
    return text[:cell.match.start(1)] + kind + text[cell.match.end(1):]
