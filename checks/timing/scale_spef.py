#!/usr/bin/env python3

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--net", required=True)
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()

    # the net may stand under its own name or under a name map index
    names = {args.net}
    in_map = False
    for line in lines:
        words = line.split()
        if words[:1] == ["*NAME_MAP"]:
            in_map = True
        elif in_map and len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
            # the extraction escapes brackets and dots in names
            if words[1].replace("\\", "") == args.net:
                names.add(words[0])
        elif in_map and words and not words[0][1:].isdigit():
            in_map = False

    scaled = 0
    in_net = False
    in_resistors = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["*D_NET"]:
            in_net = words[1] in names or words[1].replace("\\", "") == args.net
            in_resistors = False
        elif words[:1] == ["*END"]:
            in_net = False
            in_resistors = False
        elif in_net and words[:1] == ["*RES"]:
            in_resistors = True
        elif in_net and words[:1] and words[0].startswith("*") and not words[0][1:].isdigit():
            in_resistors = False
        elif in_resistors and len(words) == 4:
            words[3] = f"{float(words[3]) * args.factor:.6g}"
            lines[index] = " ".join(words) + "\n"
            scaled += 1

    if scaled == 0:
        print(f"{args.source}: net {args.net} has no resistors", file=sys.stderr)
        return 1
    with open(args.copy, "w") as handle:
        handle.writelines(lines)
    print(f"{args.copy}: {scaled} resistors of {args.net} times {args.factor:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
