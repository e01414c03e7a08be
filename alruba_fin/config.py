"""Block settings file and the checks of every input."""

import dataclasses
import os
import pathlib
import re
import tomllib

from .context import InputError

KIT = "ihp-sg13g2"
STEPS = ("recovery", "antenna", "vias", "fill", "guard")
ROLES = {"slow": "max", "fast": "min"}
DEFAULT_RULES = pathlib.Path(__file__).resolve().parents[1] / "kit" / "ihp-sg13g2.toml"


@dataclasses.dataclass
class Corner:
    name: str
    role: str
    liberty: list
    spef: pathlib.Path
    rcx_rules: pathlib.Path
    rc: str


@dataclasses.dataclass
class Mode:
    name: str
    sdc: list
    vars: dict


@dataclasses.dataclass
class Settings:
    path: pathlib.Path
    root: pathlib.Path
    kit: str
    rules: pathlib.Path
    database: pathlib.Path
    tech_lef: pathlib.Path
    cell_lef: list
    cell_gds: list
    layer_map: pathlib.Path
    corners: list
    modes: list
    dont_touch: list
    steps: list
    time_limit_min: float
    workers: int
    seed: int
    output: pathlib.Path

    def corner(self, role):
        return next(corner for corner in self.corners if corner.role == role)

    def inputs(self):
        """Every input file, for the check that the output folder holds none."""
        files = [self.path, self.rules, self.database, self.tech_lef, *self.cell_lef,
                 *self.cell_gds, self.layer_map]
        for corner in self.corners:
            files += [*corner.liberty, corner.spef, corner.rcx_rules]
        for mode in self.modes:
            files += mode.sdc
        return files


class _Reader:
    def __init__(self, path, data):
        self.path = path
        self.name = path.name
        self.data = data

    def fault(self, message):
        raise InputError(f"{self.path}: {message}")

    def table(self, data, key, where):
        value = data.get(key)
        if not isinstance(value, dict):
            self.fault(f"[{key}] is missing" if value is None else f"{where}{key} is not a table")
        return value

    def text(self, table, key, where, default=None):
        value = table.get(key, default)
        if value is None:
            self.fault(f"{where}{key} is missing")
        if not isinstance(value, str) or not value:
            self.fault(f"{where}{key} must be a string")
        return value

    def path_of(self, value, where):
        expanded = os.path.expandvars(os.path.expanduser(value))
        unset = re.search(r"\$\{?(\w+)", expanded)
        if unset:
            self.fault(f"{where}: environment variable {unset.group(1)} is not set")
        path = pathlib.Path(expanded)
        if not path.is_absolute():
            path = self.path.parent / path
        return path.resolve()

    def file(self, table, key, where, default=None):
        path = self.path_of(self.text(table, key, where, default), f"{where}{key}")
        if not path.is_file():
            raise InputError(f"{path}: {where}{key} file not found (named in {self.path})")
        return path

    def files(self, table, key, where):
        value = table.get(key)
        if isinstance(value, str):
            value = [value]
        if not isinstance(value, list) or not value or not all(
                isinstance(item, str) and item for item in value):
            self.fault(f"{where}{key} must list at least one file")
        paths = []
        for item in value:
            path = self.path_of(item, f"{where}{key}")
            if not path.is_file():
                raise InputError(f"{path}: {where}{key} file not found (named in {self.path})")
            paths.append(path)
        return paths


