import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_PORT = re.compile(r"^\s*output\b[^;]*?([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)\s*;", re.M)
MODEL_MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def model_outputs(paths):
    """Output pins of every cell model, by module name."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODEL_MODULE.finditer(text):
            pins = []
            for declaration in OUTPUT_PORT.finditer(match.group(3)):
                pins += [name.strip() for name in declaration.group(1).split(",")]
            outputs[match.group(1)] = set(pins)
    return outputs


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    """One flat module of a gate-level netlist: ports, vectors, instances and assigns."""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = {}

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        found = []
        for name, kind in self.ports.items():
            if kind == direction:
                found += self.bits(name)
        return found


def expression(tokens, position, module):
    """Bits of a connection, most significant first, and the position after it."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = expression(tokens, position, module)
            bits += part
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return ["1'b%d" % ((number >> i) & 1) for i in range(int(width) - 1, -1, -1)], position + 1
    name = net_name(token)
    position += 1
    if not token.startswith("\\") and position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, i) for i in range(high, low + step, step)], position + 5
        return ["%s[%d]" % (name, high)], position + 3
    return module.bits(name), position


def read(path, top=None):
    """The module named top (or the first) of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    module = None
    for statement in text.split(";"):
        stripped = statement.strip()
        while stripped.startswith("//"):
            stripped = stripped.split("\n", 1)[1].strip() if "\n" in stripped else ""
        if not stripped:
            continue
        head = stripped.split(None, 1)[0]
        if head == "endmodule" or stripped.startswith("endmodule"):
            if module is not None and (top is None or module.name == top):
                return module
            module = None
            stripped = stripped[len("endmodule"):].strip()
            if not stripped:
                continue
            head = stripped.split(None, 1)[0]
        if head == "module":
            name = stripped.split()[1].split("(")[0]
            module = Module(name) if top is None or name == top else None
            continue
        if module is None or PHYSICAL_ONLY.match(head):
            continue
        tokens = TOKEN.findall(stripped)
        if head in ("input", "output", "inout", "wire"):
            position = 1
            vector = None
            if tokens[1] == "[":
                vector = (int(tokens[2]), int(tokens[4]))
                position = 6
            for token in tokens[position:]:
                if token == ",":
                    continue
                name = net_name(token)
                if vector:
                    module.vectors[name] = vector
                if head != "wire":
                    module.ports[name] = head
            continue
        if head == "assign":
            equal = tokens.index("=")
            left, _ = expression(tokens, 1, module)
            right, _ = expression(tokens, equal + 1, module)
            for target, source in zip(left, right):
                module.assigns[target] = source
            continue
        instance = Instance(head, net_name(tokens[1]))
        position = 2
        while position < len(tokens):
            if tokens[position] == "." and tokens[position + 2] == "(":
                pin = tokens[position + 1]
                if tokens[position + 3] == ")":
                    position += 4
                    continue
                bits, position = expression(tokens, position + 3, module)
                instance.pins[pin] = bits
            position += 1
        module.instances[instance.name] = instance
    if module is not None:
        return module
    raise ValueError("%s: module %s not found" % (path, top or "(first)"))


class Drivers:
    """Which instance pin, input port or assign drives each net bit."""

    def __init__(self, module, outputs):
        self.module = module
        self.driver = {}
        self.loads = {}
        for bit in module.port_bits("input"):
            self.driver[bit] = ("port", bit, None)
        for target, source in module.assigns.items():
            self.driver[target] = ("assign", source, None)
        for instance in module.instances.values():
            pins_out = outputs.get(instance.master)
            if pins_out is None:
                raise ValueError("no model gives the pins of %s (%s)" % (instance.master, instance.name))
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    if pin in pins_out:
                        self.driver[bit] = ("cell", instance, (pin, len(bits) - 1 - index))
                    else:
                        self.loads.setdefault(bit, []).append((instance, pin, len(bits) - 1 - index))
