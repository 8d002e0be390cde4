#!/usr/bin/env python3

import argparse
import sys

from design_data import InputError, read_def, read_lef
from results import report


def measure(settings):
    masters = read_lef(settings.lef)
    layout = read_def(settings.def_file, masters)
    areas = {"cells": 0.0, "taps": 0.0, "fill": 0.0, "macros": 0.0}
    counts = dict.fromkeys(areas, 0)
    unplaced = []
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None:
            raise InputError(f"no LEF view of {component.master} (instance {component.name})")
        if component.status == "UNPLACED":
            unplaced.append(component.name)
        if master.is_block():
            kind = "macros"
        elif master.is_tap():
            kind = "taps"
        elif master.is_filler():
            kind = "fill"
        else:
            kind = "cells"
        areas[kind] += master.area
        counts[kind] += 1

    x1, y1, x2, y2 = layout.core()
    core = (x2 - x1) * (y2 - y1)
    judged = 100 * (areas["cells"] + areas["taps"] + areas["macros"]) / core
    figures = [
        f"core {x2 - x1:.3f} x {y2 - y1:.3f} um = {core:.1f} um2 (extent of the rows)",
        f"standard cells {counts['cells']} ({areas['cells']:.1f} um2), taps {counts['taps']} "
        f"({areas['taps']:.1f} um2), fill {counts['fill']} ({areas['fill']:.1f} um2), "
        f"macros {counts['macros']} ({areas['macros']:.1f} um2)",
        f"cells, taps and macros over the core {judged:.2f}% (judged)",
        f"cells and macros, without taps {100 * (areas['cells'] + areas['macros']) / core:.2f}%",
        f"with fill as well {100 * sum(areas.values()) / core:.2f}%",
        f"standard cells over the core less the macros {100 * areas['cells'] / (core - areas['macros']):.2f}%",
    ]
    faults = []
    if unplaced:
        faults.append(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    if abs(judged - settings.target) > settings.tolerance:
        faults.append(f"utilization {judged:.2f}% is more than {settings.tolerance} points from {settings.target}%")
    else:
        figures.append(f"target {settings.target}% within {settings.tolerance} points: met")
    return figures, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--result")
    settings = parser.parse_args()
    sys.exit(report("utilization", settings.def_file, measure, settings))


if __name__ == "__main__":
    main()
