"""Block settings: every input check of the Errors section, each seen to fail."""

import pathlib
import re

import pytest

from alruba_fin import cli, config
from alruba_fin.context import InputError

KIT_FILE = pathlib.Path(__file__).resolve().parents[2] / "kit" / "ihp-sg13g2.toml"

SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "blk"
*DIVIDER /
*C_UNIT 1 PF

*NAME_MAP
*1 n1
*2 ctrl\\.state\\.out\\[1\\]

*D_NET *1 0.001
*CONN
*END

*D_NET *2 0.002
*CONN
*END
"""


def write_block(folder, output="out", extra=""):
    """Settings file with dummy inputs; the checks here only need the files to exist."""
    folder.mkdir(parents=True, exist_ok=True)
    for name in ("r0.odb", "tech.lef", "cells.lef", "cells.gds", "kit.lyt", "slow.lib",
                 "fast.lib", "rules.rcx", "func.sdc"):
        (folder / name).write_text("dummy\n")
    (folder / "slow.spef").write_text(SPEF)
    (folder / "fast.spef").write_text(SPEF)
    text = f"""[block]
kit = "ihp-sg13g2"
database = "r0.odb"
tech_lef = "tech.lef"
cell_lef = ["cells.lef"]
cell_gds = ["cells.gds"]
layer_map = "kit.lyt"

[[corner]]
name = "slow"
role = "slow"
liberty = ["slow.lib"]
spef = "slow.spef"
rcx_rules = "rules.rcx"
rc = "max"

[[corner]]
name = "fast"
role = "fast"
liberty = ["fast.lib"]
spef = "fast.spef"
rcx_rules = "rules.rcx"

[[mode]]
name = "func"
sdc = ["func.sdc"]
vars = {{ PERIOD = 8 }}

[edit]
steps = ["antenna", "vias", "fill", "guard"]
dont_touch = ["scan_*"]

