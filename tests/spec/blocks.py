"""Block settings files around the routed development block."""

import glob
import hashlib
import os
import pathlib

from conftest import dev_path


def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, (list, tuple)):
        return "[" + ", ".join(toml_value(item) for item in value) + "]"
    if isinstance(value, dict):
        return "{" + ", ".join(f"{key} = {toml_value(item)}" for key, item in value.items()) + "}"
    return '"' + str(value).replace("\\", "\\\\").replace('"', '\\"') + '"'


def as_list(value):
    if isinstance(value, (list, tuple)):
        return list(value)
    return [item for item in str(value).split() if item]


def expand(paths):
    found = []
    for path in as_list(paths):
        matches = sorted(glob.glob(os.path.expandvars(path)))
        found += matches or [path]
    return found


def dev_settings(dev_block, output, steps=None):
    """Settings of the development block as nested dictionaries."""
    return {
        "block": {
            "kit": "ihp-sg13g2",
            "database": dev_path(dev_block, "odb", "database", "r0_odb"),
            "tech_lef": dev_path(dev_block, "tech_lef"),
            "cell_lef": expand(dev_path(dev_block, "cell_lef", "lef", "lefs")),
            "cell_gds": expand(dev_path(dev_block, "cell_gds", "gds_cells")),
            "layer_map": dev_path(dev_block, "lyt", "layer_map"),
        },
        "corner": [
            {"name": "slow", "role": "slow",
             "liberty": expand(dev_path(dev_block, "lib_slow", "slow_lib", "liberty_slow")),
             "spef": dev_path(dev_block, "spef_slow", "slow_spef"),
             "rcx_rules": dev_path(dev_block, "rcx_slow", "rcx_rules_slow", "rcx_rules"),
             "rc": "max"},
            {"name": "fast", "role": "fast",
             "liberty": expand(dev_path(dev_block, "lib_fast", "fast_lib", "liberty_fast")),
             "spef": dev_path(dev_block, "spef_fast", "fast_spef"),
             "rcx_rules": dev_path(dev_block, "rcx_fast", "rcx_rules_fast", "rcx_rules"),
             "rc": "min"},
        ],
        "mode": [{"name": "func", "sdc": expand(dev_path(dev_block, "sdc")), "vars": {}}],
        "edit": {"dont_touch": [], "steps": list(steps if steps is not None else []),
                 "time_limit_min": 20, "workers": 4, "seed": 1},
        "output": {"folder": str(output)},
    }


def write_settings(path, settings):
    lines = []
    for section in ("block", "edit", "output"):
        if section in settings:
            lines.append(f"[{section}]")
            lines += [f"{key} = {toml_value(value)}" for key, value in settings[section].items()]
            lines.append("")
    for array in ("corner", "mode"):
        for entry in settings.get(array, []):
            lines.append(f"[[{array}]]")
            lines += [f"{key} = {toml_value(value)}" for key, value in entry.items()]
            lines.append("")
    path = pathlib.Path(path)
    path.write_text("\n".join(lines))
    return path


def tree_state(*folders):
    """Every file under the folders with its size and content hash."""
    state = {}
    for folder in folders:
        folder = pathlib.Path(folder)
        if not folder.exists():
            continue
        for path in sorted(folder.rglob("*")):
            if path.is_file():
                state[str(path)] = (path.stat().st_size, file_hash(path))
            else:
                state[str(path)] = "folder"
    return state


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()
