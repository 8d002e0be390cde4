#!/usr/bin/env python3

import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def copy_hashed(source, target):
    digest = hashlib.sha256()
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for block in iter(lambda: reader.read(1 << 20), b""):
            digest.update(block)
            writer.write(block)
    return digest.hexdigest()


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"handoff: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


class Gathering:
    def __init__(self, bench_prefixes):
        self.faults = []
        self.hashes = {}
        self.bench_prefixes = [os.path.normpath(prefix) + os.sep for prefix in bench_prefixes]

    def hash(self, path):
        path = os.path.normpath(path)
        if path not in self.hashes:
            self.hashes[path] = file_hash(path) if os.path.isfile(path) else None
        return self.hashes[path]

    def fault(self, text):
        self.faults.append(text)


class Run:
    """One whole sign-off run, and the content of every file that it read."""

    def __init__(self, level, folder, gathering, configuration):
        self.level = level
        self.folder = Path(folder)
        self.report = self.folder / "report.json"
        self.usable = False
        if not self.report.is_file():
            gathering.fault(f"{level}: no sign-off run in {folder} (make signoff writes it)")
            return
        try:
            data = json.loads(self.report.read_text())
        except json.JSONDecodeError as error:
            gathering.fault(f"{level}: {self.report} is not readable JSON ({error})")
            return
        self.verdict = data.get("verdict", "?")
        self.inputs = {os.path.normpath(path): digest for path, digest in data.get("inputs", {}).items()}
        self.digest = gathering.hash(self.report)
        self.written = utc(self.report.stat().st_mtime)
        if data.get("name") != configuration:
            gathering.fault(f"{level}: the run in {folder} is of {data.get('name')}")
            return
        if self.verdict == "PARTIAL" or data.get("not_run"):
            gathering.fault(f"{level}: the run in {folder} left checks out ({self.verdict}), and only a whole "
                            "run gives the hand-off")
            return
        if not self.inputs:
            gathering.fault(f"{level}: the run in {folder} names none of the files that it read")
            return
        stale = []
        self.older_benches = []
        for path, digest in sorted(self.inputs.items()):
            now = gathering.hash(path)
            if now != digest:
                item = f"{path} (run {digest[:12]}, now {now[:12] if now else 'missing'})"
                if any(path.startswith(prefix) for prefix in gathering.bench_prefixes):
                    self.older_benches.append(item)
                else:
                    stale.append(item)
        for item in stale:
            gathering.fault(f"{level}: the sign-off run read another {item}")
        self.usable = not stale

    def read(self, path):
        return os.path.normpath(path) in self.inputs


