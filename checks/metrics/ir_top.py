#!/usr/bin/env python3

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TAP_PREFIX = "ir_tap."


class NoData(Exception):
    pass


def read_config(path):
    """Macro powers and the drop limit of a sign-off configuration, its included files merged."""
    try:
        settings = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise NoData(f"cannot read {path}: {error}") from None
    macro_mw = dict(settings.get("power", {}).get("macro_mw", {}))
    limit = settings.get("limits", {}).get("ir_drop_pct")
    if "include" in settings:
        included_mw, included_limit = read_config(settings["include"])
        macro_mw.update(included_mw)
        if limit is None or (included_limit is not None and included_limit < limit):
            limit = included_limit
    return macro_mw, limit


def run_report(run):
    path = run / "report.json"
    if not path.is_file():
        raise NoData(f"no sign-off report at {path}")
    return json.loads(path.read_text())


def run_power_mw(run):
    power = run_report(run).get("figures", {}).get("power_mw")
    if power is None:
        raise NoData(f"the run in {run} has no power figure")
    return power


def run_drops(run):
    """Sign-off's own drop on each net of a run, in % of the supply."""
    check = run_report(run).get("checks", {}).get("ir")
    if check is None:
        raise NoData(f"the run in {run} has no ir check")
    drops = {}
    for item in check.get("items", []):
        if item["name"].startswith("drop/"):
            match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
            if match is None:
                raise NoData(f"{run}: unread ir item {item['name']}: {item.get('text')}")
            drops[item["name"].split("/", 1)[1]] = float(match.group(1))
    if not drops:
        raise NoData(f"the ir check of {run} gave no drop")
    return drops


def tcl_value(text, name):
    match = re.search(rf"^set ::so::{name} (.*)$", text, re.M)
    if match is None:
        raise NoData(f"no {name} in the ir script")
    return match.group(1)


def ir_settings(run):
    """Supply, layer resistances and feed points of each net, as the run's ir check set them."""
    scripts = sorted((run / "ir").glob("*.tcl"))
    if not scripts:
        raise NoData(f"no ir script in {run / 'ir'}")
    volts = None
    ohms = None
    sources = {}
    for script in scripts:
        text = script.read_text()
        try:
            net = tcl_value(text, "net").strip('"')
            volts = float(tcl_value(text, "volts").strip('"'))
            ohms = re.findall(r'"(\w+)" "([0-9.eE+-]+)"', tcl_value(text, "ohms"))
            boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                               tcl_value(text, "sources"))
        except (NoData, ValueError) as error:
            raise NoData(f"{script}: {error}") from None
        if not ohms:
            raise NoData(f"{script}: no layer resistance")
        sources[net] = [(layer, *map(int, box)) for layer, *box in boxes]
    return volts, dict(ohms), sources


def instance_powers(run, macro_mw, block_mw):
    """Watts of each instance: the workload's power, the macro estimates and each hardened block's own run."""
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        raise NoData(f"no instance powers at {path}")
    watts = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                name, cell, power = row["instance"], row["cell"], float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                raise NoData(f"{path}: unread row {row}") from None
            power += macro_mw.get(cell, 0.0) / 1000
            if cell in block_mw:
                power = block_mw[cell] / 1000
            if power > 0:
                watts[name] = power
    if not watts:
        raise NoData(f"{path} gives no instance any power")
    return watts


def slice_taps(run, pin):
    """Share of the block's current that each point of its top straps (M7) passes down, from its own run."""
    path = run / "ir" / f"{pin}.current.csv"
    if not path.is_file():
        raise NoData(f"no current file at {path}")
    points = defaultdict(float)
    with open(path) as stream:
        for row in csv.reader(stream):
            if len(row) != 7 or {row[0], row[3]} != {"M6", "M7"}:
                continue
            end = 0 if row[0] == "M7" else 3
            try:
                points[(float(row[end + 1]), float(row[end + 2]))] += abs(float(row[6]))
            except ValueError:
                raise NoData(f"{path}: unread row {row}") from None
    total = sum(points.values())
    if not points or total <= 0:
        raise NoData(f"{path} has no current between M6 and M7")
    return [(x, y, current / total) for (x, y), current in sorted(points.items())], total


def tap_lef(layer, size):
    """One small block for each supply pin, whose instances carry a slice's current at a point of its straps."""
    text = ["VERSION 5.8 ;", ""]
    for pin, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        text += [f"MACRO ir_tap_{pin}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {size} BY {size} ;",
                 f"  PIN {pin}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                 f"      LAYER {layer} ;", f"        RECT 0 0 {size} {size} ;", "    END", f"  END {pin}",
                 f"END ir_tap_{pin}", ""]
    return "\n".join(text) + "END LIBRARY\n"


def braced(name):
    if any(mark in name for mark in "{}\\"):
        raise NoData(f"instance name {name!r} cannot be passed on")
    return "{" + name + "}"


