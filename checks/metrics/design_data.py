import gzip
import re
from dataclasses import dataclass, field


class InputError(Exception):
    pass


def open_text(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None


# lef masters

@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    @property
    def area(self):
        return self.width * self.height

    def is_block(self):
        return self.kind.startswith("BLOCK")

    def is_tap(self):
        return self.kind == "CORE WELLTAP"

    def is_filler(self):
        return self.kind == "CORE SPACER"

    def bus_width(self, pin):
        if pin in self.pins:
            return 1
        indices = [int(match.group(1)) for name in self.pins
                   if (match := re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name))]
        return max(indices) + 1 if indices else 0

    def direction(self, pin):
        return self.pins.get(pin)


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" or (words[0] == "SITE" and master is None):
                    master = Master(words[1], "SITE" if words[0] == "SITE" else "")
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None and master.kind != "SITE":
                    master.kind = " ".join(words[1:])
                elif words[0] == "SIZE" and pin is None:
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    if not masters:
        raise InputError(f"no MACRO in {' '.join(map(str, paths))}")
    return masters


# structural verilog

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
PORT_ROOT = "<port>"


@dataclass
class Instance:
    name: str
    master: str
    pins: dict


class Netlist:
    """A flat netlist whose nets are the bits of its wires and ports, joined through assigns."""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        msb, lsb = self.ranges.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def net(self, bit):
        root = bit
        while root in self.aliases:
            root = self.aliases[root]
        while bit != root:
            self.aliases[bit], bit = root, self.aliases[bit]
        return root

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first == second:
            return
        # constants and ports keep their names as the net's name
        if first.startswith("1'b") or first in self.port_bits:
            first, second = second, first
        self.aliases[first] = second

    def connectivity(self, masters):
        """Drivers and loads of every net, as (instance, pin) pairs; ports appear under PORT_ROOT."""
        drivers = {}
        loads = {}
        for bit, direction in self.port_bits.items():
            net = self.net(bit)
            if direction == "input":
                drivers.setdefault(net, []).append((PORT_ROOT, bit))
            else:
                loads.setdefault(net, []).append((PORT_ROOT, bit))
        for instance in self.instances.values():
            master = masters.get(instance.master)
            if master is None:
                raise InputError(f"no LEF view of {instance.master} (instance {instance.name})")
            for pin, net in instance.pins.items():
                direction = master.direction(pin)
                if direction is None:
                    raise InputError(f"{instance.master} has no pin {pin} (instance {instance.name})")
                target = drivers if direction == "OUTPUT" else loads
                target.setdefault(self.net(net), []).append((instance.name, pin))
        return drivers, loads