def load_settings(path, check_output=True):
    """Reads and checks a block settings file; raises InputError on the first fault."""
    path = pathlib.Path(path).resolve()
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except FileNotFoundError:
        raise InputError(f"{path}: settings file not found") from None
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: not TOML ({error})") from None
    reader = _Reader(path, data)
    _unknown_keys(reader, data)

    # Block and kit
    block = reader.table(data, "block", "")
    kit = block.get("kit")
    if kit != KIT:
        reader.fault(f"kit {kit!r} is not supported, only {KIT}")
    if "rules" in block:
        rules = reader.file(block, "rules", "[block] ")
    else:
        rules = DEFAULT_RULES
    _check_rules(rules)
    database = reader.file(block, "database", "[block] ")
    tech_lef = reader.file(block, "tech_lef", "[block] ")
    cell_lef = reader.files(block, "cell_lef", "[block] ")
    cell_gds = reader.files(block, "cell_gds", "[block] ")
    layer_map = reader.file(block, "layer_map", "[block] ")

    # Corners
    entries = data.get("corner", [])
    if not isinstance(entries, list) or not all(isinstance(item, dict) for item in entries):
        reader.fault("[[corner]] must be an array of tables")
    corners = []
    for index, entry in enumerate(entries):
        where = f"[[corner]] {index + 1} "
        name = reader.text(entry, "name", where)
        where = f"corner {name}: "
        role = reader.text(entry, "role", where)
        if role not in ROLES:
            reader.fault(f"{where}role {role!r} is neither slow nor fast")
        rc = entry.get("rc", ROLES[role])
        if rc != ROLES[role]:
            reader.fault(f"{where}rc {rc!r} at the {role} corner, expected {ROLES[role]!r}")
        corners.append(Corner(name, role, reader.files(entry, "liberty", where),
                              reader.file(entry, "spef", where),
                              reader.file(entry, "rcx_rules", where), rc))
    names = [corner.name for corner in corners]
    if len(set(names)) != len(names):
        reader.fault("two corners share one name")
    for role in ROLES:
        count = sum(1 for corner in corners if corner.role == role)
        if count == 0:
            reader.fault(f"no {role} corner")
        if count > 1:
            reader.fault(f"{count} corners have the {role} role, exactly one is allowed")

    # Modes
    entries = data.get("mode", [])
    if not isinstance(entries, list) or not all(isinstance(item, dict) for item in entries):
        reader.fault("[[mode]] must be an array of tables")
    if not entries:
        reader.fault("no mode")
    modes = []
    for index, entry in enumerate(entries):
        name = reader.text(entry, "name", f"[[mode]] {index + 1} ")
        where = f"mode {name}: "
        variables = entry.get("vars", {})
        if not isinstance(variables, dict):
            reader.fault(f"{where}vars must be a table")
        modes.append(Mode(name, reader.files(entry, "sdc", where),
                          {key: str(value) for key, value in variables.items()}))
    if len({mode.name for mode in modes}) != len(modes):
        reader.fault("two modes share one name")

    # Edit
    edit = data.get("edit", {})
    if not isinstance(edit, dict):
        reader.fault("[edit] is not a table")
    dont_touch = edit.get("dont_touch", [])
    if not isinstance(dont_touch, list) or not all(isinstance(item, str) for item in dont_touch):
        reader.fault("[edit] dont_touch must list glob patterns")
    steps = edit.get("steps", list(STEPS))
    if not isinstance(steps, list) or any(step not in STEPS for step in steps):
        reader.fault(f"[edit] steps must be a subset of {', '.join(STEPS)}")
    if len(set(steps)) != len(steps):
        reader.fault("[edit] steps names a step twice")
    time_limit = edit.get("time_limit_min", 30)
    workers = edit.get("workers", 8)
    seed = edit.get("seed", 1)
    if not _number(time_limit) or time_limit <= 0:
        reader.fault("[edit] time_limit_min must be a positive number")
    if not _number(workers) or not isinstance(workers, int) or workers < 1:
        reader.fault("[edit] workers must be a positive whole number")
    if not _number(seed) or not isinstance(seed, int) or seed < 0:
        reader.fault("[edit] seed must be a whole number")

    # Output
    output_table = reader.table(data, "output", "")
    output = reader.path_of(reader.text(output_table, "folder", "[output] "), "[output] folder")
    settings = Settings(
        path=path, root=path.parent, kit=kit, rules=rules, database=database, tech_lef=tech_lef,
        cell_lef=cell_lef, cell_gds=cell_gds, layer_map=layer_map, corners=corners, modes=modes,
        dont_touch=dont_touch, steps=[step for step in STEPS if step in steps],
        time_limit_min=float(time_limit), workers=workers, seed=seed, output=output)
    if check_output:
        check_output_folder(output, settings.inputs())
    return settings


