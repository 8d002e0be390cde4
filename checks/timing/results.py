import os


class SessionError(Exception):
    pass


def session_files(results, mode, corner):
    return os.path.join(results, f"{mode}_{corner}")


def read_session(results, mode, corner):
    prefix = session_files(results, mode, corner)
    if os.path.exists(prefix + ".failed"):
        with open(prefix + ".failed") as handle:
            status = handle.read().strip()
        raise SessionError(f"session ended with status {status}{last_error(prefix + '.log')}")
    summary = {}
    try:
        with open(prefix + ".summary.txt") as handle:
            for line in handle:
                words = line.split(None, 1)
                if len(words) != 2:
                    raise SessionError(f"unparsed summary line '{line.strip()}'")
                summary[words[0]] = words[1].strip()
    except FileNotFoundError:
        raise SessionError(f"no summary{last_error(prefix + '.log')}")
    if summary.get("complete") != "1":
        raise SessionError(f"summary cut short{last_error(prefix + '.log')}")
    faults = []
    try:
        with open(prefix + ".faults.txt") as handle:
            faults = [line.rstrip("\n") for line in handle if line.strip()]
    except FileNotFoundError:
        raise SessionError("no list of input faults")
    return summary, faults


def read_table(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n").split("\t") for line in handle]
    except FileNotFoundError:
        raise SessionError(f"no table {os.path.basename(path)}")
    if not lines:
        raise SessionError(f"empty table {os.path.basename(path)}")
    head = lines[0]
    rows = []
    for fields in lines[1:]:
        if len(fields) != len(head):
            raise SessionError(f"unparsed row in {os.path.basename(path)}: {' '.join(fields)}")
        rows.append(dict(zip(head, fields)))
    return rows


def last_error(log):
    try:
        with open(log) as handle:
            errors = [line.strip() for line in handle if "Error" in line or "ERROR" in line]
    except FileNotFoundError:
        return ", no log"
    return f": {errors[-1]}" if errors else ""


def number(summary, key):
    try:
        return float(summary[key])
    except (KeyError, ValueError):
        raise SessionError(f"summary has no figure {key}")


def write_result(results, name, lines, show=True):
    with open(os.path.join(results, name), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    if show:
        print("\n".join(lines))