def tokens(text):
    for match in TOKEN.finditer(COMMENT.sub(" ", text)):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def constant_bits(text):
    width, _, value = text.partition("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    size = {"b": 1, "o": 3, "h": 4}.get(base)
    if size is None:
        bits = bin(int(digits))[2:]
    else:
        bits = "".join(bin(int(d, 16))[2:].zfill(size) if d not in "xXzZ" else d.lower() * size for d in digits)
    width = int(width) if width else len(bits)
    return [f"1'b{bit}" for bit in bits.rjust(width, "0")[-width:]]


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.at = 0
        self.path = path

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None or (expected is not None and value != expected):
            raise InputError(f"{self.path}: expected {expected!r}, found {value!r} at token {self.at}")
        self.at += 1
        return value

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def names_until_semicolon(self):
        names = []
        while self.peek()[1] != ";":
            value = self.take()
            if value != ",":
                names.append(value)
        self.take(";")
        return names

    def expression(self, netlist):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while self.peek()[1] != "}":
                bits.extend(self.expression(netlist))
                if self.peek()[1] == ",":
                    self.take(",")
            self.take("}")
            return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "num":
            self.take()
            return constant_bits(f"'d{value}")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return netlist.bits(name)


def read_netlist(path, top=None, masters=None):
    with open_text(path) as handle:
        text = handle.read()
    parser = Parser(text, path)
    modules = {}
    while parser.peek()[0] is not None:
        if parser.take() != "module":
            continue
        netlist = Netlist(parser.take())
        parser.names_until_semicolon()
        pending = []
        while True:
            word = parser.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                bounds = parser.range_() if parser.peek()[1] == "[" else (None, None)
                for name in parser.names_until_semicolon():
                    if bounds[0] is not None:
                        netlist.ranges[name] = bounds
                    if word != "wire":
                        netlist.ports[name] = word
            elif word == "assign":
                pending.append(("assign", parser.at))
                while parser.take() != ";":
                    pass
            else:
                instance = Instance(parser.take(), word, {})
                pending.append(("instance", parser.at, instance))
                depth = 0
                while True:
                    value = parser.take()
                    depth += value == "("
                    depth -= value == ")"
                    if value == ";" and depth == 0:
                        break
        netlist.port_bits = {bit: direction for name, direction in netlist.ports.items()
                             for bit in netlist.bits(name)}
        resume = parser.at
        for entry in pending:
            parser.at = entry[1]
            if entry[0] == "assign":
                left = parser.expression(netlist)
                parser.take("=")
                right = parser.expression(netlist)
                if len(left) != len(right):
                    raise InputError(f"{path}: assign of {len(right)} bits to {len(left)}")
                for first, second in zip(left, right):
                    netlist.join(first, second)
                continue
            instance = entry[2]
            connect_pins(parser, netlist, instance, masters, path)
            netlist.instances[instance.name] = instance
        parser.at = resume
        modules[netlist.name] = netlist
    if not modules:
        raise InputError(f"{path}: no module")
    if top is None:
        return next(iter(modules.values()))
    if top not in modules:
        raise InputError(f"{path}: no module {top}")
    return modules[top]


def connect_pins(parser, netlist, instance, masters, path):
    parser.take("(")
    while parser.peek()[1] != ")":
        parser.take(".")
        pin = parser.take()
        parser.take("(")
        bits = [] if parser.peek()[1] == ")" else parser.expression(netlist)
        parser.take(")")
        if parser.peek()[1] == ",":
            parser.take(",")
        if len(bits) == 1:
            master = masters.get(instance.master) if masters else None
            if master is None or pin in master.pins or master.bus_width(pin) == 0:
                instance.pins[pin] = bits[0]
                continue
        if bits:
            width = len(bits)
            if masters and instance.master in masters:
                declared = masters[instance.master].bus_width(pin)
                if declared != width:
                    raise InputError(f"{path}: {instance.name}.{pin} takes {width} bits, its LEF has {declared}")
            for index, bit in enumerate(bits):
                instance.pins[f"{pin}[{width - 1 - index}]"] = bit
    parser.take(")")
    parser.take(";")


# def components and rows

@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"


@dataclass
class Layout:
    design: str
    units: int
    die: tuple
    rows: list
    components: dict

    def core(self):
        if not self.rows:
            raise InputError(f"{self.design}: the DEF has no rows, so its core is unknown")
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


ROW = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read_def(path, masters):
    design, units, die, rows, components = None, None, None, [], {}
    with open_text(path) as handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / units for value in values[:2] + values[-2:])
            elif line.startswith("ROW "):
                match = ROW.match(line)
                if match is None:
                    raise InputError(f"{path}: unread row: {line.strip()}")
                site, x, y, across, up, step_x, step_y = match.groups()
                if site not in masters or masters[site].kind != "SITE":
                    raise InputError(f"{path}: no LEF gives the site {site}")
                x, y = int(x) / units, int(y) / units
                width = int(across) * int(step_x) / units if int(across) > 1 else masters[site].width
                height = int(up) * int(step_y) / units if int(up) > 1 else masters[site].height
                rows.append((x, y, x + width, y + height))
            elif line.startswith("COMPONENTS"):
                statement = ""
                for line in lines:
                    if line.startswith("END COMPONENTS"):
                        break
                    statement += line
                    if not statement.rstrip().endswith(";"):
                        continue
                    words = statement.split()
                    statement = ""
                    name = words[1].replace("\\", "")
                    match = PLACEMENT.search(" ".join(words))
                    if match is None:
                        components[name] = Component(name, words[2], "UNPLACED")
                        continue
                    status, x, y, orient = match.groups()
                    components[name] = Component(name, words[2], status, int(x) / units, int(y) / units, orient)
                break
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if not components:
        raise InputError(f"{path}: no COMPONENTS")
    return Layout(design, units, die, rows, components)

