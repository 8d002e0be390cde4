#!/usr/bin/env python3

import argparse
import glob
import json
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(CK)?INV")
GATE = re.compile(r"^AND2")
SIDE_PORTS = ("test_mode", "pwr_iso_en")


class ChainError(Exception):
    pass


def port_index(bit, name):
    match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", bit)
    return int(match.group(1)) if match else None


def side_input(drivers, bit, depth=0):
    """True when a gate input is a control (test mode or isolation enable), not chain data."""
    if depth > 16:
        return False
    kind, source, pin = drivers.driver.get(bit, (None, None, None))
    if kind == "port":
        return source in SIDE_PORTS
    if kind == "assign":
        return side_input(drivers, source, depth + 1)
    if kind == "cell" and (PASS_CELL.match(source.master) or INVERTER.match(source.master)
                           or source.master.startswith("NOR2")):
        return any(side_input(drivers, bits[0], depth + 1) for bits in source.pins.values()
                   if bits and bits[0] != bit and len(bits) == 1)
    return False


def trace(drivers, scan_out_bit, scan_in_name, blocks):
    """Flops of one chain in shift order, the inversions between its pins, and the scan-in bit."""
    flops = []
    inversions = 0
    segments = []
    bit = scan_out_bit
    for _ in range(1000000):
        if bit.startswith("1'b"):
            raise ChainError("chain is tied to %s before flop %s" % (bit, flops[-1] if flops else "scan_out"))
        kind, source, pin = drivers.driver.get(bit, (None, None, None))
        if kind is None:
            raise ChainError("net %s has no driver" % bit)
        if kind == "port":
            index = port_index(source, scan_in_name)
            if index is None:
                raise ChainError("chain reaches input port %s" % source)
            flops.reverse()
            segments.reverse()
            return {"scan_in": index, "flops": flops, "inversions": inversions, "segments": segments}
        if kind == "assign":
            bit = source
            continue
        master = source.master
        if SCAN_FLOP.match(master):
            if pin[0] != "QN":
                raise ChainError("chain leaves flop %s from pin %s" % (source.name, pin[0]))
            flops.append(source.name)
            inversions += 1
            bit = source.pins["SI"][0]
        elif PASS_CELL.match(master):
            bit = source.pins["A"][0]
        elif INVERTER.match(master):
            inversions += 1
            bit = source.pins["A"][0]
        elif GATE.match(master):
            data = [name for name in ("A", "B") if not side_input(drivers, source.pins[name][0])]
            if len(data) != 1:
                raise ChainError("chain reaches %s (%s) with no single data input" % (source.name, master))
            bit = source.pins[data[0]][0]
        elif master in blocks:
            inner = blocks[master].get(pin[1])
            if pin[0] != "scan_out" or inner is None:
                raise ChainError("chain leaves block %s from pin %s[%d]" % (source.name, pin[0], pin[1]))
            segments.append({"instance": source.name, "chain": pin[1], "length": inner["length"]})
            flops += ["%s/%d" % (source.name, n) for n in range(inner["length"])]
            inversions += inner["inversions"]
            bit = source.pins["scan_in"][len(source.pins["scan_in"]) - 1 - inner["scan_in"]]
        else:
            raise ChainError("chain runs through %s (%s)" % (source.name, master))
    raise ChainError("chain from %s does not end" % scan_out_bit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", required=True, help="folder of the cell models")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MODULE", "CHAINS_JSON"),
                        help="a hardened block and the chains traced in its own netlist")
    parser.add_argument("--chains", type=int, required=True, help="scan-out ports to trace")
    parser.add_argument("--own-chains", help="indices of the chains that hold the level's own flops")
    parser.add_argument("--block-instances", nargs="+", default=[],
                        help="block instances whose chains the ports below the own chains reach, in port order")
    parser.add_argument("--json", required=True)
    parser.add_argument("--include", help="expected lengths and inversions for the testbench")
    args = parser.parse_args()

    outputs = netlist.model_outputs(glob.glob(args.models + "/*.v"))
    outputs["fakeram_256x128"] = {"rd_out"}
    outputs["fakeram_256x64"] = {"rd_out"}
    errors = []
    blocks = {}
    block_flops = {}
    for name, path in args.block:
        with open(path) as handle:
            block = json.load(handle)
        blocks[name] = {int(k): v for k, v in block["chains"].items()}
        block_flops[name] = block["scan_flops"]
        outputs[name] = set(block["outputs"])
        if block["errors"]:
            errors.append("the trace of %s failed: %s" % (name, block["errors"][0]))
    module = netlist.read(args.netlist, args.top)
    drivers = netlist.Drivers(module, outputs)

    own = range(args.chains)
    if args.own_chains:
        low, high = (int(n) for n in args.own_chains.split(":"))
        own = range(low, high + 1)
    chains = {}
    for index in range(args.chains):
        try:
            chain = trace(drivers, "scan_out[%d]" % index, "scan_in", blocks)
        except ChainError as error:
            errors.append("chain %d: %s" % (index, error))
            continue
        chain["length"] = len(chain["flops"])
        chains[index] = chain

    # spare flops stay off the chains, but only with every input tied off
    spares = set()
    for instance in module.instances.values():
        if not (SCAN_FLOP.match(instance.master) and instance.name.startswith("spare_g")):
            continue
        loose = []
        for pin in ("CLK", "D", "SE", "SI"):
            bits = instance.pins.get(pin) or [None]
            kind, source, _ = drivers.driver.get(bits[0], (None, None, None))
            if kind != "cell" or not source.master.startswith("TIE"):
                loose.append(pin)
        if loose:
            errors.append("spare flop %s is not tied off at %s" % (instance.name, ", ".join(loose)))
        else:
            spares.add(instance.name)

    # every scan flop of the level lies on exactly one of its own chains
    scan_flops = {i.name for i in module.instances.values() if SCAN_FLOP.match(i.master)} - spares
    seen = {}
    for index in own:
        for flop in chains.get(index, {}).get("flops", []):
            if flop in seen:
                errors.append("flop %s lies on chains %d and %d" % (flop, seen[flop], index))
            seen[flop] = index
    missing = sorted(scan_flops - set(seen))
    if missing and len(chains) == args.chains:
        errors.append("%d scan flops lie on no chain, such as %s" % (len(missing), ", ".join(missing[:4])))
    lengths = [chains[i]["length"] for i in own if i in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        errors.append("own chains are not balanced: %d to %d flops" % (min(lengths), max(lengths)))
    # port p below the own chains is chain p mod n of block instance p div n, with no flop of the level
    per_instance = own.start // max(len(args.block_instances), 1)
    for index, chain in chains.items():
        if index not in own:
            wanted = (args.block_instances[index // per_instance], index % per_instance) if args.block_instances else None
            found = [(segment["instance"], segment["chain"]) for segment in chain["segments"]]
            if len(found) != 1 or (wanted and found[0] != wanted):
                through = ", ".join("chain %d of %s" % (c, i) for i, c in found) or "no block chain"
                expected = "chain %d of %s" % (wanted[1], wanted[0]) if wanted else "one block chain"
                errors.append("chain %d runs through %s, not %s" % (index, through, expected))
            elif chain["length"] != chain["segments"][0]["length"]:
                errors.append("chain %d holds %d flops of the level beside its block chain" %
                              (index, chain["length"] - chain["segments"][0]["length"]))
        if chain["scan_in"] != index:
            errors.append("chain %d starts at scan_in[%d]" % (index, chain["scan_in"]))

    total = len(scan_flops) + sum(block_flops.get(i.master, 0) for i in module.instances.values())
    summary = {
        "netlist": args.netlist,
        "scan_flops": len(scan_flops),
        "total_flops": total,
        "chains": {str(i): {k: v for k, v in c.items() if k != "flops"} for i, c in chains.items()},
        "outputs": sorted({bit.split("[")[0] for bit in module.port_bits("output")}),
        "errors": errors,
    }
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=1)

    if args.include:
        lengths = [chains[i]["length"] if i in chains else 0 for i in range(args.chains)]
        inverts = [chains[i]["inversions"] % 2 if i in chains else 0 for i in range(args.chains)]
        with open(args.include, "w") as handle:
            handle.write("localparam int CHAINS = %d;\n" % args.chains)
            handle.write("localparam int TOTAL_FLOPS = %d;\n" % total)
            handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
            handle.write("localparam bit CHAIN_INVERTS [CHAINS] = '{%s};\n" % ", ".join(map(str, inverts)))

    for index in sorted(chains):
        chain = chains[index]
        through = "".join(" through %s chain %d" % (s["instance"], s["chain"]) for s in chain["segments"])
        print("chain %d: %d flops, %d inversions%s" % (index, chain["length"], chain["inversions"], through))
    print("%d scan flops, %d on the level's own chains" % (len(scan_flops), len(seen)))
    for error in errors:
        print("error: " + error)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
