#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

from design_data import InputError, read_lef, read_netlist
from results import report

THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def count(path, masters):
    netlist = read_netlist(path, masters=masters)
    kinds = Counter()
    blocks = Counter()
    for instance in netlist.instances.values():
        master = masters.get(instance.master)
        if master is None:
            raise InputError(f"{path}: no LEF view of {instance.master}")
        if master.is_block():
            blocks[instance.master] += 1
            continue
        if master.is_tap() or master.is_filler():
            continue
        match = THRESHOLD.search(instance.master)
        kinds[NAMES[match.group(1)] if match else "other"] += 1
    return netlist.name, kinds, blocks


def measure(settings):
    masters = read_lef(settings.lef)
    levels = [count(path, masters) for path in settings.netlists]
    figures, faults = [], []
    for name, kinds, blocks in levels:
        cells = sum(kinds.values())
        if cells == 0:
            raise InputError(f"{name} has no standard cells")
        share = 100 * kinds["SLVT"] / cells
        figures.append(f"{name}: {cells} cells, LVT {kinds['LVT']}, RVT {kinds['RVT']}, SLVT {kinds['SLVT']} "
                       f"({share:.2f}%)" + (f", other {kinds['other']}" if kinds["other"] else ""))
        if kinds["other"]:
            faults.append(f"{name}: {kinds['other']} cells of no known threshold")
        if share > settings.limit:
            faults.append(f"{name}: SLVT share {share:.2f}% is over {settings.limit}%")

    # the whole block counts each hardened level once for every instance of it
    by_name = {name: (kinds, blocks) for name, kinds, blocks in levels}
    inner = {block for _, _, blocks in levels for block in blocks if block in by_name}
    tops = [name for name in by_name if name not in inner]
    if len(tops) != 1:
        raise InputError(f"the netlists give {len(tops)} top levels: {', '.join(tops)}")

    def total(name):
        kinds, blocks = by_name[name]
        summed = Counter(kinds)
        for block, copies in blocks.items():
            if block in by_name:
                for kind, number in total(block).items():
                    summed[kind] += copies * number
        return summed

    block = total(tops[0])
    cells = sum(block.values())
    share = 100 * block["SLVT"] / cells
    copies = ", ".join(f"{number} x {name}" for name, number in by_name[tops[0]][1].items() if name in by_name)
    figures.append(f"block ({tops[0]} with {copies}): {cells} cells, SLVT {block['SLVT']} ({share:.2f}%)")
    if share > settings.limit:
        faults.append(f"block: SLVT share {share:.2f}% is over {settings.limit}%")
    if not faults:
        figures.append(f"limit {settings.limit}% of cells at every level and for the block: met")
    return figures, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--result")
    settings = parser.parse_args()
    sys.exit(report("slvt", " ".join(settings.netlists), measure, settings))


if __name__ == "__main__":
    main()
