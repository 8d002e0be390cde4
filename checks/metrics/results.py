import hashlib
from pathlib import Path

from design_data import InputError


def named(sources):
    """Each input with the start of its sha256, so that figures name the files they came from."""
    names = []
    for source in sources.split():
        try:
            digest = hashlib.sha256(Path(source).read_bytes()).hexdigest()[:12]
        except OSError:
            digest = "missing"
        names.append(f"{source} ({digest})")
    return ", ".join(names)


def report(check, source, measure, settings, limit=20):
    """Runs one measurement, prints its figures and faults, writes them to the result file and gives the exit code."""
    try:
        figures, faults = measure(settings)
    except InputError as error:
        figures, faults = [], [f"cannot run: {error}"]
    head = [f"{check}: input {named(source)}"] + [f"{check}: {line}" for line in figures]
    verdict = [f"{check}: {'FAIL' if faults else 'PASS'}"]
    listed = [f"{check}: FAIL {fault}" for fault in faults]
    shown = listed[:limit] + ([f"{check}: FAIL and {len(faults) - limit} more, listed in {settings.result}"]
                              if len(faults) > limit and settings.result else listed[limit:])
    print("\n".join(head + shown + verdict))
    if settings.result:
        Path(settings.result).parent.mkdir(parents=True, exist_ok=True)
        Path(settings.result).write_text("\n".join(head + listed + verdict) + "\n")
    return 1 if faults else 0
