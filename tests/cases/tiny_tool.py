"""Runs openroad and the tool on the tiny block of tiny_block.py, for the tests."""

import os
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
ODB = ROOT / "alruba_fin" / "odb"
TINY = ROOT / "tests" / "cases" / "tiny_block.py"
PLATFORM = pathlib.Path(os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2"))
TECH_LEF = PLATFORM / "lef" / "sg13g2_tech.lef"
CELL_LEF = PLATFORM / "lef" / "sg13g2_stdcell.lef"
CELL_GDS = PLATFORM / "gds" / "sg13g2_stdcell.gds"
LAYER_MAP = PLATFORM / "sg13g2.lyt"


def openroad(*args, check=True):
    binary = shutil.which("openroad")
    if binary is None:
        pytest.fail("openroad is not on PATH, so this test cannot run")
    done = subprocess.run([binary, "-python", "-exit", "-no_init", "-no_splash", *map(str, args)],
                          capture_output=True, text=True, timeout=300)
    if check and done.returncode != 0:
        pytest.fail(f"openroad {args[0]} failed ({done.returncode}):\n{done.stdout}{done.stderr}")
    return done


def tool(*args):
    environment = dict(os.environ, PYTHONPATH=str(ROOT))
    return subprocess.run([sys.executable, "-m", "alruba_fin", *map(str, args)],
                          capture_output=True, text=True, timeout=600, env=environment)


def build(folder, fault=None):
    for path in (TECH_LEF, CELL_LEF, CELL_GDS, LAYER_MAP):
        if not path.is_file():
            pytest.fail(f"{path} is missing (is FLOW_HOME set?), so this test cannot run")
    target = folder / (f"tiny_{fault}.odb" if fault else "tiny.odb")
    openroad(TINY, TECH_LEF, CELL_LEF, target, *([fault] if fault else []))
    return target


def tree(folder):
    return sorted((str(path), path.read_bytes() if path.is_file() else None)
                  for path in pathlib.Path(folder).rglob("*"))


def one_line(done):
    lines = [line for line in (done.stdout + done.stderr).splitlines() if line.strip()]
    assert len(lines) == 1, "\n".join(lines)
    return lines[0]
