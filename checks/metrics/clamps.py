#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from design_data import PORT_ROOT, InputError, open_text, read_lef, read_netlist
from results import report

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "upf"))
import power_intent  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
NOR2 = re.compile(r"^NOR2x")
AND2 = re.compile(r"^AND2x")
OR2 = re.compile(r"^OR2x")
FORWARD_LIMIT = 4000


def read_intent(path):
    try:
        return power_intent.read(path)
    except power_intent.PowerIntentError as error:
        raise InputError(str(error)) from None


def read_supplies(path):
    """The instance pins on each supply net of a DEF, from its special nets."""
    supplies = {}
    net = None
    listing = False
    with open_text(path) as handle:
        for line in handle:
            if net is None and not listing:
                if line.startswith("SPECIALNETS"):
                    listing = True
                elif line.startswith("NETS"):
                    break
                continue
            if line.startswith("END SPECIALNETS"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                net = words[1]
                supplies.setdefault(net, [])
                line = line.split(None, 2)[2] if len(words) > 2 else ""
            if net is None:
                continue
            text = line.split("+", 1)[0].split(";", 1)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                if instance != "PIN":
                    supplies[net].append((instance.replace("\\", ""), pin))
            if "+" in line or ";" in line:
                net = None
    if not supplies:
        raise InputError(f"{path}: no special nets")
    return supplies


def check_supplies(intent, supplies, masters, netlist):
    """Each instance's supply pins against the supplies of its domain."""
    lines, faults = [], []
    roles = {}
    for supply_set in intent.supply_sets.values():
        for function, net in supply_set.items():
            roles[net] = function
    blocks = {}
    counts = Counter()
    for net, pins in sorted(supplies.items()):
        function = roles.get(net)
        if function is None:
            faults.append(f"the layout's supply net {net} is in no supply set of the UPF")
            continue
        for instance, pin in pins:
            if instance == "*":
                # every instance's pin of that name
                for domain in intent.domains.values():
                    if intent.supply(domain, function) != net:
                        faults.append(f"the layout puts every {pin} pin on {net}, and domain {domain.name} has "
                                      f"{function} {intent.supply(domain, function)}")
                lines.append(f"{net}: every {pin} pin, the {function} of every domain")
                continue
            domain = intent.domain_of(instance)
            if domain is None:
                faults.append(f"{instance} lies in no power domain of the UPF")
                continue
            expected = intent.supply(domain, function)
            if net != expected:
                faults.append(f"{instance}/{pin} is on {net} in the layout, and its domain {domain.name} has "
                              f"{function} {expected}")
                continue
            counts[(net, domain.name)] += 1
            if instance in netlist.instances and masters[netlist.instances[instance].master].is_block():
                blocks.setdefault(netlist.instances[instance].master, {})[instance] = domain.name
    for domain in intent.domains.values():
        powered = {instance for instance, _ in supplies.get(intent.supply(domain, "power"), [])}
        for element in domain.elements:
            if element not in powered:
                faults.append(f"{element} of {domain.name} has no pin on {intent.supply(domain, 'power')} "
                              "in the layout")
    for (net, domain), count in sorted(counts.items()):
        lines.append(f"{net}: {count} supply pins, each of domain {domain}")
    for master, instances in sorted(blocks.items()):
        placed = ", ".join(f"{name} {domain}" for name, domain in sorted(instances.items(),
                                                                         key=lambda item: natural(item[0])))
        lines.append(f"{master} on the supplies of their domains: {placed}")
    return lines, faults


class Walker:
    def __init__(self, netlist, masters, isolation):
        self.netlist = netlist
        self.masters = masters
        self.clamp_gate = AND2 if isolation.clamp_value == "0" else OR2
        self.enable_inverted = int((isolation.sense == "high") == (isolation.clamp_value == "0"))
        self.drivers, self.loads = netlist.connectivity(masters)

    def master_of(self, instance):
        return self.netlist.instances[instance].master

    def output_net(self, instance):
        master = self.masters[self.master_of(instance)]
        nets = [self.netlist.net(net) for pin, net in self.netlist.instances[instance].pins.items()
                if master.direction(pin) == "OUTPUT"]
        return nets[0] if len(nets) == 1 else None

    def input_nets(self, instance):
        master = self.masters[self.master_of(instance)]
        return {pin: self.netlist.net(net) for pin, net in self.netlist.instances[instance].pins.items()
                if master.direction(pin) == "INPUT"}

    def source(self, net, cells=None):
        """The port behind a net through buffers, inverters and NOR2 inverters, with the inversion count."""
        inverted = 0
        for _ in range(64):
            found = self.drivers.get(net, [])
            if len(found) != 1:
                return None, inverted
            instance, pin = found[0]
            if instance == PORT_ROOT:
                return pin, inverted
            master = self.master_of(instance)
            inputs = set(self.input_nets(instance).values())
            if len(inputs) != 1:
                return None, inverted
            if BUFFER.match(master):
                pass
            elif INVERTER.match(master) or NOR2.match(master):
                inverted ^= 1
            else:
                return None, inverted
            if cells is not None:
                cells.append(instance)
            net = inputs.pop()
        return None, inverted

    def is_clamp(self, instance, pin, enable, enable_cells):
        """A clamp of the UPF's value: AND2 for 0, OR2 for 1, whose other input is the enable, inverted
        where the enable's sense and the clamp value call for it."""
        if not self.clamp_gate.match(self.master_of(instance)):
            return False
        others = [net for name, net in self.input_nets(instance).items() if name != pin]
        cells = []
        if len(others) == 1 and self.source(others[0], cells) == (enable, self.enable_inverted):
            enable_cells.update(cells)
            return True
        return False

    def clamp_after(self, instance, enable, enable_cells):
        """The clamp behind a chain of buffers that starts at this instance, if there is one."""
        for _ in range(16):
            if not BUFFER.match(self.master_of(instance)):
                return None
            readers = self.loads.get(self.output_net(instance), [])
            if len(readers) != 1 or readers[0][0] == PORT_ROOT:
                return None
            instance, pin = readers[0]
            if self.is_clamp(instance, pin, enable, enable_cells):
                return instance
        return None

    def is_register(self, instance):
        return "CLK" in self.masters[self.master_of(instance)].pins

    def forward(self, net, gate_port):
        """Endpoints that a net reaches through combinational cells, and whether each port path passes the gate."""
        registers, macros, ports = set(), set(), {}
        seen = set()
        queue = [(net, False)]
        while queue:
            net, gated = queue.pop()
            if (net, gated) in seen:
                continue
            seen.add((net, gated))
            if len(seen) > FORWARD_LIMIT:
                return None
            for instance, pin in self.loads.get(net, []):
                if instance == PORT_ROOT:
                    ports[pin] = ports.get(pin, True) and gated
                    continue
                master = self.masters[self.master_of(instance)]
                if master.is_block():
                    macros.add(instance)
                    continue
                if self.is_register(instance):
                    registers.add(instance)
                    continue
                passes_gate = gated
                if AND2.match(master.name):
                    others = [other for name, other in self.input_nets(instance).items() if name != pin]
                    passes_gate = gated or any(self.source(other) == (gate_port, 0) for other in others)
                output = self.output_net(instance)
                if output is not None:
                    queue.append((output, passes_gate))
        return registers, macros, ports


def check(settings):
    intent = read_intent(settings.upf)
    masters = read_lef(settings.lef)
    netlist = read_netlist(settings.netlist, settings.top, masters)
    lines, faults = check_supplies(intent, read_supplies(settings.layout), masters, netlist)
    for isolation in intent.isolations:
        more_lines, more_faults = check_isolation(settings, intent, isolation, netlist, masters)
        lines += more_lines
        faults += more_faults
    return lines, faults


def check_isolation(settings, intent, isolation, netlist, masters):
    walker = Walker(netlist, masters, isolation)
    domain = intent.domains[isolation.domain]
    switched = domain.elements
    enable = isolation.signal
    faults = []
    lines = [f"{isolation.name}: clamp to {isolation.clamp_value} while {enable} is {isolation.sense}, "
             f"outputs of {domain.name} ({', '.join(switched)} on {intent.supply(domain, 'power')})"]

    if not intent.switched(domain):
        faults.append(f"{isolation.name} isolates {domain.name}, whose supply "
                      f"{intent.supply(domain, 'power')} has no off state")
    if netlist.ports.get(enable) != "input":
        raise InputError(f"{settings.netlist}: the isolation enable {enable} is not an input of {netlist.name}")
    missing = [name for name in switched if name not in netlist.instances]
    if missing:
        raise InputError(f"{settings.netlist}: no instance {', '.join(missing)} of domain {domain.name}")

    clamps = {}
    enable_cells = set()
    outputs_of = {}
    for name in switched:
        instance = netlist.instances[name]
        master = masters[instance.master]
        outputs = sorted(pin for pin in master.pins if master.direction(pin) == "OUTPUT")
        outputs_of[name] = outputs
        clamped = unconnected = 0
        for pin in outputs:
            if pin not in instance.pins:
                unconnected += 1
                continue
            net = netlist.net(instance.pins[pin])
            others = [driver for driver in walker.drivers.get(net, []) if driver != (name, pin)]
            if others:
                faults.append(f"{name}/{pin} shares its net {net} with the driver {others[0][0]}/{others[0][1]}")
            readers = walker.loads.get(net, [])
            if not readers:
                unconnected += 1
                continue
            through_clamp = True
            for reader, reader_pin in readers:
                if reader == PORT_ROOT:
                    faults.append(f"{name}/{pin} reaches the port {reader_pin} unclamped")
                    through_clamp = False
                    continue
                if reader in switched:
                    continue
                reader_master = walker.master_of(reader)
                if walker.is_clamp(reader, reader_pin, enable, enable_cells):
                    clamps[reader] = (name, pin)
                    continue
                through_clamp = False
                later = walker.clamp_after(reader, enable, enable_cells)
                if later:
                    clamps[later] = (name, pin)
                    faults.append(f"{name}/{pin} meets {reader} ({reader_master}) on the always-on supply "
                                  f"ahead of its clamp {later}")
                else:
                    faults.append(f"{name}/{pin} meets {reader}/{reader_pin} ({reader_master}) unclamped")
            clamped += through_clamp
        lines.append(f"{name}: {len(outputs)} outputs, {clamped} only through clamps, {unconnected} unconnected")

    inverters = sorted(cell for cell in enable_cells if NOR2.match(walker.master_of(cell)) or
                       INVERTER.match(walker.master_of(cell)))
    lines.append(f"{len(clamps)} clamps ({walker.clamp_gate.pattern[1:-1]}) take {enable} through "
                 f"{len(inverters)} inverting cells ({', '.join(inverters[:2])}) and "
                 f"{len(enable_cells) - len(inverters)} buffers")

    # the clamp cells that the UPF names
    instances = {power_intent.path_key(name): name for name in netlist.instances}
    found = {pin: clamp for clamp, pin in clamps.items()}
    listed = {}
    matched = 0
    for cell, port in isolation.cells:
        parts = power_intent.hierarchy(port)
        owner, pin = parts[0], "/".join(parts[1:])
        if owner not in switched:
            faults.append(f"the UPF isolates {port}, and {owner} is not in {domain.name}")
            continue
        if pin not in outputs_of[owner]:
            faults.append(f"the UPF isolates {port}, which is no output of {netlist.instances[owner].master}")
            continue
        if (owner, pin) in listed:
            faults.append(f"the UPF isolates {port} twice")
            continue
        listed[(owner, pin)] = cell
        clamp = found.get((owner, pin))
        if power_intent.path_key(cell) not in instances:
            faults.append(f"the UPF names {cell} as the clamp of {port}, and the netlist has no such cell")
        elif clamp is None:
            faults.append(f"the UPF names {cell} as the clamp of {port}, and the netlist has no clamp of "
                          f"that value and sense on it")
        elif power_intent.path_key(clamp) != power_intent.path_key(cell):
            faults.append(f"{port} is clamped by {clamp} in the netlist and by {cell} in the UPF")
        else:
            matched += 1
    for owner, pin in sorted(found, key=lambda key: natural("/".join(key))):
        if (owner, pin) not in listed:
            faults.append(f"{owner}/{pin} has the clamp {found[(owner, pin)]} in the netlist, and the UPF "
                          "does not isolate it")
    lines.append(f"the UPF names {len(isolation.cells)} clamp cells, {matched} of them the netlist's clamp "
                 "of the output named")

    # beyond the clamps
    landing = Counter()
    port_paths = {}
    for clamp, (slice_name, pin) in sorted(clamps.items()):
        output = walker.output_net(clamp)
        reached = walker.forward(output, settings.gate) if output else None
        if reached is None:
            faults.append(f"the output of {clamp} could not be followed to registers or ports")
            continue
        registers, macros, ports = reached
        for port, gated in ports.items():
            port_paths[f"{slice_name}/{pin}"] = (port, gated)
            if not gated:
                faults.append(f"{slice_name}/{pin} passes {clamp} and reaches the port {port} "
                              f"without the {settings.gate} gate")
        if ports:
            landing["port"] += 1
        elif registers or macros:
            landing["register"] += 1
        else:
            landing["nothing"] += 1
    gated_ports = sorted((port for port, gated in port_paths.values() if gated), key=natural)
    lines.append(f"beyond the clamps {landing['register']} outputs land in registers, "
                 f"{landing['port']} reach ports, {landing['nothing']} are unread")
    if gated_ports:
        sources = sorted({key.split("/")[1].split("[")[0] for key in port_paths})
        lines.append(f"shift path: {', '.join(sources)} of the switched slices pass their clamps and reach "
                     f"{gated_ports[0]} to {gated_ports[-1]} ({len(gated_ports)} ports) through the "
                     f"{settings.gate} gate; clamped like every other output, so no exception is taken")
    return lines, faults


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="tss_top")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--upf", required=True)
    parser.add_argument("--layout", required=True, help="DEF whose special nets give each instance's supplies")
    parser.add_argument("--gate", default="test_mode")
    parser.add_argument("--result")
    settings = parser.parse_args()
    sys.exit(report("clamps", f"{settings.netlist} {settings.upf} {settings.layout}", check, settings))


if __name__ == "__main__":
    main()
