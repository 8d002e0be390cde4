#!/usr/bin/env python3

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cells", default=r"^(TAPCELL|FILLER|DECAP)")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    drop = re.compile(args.drop_cells)
    statements = text.split(";")
    kept = []
    for statement in statements:
        words = statement.split()
        if len(words) >= 2 and drop.match(words[0]):
            continue
        kept.append(statement)
    text = ";".join(kept)

    # the scan outputs, which the RTL ties low, become inner wires
    for port in args.remove_port:
        text = re.sub(rf"(module \w+\s*\([^)]*?)\s*\b{port}\b\s*,?", r"\1", text, count=1, flags=re.S)
        text = re.sub(rf"\b(input|output)(\s*\[[^\]]+\])?\s+{port}\s*;", rf"wire\2 {port};", text, count=1)
    text = re.sub(r",(\s*)\)", r"\1)", text, count=1)

    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
