#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

DELAY = re.compile(r"^set_(input|output)_delay\s.*\[get_ports \{([^}]*)\}\]\s*$")
UNKNOWN = re.compile(r'invalid command name "([^"]+)"')
MESSAGE = re.compile(r"^(\[WARNING [A-Z]+-\d+\]|\[ERROR [A-Z]+-\d+\]|Error:)")


def read_lines(path):
    return path.read_text().splitlines() if path.is_file() else None


def sdc_messages(log):
    """Warnings and errors printed while the constraints were read."""
    found = []
    reading = False
    for line in log:
        if line.startswith("sdc check: reading"):
            reading = True
        elif line.startswith("sdc check: read "):
            reading = False
        elif reading and MESSAGE.match(line):
            unknown = UNKNOWN.search(line)
            found.append(f"unknown command {unknown.group(1)}" if unknown else f"constraint message: {line}")
    return found


def unconstrained_ports(ports, effective):
    delays = {"input": {}, "output": {}}
    for line in effective:
        match = DELAY.match(line)
        if not match:
            continue
        sides = [side for side in ("max", "min") if f" -{side} " in f" {line} "] or ["max", "min"]
        for name in match.group(2).split():
            delays[match.group(1)].setdefault(name, set()).update(sides)
    found = []
    for row in ports:
        name, direction, clock, constant = (row.split("\t") + ["", "", "", ""])[:4]
        if clock == "1" or constant in ("0", "1") or direction not in delays:
            continue
        missing = [side for side in ("max", "min") if side not in delays[direction].get(name, set())]
        if missing:
            found.append(f"{direction} {name} has no {' or '.join(missing)} delay")
    return found


def setup_warnings(checks, spares):
    """check_setup's warnings, less the one on unclocked pins when it names
    exactly the spare flops' tied-off clock pins."""
    blocks = []
    for line in checks:
        if not line.strip():
            continue
        if line.startswith((" ", "\t")) and blocks:
            blocks[-1][1].append(line.strip())
        else:
            blocks.append((line.strip(), []))
    faults = []
    for head, items in blocks:
        match = re.match(r"Warning: There are (\d+) unclocked register/latch pins\.", head)
        if match and int(match.group(1)) == len(items) == len(spares) and set(items) == spares:
            continue
        faults += [f"check_setup: {head}"] + [f"check_setup: {item}" for item in items]
    return faults


def session(prefix):
    """Faults and slack of one session."""
    log = read_lines(prefix.with_suffix(".log"))
    if log is None:
        return [f"no session log {prefix}.log"], {}
    if "sdc check: done" not in log:
        errors = [line for line in log if MESSAGE.match(line)][-3:]
        return [f"the session did not finish ({prefix}.log)"] + errors, {}
    faults = read_lines(prefix.with_suffix(".faults.txt"))
    if faults is None:
        return [f"no fault list {prefix}.faults.txt"], {}
    faults += sdc_messages(log)
    for row in read_lines(prefix.with_suffix(".clocks.tsv")) or []:
        clock, propagated = row.split("\t")
        if propagated != "1":
            faults.append(f"clock {clock} is ideal")
    ports = read_lines(prefix.with_suffix(".ports.tsv"))
    effective = read_lines(prefix.with_suffix(".effective.sdc"))
    if ports is None or effective is None:
        faults.append("no port list or effective constraints")
    else:
        faults += unconstrained_ports(ports, effective)
    checks = read_lines(prefix.with_suffix(".check_setup.txt"))
    spares = read_lines(prefix.with_suffix(".spare_clocks.txt"))
    if checks is None or spares is None:
        faults.append("no check_setup report or spare clock list")
    else:
        faults += setup_warnings(checks, {line.strip() for line in spares if line.strip()})
    slack = {}
    for row in read_lines(prefix.with_suffix(".slack.tsv")) or []:
        check, value = row.split("\t")
        slack[check] = float(value)
    if set(slack) != {"setup", "hold"}:
        faults.append("no setup and hold slack")
    return faults, slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", type=Path)
    parser.add_argument("--level", action="append", required=True, metavar="LEVEL=MODE,...")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=REPORT",
                        help="sign-off's report.json, whose slack is shown beside")
    settings = parser.parse_args()

    figures = {}
    for item in settings.signoff:
        level, path = item.split("=", 1)
        try:
            figures[level] = json.loads(Path(path).read_text())["figures"]
        except (OSError, KeyError, json.JSONDecodeError) as error:
            print(f"handoff sdc: FAIL, no sign-off figures for {level}: {error}")
            return 1

    failed = 0
    listed = []
    rows = ["level\tmode\tcorner\tsetup_ps\thold_ps\tsignoff_setup_ps\tsignoff_hold_ps"]
    for item in settings.level:
        level, modes = item.split("=", 1)
        for mode in modes.split(","):
            for corner in settings.corners:
                name = f"{level} {mode} {corner}"
                faults, slack = session(settings.results / level / f"{mode}_{corner}")
                signed = [figures.get(level, {}).get(f"{check}_slack_{mode}_{corner}_ns") for check in ("setup", "hold")]
                signed = [f"{value * 1000:.3f}" if value is not None else "" for value in signed]
                if slack:
                    rows.append("\t".join([level, mode, corner, f"{slack['setup']:.3f}", f"{slack['hold']:.3f}", *signed]))
                text = ", ".join(f"{check} {slack[check]:+.3f} ps" for check in ("setup", "hold") if check in slack)
                if any(signed):
                    text += f" (sign-off {signed[0]}, {signed[1]})"
                if faults:
                    failed += 1
                    print(f"{name}: FAIL {text}".rstrip())
                    for fault in faults[:12]:
                        print(f"  {fault}")
                    if len(faults) > 12:
                        print(f"  and {len(faults) - 12} more")
                else:
                    print(f"{name}: PASS {text}")
                listed += [f"{name}: {fault}" for fault in faults]
    (settings.results / "faults.txt").write_text("".join(f"{line}\n" for line in listed))
    (settings.results / "slack.tsv").write_text("\n".join(rows) + "\n")
    sessions = len(settings.corners) * sum(len(item.split("=", 1)[1].split(",")) for item in settings.level)
    if failed:
        print(f"handoff sdc: FAIL, {failed} of {sessions} sessions")
        return 1
    print(f"handoff sdc: PASS, {sessions} sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
