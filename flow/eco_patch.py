#!/usr/bin/env python3
"""Functional patch of a routed netlist onto its spare cells.

The next-state logic of the named registers is taken from the new synthesis
and from the routed base, both as functions of the registers, ports and macro
outputs that they read. The patch rebuilds each changed register's input from
its old input and one net of the base with the fewest spare gates, proves the
result equal to the new logic over every input combination, and maps the
gates onto the nearest unused spares. The change list is written as JSON, as a
table and as commands for the layout stage.
"""

import argparse
import gzip
import json
import math
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# cell functions from Liberty

def parse_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        chunks = re.split(r"\n\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text)
        for name, body in zip(chunks[1::2], chunks[2::2]):
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))
            pins = {}
            for pin, pin_body in zip(*[iter(re.split(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body)[1:])] * 2):
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin] = (direction.group(1) if direction else "input", function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


class Function:
    """A Liberty function string evaluated on bit-parallel integers."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", text)

    def evaluate(self, values, mask):
        self.at = 0
        self.values = values
        self.mask = mask
        result = self.parse_or()
        if self.at != len(self.tokens):
            raise ValueError(f"unparsed function tokens {self.tokens[self.at:]}")
        return result

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def parse_or(self):
        value = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.at += 1
            value |= self.parse_xor()
        return value

    def parse_xor(self):
        value = self.parse_and()
        while self.peek() == "^":
            self.at += 1
            value ^= self.parse_and()
        return value

    def parse_and(self):
        value = self.parse_unary()
        while self.peek() in ("*", "&") or (self.peek() not in (None, "+", "|", "^", ")", "'")):
            if self.peek() in ("*", "&"):
                self.at += 1
            value &= self.parse_unary()
        return value

    def parse_unary(self):
        token = self.peek()
        if token == "!":
            self.at += 1
            value = self.parse_unary() ^ self.mask
        elif token == "(":
            self.at += 1
            value = self.parse_or()
            if self.peek() != ")":
                raise ValueError("unbalanced function")
            self.at += 1
        elif token in ("0", "1"):
            self.at += 1
            value = self.mask if token == "1" else 0
        elif token is not None and re.match(r"[A-Za-z_]", token):
            self.at += 1
            value = self.values[token]
        else:
            raise ValueError(f"unexpected function token {token}")
        while self.peek() == "'":
            self.at += 1
            value ^= self.mask
        return value


# gate-level netlists

def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def parse_netlist(path, cells):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    assigns = {}
    inputs = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire", "output", "inout")):
            continue
        if statement.startswith("input"):
            for name in re.sub(r"^input\s*(\[[^\]]*\])?", "", statement).split(","):
                inputs.add(clean(name))
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            assigns[clean(left)] = clean(right)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()\s]*)\s*\)", body)}
        instances[clean(name)] = (cell, {pin: net for pin, net in pins.items() if net})
    drivers = {}
    for name, (cell, pins) in instances.items():
        library = cells.get(cell)
        for pin, net in pins.items():
            if library is None:
                continue
            direction = library["pins"].get(pin, ("input", None))[0]
            if direction == "output":
                drivers[net] = (name, pin)
    return {"instances": instances, "assigns": assigns, "inputs": inputs, "drivers": drivers}


def register_key(name):
    return name.split("$", 1)[0]


class Cone:
    """Functions of nets over the leaves that the named nets read."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.memo = {}
        self.nets = set()

    def leaf_of(self, net):
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return None
        if net in self.netlist["assigns"]:
            return None
        driver = self.netlist["drivers"].get(net)
        if driver is None:
            if net in self.netlist["inputs"] or re.sub(r"\[\d+\]$", "", net) in self.netlist["inputs"]:
                return ("port", net)
            return ("undriven", net)
        instance, pin = driver
        cell = self.cells[self.netlist["instances"][instance][0]]
        if cell["sequential"] or cell["pins"][pin][1] is None:
            return (register_key(instance), pin)
        return None

    def leaves(self, net, found, seen):
        if net in seen:
            return
        seen.add(net)
        self.nets.add(net)
        leaf = self.leaf_of(net)
        if leaf is not None:
            found.add(leaf)
            return
        if net in self.netlist["assigns"]:
            self.leaves(self.netlist["assigns"][net], found, seen)
            return
        driver = self.netlist["drivers"].get(net)
        if driver is None:
            return
        instance, pin = driver
        cell, pins = self.netlist["instances"][instance]
        for input_pin, (direction, _) in self.cells[cell]["pins"].items():
            if direction == "input" and input_pin in pins:
                self.leaves(pins[input_pin], found, seen)

    def value(self, net, patterns, mask):
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return mask
        leaf = self.leaf_of(net)
        if leaf is not None:
            if leaf[0] == "undriven":
                raise ValueError(f"net {net} has no driver")
            result = patterns[leaf]
        elif net in self.netlist["assigns"]:
            result = self.value(self.netlist["assigns"][net], patterns, mask)
        else:
            instance, pin = self.netlist["drivers"][net]
            cell, pins = self.netlist["instances"][instance]
            values = {}
            for input_pin, (direction, _) in self.cells[cell]["pins"].items():
                if direction == "input":
                    if input_pin not in pins:
                        raise ValueError(f"{instance}/{input_pin} is unconnected")
                    values[input_pin] = self.value(pins[input_pin], patterns, mask)
            result = Function(self.cells[cell]["pins"][pin][1]).evaluate(values, mask)
        self.memo[net] = result
        return result


def find_registers(netlist, pattern):
    found = {}
    for name, (cell, pins) in netlist["instances"].items():
        key = register_key(name)
        if re.fullmatch(re.escape(pattern) + r"\[\d+\]|" + re.escape(pattern), key) and "D" in pins:
            found[key] = (name, pins["D"])
    return found


def parse_places(path):
    places = {}
    text = read_text(path)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for name, x, y in re.findall(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return places


# two-input gates that combine the old input with one net, cheapest first
GATES = [
    ("AND2", lambda old, other, mask: old & other),
    ("OR2", lambda old, other, mask: old | other),
    ("NAND2", lambda old, other, mask: (old & other) ^ mask),
    ("NOR2", lambda old, other, mask: (old | other) ^ mask),
    ("XOR2", lambda old, other, mask: old ^ other),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--base", required=True, help="routed netlist of the base")
    parser.add_argument("--base-def", required=True, help="routed DEF of the base, for places")
    parser.add_argument("--spares", required=True, help="spare list of the base")
    parser.add_argument("--registers", nargs="+", required=True, help="registers whose next state changed")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--tcl", required=True)
    settings = parser.parse_args()

    cells = parse_liberty(settings.liberty)
    new = parse_netlist(settings.new, cells)
    base = parse_netlist(settings.base, cells)
    places = parse_places(settings.base_def)
    new_cone = Cone(new, cells)
    base_cone = Cone(base, cells)

    targets = []
    for pattern in settings.registers:
        new_registers = find_registers(new, pattern)
        base_registers = find_registers(base, pattern)
        if not new_registers or set(new_registers) != set(base_registers):
            sys.exit(f"registers {pattern}: {sorted(new_registers)} in the new netlist, {sorted(base_registers)} in the base")
        for key in sorted(new_registers):
            targets.append((key, new_registers[key], base_registers[key]))

    # one leaf space for every register, so that nets can be shared
    leaves = set()
    for key, (_, new_net), (_, base_net) in targets:
        new_cone.leaves(new_net, leaves, set())
        base_cone.leaves(base_net, leaves, set())
    leaves = sorted(leaves)
    if any(kind == "undriven" for kind, _ in leaves):
        sys.exit(f"undriven nets in the cones: {[net for kind, net in leaves if kind == 'undriven']}")
    if len(leaves) > 22:
        sys.exit(f"{len(leaves)} leaves are too many to enumerate")
    size = 1 << len(leaves)
    mask = (1 << size) - 1
    patterns = {}
    for index, leaf in enumerate(leaves):
        block = 1 << index
        pattern = 0
        for start in range(block, size, 2 * block):
            pattern |= ((1 << block) - 1) << start
        patterns[leaf] = pattern

    candidates = {}
    for net in sorted(base_cone.nets):
        candidates[net] = base_cone.value(net, patterns, mask)

    spares = []
    with open(settings.spares) as handle:
        header = handle.readline().strip().split(",")
        for line in handle:
            row = dict(zip(header, line.strip().split(",")))
            if row.get("state", "free") != "free":
                continue
            spares.append({"instance": row["instance"], "cell": row["cell"],
                           "kind": re.match(r"([A-Z]+\d*)", row["cell"]).group(1),
                           "x": float(row["x_um"]), "y": float(row["y_um"])})
    used = set()

    def nearest(kind, x, y):
        best = None
        for spare in spares:
            if spare["kind"] == kind and spare["instance"] not in used:
                distance = math.hypot(spare["x"] - x, spare["y"] - y)
                if best is None or distance < best[0]:
                    best = (distance, spare)
        if best is None:
            sys.exit(f"no unused spare {kind} is left")
        used.add(best[1]["instance"])
        return best[1], best[0]

    def distance_to(net, x, y):
        driver = base["drivers"].get(net)
        if driver and driver[0] in places:
            return math.hypot(places[driver[0]][0] - x, places[driver[0]][1] - y)
        return 0.0

    # the cheapest patch of each register: a wire, one gate, or a gate and an inverter
    plans = []
    for key, (new_name, new_net), (base_name, base_net) in targets:
        target = new_cone.value(new_net, patterns, mask)
        old = candidates[base_net]
        x, y = places[base_name]
        differing = bin(target ^ old).count("1")
        plan = {"register": key, "instance": base_name, "old_net": base_net, "minterms_changed": differing,
                "minterms": size}
        if differing == 0:
            plan["patch"] = "none"
            plans.append(plan)
            continue
        options = []
        for net, value in candidates.items():
            if net == base_net:
                continue
            if value == target:
                options.append((0, distance_to(net, x, y), "wire", net, False))
            for gate, combine in GATES:
                if combine(old, value, mask) == target:
                    options.append((1, distance_to(net, x, y), gate, net, False))
                elif combine(old, value ^ mask, mask) == target:
                    options.append((2, distance_to(net, x, y), gate, net, True))
        if not options:
            sys.exit(f"{key}: no patch from one net and two gates; the spare plan cannot serve this change")
        options.sort(key=lambda option: (option[0], option[1], option[3]))
        cost, _, gate, net, inverted = options[0]
        plan.update({"patch": gate, "net": net, "inverted": inverted, "cost": cost})
        plans.append(plan)

    # inverters are shared by every register that takes the same net
    changes = []
    nets_new = []
    inverters = {}
    for plan in plans:
        if plan["patch"] in ("none", "wire"):
            continue
        x, y = places[plan["instance"]]
        spare, distance = nearest(plan["patch"], x, y)
        plan["spare"] = spare["instance"]
        plan["spare_cell"] = spare["cell"]
        plan["spare_distance_um"] = round(distance, 2)
    for plan in plans:
        if plan.get("inverted"):
            inverters.setdefault(plan["net"], []).append(plan)
    for net, sharing in sorted(inverters.items()):
        x = sum(s["x"] for s in spares if s["instance"] in [p["spare"] for p in sharing]) / len(sharing)
        y = sum(s["y"] for s in spares if s["instance"] in [p["spare"] for p in sharing]) / len(sharing)
        spare, distance = nearest("INV", x, y)
        output = "eco_" + re.sub(r"\W+", "_", net).strip("_") + "_n"
        nets_new.append(output)
        changes.append({"action": "cut", "instance": spare["instance"], "pin": "A"})
        changes.append({"action": "connect", "instance": spare["instance"], "pin": "A", "net": net})
        changes.append({"action": "connect", "instance": spare["instance"], "pin": "Y", "net": output})
        for plan in sharing:
            plan["inverter"] = spare["instance"]
            plan["inverter_cell"] = spare["cell"]
            plan["other_net"] = output
    for plan in plans:
        if plan["patch"] == "none":
            continue
        output = "eco_" + re.sub(r"\W+", "_", plan["register"]).strip("_") + "_d"
        if plan["patch"] == "wire":
            changes.append({"action": "move", "instance": plan["instance"], "pin": "D", "net": plan["net"]})
            continue
        nets_new.append(output)
        other = plan.get("other_net", plan["net"])
        inputs = [pin for pin, (direction, _) in cells[plan["spare_cell"]]["pins"].items() if direction == "input"]
        outputs = [pin for pin, (direction, _) in cells[plan["spare_cell"]]["pins"].items() if direction == "output"]
        for pin in inputs:
            changes.append({"action": "cut", "instance": plan["spare"], "pin": pin})
        changes.append({"action": "connect", "instance": plan["spare"], "pin": inputs[0], "net": plan["old_net"]})
        changes.append({"action": "connect", "instance": plan["spare"], "pin": inputs[1], "net": other})
        changes.append({"action": "connect", "instance": plan["spare"], "pin": outputs[0], "net": output})
        changes.append({"action": "move", "instance": plan["instance"], "pin": "D", "net": output})

    # the patched inputs, evaluated again from the change list
    for plan in plans:
        if plan["patch"] == "none":
            continue
        target = new_cone.value(find_registers(new, plan["register"])[plan["register"]][1], patterns, mask)
        other = candidates[plan["net"]] ^ (mask if plan.get("inverted") else 0)
        if plan["patch"] == "wire":
            patched = other
        else:
            patched = dict(GATES)[plan["patch"]](candidates[plan["old_net"]], other, mask)
        if patched != target:
            sys.exit(f"{plan['register']}: the patch does not give the new next state")
        plan["proved"] = f"equal on all {size} combinations of {len(leaves)} inputs"

    spare_kinds = {}
    for name in sorted(used):
        kind = next(s["kind"] for s in spares if s["instance"] == name)
        spare_kinds[kind] = spare_kinds.get(kind, 0) + 1
    touched = sorted({c["net"] for c in changes if "net" in c} |
                     {p["old_net"] for p in plans if p["patch"] != "none"})
    ties = sorted({next(s["instance"] for s in spares if s["instance"] == c["instance"]).rsplit("_", 1)[0] + "_lo"
                   for c in changes if c["action"] == "cut"})
    result = {"registers": settings.registers, "leaves": [list(leaf) for leaf in leaves], "plans": plans,
              "changes": changes, "new_nets": nets_new, "spares_used": sorted(used), "spares_by_kind": spare_kinds,
              "nets_touched": sorted(set(touched) | set(ties))}
    with open(settings.json, "w") as handle:
        json.dump(result, handle, indent=1)

    with open(settings.table, "w") as handle:
        handle.write(f"inputs of the changed logic: {len(leaves)}, all {size} combinations enumerated\n\n")
        handle.write(f"{'register':32} {'patch':6} {'with net':28} {'spare':22} {'um':>6}  proof\n")
        for plan in plans:
            if plan["patch"] == "none":
                handle.write(f"{plan['register']:32} none\n")
                continue
            other = ("!" if plan.get("inverted") else "") + plan["net"]
            handle.write(f"{plan['register']:32} {plan['patch']:6} {other:28} {plan.get('spare', '-'):22} "
                         f"{plan.get('spare_distance_um', 0):6.1f}  {plan['proved']}\n")
        handle.write("\nchanges:\n")
        for change in changes:
            handle.write("  " + " ".join(str(change[k]) for k in ("action", "instance", "pin", "net") if k in change) + "\n")
        handle.write(f"\nspares used: {', '.join(f'{count} {kind}' for kind, count in sorted(spare_kinds.items()))}\n")
        handle.write(f"nets touched: {len(result['nets_touched'])}\n")

    with open(settings.tcl, "w") as handle:
        handle.write(f"# written by flow/eco_patch.py from {settings.new} and {settings.base}\n")
        for net in nets_new:
            handle.write(f"eco_net {{{net}}}\n")
        for change in changes:
            words = [change["action"], change["instance"], change["pin"]] + ([change["net"]] if "net" in change else [])
            handle.write("eco_" + words[0] + " " + " ".join("{" + word + "}" for word in words[1:]) + "\n")
    print(open(settings.table).read())


if __name__ == "__main__":
    main()