KEYS = {
    "": {"block", "corner", "mode", "edit", "output"},
    "block": {"kit", "rules", "database", "tech_lef", "cell_lef", "cell_gds", "layer_map"},
    "corner": {"name", "role", "liberty", "spef", "rcx_rules", "rc"},
    "mode": {"name", "sdc", "vars"},
    "edit": {"dont_touch", "steps", "time_limit_min", "workers", "seed"},
    "output": {"folder"},
}


def _unknown_keys(reader, data):
    """A misspelt key would otherwise leave its default in force without a word."""
    tables = [("", data)]
    for name in ("block", "edit", "output"):
        if isinstance(data.get(name), dict):
            tables.append((name, data[name]))
    for name in ("corner", "mode"):
        if isinstance(data.get(name), list):
            tables += [(name, entry) for entry in data[name] if isinstance(entry, dict)]
    for name, table in tables:
        unknown = sorted(set(table) - KEYS[name])
        if unknown:
            where = f"[{name}]" if name in ("block", "edit", "output") else f"[[{name}]]" if name else "the top level"
            reader.fault(f"unknown key {unknown[0]!r} in {where}; the keys there are {', '.join(sorted(KEYS[name]))}")


def _number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)


def _check_rules(rules):
    from . import kit

    try:
        kit.load_kit(rules, KIT)
    except kit.KitError as error:
        raise InputError(str(error)) from None


def check_output_folder(folder, inputs):
    """The output folder must be new or empty and must hold no input."""
    folder = pathlib.Path(folder).resolve()
    for item in inputs:
        item = pathlib.Path(item).resolve()
        if item == folder or folder in item.parents:
            raise InputError(f"{folder}: output folder holds the input {item}")
    if folder.exists():
        if not folder.is_dir():
            raise InputError(f"{folder}: output folder is a file")
        if any(folder.iterdir()):
            raise InputError(f"{folder}: output folder is not empty")


# SPEF


def spef_names(path):
    """Design name and net names of a SPEF, with the name map resolved."""
    design = None
    name_map = {}
    nets = []
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise InputError(f"{path}: cannot read SPEF ({error.strerror})") from None
    with handle:
        section = None
        for line in handle:
            if not line.startswith("*"):
                continue
            if line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) < 2:
                    raise InputError(f"{path}: D_NET line without a net: {line.strip()}")
                nets.append(parts[1])
                section = "nets"
                continue
            if section == "nets":
                continue
            if line.startswith("*DESIGN "):
                design = line[len("*DESIGN "):].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map":
                parts = line.split(None, 1)
                if re.fullmatch(r"\*\d+", parts[0]) and len(parts) == 2:
                    name_map[parts[0]] = parts[1].strip()
                elif line.startswith(("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE")):
                    section = None
    if design is None:
        raise InputError(f"{path}: SPEF has no *DESIGN line")
    return design, [name_map.get(net, net) for net in nets]


def check_spef(path, block, net_names, routed_names):
    """The SPEF must be of this block and name only its nets, every routed one among them."""
    design, raw = spef_names(path)
    if design != block:
        raise InputError(f"{path}: SPEF is of design {design}, the database holds {block}")
    # SPEF escapes more characters than the database names keep escaped
    # (ctrl\.state\.out\[1\] against ctrl.state.out\[1\]), so both sides
    # are compared without escapes.
    known = {_plain(name) for name in net_names}
    nets = [_plain(name) for name in raw]
    unknown = sorted(name for name in nets if name not in known)
    if unknown:
        raise InputError(f"{path}: SPEF net {unknown[0]} is not in the database"
                         + (f" ({len(unknown)} nets in all)" if len(unknown) > 1 else ""))
    present = set(nets)
    absent = sorted(name for name in routed_names if _plain(name) not in present)
    if absent:
        raise InputError(f"{path}: routed net {absent[0]} has no parasitics in the SPEF"
                         + (f" ({len(absent)} nets in all)" if len(absent) > 1 else ""))


def _plain(name):
    return name.replace("\\", "")
