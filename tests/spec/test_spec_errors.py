"""Bad input of the specification's Errors section: exit 2, one line, nothing written."""

import copy
import pathlib
import re
import shutil

import pytest

from blocks import dev_settings, tree_state, write_settings
from conftest import KIT_FILE, read_jsonl, run_openroad_python, run_tool

pytestmark = pytest.mark.needs_openroad

ODB_EDIT = pathlib.Path(__file__).parent / "odb_edit.py"


@pytest.fixture
def settings(dev_block, workdir):
    return dev_settings(dev_block, workdir / "out", steps=[])


def input_files(settings):
    block = settings["block"]
    files = [block["database"], block["tech_lef"], *block["cell_lef"], *block["cell_gds"],
             block["layer_map"]]
    for corner in settings.get("corner", []):
        files += [*corner["liberty"], corner["spef"]]
    for mode in settings.get("mode", []):
        files += mode["sdc"]
    return [pathlib.Path(item) for item in files if pathlib.Path(item).is_file()]


def refused(workdir, settings, names, command=None):
    """Run the tool on bad settings and check the refusal; returns the message line."""
    config = write_settings(workdir / "block.toml", settings)
    watched = [workdir, *input_files(settings)]
    output = pathlib.Path(settings["output"]["folder"])
    before = tree_state(*watched, output)
    result = run_tool(*(command or ["run", config]), timeout=900)
    after = tree_state(*watched, output)
    lines = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    assert result.returncode == 2, \
        f"exit status {result.returncode}, expected 2; output:\n{result.stdout}{result.stderr}"
    assert len(lines) == 1, f"expected one line, got {len(lines)}:\n" + "\n".join(lines[:20])
    assert any(name in lines[0] for name in names), \
        f"message does not name any of {names}: {lines[0]}"
    assert before == after, "the refused run changed or wrote files: " + \
        ", ".join(sorted(set(before) ^ set(after)) or
                  [path for path in before if before[path] != after.get(path)])
    return lines[0]


def check_refusal_check(workdir, settings):
    """The refusal check itself must fail on a good run that writes its outputs."""
    with pytest.raises(AssertionError):
        refused(workdir, settings, ["block.toml"])


# Kit
def test_another_kit(workdir, settings):
    settings["block"]["kit"] = "generic-kit"
    line = refused(workdir, settings, ["block.toml"])
    assert "kit" in line.lower()


def test_kit_rule_file_lacking_a_rule(workdir, settings):
    text = KIT_FILE.read_text()
    lines = text.splitlines()
    start = lines.index("[cut.Via2]")
    for index in range(start, len(lines)):
        if lines[index].startswith("array_space"):
            del lines[index]
            break
    else:
        pytest.fail("kit rule file has no array_space under [cut.Via2] to remove")
    rules = workdir / "short_rules.toml"
    rules.write_text("\n".join(lines) + "\n")
    settings["block"]["rules"] = str(rules)
    refused(workdir, settings, ["short_rules.toml"])


# Corners and modes
def test_missing_corner(workdir, settings):
    settings["corner"] = [corner for corner in settings["corner"] if corner["role"] == "slow"]
    refused(workdir, settings, ["block.toml"])


def test_two_slow_corners(workdir, settings):
    second = copy.deepcopy(settings["corner"][0])
    second["name"] = "slow_again"
    settings["corner"][1] = second
    refused(workdir, settings, ["block.toml"])


def test_missing_mode(workdir, settings):
    settings["mode"] = []
    refused(workdir, settings, ["block.toml"])


def test_missing_liberty(workdir, settings):
    settings["corner"][1]["liberty"] = [str(workdir / "absent_fast.lib")]
    refused(workdir, settings, ["absent_fast.lib"])


def test_missing_sdc(workdir, settings):
    settings["mode"][0]["sdc"] = [str(workdir / "absent.sdc")]
    refused(workdir, settings, ["absent.sdc"])


