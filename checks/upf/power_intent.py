import json
import re
import shutil
import subprocess
from dataclasses import dataclass, field
from pathlib import Path

READER = Path(__file__).with_name("power_intent.tcl")


class PowerIntentError(Exception):
    pass


@dataclass
class Domain:
    name: str
    elements: list
    include_scope: bool
    supply_set: str


@dataclass
class Isolation:
    name: str
    domain: str
    signal: str
    sense: str
    clamp_value: str
    supply_set: str
    applies_to: str
    location: str
    cells: list = field(default_factory=list)


@dataclass
class PowerIntent:
    path: str
    supply_sets: dict
    domains: dict
    port_states: dict
    isolations: list

    def domain_of(self, instance):
        """The domain that holds a top-level instance: the one that names it, or the scope's own."""
        top = hierarchy(instance)[0]
        for domain in self.domains.values():
            if top in domain.elements:
                return domain
        scoped = [domain for domain in self.domains.values() if domain.include_scope]
        return scoped[0] if len(scoped) == 1 else None

    def supply(self, domain, function):
        return self.supply_sets[domain.supply_set][function]

    def switched(self, domain):
        """Whether the domain's power can be turned off."""
        states = self.port_states.get(self.supply(domain, "power"), {})
        return any(value.lower() == "off" for value in states.values())


def hierarchy(name):
    """Instance path split at either separator, with escapes removed."""
    return [part for part in re.split(r"[./]", name.replace("\\", "")) if part]


def path_key(name):
    return "/".join(hierarchy(name))


def words(value):
    return [word for element in value for word in element]


def read(path):
    """The power intent of a UPF file, which the reader runs as Tcl."""
    tclsh = shutil.which("tclsh")
    if tclsh is None:
        raise PowerIntentError("tclsh is not on the path, and the UPF is read as Tcl")
    if not Path(path).is_file():
        raise PowerIntentError(f"no UPF file {path}")
    result = subprocess.run([tclsh, str(READER), str(path)], capture_output=True, text=True)
    if result.returncode != 0:
        raise PowerIntentError(result.stderr.strip() or f"{path}: the UPF reader failed")
    try:
        commands = json.loads(result.stdout)
    except json.JSONDecodeError as error:
        raise PowerIntentError(f"{path}: the UPF reader's output is not JSON ({error})") from None

    supply_sets, domains, port_states, isolations = {}, {}, {}, []
    for command in commands:
        name = command["command"]
        target = command["positional"][0] if command["positional"] else None
        options = {}
        repeated = {}
        for option, value in command["options"]:
            options[option] = value
            repeated.setdefault(option, []).append(value)
        if name == "create_supply_set":
            supply_sets[target] = {words(value)[0]: words(value)[1] for value in repeated.get("function", [])}
        elif name == "create_power_domain":
            supply = words(options.get("supply", []))
            domains[target] = Domain(target, words(options.get("elements", [])), "include_scope" in options,
                                     supply[1] if len(supply) == 2 and supply[0] == "primary" else None)
        elif name == "add_port_state":
            port_states[target] = {words(value)[0]: words(value)[1] for value in repeated.get("state", [])}
        elif name == "set_isolation":
            single = {key: (words(value)[0] if words(value) else None) for key, value in options.items()
                      if key != "instance"}
            cells = [tuple(element) for element in options.get("instance", [])]
            if any(len(cell) != 2 for cell in cells):
                raise PowerIntentError(f"{path}: set_isolation {target} -instance holds an entry that is not "
                                       "a cell and a port")
            isolations.append(Isolation(target, single.get("domain"), single.get("isolation_signal"),
                                        single.get("isolation_sense", "high"), single.get("clamp_value"),
                                        single.get("isolation_supply"), single.get("applies_to", "both"),
                                        single.get("location", "self"), cells))
        elif name in ("set_level_shifter", "set_retention", "create_power_switch", "set_scope"):
            raise PowerIntentError(f"{path}: {name} is not read by the checks")

    intent = PowerIntent(str(path), supply_sets, domains, port_states, isolations)
    for domain in domains.values():
        if domain.supply_set not in supply_sets:
            raise PowerIntentError(f"{path}: domain {domain.name} has no primary supply set that the file creates")
    for isolation in isolations:
        if isolation.domain not in domains:
            raise PowerIntentError(f"{path}: isolation {isolation.name} names no domain of the file")
        if isolation.supply_set not in supply_sets:
            raise PowerIntentError(f"{path}: isolation {isolation.name} names no supply set of the file")
        if isolation.sense not in ("high", "low") or isolation.clamp_value not in ("0", "1"):
            raise PowerIntentError(f"{path}: isolation {isolation.name} needs a sense of high or low and a "
                                   "clamp value of 0 or 1")
        if not isolation.signal:
            raise PowerIntentError(f"{path}: isolation {isolation.name} has no isolation signal")
    if not isolations:
        raise PowerIntentError(f"{path}: no set_isolation")
    return intent
