#!/usr/bin/env python3

import argparse
import sys

from design_data import InputError, read_def, read_lef
from results import report

TURNED = {"E", "W", "FE", "FW"}


def measure(settings):
    masters = read_lef(settings.lef)
    layout = read_def(settings.def_file, masters)
    slices = sorted((c for c in layout.components.values() if c.master == settings.master), key=lambda c: c.x)
    if len(slices) != settings.count:
        raise InputError(f"{len(slices)} instances of {settings.master}, {settings.count} expected")
    master = masters.get(settings.master)
    if master is None:
        raise InputError(f"no LEF view of {settings.master}")

    boxes = []
    for component in slices:
        if component.status == "UNPLACED":
            raise InputError(f"{component.name} is not placed")
        width, height = (master.height, master.width) if component.orient in TURNED else (master.width, master.height)
        boxes.append((component.name, component.x, component.y, component.x + width, component.y + height))

    figures = [", ".join(f"{name} x {x1:.3f} to {x2:.3f}" for name, x1, _, x2, _ in boxes)]
    faults = []
    for left, right in zip(boxes, boxes[1:]):
        channel = right[1] - left[3]
        side = min(left[4], right[4]) - max(left[2], right[2])
        figures.append(f"channel {left[0]} to {right[0]}: {channel:.3f} um")
        if side <= 0:
            faults.append(f"{left[0]} and {right[0]} do not stand side by side in a row")
        if channel < 0:
            faults.append(f"{left[0]} and {right[0]} overlap by {-channel:.3f} um")
        elif channel > settings.limit:
            faults.append(f"channel {left[0]} to {right[0]} is {channel:.3f} um, over {settings.limit} um")
    if not faults:
        widest = max(right[1] - left[3] for left, right in zip(boxes, boxes[1:]))
        figures.append(f"widest channel {widest:.3f} um, limit {settings.limit} um: met")
    return figures, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--master", default="tss_slice")
    parser.add_argument("--count", type=int, default=4)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--result")
    settings = parser.parse_args()
    sys.exit(report("channels", settings.def_file, measure, settings))


if __name__ == "__main__":
    main()
