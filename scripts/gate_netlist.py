# Flat gate netlist reader
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[\d+:\d+\]|[().,;{}=]")
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"unreadable text {gap.strip()[:40]!r}")
        position = match.end()
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token
    if text[position:].strip():
        raise NetlistError(f"unreadable text {text[position:].strip()[:40]!r}")


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.instances = {}
        self.assigns = []


def read_netlist(path):
    if not os.path.isfile(path):
        raise NetlistError(f"no netlist at {path}")
    with open(path) as source:
        stream = list(tokens(source.read()))
    netlist = Netlist()
    index = 0
    modules = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise NetlistError("netlist ends early")
        token = stream[index]
        index += 1
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r}, found {token!r}")
        return token

    def width():
        if index < len(stream) and re.fullmatch(r"\[\d+:\d+\]", stream[index]):
            high, low = take()[1:-1].split(":")
            return int(high), int(low)
        return None

    def expression():
        if stream[index] == "{":
            take("{")
            members = []
            while True:
                members.extend(expression())
                if take() == "}":
                    return members
        if stream[index] == ")":
            return []
        token = take()
        if re.fullmatch(r"[(){},;=]", token):
            raise NetlistError(f"unexpected {token!r} in a connection")
        return [token]

    while index < len(stream):
        keyword = take()
        if keyword == "module":
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module; a flat netlist is expected")
            netlist.name = take()
            take("(")
            while take() != ")":
                pass
            take(";")
        elif keyword in DIRECTIONS or keyword in ("wire", "tri", "supply0", "supply1"):
            range_ = width()
            while True:
                name = take()
                if keyword in DIRECTIONS:
                    for bit in bits(name, range_):
                        netlist.ports[bit] = keyword
                if take() == ";":
                    break
        elif keyword == "assign":
            target = expression()
            take("=")
            value = expression()
            take(";")
            if len(target) != len(value):
                raise NetlistError(f"assign of {len(value)} bits to {len(target)}")
            netlist.assigns.extend(zip(target, value))
        elif keyword == "endmodule":
            pass
        else:
            cell = keyword
            name = take()
            if name in netlist.instances:
                raise NetlistError(f"instance {name} appears twice")
            take("(")
            pins = {}
            if stream[index] == ")":
                take(")")
            else:
                while True:
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression()
                    take(")")
                    if take() == ")":
                        break
            take(";")
            netlist.instances[name] = (cell, pins)
    if netlist.name is None:
        raise NetlistError("no module in the netlist")
    if not netlist.instances:
        raise NetlistError("no instances in the netlist")
    return netlist


def read_pin_directions(paths):
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"no cell models at {path}")
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, flags=re.S):
            name, body = match.group(1), match.group(3)
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b(?:\s+wire|\s+reg)?\s*(\[[^\]]*\])?\s*([^;]*);", body):
                for pin in declaration.group(3).split(","):
                    pin = pin.strip()
                    if pin:
                        pins[pin] = declaration.group(1)
            directions[name] = pins
    return directions


def kit_model_paths():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise NetlistError("PDK_ROOT is not set")
    kit = os.path.join(root, "ihp-sg13g2", "libs.ref")
    return [
        os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x48_c2_bm_bist.v"),
        os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x16_c2_bm_bist.v"),
    ]


class Connectivity:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in netlist.instances.items():
            if cell not in directions:
                raise NetlistError(f"cell {cell} of {name} has no model")
            for pin, nets in pins.items():
                if pin not in directions[cell]:
                    raise NetlistError(f"cell {cell} has no pin {pin} ({name})")
                for position, net in enumerate(nets):
                    terminal = (name, pin, position)
                    if directions[cell][pin] == "output":
                        if net in self.drivers:
                            raise NetlistError(f"net {net} has two drivers")
                        self.drivers[net] = terminal
                    else:
                        self.loads.setdefault(net, []).append(terminal)
        for target, value in netlist.assigns:
            if target in self.drivers:
                raise NetlistError(f"net {target} has two drivers")
            self.drivers[target] = ("assign", value, 0)
            self.loads.setdefault(value, []).append(("assign", target, 0))

    def cell(self, name):
        return self.netlist.instances[name][0]

    def net(self, name, pin):
        nets = self.netlist.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None