def prepare(arguments):
    macro_mw, _ = read_config(arguments.config)
    block_mw = {}
    for entry in arguments.block:
        master, folder = entry.split("=", 1)
        block_mw[master] = run_power_mw(Path(folder))
    volts, ohms, sources = ir_settings(arguments.run)
    watts = instance_powers(arguments.run, macro_mw, block_mw)

    lines = [f"set ir_volts {volts}",
             "set ir_ohms {" + " ".join(f"{layer} {value}" for layer, value in ohms.items()) + "}",
             "set ir_nets {" + " ".join(sources) + "}",
             "set ir_sources {"]
    for net, boxes in sources.items():
        lines.append(f"  {net} {{" + " ".join("{" + " ".join(map(str, box)) + "}" for box in boxes) + "}")
    lines.append("}")
    lines.append("set ir_watts {")
    lines.extend(f"  {braced(name)} {power!r}" for name, power in sorted(watts.items()))
    lines.append("}")

    spread = arguments.slice_run is not None
    if not spread:
        lines.append("set ir_lefs {}")
    lines.append(f"set ir_spread {int(spread)}")
    if spread:
        if arguments.slice_master not in block_mw:
            raise NoData(f"no run of {arguments.slice_master} given under --block")
        lines.append(f"set ir_slice_master {arguments.slice_master}")
        lines.append(f"set ir_slice_watts {block_mw[arguments.slice_master] / 1000!r}")
        lef = arguments.data.with_suffix(".lef")
        lef.parent.mkdir(parents=True, exist_ok=True)
        lef.write_text(tap_lef(arguments.tap_layer, arguments.tap_um))
        lines.append(f"set ir_lefs {{{lef.resolve()}}}")
        lines.append("set ir_taps {")
        for pin in ("VDD", "VSS"):
            taps, current = slice_taps(arguments.slice_run, pin)
            lines.append(f"  {pin} {{" + " ".join(f"{x} {y} {share:.6e}" for x, y, share in taps) + "}")
            print(f"ir top: {arguments.slice_master}/{pin} draws {current * 1000:.2f} mA in its own run "
                  f"through {len(taps)} points of its M7 straps")
        lines.append("}")

    arguments.data.parent.mkdir(parents=True, exist_ok=True)
    arguments.data.write_text("\n".join(lines) + "\n")
    print(f"ir top: {len(watts)} powered instances, {sum(watts.values()) * 1000:.2f} mW in all, "
          f"supply {volts} V, nets {' '.join(sources)}")
    return 0


def read_voltages(path):
    nodes = []
    with open(path) as stream:
        for row in csv.DictReader(stream, skipinitialspace=True):
            try:
                nodes.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                              float(row["Y location"]), float(row["Voltage"])))
            except (KeyError, TypeError, ValueError):
                raise NoData(f"{path}: unread row {row}") from None
    if not nodes:
        raise NoData(f"{path} holds no node")
    return nodes


def node_group(name, blocks):
    if name.startswith(TAP_PREFIX):
        return name.split(".")[1]
    return name if name in blocks else "cells"


def worst_drops(nodes, reference, supply, blocks):
    worst = {}
    for name, x, y, volts in nodes:
        drop = abs(volts - reference) / supply * 100
        group = node_group(name, blocks)
        if group not in worst or drop > worst[group][0]:
            worst[group] = (drop, name, x, y)
    return worst


