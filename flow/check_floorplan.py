#!/usr/bin/env python3

import argparse
import csv
import json
import re
import sys
import tomllib

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTERS = re.compile(r"^(CK)?INV")


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        layout["rows"].append((x / units, y / units, (x + count * step) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for words in statements(section):
        if words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        entry = {"master": words[2], "placed": False}
        for keyword in ("PLACED", "FIXED", "FIRM"):
            if keyword in words:
                at = words.index(keyword)
                entry.update(placed=True, x=int(words[at + 2]) / units, y=int(words[at + 3]) / units,
                             orient=words[at + 5])
        layout["components"][name] = entry

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    current = None
    for words in statements(section):
        if words[0] == "-":
            current = {"name": words[1].replace("\\", ""), "use": "SIGNAL", "layers": []}
            if "USE" in words:
                current["use"] = words[words.index("USE") + 1]
            layout["pins"][current["name"]] = current
        if current is None:
            continue
        for at, word in enumerate(words):
            if word == "LAYER":
                current["layers"].append(words[at + 1])
            if word in ("PLACED", "FIXED"):
                current["x"] = int(words[at + 2]) / units
                current["y"] = int(words[at + 3]) / units

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for words in statements(section):
        if words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        pins = []
        at = 2
        while at < len(words) and words[at] == "(":
            pins.append((words[at + 1].replace("\\", ""), words[at + 2]))
            at += 4
        layout["nets"][name] = pins
    return layout


class Check:
    def __init__(self):
        self.faults = []
        self.notes = []

    def fail(self, text):
        self.faults.append(text)

    def note(self, text):
        self.notes.append(text)


def check_area(layout, sizes, plan, settings, check):
    core = (0.0, plan["pin_inset"], plan["width"], plan["pin_inset"] + plan["height"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    unplaced = []
    for name, component in layout["components"].items():
        width, height = sizes[component["master"]]
        used += width * height
        if not component["placed"]:
            unplaced.append(name)
    utilization = 100 * used / core_area
    check.note(f"utilization {utilization:.2f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core")
    if settings.utilization and abs(utilization - settings.utilization) > settings.utilization_tolerance:
        check.fail(f"utilization {utilization:.2f}% is not within {settings.utilization_tolerance} points of {settings.utilization}%")
    if unplaced:
        check.fail(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")


def macros_of(layout, classes):
    return {name: c for name, c in layout["components"].items() if classes.get(c["master"], "").startswith("BLOCK")}


def check_macros(layout, sizes, classes, plan, settings, check):
    macros = macros_of(layout, classes)
    planned = {entry["pattern"]: entry for entry in plan["macros"]}
    inset = plan.get("pin_inset", 0.0)
    halo = plan["halo"]
    for name, macro in macros.items():
        orientation = ORIENTATIONS.get(macro["orient"], macro["orient"])
        if orientation not in ("R0", "MY"):
            check.fail(f"macro {name} is placed {orientation}; only R0 and MY keep its pins toward a channel")
        entry = planned.get(name)
        if entry is None:
            check.fail(f"macro {name} has no planned place")
        elif orientation != entry["orientation"] or abs(macro["x"] - entry["x"]) > 0.001 or abs(macro["y"] - entry["y"] - inset) > 0.001:
            check.fail(f"macro {name} stands at ({macro['x']}, {macro['y']}) {orientation}, "
                       f"planned ({entry['x']}, {entry['y'] + inset}) {entry['orientation']}")
    missing = set(planned) - set(macros)
    if missing:
        check.fail(f"planned macros missing from the layout: {sorted(missing)}")

    # keep-out: no standard cell inside a macro's halo
    boxes = []
    for name, macro in macros.items():
        width, height = sizes[macro["master"]]
        boxes.append((name, macro["x"] - halo + 0.001, macro["y"] - halo + 0.001,
                      macro["x"] + width + halo - 0.001, macro["y"] + height + halo - 0.001))
    intruders = []
    for name, component in layout["components"].items():
        if name in macros or not component["placed"]:
            continue
        width, height = sizes[component["master"]]
        x1, y1, x2, y2 = component["x"], component["y"], component["x"] + width, component["y"] + height
        for macro, bx1, by1, bx2, by2 in boxes:
            if x1 < bx2 and bx1 < x2 and y1 < by2 and by1 < y2:
                intruders.append(f"{name} in the halo of {macro}")
                break
    if intruders:
        check.fail(f"{len(intruders)} cells inside macro keep-outs, such as {intruders[0]}")
    check.note(f"{len(macros)} macros checked for orientation, place and {halo} um keep-outs")


def check_pins(layout, order, settings, check):
    die = layout["die"]
    signal = {name: pin for name, pin in layout["pins"].items() if pin["use"] == "SIGNAL"}
    recorded = [row["pin"] for row in order]
    if set(recorded) != set(signal):
        extra = sorted(set(signal) - set(recorded))[:3]
        absent = sorted(set(recorded) - set(signal))[:3]
        check.fail(f"pins differ from the pin order: not in the order {extra}, not in the layout {absent}")
    off_edge = [name for name, pin in signal.items() if abs(pin.get("y", -1) - die[1]) > 0.5]
    if off_edge:
        check.fail(f"{len(off_edge)} signal pins are not on the south edge, such as {off_edge[0]}")
    high = [name for name, pin in signal.items() if any(layer_index(l) > layer_index(settings.max_layer) for l in pin["layers"])]
    if high:
        check.fail(f"{len(high)} signal pins lie above {settings.max_layer}, such as {high[0]}")
    groups = {}
    for row in order:
        if row["pin"] in signal:
            groups.setdefault(row["group"], []).append(signal[row["pin"]]["x"])
    for group, xs in groups.items():
        if any(right < left for left, right in zip(xs, xs[1:])):
            check.fail(f"pins of group {group} are out of the recorded order")
    check.note(f"{len(signal)} signal pins on the south edge in the recorded order")


def layer_index(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else 99


def check_chains(layout, settings, check):
    components = layout["components"]
    readers = {}
    drivers = {}
    for net, pins in layout["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            readers.setdefault(net, [])
            if pin in ("QN", "Q", "Y"):
                drivers[(instance, pin)] = net
            else:
                readers[net].append((instance, pin))
    net_of_port = {}
    for net, pins in layout["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                net_of_port[pin] = net

    # repair may put buffers or inverter pairs between a flop and the next
    # scan input; an odd count of inverters would change the shifted pattern
    def next_scan_inputs(net, seen, inverted=False):
        found = []
        for instance, pin in readers.get(net, []):
            master = components[instance]["master"]
            if pin == "SI":
                found.append((instance, inverted))
            elif pin == "A" and BUFFERS.match(master) and instance not in seen:
                seen.add(instance)
                output = drivers.get((instance, "Y"))
                if output:
                    found.extend(next_scan_inputs(output, seen, inverted ^ bool(INVERTERS.match(master))))
        return found

    # a chain may reach its pin through buffers and the test-mode gate
    def reaches_port(net, port, seen, inverted=False):
        if net_of_port.get(port) == net:
            return not inverted
        for instance, pin in readers.get(net, []):
            master = components[instance]["master"]
            if pin == "A" and (BUFFERS.match(master) or master.startswith("AND")) and instance not in seen:
                seen.add(instance)
                output = drivers.get((instance, "Y"))
                if output and reaches_port(output, port, seen, inverted ^ bool(INVERTERS.match(master))):
                    return True
        return False

    # spare flops stay off the chains, but only while every input is tied off
    tie_nets = {net for net, pins in layout["nets"].items()
                if any(instance != "PIN" and components[instance]["master"].startswith("TIE")
                       for instance, _ in pins)}
    spare_pins = {}
    for net, pins in layout["nets"].items():
        for instance, pin in pins:
            if instance.startswith("spare_g"):
                spare_pins.setdefault(instance, {})[pin] = net
    spares = set()
    for name, c in components.items():
        if name.startswith("spare_g") and c["master"].startswith("SDFH"):
            loose = [pin for pin in ("CLK", "D", "SE", "SI") if spare_pins.get(name, {}).get(pin) not in tie_nets]
            if loose:
                check.fail(f"spare flop {name} is not tied off at {', '.join(loose)}")
            else:
                spares.add(name)
    if spares:
        check.note(f"{len(spares)} spare flops tied off and left out of the chains")
    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")} - spares
    plain_flops = [name for name, c in components.items() if re.match(r"^DFF", c["master"])]
    strays = [name for name in plain_flops if not re.search(settings.synchronizer, name)]
    if strays:
        check.fail(f"{len(strays)} flops are not scan flops, such as {strays[0]}")

    lengths = []
    covered = set()
    for chain in range(settings.chains):
        index = settings.first_chain + chain
        start = net_of_port.get(f"{settings.scan_in}[{index}]")
        end_port = f"{settings.scan_out}[{index}]"
        if start is None:
            check.fail(f"chain {index} has no scan input net")
            continue
        net, length, last = start, 0, None
        while True:
            following = next_scan_inputs(net, set())
            if len(following) != 1:
                if following:
                    check.fail(f"chain {index} forks after {length} flops")
                break
            last, inverted = following[0]
            if inverted:
                check.fail(f"chain {index} gains an inversion before {last}")
            if last in covered:
                check.fail(f"chain {index} loops at {last}")
                break
            covered.add(last)
            length += 1
            net = drivers.get((last, "QN"))
            if net is None:
                break
        if last is None or not reaches_port(net, end_port, set()):
            check.fail(f"chain {index} does not end on {end_port}")
        if last and re.search(settings.synchronizer, last):
            check.fail(f"chain {index} ends on a synchronizer stage {last}")
        lengths.append(length)
    if lengths:
        check.note(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
        if max(lengths) - min(lengths) > max(2, 0.01 * max(lengths)):
            check.fail(f"chains are unbalanced: {lengths}")
    if covered != scan_flops:
        check.fail(f"{len(scan_flops - covered)} scan flops are on no chain")


def check_settings(settings, check):
    with open(settings.limits, "rb") as handle:
        limits = tomllib.load(handle)
    top_layer = limits.get("routing", {}).get("top_layer")
    if top_layer and top_layer != settings.max_layer:
        check.fail(f"the flow routes up to {settings.max_layer}, the limits ask for {top_layer}")
    if settings.flow_log:
        with open(settings.flow_log) as handle:
            log = handle.read()
        layers = re.findall(r"^routing layers: (\S+)-(\S+)$", log, re.M)
        if not layers:
            check.fail("the placement log names no routing layers")
        elif any(top != settings.max_layer for _, top in layers):
            check.fail(f"placement routed up to {layers[-1][1]}, not {settings.max_layer}")
    check.note(f"signal routing up to {settings.max_layer}")


def apply_case(layout, case):
    if "pin" in case:
        for pins in layout["nets"].values():
            if (case["instance"], case["pin"]) in pins:
                pins.remove((case["instance"], case["pin"]))
        layout["nets"][case["to_net"]].append((case["instance"], case["pin"]))
        return
    component = layout["components"][case["instance"]]
    component[case["field"]] = case["value"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--first-chain", type=int, default=0)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--synchronizer", default=r"(^|\.)stage_q")
    parser.add_argument("--utilization", type=float)
    parser.add_argument("--utilization-tolerance", type=float, default=3.0)
    parser.add_argument("--max-layer", required=True)
    parser.add_argument("--flow-log")
    parser.add_argument("--case", help="a deliberately broken copy: passes only if the checks catch it")
    settings = parser.parse_args()

    sizes, classes = read_lef_sizes(settings.lef)
    layout = read_def(settings.def_file)
    with open(settings.plan) as handle:
        plan = json.load(handle)
    with open(settings.order) as handle:
        order = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    case = None
    if settings.case:
        with open(settings.case) as handle:
            case = json.load(handle)
        apply_case(layout, case)

    check = Check()
    check_area(layout, sizes, plan, settings, check)
    check_macros(layout, sizes, classes, plan, settings, check)
    check_pins(layout, order, settings, check)
    check_chains(layout, settings, check)
    check_settings(settings, check)

    for note in check.notes:
        print(f"{settings.level}: {note}")
    for fault in check.faults:
        print(f"{settings.level}: FAIL {fault}")
    if case:
        caught = any(case["expect"] in fault for fault in check.faults)
        print(f"{settings.level}: case {settings.case} {'caught' if caught else 'NOT caught'}")
        sys.exit(0 if caught else 1)
    print(f"{settings.level}: floorplan and scan {'FAIL' if check.faults else 'PASS'}")
    sys.exit(1 if check.faults else 0)


if __name__ == "__main__":
    main()