[output]
folder = "{output}"
{extra}"""
    path = folder / "block.toml"
    path.write_text(text)
    return path


def edit(path, old, new):
    text = path.read_text()
    assert old in text, f"{old!r} is not in the settings"
    path.write_text(text.replace(old, new, 1))


def test_good_settings(tmp_path):
    settings = config.load_settings(write_block(tmp_path))
    assert settings.database == (tmp_path / "r0.odb").resolve()
    assert settings.corner("fast").rc == "min"
    assert settings.modes[0].vars == {"PERIOD": "8"}
    assert settings.steps == ["antenna", "vias", "fill", "guard"]
    assert settings.rules == KIT_FILE
    assert (settings.time_limit_min, settings.workers, settings.seed) == (30.0, 8, 1)
    assert settings.output == (tmp_path / "out").resolve()


def test_environment_variables_are_expanded(tmp_path, monkeypatch):
    path = write_block(tmp_path)
    monkeypatch.setenv("ALRUBA_TEST_INPUTS", str(tmp_path))
    edit(path, 'database = "r0.odb"', 'database = "$ALRUBA_TEST_INPUTS/r0.odb"')
    assert config.load_settings(path).database == (tmp_path / "r0.odb").resolve()
    monkeypatch.delenv("ALRUBA_TEST_INPUTS")
    with pytest.raises(InputError, match="ALRUBA_TEST_INPUTS is not set"):
        config.load_settings(path)


FAULTS = [
    ('kit = "ihp-sg13g2"', 'kit = "sky130"', "kit 'sky130' is not supported"),
    ('database = "r0.odb"', 'database = "absent.odb"', "absent.odb"),
    ('liberty = ["fast.lib"]', 'liberty = ["absent_fast.lib"]', "absent_fast.lib"),
    ('spef = "slow.spef"', 'spef = "absent.spef"', "absent.spef"),
    ('sdc = ["func.sdc"]', 'sdc = ["absent.sdc"]', "absent.sdc"),
    ('role = "fast"', 'role = "slow"', "2 corners have the slow role"),
    ('role = "fast"', 'role = "typical"', "neither slow nor fast"),
    ('rc = "max"', 'rc = "min"', "expected 'max'"),
    ('steps = ["antenna", "vias", "fill", "guard"]', 'steps = ["antenna", "route"]', "subset"),
    ('[[mode]]\nname = "func"\nsdc = ["func.sdc"]\nvars = { PERIOD = 8 }', '', "no mode"),
    ('layer_map = "kit.lyt"', '', "layer_map is missing"),
    ('[edit]', '[edit]\nworkers = 0', "workers must be a positive"),
    ('[edit]', '[edit]\ntime_limit_min = "soon"', "time_limit_min"),
    ('[edit]', '[edit]\ntime_limit = 5', "unknown key 'time_limit' in \\[edit\\]"),
    ('rc = "max"', 'rc = "max"\nspef_file = "slow.spef"', "unknown key 'spef_file' in \\[\\[corner\\]\\]"),
    ('layer_map = "kit.lyt"', 'layer_map = "kit.lyt"\nlayermap = "kit.lyt"', "unknown key 'layermap'"),
]


@pytest.mark.parametrize("old, new, fault", FAULTS)
def test_bad_settings_are_refused(tmp_path, old, new, fault):
    path = write_block(tmp_path)
    config.load_settings(path)
    edit(path, old, new)
    with pytest.raises(InputError, match=fault) as caught:
        config.load_settings(path)
    assert "\n" not in str(caught.value)


def test_missing_fast_corner(tmp_path):
    path = write_block(tmp_path)
    text = path.read_text()
    start = text.index("[[corner]]", text.index("[[corner]]") + 1)
    path.write_text(text[:start] + text[text.index("[[mode]]"):])
    with pytest.raises(InputError, match="no fast corner"):
        config.load_settings(path)


def test_kit_rule_file_lacking_a_rule(tmp_path):
    path = write_block(tmp_path)
    short = tmp_path / "short_rules.toml"
    short.write_text("\n".join(line for line in KIT_FILE.read_text().splitlines()
                               if not line.startswith("array_space")) + "\n")
    edit(path, 'kit = "ihp-sg13g2"', f'kit = "ihp-sg13g2"\nrules = "{short}"')
    with pytest.raises(InputError, match="short_rules.toml.*array_space"):
        config.load_settings(path)


def test_output_folder_not_empty(tmp_path):
    path = write_block(tmp_path)
    (tmp_path / "out").mkdir()
    config.load_settings(path)
    (tmp_path / "out" / "notes.txt").write_text("kept\n")
    with pytest.raises(InputError, match="not empty"):
        config.load_settings(path)


@pytest.mark.parametrize("output", [".", ".."])
def test_output_folder_holding_an_input(tmp_path, output):
    path = write_block(tmp_path / "block", output=output)
    with pytest.raises(InputError, match="holds the input"):
        config.load_settings(path)


def test_spef_names_resolve_escapes(tmp_path):
    write_block(tmp_path)
    config.check_spef(tmp_path / "slow.spef", "blk", ["n1", "ctrl.state.out\\[1\\]", "VDD"],
                      ["n1", "ctrl.state.out\\[1\\]"])


@pytest.mark.parametrize("block, nets, routed, fault", [
    ("other", ["n1", "ctrl.state.out\\[1\\]"], [], "design blk"),
    ("blk", ["n1"], [], "ctrl.state.out"),
    ("blk", ["n1", "ctrl.state.out\\[1\\]", "n7"], ["n7"], "routed net n7"),
])
def test_spef_not_matching_the_database(tmp_path, block, nets, routed, fault):
    write_block(tmp_path)
    with pytest.raises(InputError, match=fault) as caught:
        config.check_spef(tmp_path / "slow.spef", block, nets, routed)
    assert str(caught.value).startswith(str(tmp_path / "slow.spef"))


def tree(folder):
    return sorted((str(path), path.read_bytes() if path.is_file() else None)
                  for path in folder.rglob("*"))


@pytest.mark.parametrize("old, new, fault", FAULTS[:6])
def test_cli_refuses_with_status_two_and_writes_nothing(tmp_path, capsys, old, new, fault):
    path = write_block(tmp_path)
    edit(path, old, new)
    before = tree(tmp_path)
    assert cli.main(["run", str(path)]) == 2
    captured = capsys.readouterr()
    lines = [line for line in (captured.out + captured.err).splitlines() if line.strip()]
    assert len(lines) == 1, lines
    assert re.search(fault, lines[0]) and str(tmp_path) in lines[0], lines[0]
    assert tree(tmp_path) == before
