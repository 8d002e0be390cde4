#!/usr/bin/env python3

import argparse
import csv
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="the sign-off run's folder")
    parser.add_argument("--nets", nargs="+", required=True, help="NET=VOLTS for each supply, 0 for a ground")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened instances left out")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--supply", type=float, required=True, help="nominal supply in V")
    arguments = parser.parse_args()

    failed = False
    for entry in arguments.nets:
        net, volts = entry.split("=")
        volts = float(volts)
        path = arguments.run / "ir" / f"{net}.voltage.csv"
        if not path.is_file():
            print(f"ir cells: {path} is missing")
            return 1
        worst = None
        blocks = {}
        counted = 0
        with open(path) as stream:
            for row in csv.DictReader(stream, skipinitialspace=True):
                try:
                    name = row["Instance"].replace("\\", "")
                    voltage = float(row["Voltage"])
                except (KeyError, TypeError, ValueError):
                    print(f"ir cells: {path}: unread row {row}")
                    return 1
                drop = abs(voltage - volts) / arguments.supply * 100
                if name in arguments.blocks:
                    blocks[name] = drop
                    continue
                counted += 1
                if worst is None or drop > worst[0]:
                    worst = (drop, name, row["X location"], row["Y location"])
        if worst is None:
            if not blocks:
                print(f"ir cells: {path} holds no node")
                return 1
            for name, drop in sorted(blocks.items()):
                print(f"ir cells: {net}: {name}, one node for the whole block, {drop:.2f}% (not judged here)")
            print(f"ir cells: {net}: no cell but the blocks, nothing judged")
            continue
        verdict = "met" if worst[0] <= arguments.limit_pct else "MISSED"
        failed |= worst[0] > arguments.limit_pct
        print(f"ir cells: {net}: worst of {counted} cells {worst[0]:.2f}% at {worst[1]} ({worst[2]}, {worst[3]}), "
              f"limit {arguments.limit_pct}%: {verdict}")
        for name, drop in sorted(blocks.items()):
            print(f"ir cells: {net}: {name}, one node for the whole block, {drop:.2f}% (not judged here)")
    print("ir cells: FAIL" if failed else "ir cells: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