def test_missing_spef(workdir, settings):
    settings["corner"][0]["spef"] = str(workdir / "absent_slow.spef")
    refused(workdir, settings, ["absent_slow.spef"])


# Database
@pytest.mark.parametrize("fault", ["unplace", "unroute", "open"])
def test_faulty_database(workdir, settings, fault):
    faulty = workdir / f"{fault}.odb"
    result = run_openroad_python(ODB_EDIT, settings["block"]["database"], faulty, fault)
    assert result.returncode == 0 and faulty.is_file(), result.stdout + result.stderr
    changed = re.search(r"CHANGED (\S+)", result.stdout).group(1)
    settings["block"]["database"] = str(faulty)
    line = refused(workdir, settings, [faulty.name])
    assert changed in line, f"message does not name {changed}: {line}"


# SPEF
def test_spef_of_another_design(workdir, settings):
    source = pathlib.Path(settings["corner"][0]["spef"])
    text = source.read_text()
    changed, count = re.subn(r'^\*DESIGN\s+"?([^"\n]+)"?', '*DESIGN "other_block"', text,
                             count=1, flags=re.M)
    assert count == 1, f"{source} has no *DESIGN line"
    target = workdir / "other_design.spef"
    target.write_text(changed)
    settings["corner"][0]["spef"] = str(target)
    refused(workdir, settings, ["other_design.spef"])


def test_spef_with_unknown_net(workdir, settings):
    source = pathlib.Path(settings["corner"][1]["spef"])
    text = source.read_text()
    if "*NAME_MAP" in text:
        changed, count = re.subn(r"^(\*\d+\s+)(\S+)$", r"\1\2_renamed", text, count=1, flags=re.M)
    else:
        changed, count = re.subn(r"^(\*D_NET\s+)(\S+)", r"\1\2_renamed", text, count=1,
                                 flags=re.M)
    assert count == 1, f"cannot rename a net in {source}"
    target = workdir / "renamed_net.spef"
    target.write_text(changed)
    settings["corner"][1]["spef"] = str(target)
    refused(workdir, settings, ["renamed_net.spef"])


# Output folder
def test_output_folder_not_empty(workdir, settings):
    output = pathlib.Path(settings["output"]["folder"])
    output.mkdir()
    (output / "notes.txt").write_text("kept\n")
    refused(workdir, settings, [output.name])
    assert (output / "notes.txt").read_text() == "kept\n"


def test_output_folder_holding_an_input(workdir, settings):
    inputs = workdir / "inputs"
    inputs.mkdir()
    database = inputs / "r0.odb"
    shutil.copyfile(settings["block"]["database"], database)
    settings["block"]["database"] = str(database)
    settings["output"]["folder"] = str(inputs)
    refused(workdir, settings, [inputs.name, database.name])


def test_output_folder_above_an_input(workdir, settings):
    parent = workdir / "above"
    (parent / "r0").mkdir(parents=True)
    spef = parent / "r0" / "slow.spef"
    shutil.copyfile(settings["corner"][0]["spef"], spef)
    settings["corner"][0]["spef"] = str(spef)
    settings["output"]["folder"] = str(parent)
    refused(workdir, settings, [parent.name, spef.name])


# The checks above must see a good run as a failure
def test_refusal_check_fails_on_good_settings(workdir, settings):
    check_refusal_check(workdir, settings)


def test_no_edit_run_passes_r0_through(no_edit_run):
    """An empty step list gives R0 unchanged: the header alone and the three layouts."""
    output = no_edit_run["output"]
    for name in ["6_final.odb", "6_final.def", "6_final.gds", "changes.jsonl",
                 "report.json", "report.txt", "snapshot/meta.json"]:
        assert (output / name).is_file(), f"{name} missing from the output folder"
    records = read_jsonl(output / "changes.jsonl")
    assert len(records) == 1 and records[0]["record"] == "header", \
        "a run with no steps must write the header alone"
