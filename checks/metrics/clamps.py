#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from design_data import PORT_ROOT, InputError, read_lef, read_netlist
from results import report

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
NOR2 = re.compile(r"^NOR2x")
AND2 = re.compile(r"^AND2x")
FORWARD_LIMIT = 4000


def read_upf(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    text = text.replace("\\\n", " ")
    domains = {}
    for match in re.finditer(r"^create_power_domain\s+(\S+)(.*)$", text, re.M):
        elements = re.search(r"-elements\s+\{([^}]*)\}", match.group(2))
        if elements:
            domains[match.group(1)] = elements.group(1).split()
    isolation = re.search(r"^set_isolation\s+(\S+)(.*)$", text, re.M)
    if not domains or isolation is None:
        raise InputError(f"{path}: no power domain with elements, or no set_isolation")
    options = dict(re.findall(r"-(\w+)\s+([^-\s]\S*)", isolation.group(2)))
    if options.get("isolation_sense", "high") != "high" or options.get("clamp_value") != "0":
        raise InputError(f"{path}: only a clamp to 0 on an active-high enable is checked here")
    domain = options.get("domain")
    if domain not in domains:
        raise InputError(f"{path}: the isolation names domain {domain}, which has no elements")
    return domain, domains[domain], options["isolation_signal"]


class Walker:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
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
        if not AND2.match(self.master_of(instance)):
            return False
        others = [net for name, net in self.input_nets(instance).items() if name != pin]
        cells = []
        if len(others) == 1 and self.source(others[0], cells) == (enable, 1):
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
    domain, switched, enable = read_upf(settings.upf)
    masters = read_lef(settings.lef)
    netlist = read_netlist(settings.netlist, settings.top, masters)
    walker = Walker(netlist, masters)
    faults = []
    lines = []

    if netlist.ports.get(enable) != "input":
        raise InputError(f"{settings.netlist}: the isolation enable {enable} is not an input of {netlist.name}")
    missing = [name for name in switched if name not in netlist.instances]
    if missing:
        raise InputError(f"{settings.netlist}: no instance {', '.join(missing)} of domain {domain}")

    clamps = {}
    enable_cells = set()
    for name in switched:
        instance = netlist.instances[name]
        master = masters[instance.master]
        outputs = sorted(pin for pin in master.pins if master.direction(pin) == "OUTPUT")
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
    lines.append(f"{len(clamps)} clamps (AND2) take {enable} through {len(inverters)} inverting cells "
                 f"({', '.join(inverters[:2])}) and {len(enable_cells) - len(inverters)} buffers")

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
    parser.add_argument("--gate", default="test_mode")
    parser.add_argument("--result")
    settings = parser.parse_args()
    sys.exit(report("clamps", settings.netlist, check, settings))


if __name__ == "__main__":
    main()