def stamp_outputs(path, gathering):
    try:
        outputs = json.loads(Path(path).read_text())["outputs"]
        return {os.path.normpath(name): digest for name, digest in outputs.items()}
    except (OSError, KeyError, json.JSONDecodeError):
        gathering.fault(f"no readable stage stamp {path}")
        return {}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=FOLDER", required=True)
    parser.add_argument("--final", action="append", default=[], metavar="LEVEL=FILE",
                        help="a file of the level's final layout, which its run must have read")
    parser.add_argument("--view", action="append", default=[], metavar="NAME=SOURCE@ORIGIN",
                        help="ORIGIN is stage:STAMP, run:LEVEL, commit or drawn:LEVEL:TARGET")
    parser.add_argument("--grade", default="", help="a speed grade, whose runs are of LEVEL_GRADE")
    parser.add_argument("--bench", nargs="*", default=[], metavar="FOLDER",
                        help="folders of testbench files, whose change since a run is noted, not refused")
    settings = parser.parse_args()
    gathering = Gathering(settings.bench)

    commit = git("rev-parse", "HEAD").strip()
    short = commit[:12]
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    runs = {}
    for item in settings.run:
        level, folder = item.split("=", 1)
        runs[level] = Run(level, folder, gathering, f"{level}_{settings.grade}" if settings.grade else level)
    for item in settings.final:
        level, path = item.split("=", 1)
        run = runs.get(level)
        if run and run.usable and not run.read(path):
            gathering.fault(f"{level}: the sign-off run did not read {path}")

    # each view, checked where it comes from
    views = []
    for item in settings.view:
        name, rest = item.split("=", 1)
        source, origin = rest.rsplit("@", 1)
        kind, _, detail = origin.partition(":")
        digest = gathering.hash(source)
        if digest is None:
            target = detail.partition(":")[2] if kind == "drawn" else ""
            gathering.fault(f"{name}: {source} is missing" + (f" (make {target} draws it)" if target else ""))
            continue
        if kind == "stage":
            recorded = stamp_outputs(detail, gathering).get(os.path.normpath(source))
            if recorded != digest:
                gathering.fault(f"{name}: {source} is not the one that stage {Path(detail).name} wrote; "
                                "run its make target again")
            read_by = [level for level, run in runs.items() if run.usable and run.read(source)]
            note = f"stage {Path(detail).name}, current at commit {short}" + (f", read by run {', '.join(read_by)}"
                                                                     if read_by else "")
        elif kind == "run":
            run = runs.get(detail)
            if run is None or not os.path.abspath(source).startswith(os.path.abspath(run.folder) + os.sep):
                gathering.fault(f"{name}: {source} is not a file of the run of {detail}")
                continue
            note = f"run {detail}"
        elif kind == "drawn":
            detail = detail.partition(":")[0]
            run = runs.get(detail)
            if run is None or not run.report.is_file():
                gathering.fault(f"{name}: no run of {detail} to draw {source} from")
                continue
            if os.path.getmtime(source) < run.report.stat().st_mtime:
                gathering.fault(f"{name}: {source} was drawn before the run of {detail} ({run.written}); "
                                "make its target again")
            note = f"drawn from run {detail}"
        elif kind == "commit":
            if os.path.normpath(source) in changed:
                gathering.fault(f"{name}: {source} differs from the commit")
            read_by = [level for level, run in runs.items() if run.usable and run.read(source)]
            note = f"commit {short}" + (f", read by run {', '.join(read_by)}" if read_by else "")
        else:
            raise SystemExit(f"handoff: unknown origin {origin} of {name}")
        views.append((name, source, digest, note))

    if settings.out.exists():
        shutil.rmtree(settings.out)
    if gathering.faults:
        for fault in gathering.faults:
            print(f"handoff: FAIL {fault}")
        print(f"handoff: FAIL, {len(gathering.faults)} faults, nothing gathered into {settings.out}")
        return 1

    # copied through a scratch folder, so that a failed copy leaves no hand-off behind
    scratch = settings.out.with_name(settings.out.name + ".partial")
    if scratch.exists():
        shutil.rmtree(scratch)
    for name, source, digest, _ in views:
        target = scratch / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if copy_hashed(source, target) != digest:
            raise SystemExit(f"handoff: {source} changed while it was copied")

    lines = [f"commit {commit}" + (f" with local changes in {', '.join(changed)}" if changed else ""),
             f"gathered {utc(datetime.datetime.now().timestamp())}", "", "runs"]
    for level, run in runs.items():
        lines.append(f"  {level}: {run.folder}, SIGNOFF {run.verdict}, report.json {run.digest}, "
                     f"written {run.written}")
        for item in run.older_benches:
            lines.append(f"    its testbench checks read an older {item}")
    lines += ["", "views (sha256, source, origin)"]
    width = max(len(name) for name, *_ in views)
    for name, source, digest, note in views:
        lines.append(f"  {name:<{width}}  {digest}  {source}  ({note})")
    (scratch / "manifest.txt").write_text("\n".join(lines) + "\n")
    scratch.rename(settings.out)
    print("\n".join(lines))
    print(f"handoff: PASS, {len(views)} views in {settings.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
