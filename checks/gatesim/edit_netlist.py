#!/usr/bin/env python3

import argparse
import glob
import re
import sys
from pathlib import Path

import netlist
import scan_chains

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "upf"))
import power_intent  # noqa: E402


def written(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def statement(text, name):
    """Start and end of an instance's statement in the netlist text."""
    pattern = re.escape(written(name)) if written(name) != name else re.escape(name) + r"\s"
    match = re.search(r"^ \S+ " + pattern + r"\s*\(", text, re.M)
    if match is None:
        raise SystemExit("instance %s not found in the netlist text" % name)
    return match.start(), text.index(");", match.start()) + 2


def pin_text(text, name, pin):
    start, end = statement(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if match is None:
        raise SystemExit("pin %s of %s not found" % (pin, name))
    return match.group(1)


def set_pin(text, name, pin, connection):
    start, end = statement(text, name)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: "." + pin + "(" + connection + ")",
                          text[start:end])
    if count != 1:
        raise SystemExit("pin %s of %s found %d times" % (pin, name, count))
    return text[:start] + body + text[end:]


def connectivity(args):
    outputs = netlist.model_outputs(glob.glob(args.models + "/*.v"))
    outputs["fakeram_256x128"] = {"rd_out"}
    outputs["fakeram_256x64"] = {"rd_out"}
    for name, path in args.block_netlist:
        block = netlist.read(path, name)
        outputs[name] = {bit.split("[")[0] for bit in block.port_bits("output")}
    module = netlist.read(args.netlist, args.top)
    return module, netlist.Drivers(module, outputs)


def switched(text, names):
    for name in names:
        start, end = statement(text, name)
        if not text[start:end].startswith(" tss_slice "):
            raise SystemExit("%s is not a tss_slice instance" % name)
        text = text[:start] + text[start:end].replace(" tss_slice ", " tss_slice_switched ", 1) + text[end:]
    print("%s behind the switched supply model" % " and ".join(names))
    return text


def reference(name):
    """A hierarchical reference to a flat netlist instance under the testbench's dut."""
    flat = ".".join(power_intent.hierarchy(name))
    return "dut." + written(flat)


def power_intent_include(intent, module, outputs, path):
    """Defines for the isolation enable and its active level, and a function that counts the clamps,
    as the UPF names them, that do not hold the clamp value."""
    if len(intent.isolations) != 1:
        raise SystemExit("%s: one isolation strategy is modelled, the UPF has %d" % (intent.path,
                                                                                    len(intent.isolations)))
    isolation = intent.isolations[0]
    instances = {power_intent.path_key(name): instance for name, instance in module.instances.items()}
    value = "1'b%s" % isolation.clamp_value
    lines = [
        "`define ISOLATION_ENABLE %s" % isolation.signal,
        "`define ISOLATION_ACTIVE 1'b%d" % (isolation.sense == "high"),
        "",
        "function automatic int clamps_off_value(output string first);",
        "  int wrong = 0;",
        '  first = "";',
    ]
    for cell, port in isolation.cells:
        instance = instances.get(power_intent.path_key(cell))
        if instance is None:
            raise SystemExit("the UPF names the clamp %s of %s, which is not in the netlist" % (cell, port))
        pins = sorted(outputs.get(instance.master, ()))
        if len(pins) != 1:
            raise SystemExit("clamp %s (%s) has %d outputs" % (cell, instance.master, len(pins)))
        lines += [
            "  if (%s.%s !== %s) begin" % (reference(instance.name), pins[0], value),
            "    wrong++;",
            '    if (first == "")',
            '      first = "%s at %s";' % (instance.name, port),
            "  end",
        ]
    lines += ["  return wrong;", "endfunction", ""]
    Path(path).write_text("\n".join(lines))
    print("isolation from the UPF: %s active %s, %d clamps to %s" % (isolation.signal, isolation.sense,
                                                                    len(isolation.cells), isolation.clamp_value))


def shorten(text, drivers, chain, position, tie):
    flops = scan_chains.trace(drivers, "scan_out[%d]" % chain, "scan_in", {})["flops"]
    skipped = flops[position]
    following = flops[position + 1]
    if tie:
        print("flop %s of chain %d has its scan input tied low" % (following, chain))
        return set_pin(text, following, "SI", "1'b0")
    # the next flop takes the skipped one's scan input, so the chain loses one flop
    print("flop %s of chain %d is bypassed" % (skipped, chain))
    return set_pin(text, following, "SI", pin_text(text, skipped, "SI"))


def clock_spare(text, module, drivers, chain):
    spares = sorted(name for name, instance in module.instances.items()
                    if name.startswith("spare_g") and scan_chains.SCAN_FLOP.match(instance.master))
    if not spares:
        raise SystemExit("no spare flop in the netlist")
    flop = scan_chains.trace(drivers, "scan_out[%d]" % chain, "scan_in", {})["flops"][0]
    print("spare flop %s is clocked like %s of chain %d" % (spares[0], flop, chain))
    return set_pin(text, spares[0], "CLK", pin_text(text, flop, "CLK"))


def unclamp(text, module, drivers, name, pin):
    instance = module.instances.get(name)
    if instance is None or pin not in instance.pins:
        raise SystemExit("%s has no pin %s" % (name, pin))
    bit = instance.pins[pin][-1]
    clamp = None
    for _ in range(8):
        loads = drivers.loads.get(bit, [])
        gates = [load for load in loads if load[0].master.startswith("AND2")]
        buffers = [load for load in loads if re.match(r"^(BUF|HB)", load[0].master)]
        if gates:
            clamp = gates[0]
            break
        if not buffers:
            break
        bit = buffers[0][0].pins["Y"][0]
    if clamp is None:
        raise SystemExit("no clamp found behind %s.%s" % (name, pin))
    gate, input_pin = clamp[0], clamp[1]
    start, end = statement(text, gate.name)
    source = pin_text(text, gate.name, input_pin)
    target = pin_text(text, gate.name, "Y")
    vt = gate.master.rsplit("_", 1)[1]
    buffer = " BUFx2_ASAP7_75t_%s %s (.A(%s),\n    .Y(%s));" % (vt, written(gate.name), source, target)
    print("clamp %s (%s) behind %s.%s replaced by a buffer" % (gate.name, gate.master, name, pin))
    return text[:start] + buffer + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["switched", "shorten", "break", "unclamp", "clock_spare"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", help="folder of the cell models")
    parser.add_argument("--block-netlist", nargs=2, action="append", default=[], metavar=("MODULE", "NETLIST"))
    parser.add_argument("--upf", help="power intent of the switched case")
    parser.add_argument("--include", help="testbench include that the switched case writes")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=500)
    parser.add_argument("--instance", default="u_slice2")
    parser.add_argument("--pin", default="frag_ready")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if args.case == "switched":
        if not (args.upf and args.include and args.models):
            raise SystemExit("the switched case needs --upf, --include and --models")
        try:
            intent = power_intent.read(args.upf)
        except power_intent.PowerIntentError as error:
            raise SystemExit(str(error))
        names = [name for domain in intent.domains.values() if intent.switched(domain) for name in domain.elements]
        if not names:
            raise SystemExit("%s: no domain whose supply can be turned off" % args.upf)
        module = netlist.read(args.netlist, args.top)
        outputs = netlist.model_outputs(glob.glob(args.models + "/*.v"))
        power_intent_include(intent, module, outputs, args.include)
        text = switched(text, names)
    else:
        module, drivers = connectivity(args)
        if args.case == "unclamp":
            text = unclamp(text, module, drivers, args.instance, args.pin)
        elif args.case == "clock_spare":
            text = clock_spare(text, module, drivers, args.chain)
        else:
            text = shorten(text, drivers, args.chain, args.position, args.case == "break")
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
