import json
import os
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
KIT_FILE = ROOT / "kit" / "ihp-sg13g2.toml"
# Paths of the routed development block, KEY=VALUE a line (odb, spef_slow, lib_fast, ...)
DEV_BLOCK_FILE = pathlib.Path(os.environ.get("ALRUBA_DEV_BLOCK", ROOT / "build" / "dev-gcd" / "dev_block"))

if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))
if str(pathlib.Path(__file__).parent) not in sys.path:
    sys.path.insert(0, str(pathlib.Path(__file__).parent))


def pytest_configure(config):
    config.addinivalue_line(
        "markers",
        "needs_openroad: runs openroad on a routed development block; fails when either "
        "is missing, deselect with -m 'not needs_openroad'")


@pytest.fixture
def workdir(request):
    """A fresh scratch folder under build/t6, kept after the test for inspection."""
    base = ROOT / "build" / "t6" / "spec"
    if not (ROOT / "build").exists():
        base = pathlib.Path(os.environ.get("TMPDIR", "/tmp")) / "alruba-fin-spec"
    folder = base / request.node.name.replace("/", "_").replace("[", "_").replace("]", "")
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


@pytest.fixture(scope="session")
def kit_file():
    if not KIT_FILE.is_file():
        pytest.fail(f"kit rule file {KIT_FILE} is missing")
    return KIT_FILE


def read_dev_block():
    """Parse the development block's path list (KEY=VALUE or KEY: VALUE lines, or JSON)."""
    if not DEV_BLOCK_FILE.is_file():
        pytest.fail(f"development block list {DEV_BLOCK_FILE} is missing, "
                    "so the openroad tests cannot run")
    text = DEV_BLOCK_FILE.read_text()
    try:
        data = json.loads(text)
        if isinstance(data, dict):
            return {key.lower(): value for key, value in data.items()}
    except json.JSONDecodeError:
        pass
    entries = {}
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        for separator in ("=", ":"):
            if separator in line:
                key, value = line.split(separator, 1)
                entries[key.strip().lower()] = value.strip().strip('"')
                break
        else:
            pytest.fail(f"cannot parse line of {DEV_BLOCK_FILE}: {line!r}")
    return entries


def dev_path(entries, *names, required=True):
    """First existing entry among several spellings of one key."""
    for name in names:
        if name in entries:
            return entries[name]
    if required:
        pytest.fail(f"{DEV_BLOCK_FILE} has none of {names}; keys are {sorted(entries)}")
    return None


@pytest.fixture(scope="session")
def openroad_binary():
    binary = shutil.which("openroad")
    if binary is None:
        pytest.fail("openroad is not on PATH, so this test cannot run")
    return binary


@pytest.fixture(scope="session")
def dev_block(openroad_binary):
    return read_dev_block()


def run_tool(*args, cwd=None, timeout=1800, env=None):
    """Run `alruba-fin ARGS` through the package's module entry point."""
    environment = dict(os.environ)
    environment["PYTHONPATH"] = str(ROOT) + os.pathsep + environment.get("PYTHONPATH", "")
    if env:
        environment.update(env)
    return subprocess.run([sys.executable, "-m", "alruba_fin", *map(str, args)],
                          cwd=cwd or ROOT, capture_output=True, text=True,
                          timeout=timeout, env=environment)


def run_openroad_python(script, *args, timeout=600, env=None):
    environment = dict(os.environ)
    if env:
        environment.update(env)
    binary = shutil.which("openroad")
    if binary is None:
        pytest.fail("openroad is not on PATH, so this test cannot run")
    return subprocess.run([binary, "-python", "-exit", "-no_init", "-no_splash",
                           str(script), *map(str, args)],
                          capture_output=True, text=True, timeout=timeout, env=environment)


@pytest.fixture(scope="session")
def no_edit_run(dev_block):
    """One run of the development block with every step off, shared by the tests that read it."""
    from blocks import dev_settings, write_settings

    base = ROOT / "build" / "t6" / "spec" / "session_no_edit"
    if base.exists():
        shutil.rmtree(base)
    base.mkdir(parents=True)
    settings = dev_settings(dev_block, base / "out", steps=[])
    config = write_settings(base / "block.toml", settings)
    result = run_tool("run", config, timeout=1800)
    (base / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        pytest.fail(f"no-edit run failed with status {result.returncode}, see {base / 'run.log'}")
    return {"settings": settings, "config": config, "output": base / "out", "folder": base}


def read_jsonl(path):
    with open(path) as handle:
        return [json.loads(line) for line in handle if line.strip()]
