#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys

KEPT = re.compile(r"^(chain \d+:|error:|FIGURE |SCAN (PASS|FAIL)|GATESIM (PASS|FAIL)|BENCH FAIL|cycle \d+: |"
                  r"test \w+:|chains deliver|\d+ scan flops)")


def read_lines(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read().splitlines()
    except OSError:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--log", action="append", default=[], help="tracer reports and simulation logs")
    parser.add_argument("--status", action="append", default=[], metavar="STEP=CODE")
    parser.add_argument("--pass-line", required=True, help="the line that a passing testbench prints last")
    parser.add_argument("--result", required=True)
    parser.add_argument("--expect-failure", help="pattern of the failure that a negative case must show")
    parser.add_argument("--input", action="append", default=[], metavar="[NAME=]PATH",
                        help="a netlist that the run read, and the name of the file it was copied from")
    args = parser.parse_args()

    problems = []
    kept = []
    inputs = []
    for item in args.input:
        name, _, path = item.rpartition("=")
        try:
            with open(path, "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()[:12]
            inputs.append("  input %s sha256 %s" % (name or path, digest))
        except OSError:
            problems.append("input %s is missing" % (name or path))
    for item in args.status:
        step, code = item.split("=", 1)
        if code != "0":
            problems.append("%s exited with %s" % (step, code))
    passed_line = False
    for path in args.log:
        lines = read_lines(path)
        if lines is None:
            problems.append("%s is missing" % path)
            continue
        for line in lines:
            if KEPT.match(line):
                kept.append(line)
            if line.startswith(args.pass_line):
                passed_line = True
    if not passed_line:
        problems.append("no '%s' line" % args.pass_line)
    passed = not problems

    verdict = "PASS" if passed else "FAIL"
    if args.expect_failure:
        pattern = re.compile(args.expect_failure)
        shown = [line for line in kept if pattern.search(line)]
        if passed:
            verdict = "FAIL (the bad input passed)"
        elif not shown:
            verdict = "FAIL (it failed, but without '%s')" % args.expect_failure
        else:
            verdict = "PASS (failed as expected: %s)" % shown[0]

    header = ["%s: %s" % (args.name, verdict)] + inputs + ["  " + problem for problem in problems]
    with open(args.result, "w") as handle:
        handle.write("\n".join(header + kept) + "\n")

    summary = [line for line in kept if not line.startswith("chain ")]
    errors = [line for line in summary if line.startswith("error:")]
    others = [line for line in summary if not line.startswith("error:")]
    print("\n".join(header))
    for line in errors[:6] + others[-8:]:
        print("  " + line)
    if args.expect_failure:
        return 0 if verdict.startswith("PASS") else 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
