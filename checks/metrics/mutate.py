#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

from clamps import Walker, read_intent
from design_data import InputError, read_def, read_lef, read_netlist


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w$]", name) else name


def statement_span(text, instance):
    match = re.search(r"^\s*\S+\s+" + re.escape(escaped(instance).rstrip()) + r"\s*\(", text, re.M)
    if match is None:
        raise InputError(f"instance {instance} not found in the netlist text")
    end = text.index(";", match.end())
    return match.start(), end + 1


def connection(statement, pin):
    match = re.search(r"\." + pin + r"\s*\(\s*(\\\S+ |[^\s()]+)\s*\)", statement)
    if match is None:
        raise InputError(f"pin {pin} not found in: {statement.strip()[:80]}")
    return match.group(1)


def bypass_clamp(settings):
    isolation = read_intent(settings.upf).isolations[0]
    enable = isolation.signal
    masters = read_lef(settings.lef)
    netlist = read_netlist(settings.input, settings.top, masters)
    walker = Walker(netlist, masters, isolation)
    instance, pin = settings.pin.split("/", 1)
    net = netlist.net(netlist.instances[instance].pins[pin])
    clamp = None
    for reader, reader_pin in walker.loads.get(net, []):
        if walker.is_clamp(reader, reader_pin, enable, set()):
            clamp = reader
        elif not clamp:
            clamp = walker.clamp_after(reader, enable, set())
    if clamp is None:
        raise InputError(f"{settings.pin} has no clamp to bypass")

    text = Path(settings.input).read_text()
    start, end = statement_span(text, clamp)
    statement = text[start:end]
    data, output = connection(statement, "A"), connection(statement, "Y")
    tail = text.rindex("endmodule")
    text = text[:start] + text[end:tail] + f" assign {output} = {data};\n" + text[tail:]
    Path(settings.output).write_text(text)
    plain = {name: name.strip().lstrip("\\") for name in (data, output)}
    print(f"mutate: {clamp} removed, its output {plain[output]} tied to its input {plain[data]}")


def move_instance(settings):
    masters = read_lef(settings.lef)
    layout = read_def(settings.input, masters)
    component = layout.components.get(settings.instance)
    if component is None or component.status == "UNPLACED":
        raise InputError(f"{settings.instance} is not placed in {settings.input}")
    shift = round(settings.dx * layout.units)
    pattern = re.compile(r"^(\s*- " + re.escape(settings.instance) + r" \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))")
    moved = 0
    with open(settings.input) as source, open(settings.output, "w") as target:
        for line in source:
            match = pattern.match(line)
            if match:
                line = f"{match.group(1)}{int(match.group(2)) + shift}{match.group(3)}{line[match.end():]}"
                moved += 1
            target.write(line)
    if moved != 1:
        raise InputError(f"{settings.instance} found {moved} times in {settings.input}")
    print(f"mutate: {settings.instance} moved {settings.dx} um east")


def shrink_rows(settings):
    pattern = re.compile(r"^(ROW \S+ \S+ -?\d+ -?\d+ \S+ DO )(\d+)( BY .*)$")
    shrunk = 0
    with open(settings.input) as source, open(settings.output, "w") as target:
        for line in source:
            match = pattern.match(line)
            if match:
                line = f"{match.group(1)}{max(1, round(int(match.group(2)) * settings.factor))}{match.group(3)}\n"
                shrunk += 1
            target.write(line)
    if shrunk == 0:
        raise InputError(f"no rows in {settings.input}")
    print(f"mutate: {shrunk} rows cut to {settings.factor} of their sites")


def swap_threshold(settings):
    text = Path(settings.input).read_text()
    pattern = re.compile(r"^(\s*)(\w+?)_ASAP7_75t_(L|R)(\s)", re.M)
    candidates = [match for match in pattern.finditer(text)
                  if not re.match(r"(FILLER|TAPCELL|DECAP)", match.group(2))]
    count = int(len(candidates) * settings.share)
    chosen = {int(index / settings.share) for index in range(count)}
    pieces = []
    last = 0
    for index in sorted(chosen):
        match = candidates[index]
        pieces.append(text[last:match.start()])
        pieces.append(f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}")
        last = match.end()
    pieces.append(text[last:])
    Path(settings.output).write_text("".join(pieces))
    print(f"mutate: {len(chosen)} of {len(candidates)} LVT and RVT cells swapped to SLVT")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    bypass = commands.add_parser("bypass-clamp")
    bypass.add_argument("input")
    bypass.add_argument("output")
    bypass.add_argument("--pin", required=True)
    bypass.add_argument("--top", default="tss_top")
    bypass.add_argument("--lef", nargs="+", required=True)
    bypass.add_argument("--upf", required=True)
    bypass.set_defaults(run=bypass_clamp)

    move = commands.add_parser("move-instance")
    move.add_argument("input")
    move.add_argument("output")
    move.add_argument("--instance", required=True)
    move.add_argument("--dx", type=float, required=True)
    move.add_argument("--lef", nargs="+", required=True)
    move.set_defaults(run=move_instance)

    rows = commands.add_parser("shrink-rows")
    rows.add_argument("input")
    rows.add_argument("output")
    rows.add_argument("--factor", type=float, required=True)
    rows.set_defaults(run=shrink_rows)

    swap = commands.add_parser("swap-threshold")
    swap.add_argument("input")
    swap.add_argument("output")
    swap.add_argument("--share", type=float, required=True)
    swap.set_defaults(run=swap_threshold)

    settings = parser.parse_args()
    try:
        settings.run(settings)
    except (InputError, KeyError) as error:
        print(f"mutate: cannot build the copy: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
