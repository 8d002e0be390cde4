#!/usr/bin/env python3

import argparse
import fcntl
import hashlib
import json
import os
import subprocess
import sys
import time


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# a checkout can bring build/ back with new dates, so stages are keyed on the
# content of their inputs and outputs, never on file times
def input_key(inputs, settings, command):
    digest = hashlib.sha256()
    for path in inputs:
        digest.update(path.encode())
        if os.path.isdir(path):
            for root, _, names in sorted(os.walk(path)):
                for name in sorted(names):
                    member = os.path.join(root, name)
                    digest.update(member.encode())
                    digest.update(file_hash(member).encode())
        else:
            digest.update(file_hash(path).encode())
    for setting in settings:
        digest.update(setting.encode())
    digest.update(" ".join(command).encode())
    return digest.hexdigest()


def outputs_match(stamp, outputs):
    recorded = stamp.get("outputs", {})
    for path in outputs:
        if not os.path.exists(path) or recorded.get(path) != file_hash(path):
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    if "--" not in sys.argv:
        sys.exit("stage.py: the command follows --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    name = os.path.basename(args.stamp)

    # two makes that share a build folder (both grades side by side) take a
    # stage one at a time; the second then finds it up to date
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    lock = open(args.stamp + ".lock", "w")
    fcntl.flock(lock, fcntl.LOCK_EX)

    missing = [path for path in args.inputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"{name}: missing inputs: {' '.join(missing)}")

    key = input_key(args.inputs, args.settings, command)
    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            stamp = json.load(handle)
        if stamp.get("key") == key and outputs_match(stamp, args.outputs):
            print(f"{name}: up to date")
            return

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    start = time.time()
    print(f"{name}: running", flush=True)
    result = subprocess.run(command, shell=len(command) == 1)
    if result.returncode != 0:
        sys.exit(f"{name}: failed with exit code {result.returncode}")
    absent = [path for path in args.outputs if not os.path.exists(path)]
    if absent:
        sys.exit(f"{name}: did not write {' '.join(absent)}")

    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    stamp = {
        "key": key,
        "seconds": round(time.time() - start, 1),
        "outputs": {path: file_hash(path) for path in args.outputs},
    }
    with open(args.stamp, "w") as handle:
        json.dump(stamp, handle, indent=1)
    print(f"{name}: done in {stamp['seconds']} s")


if __name__ == "__main__":
    main()
