#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PARTS = [
    ("as drawn", []),
    ("M7", ["M7"]),
    ("V7", ["V7"]),
    ("M7 and V7", ["M7", "V7"]),
    ("M8", ["M8"]),
    ("V8", ["V8"]),
    ("M9", ["M9"]),
    ("M8, V8 and M9", ["M8", "V8", "M9"]),
    ("M7 to M9", ["M7", "V7", "M8", "V8", "M9"]),
]


class NoData(Exception):
    pass


def solve(data, out, layers, arguments):
    out.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, IR_LEFS=" ".join(arguments.lef), IR_DEF=str(arguments.def_file),
                       IR_DATA=str(data), IR_OUT=str(out), IR_NETS=" ".join(arguments.nets),
                       IR_IDEAL_LAYERS=" ".join(layers))
    log = out / "solve.log"
    with open(log, "w") as stream:
        status = subprocess.run([arguments.openroad, "-no_init", "-no_splash", "-threads", str(arguments.threads),
                                 "-exit", str(arguments.script)], env=environment, stdout=stream,
                                stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    text = log.read_text()
    if status != 0:
        raise NoData(f"{log}: the solver stopped with status {status}")
    drops = dict(re.findall(r"Net\s*:\s*(\S+)(?:.|\n)*?Percentage drop\s*:\s*([0-9.eE+-]+) %", text))
    missing = [net for net in arguments.nets if net not in drops]
    if missing:
        raise NoData(f"{log}: no drop for {' '.join(missing)}")
    for layer in layers:
        if f"{layer} taken as ideal" not in text:
            raise NoData(f"{log}: {layer} was not taken as ideal")
    return {net: float(drops[net]) for net in arguments.nets}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", nargs=2, action="append", metavar=("MODE", "DATA"), required=True,
                        help="the solver's data of each mode (lumped, spread)")
    parser.add_argument("--def-file", type=Path, required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--script", type=Path, required=True)
    parser.add_argument("--nets", nargs="*", default=["VDD", "VSS"])
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--result", type=Path, required=True)
    arguments = parser.parse_args()

    jobs = {}
    with ThreadPoolExecutor(arguments.jobs) as pool:
        for mode, data in arguments.data:
            for index, (name, layers) in enumerate(PARTS):
                out = arguments.out / f"{mode}_{index}"
                jobs[(mode, name)] = pool.submit(solve, Path(data).resolve(), out, layers, arguments)
    try:
        drops = {key: job.result() for key, job in jobs.items()}
    except (NoData, OSError, subprocess.TimeoutExpired) as error:
        print(f"ir parts: FAIL {error}")
        return 1

    modes = [mode for mode, _ in arguments.data]
    header = ["ideal part"] + [f"{net} {mode}" for mode in modes for net in arguments.nets] \
        + [f"{net} {mode} share" for mode in modes for net in arguments.nets]
    rows = []
    for name, _ in PARTS:
        row = [name]
        row += [f"{drops[(mode, name)][net]:.2f}%" for mode in modes for net in arguments.nets]
        for mode in modes:
            for net in arguments.nets:
                drawn = drops[(mode, "as drawn")][net]
                removed = (drawn - drops[(mode, name)][net]) / drawn * 100 if drawn > 0 else 0.0
                row.append(f"{removed:.0f}%")
        rows.append(row)
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    arguments.result.parent.mkdir(parents=True, exist_ok=True)
    arguments.result.write_text(text)
    print(text, end="")
    print("ir parts: PASS, every solve gave a drop on every net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