def judge(arguments):
    volts, _, sources = ir_settings(arguments.run)
    _, limit = read_config(arguments.config)
    if limit is None:
        raise NoData(f"{arguments.config} sets no ir_drop_pct")
    if arguments.limit_pct is not None:
        limit = arguments.limit_pct
    slice_drops = run_drops(arguments.slice_run)
    macro_mw, _ = read_config(arguments.config)
    block_mw = {}
    for entry in arguments.block:
        master, folder = entry.split("=", 1)
        block_mw[master] = run_power_mw(Path(folder))
    power_mw = sum(instance_powers(arguments.run, macro_mw, block_mw).values()) * 1000
    blocks = set(arguments.blocks)
    lines = [f"ir top: peak power is the workload's {power_mw:.1f} mW (all slices at line rate with full read-out, "
             f"macro estimates included); the drop scales with current, so at {arguments.peak_factor} times peak "
             f"({power_mw * arguments.peak_factor:.1f} mW) every drop is {arguments.peak_factor} times the figure at peak"]
    failed = False
    maps = []
    for net in sources:
        path = arguments.voltages / f"{net}.voltage.csv"
        if not path.is_file():
            raise NoData(f"no voltage file at {path}")
        nodes = read_voltages(path)
        ground = net in arguments.ground
        worst = worst_drops(nodes, 0.0 if ground else volts, volts, blocks)
        top = max(worst.values())
        for group, (drop, name, x, y) in sorted(worst.items()):
            where = name if group == "cells" else f"{group} pins"
            lines.append(f"ir top: {net}: {where}: {drop:.3f}% at {name} ({x:.2f}, {y:.2f})")
        pin = "VSS" if ground else "VDD"
        if pin not in slice_drops:
            raise NoData(f"the slice run gives no drop on {pin}")
        own = slice_drops[pin]
        total = (top[0] + own) * arguments.peak_factor
        top_met = top[0] <= limit
        total_met = total <= arguments.target_pct
        failed |= not (top_met and total_met)
        lines.append(f"ir top: {net}: top {top[0]:.3f}% (limit {limit}%): {'met' if top_met else 'MISSED'}; "
                     f"with the slice's own {own:.3f}% ({pin}) {top[0] + own:.3f}% at peak, "
                     f"{total:.3f}% at {arguments.peak_factor} times peak (limit {arguments.target_pct}%): "
                     f"{'met' if total_met else 'MISSED'}")
        maps.append((net, nodes, ground, f"own analysis, slices fed over their M7 straps: top {top[0]:.3f}%, "
                                         f"with slice {total:.3f}% at {arguments.peak_factor} times peak"))
    lines.append("ir top: FAIL" if failed else "ir top: PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.result:
        arguments.result.parent.mkdir(parents=True, exist_ok=True)
        arguments.result.write_text(text)
    if arguments.maps:
        from ir_maps import NoData as MapError, draw, read_outline
        try:
            outline = read_outline(arguments.run, arguments.lef)
        except MapError as error:
            raise NoData(str(error)) from None
        arguments.maps.mkdir(parents=True, exist_ok=True)
        for net, nodes, ground, caption in maps:
            image = arguments.maps / f"{arguments.level}_{net}.png"
            draw(arguments.level, net, nodes, outline, ground, caption, image)
            print(f"ir top: map {image}")
    return 1 if failed else 0


def compare(arguments):
    """Own voltages against those of the sign-off run, node by node."""
    volts, _, sources = ir_settings(arguments.run)
    drops = run_drops(arguments.run)
    failed = False
    for net in sources:
        own = {(name, round(x, 3), round(y, 3)): value
               for name, x, y, value in read_voltages(arguments.voltages / f"{net}.voltage.csv")}
        theirs = {(name, round(x, 3), round(y, 3)): value
                  for name, x, y, value in read_voltages(arguments.run / "ir" / f"{net}.voltage.csv")}
        shared = own.keys() & theirs.keys()
        if not shared:
            raise NoData(f"{net}: no node in both voltage files")
        difference = max(abs(own[key] - theirs[key]) for key in shared) / volts * 100
        ground = net in arguments.ground
        own_worst = max(abs(value - (0.0 if ground else volts)) for value in own.values()) / volts * 100
        agreed = difference <= arguments.tolerance_pct and len(shared) == len(theirs) == len(own) \
            and abs(own_worst - drops.get(net, -1.0)) <= arguments.tolerance_pct
        failed |= not agreed
        print(f"ir agreement: {net}: own worst {own_worst:.4f}%, sign-off's {drops.get(net, float('nan')):.4f}%; "
              f"{len(shared)} of {len(theirs)} nodes shared, largest difference {difference:.5f}% of the supply "
              f"(tolerance {arguments.tolerance_pct}%): {'agrees' if agreed else 'DIFFERS'}")
    print("ir agreement: FAIL" if failed else "ir agreement: PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("prepare")
    step.add_argument("run", type=Path, help="the level's sign-off run")
    step.add_argument("--config", required=True, help="the level's sign-off configuration")
    step.add_argument("--block", nargs="*", default=[], help="MASTER=RUN of each hardened block")
    step.add_argument("--slice-run", type=Path, help="feed each slice over its straps from this run")
    step.add_argument("--slice-master", default="tss_slice")
    step.add_argument("--tap-layer", default="M7")
    step.add_argument("--tap-um", type=float, default=0.2)
    step.add_argument("--data", type=Path, required=True)

    step = steps.add_parser("judge")
    step.add_argument("run", type=Path)
    step.add_argument("--level", default="tss_top")
    step.add_argument("--config", required=True)
    step.add_argument("--slice-run", type=Path, required=True)
    step.add_argument("--block", nargs="*", default=[])
    step.add_argument("--voltages", type=Path, required=True)
    step.add_argument("--blocks", nargs="*", default=[])
    step.add_argument("--ground", nargs="*", default=["VSS"])
    step.add_argument("--limit-pct", type=float, help="in place of the configuration's limit")
    step.add_argument("--target-pct", type=float, required=True)
    step.add_argument("--peak-factor", type=float, required=True)
    step.add_argument("--result", type=Path)
    step.add_argument("--maps", type=Path)
    step.add_argument("--lef", nargs="*", default=[])

    step = steps.add_parser("compare")
    step.add_argument("run", type=Path)
    step.add_argument("--voltages", type=Path, required=True)
    step.add_argument("--ground", nargs="*", default=["VSS"])
    step.add_argument("--tolerance-pct", type=float, required=True)

    arguments = parser.parse_args()
    try:
        return {"prepare": prepare, "judge": judge, "compare": compare}[arguments.step](arguments)
    except (NoData, OSError) as error:
        print(f"ir top: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
