#!/usr/bin/env python3

import argparse
import csv
import hashlib
import os
import re
import sys
from pathlib import Path

SIGNOFF_PROCEDURES = "/opt/signoff/sdc.tcl"
SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
REFERENCE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")


class Fault(Exception):
    pass


def short_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def read_arrivals(path):
    """{pin: midway latency in ps} of one clock at one corner."""
    found = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["edge"] != "^":
                raise Fault(f"{path}: {row['pin']} sees the fall of {row['clock']} as its rise")
            found.setdefault(row["clock"], {})[row["pin"]] = (float(row["early_ps"]) + float(row["late_ps"])) / 2
    return found


class Reference:
    """The register whose clock arrives nearest the mean over the clock's registers, as sign-off takes it."""

    def __init__(self, clock, corner, latencies):
        if not latencies:
            raise Fault(f"{clock} reaches no register at {corner}")
        self.clock = clock
        self.corner = corner
        self.registers = len(latencies)
        self.mean = sum(latencies.values()) / len(latencies)
        self.pin = min(sorted(latencies), key=lambda pin: abs(latencies[pin] - self.mean))
        self.latency = latencies[self.pin]

    def lines(self, variable):
        name = self.pin.replace("[", "\\[").replace("]", "\\]")
        return [f"# {self.clock} reaches this register {self.latency:.1f} ps after the edge at {self.corner}, "
                f"{abs(self.latency - self.mean):.2f} ps",
                f"# from the mean over its {self.registers} registers, so the budgets count from its clock pin",
                f"set {variable} [list -clock {self.clock} -reference_pin [get_pins {{{name}}}]]"]


class Writer:
    def __init__(self, project, references):
        self.project = Path(project)
        self.references = references
        self.used = set()
        self.lines = []

    def expand(self, path, depth=0):
        if depth > 8:
            raise Fault(f"{path}: sources nest too deep")
        for number, line in enumerate((self.project / path).read_text().splitlines(), 1):
            where = f"{path}:{number}"
            source = SOURCE.match(line)
            reference = REFERENCE.match(line)
            if source:
                target = source.group(1)
                if target == SIGNOFF_PROCEDURES:
                    self.lines.append("# the budgets count from registers on the built clock tree")
                    self.lines.append("set_propagated_clock [all_clocks]")
                elif os.path.isabs(target) or "$" in target:
                    raise Fault(f"{where}: sources {target}, outside the project's constraints")
                else:
                    self.lines.append(f"# {target}")
                    self.expand(target, depth + 1)
                continue
            if reference:
                variable, clock = reference.groups()
                if clock not in self.references:
                    raise Fault(f"{where}: no measured arrivals of {clock}")
                self.used.add(clock)
                self.lines += self.references[clock].lines(variable)
                continue
            if "at_mean_arrival" in line or "mean_clock_arrival" in line:
                raise Fault(f"{where}: the sign-off procedure is used in a form that is not resolved")
            self.lines.append(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--arrivals", required=True, type=Path, help="folder of MODE_CORNER.tsv")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="parasitics, %% for the corner")
    parser.add_argument("--mode-sdc", nargs="*", default=[], help="MODE=FILE where a mode's file is not the level's own")
    parser.add_argument("--project", default=".")
    parser.add_argument("--out", required=True, type=Path)
    settings = parser.parse_args()

    mode_files = dict(item.split("=", 1) for item in settings.mode_sdc)
    settings.out.mkdir(parents=True, exist_ok=True)
    table = [["mode", "corner", "clock", "pin", "registers", "latency_ps", "mean_ps"]]
    try:
        for corner in settings.corners:
            spef = settings.spef.replace("%", corner)
            layout = f"{settings.netlist} ({short_hash(settings.netlist)}), {spef} ({short_hash(spef)})"
            for mode in settings.modes:
                arrivals = read_arrivals(settings.arrivals / f"{mode}_{corner}.tsv")
                references = {clock: Reference(clock, corner, latencies) for clock, latencies in arrivals.items()}
                source = mode_files.get(mode, f"constraints/{settings.level}.{mode}.sdc")
                writer = Writer(settings.project, references)
                writer.lines += [f"# written by handoff/sdc.py from {source} and the final layout at {corner},",
                                 f"# {layout}", ""]
                writer.expand(source)
                if writer.used != set(references):
                    raise Fault(f"{source}: measured clocks {sorted(references)} are not all referenced")
                (settings.out / f"{settings.level}.{mode}.{corner}.sdc").write_text("\n".join(writer.lines) + "\n")
                for reference in references.values():
                    table.append([mode, corner, reference.clock, reference.pin, reference.registers,
                                  f"{reference.latency:.3f}", f"{reference.mean:.3f}"])
                    print(f"{settings.level} {mode} {corner}: {reference.clock} from {reference.pin}, "
                          f"{reference.latency:.1f} ps (mean {reference.mean:.1f} ps over {reference.registers})")
    except (Fault, OSError, KeyError, ValueError) as error:
        print(f"sdc {settings.level}: FAIL {error}")
        return 1
    with open(settings.out / "references.tsv", "w") as handle:
        for row in table:
            handle.write("\t".join(str(item) for item in row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
