"""Stock flow settings of the test blocks, read without building any layout."""

import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import subprocess
import tempfile

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
BLOCKS = ["designs/imgpipe.json", "designs/imgpipe_reduced.json"]
VARIANTS = ["r0", "stock"]
NAMES = ["SKIP_ANTENNA_REPAIR", "SKIP_ANTENNA_REPAIR_PRE_GRT", "SKIP_ANTENNA_REPAIR_POST_DRT",
         "USE_FILL", "FILL_CONFIG", "FILL_CELLS", "CORNERS", "SDC_FILE", "PIX_PERIOD_NS",
         "PLATFORM", "ADDITIONAL_LEFS", "ADDITIONAL_GDS", "ADDITIONAL_LIBS", "SLOW_LIB_FILES",
         "FAST_LIB_FILES"]
# The SDC variable that holds each clock's default period
PERIOD_VARIABLES = {"clk_pix": "pix_period", "clk_reg": "reg_period", "clk_out": "out_period"}
MODE_PIN = "out_clk_sel"


# Flow variables as the flow's own make sees them
def flow_variables(config, variant, flow_home=FLOW_HOME):
    if not (flow_home / "Makefile").is_file():
        pytest.fail(f"the stock flow is not at {flow_home} (set FLOW_HOME)")
    # The flow runner makes a run-time copy of the platform, but its config.mk
    # is the flow's own, so we read that one in place.
    command = ["make", "--no-print-directory", "-s", "-C", str(flow_home),
               f"DESIGN_CONFIG={config}", f"FLOW_VARIANT={variant}",
               f"WORK_HOME={pathlib.Path(tempfile.gettempdir()) / 'alruba-fin-settings'}",
               f"PLATFORM_DIR={flow_home / 'platforms' / 'ihp-sg13g2'}",
               *[f"print-{name}" for name in NAMES]]
    done = subprocess.run(command, capture_output=True, text=True, timeout=120)
    if done.returncode:
        pytest.fail(f"make cannot read {config} ({variant}):\n{done.stderr[-2000:]}")
    values = dict(re.findall(r"^(\w+): ?(.*)$", done.stdout, re.M))
    missing = [name for name in NAMES if name not in values]
    if missing:
        pytest.fail(f"make printed no {', '.join(missing)} for {config}")
    return {name: values[name].strip() for name in NAMES}


def lef_classes(lef):
    classes, macro = {}, None
    for line in lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["CLASS"] and macro and macro not in classes:
            classes[macro] = " ".join(words[1:]).rstrip(" ;")
    return classes


def cell_classes(flow_home=FLOW_HOME):
    lef = flow_home / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_stdcell.lef"
    if not lef.is_file():
        pytest.fail(f"cell LEF {lef} is missing")
    return lef_classes(lef)


# Settings rules of the two routing runs
def r0_faults(values, classes):
    faults = []
    for name in ("SKIP_ANTENNA_REPAIR", "SKIP_ANTENNA_REPAIR_POST_DRT"):
        if values[name] != "1":
            faults.append(f"R0 needs {name}=1, has '{values[name]}'")
    if values["USE_FILL"] not in ("", "0"):
        faults.append(f"R0 places no metal fill, has USE_FILL='{values['USE_FILL']}'")
    return faults + filler_faults(values, classes)


def stock_faults(values, classes):
    faults = []
    for name in ("SKIP_ANTENNA_REPAIR", "SKIP_ANTENNA_REPAIR_PRE_GRT",
                 "SKIP_ANTENNA_REPAIR_POST_DRT"):
        if values[name] not in ("", "0"):
            faults.append(f"the stock start keeps its antenna repair, has {name}='{values[name]}'")
    if values["USE_FILL"] != "1":
        faults.append(f"the stock start runs density fill, has USE_FILL='{values['USE_FILL']}'")
    if not values["FILL_CONFIG"] or not pathlib.Path(values["FILL_CONFIG"]).is_file():
        faults.append(f"density fill rules '{values['FILL_CONFIG']}' not found")
    return faults + filler_faults(values, classes)


def filler_faults(values, classes):
    cells = values["FILL_CELLS"].split()
    if not cells:
        return ["no filler cells are placed"]
    faults = []
    for cell in cells:
        if classes.get(cell) != "CORE SPACER":
            faults.append(f"{cell} is not a filler cell of the kit")
        elif "decap" in cell:
            faults.append(f"{cell} is a decap, and fillers go in without decaps")
    return faults


def common_faults(values, block):
    faults = []
    if values["CORNERS"].split() != ["slow", "fast"]:
        faults.append(f"corners are '{values['CORNERS']}', not 'slow fast'")
    if values["PLATFORM"] != "ihp-sg13g2":
        faults.append(f"platform is '{values['PLATFORM']}'")
    sdc = pathlib.Path(values["SDC_FILE"]).resolve()
    # The flow may repair in either mode; it must read one of the modes' own SDCs.
    if sdc not in {(block["root"] / name).resolve() for name in block["flow"]["sdc"]}:
        faults.append(f"the flow reads {sdc}, which is no mode's SDC")
    return faults


def macro_faults(values, macros):
    """Each SRAM of the block needs its LEF, GDS and Liberty, at both corners too."""
    views = {"ADDITIONAL_LEFS": "{}.lef", "ADDITIONAL_GDS": "{}.gds", "ADDITIONAL_LIBS": "{}_*.lib",
             "SLOW_LIB_FILES": "{}_slow_*.lib", "FAST_LIB_FILES": "{}_fast_*.lib"}
    faults = []
    for macro in macros:
        for name, pattern in views.items():
            files = [pathlib.PurePath(file) for file in values[name].split()]
            if not any(file.match(pattern.format(macro)) for file in files):
                faults.append(f"{name} has no {pattern.format(macro)}")
    return faults


# Constraints against the block description
def sdc_defaults(text):
    found = {}
    for name, value in re.findall(r"^\s*set\s+(\w+)\s+(\S+)\s*$", text, re.M):
        found.setdefault(name, []).append(value)
    return found


def sdc_faults(path, clocks):
    text = path.read_text()
    defaults = sdc_defaults(text)
    faults = []
    for clock, variable in PERIOD_VARIABLES.items():
        values = defaults.get(variable, [])
        if clock == "clk_pix" and len(values) != 1:
            faults.append(f"{path.name}: {len(values)} defaults of {variable}")
            continue
        created = re.search(rf"^create_clock\s.*-period\s+\${variable}\s+\[get_ports\s+{clock}\]",
                            text, re.M)
        if clock == "clk_pix" and not created:
            faults.append(f"{path.name}: {clock} is not created with the period {variable}")
        if not values or not created:
            continue
        if float(values[0]) != clocks[clock]:
            faults.append(f"{path.name}: {variable} defaults to {values[0]} ns, "
                          f"the block's {clock} period is {clocks[clock]} ns")
    for side, value in (("early", "0.95"), ("late", "1.05")):
        if not re.search(rf"^set_timing_derate\s+-{side}\s+{re.escape(value)}\s*$", text, re.M):
            faults.append(f"{path.name}: no {side} derate of {value}")
    return faults


def mode_values(paths):
    values = []
    for path in paths:
        found = re.findall(rf"^set_case_analysis\s+(\S+)\s+\[get_ports\s+{MODE_PIN}\]",
                           path.read_text(), re.M)
        values.append(found)
    return values


def load_block(root, name):
    path = root / name
    if not path.is_file():
        pytest.fail(f"block description {path} is missing")
    block = json.loads(path.read_text())
    block["root"] = root
    block["clocks_ns"] = {clock["port"]: float(clock["period_ns"]) for clock in block["clocks"]}
    return block


def block_faults(root, name, classes, flow_home=FLOW_HOME):
    """Every settings fault of one block, for both routing runs and every SDC."""
    block = load_block(root, name)
    config = root / block["flow"]["config"]
    if not config.is_file():
        pytest.fail(f"flow config {config} is missing")
    with concurrent.futures.ThreadPoolExecutor(len(VARIANTS)) as pool:
        values = dict(zip(VARIANTS, pool.map(lambda variant: flow_variables(config, variant, flow_home),
                                            VARIANTS)))
    faults = r0_faults(values["r0"], classes) + stock_faults(values["stock"], classes)
    for variant in VARIANTS:
        faults += common_faults(values[variant], block)
        faults += macro_faults(values[variant], block["macros"])
    sdcs = [root / sdc for sdc in block["flow"]["sdc"]]
    for sdc in sdcs:
        if not sdc.is_file():
            pytest.fail(f"SDC {sdc} is missing")
        faults += sdc_faults(sdc, block["clocks_ns"])
    modes = mode_values(sdcs)
    if [len(found) for found in modes] != [1] * len(sdcs) or len({found[0] for found in modes}) != len(sdcs):
        faults.append(f"the modes do not each set {MODE_PIN} to its own value: {modes}")
    return values, faults


@pytest.fixture(scope="module")
def classes():
    return cell_classes()


# The committed settings
@pytest.fixture(scope="module")
def committed(classes):
    with concurrent.futures.ThreadPoolExecutor(len(BLOCKS)) as pool:
        return dict(zip(BLOCKS, pool.map(lambda name: block_faults(ROOT, name, classes), BLOCKS)))


def test_full_block_settings(committed):
    values, faults = committed[BLOCKS[0]]
    assert faults == []
    clocks = load_block(ROOT, BLOCKS[0])["clocks_ns"]
    assert float(values["r0"]["PIX_PERIOD_NS"]) == clocks["clk_pix"]


def test_reduced_block_settings(committed):
    _, faults = committed[BLOCKS[1]]
    assert faults == []


@pytest.mark.parametrize("name", BLOCKS)
def test_r0_and_stock_start_differ_only_in_repair_and_fill(committed, name):
    values, _ = committed[name]
    differing = sorted(key for key in NAMES if values["r0"][key] != values["stock"][key])
    assert differing == ["SKIP_ANTENNA_REPAIR", "SKIP_ANTENNA_REPAIR_POST_DRT", "USE_FILL"]


# Each rule seen to fail on a broken copy
def project_copy(folder):
    for name in ("flow", "constraints", "designs"):
        shutil.copytree(ROOT / name, folder / name, ignore=shutil.ignore_patterns("__pycache__"))
    return folder


def edit(path, old, new):
    text = path.read_text()
    assert old in text, f"{old!r} not in {path}"
    path.write_text(text.replace(old, new, 1))


BROKEN = {
    "r0 repairs after routing": ("flow/ihp/route.mk", "export SKIP_ANTENNA_REPAIR_POST_DRT = 1\n", "",
                                 "R0 needs SKIP_ANTENNA_REPAIR_POST_DRT=1"),
    "decap among the fillers": ("flow/ihp/route.mk", "sg13g2_fill_4 ", "sg13g2_decap_4 ",
                                "sg13g2_decap_4 is a decap"),
    "stock start without fill": ("flow/ihp/finish.mk", "export USE_FILL = 1", "export USE_FILL = 0",
                                 "the stock start runs density fill"),
    "fast corner without the SRAM": ("flow/ihp/kit.mk", "export ADDITIONAL_FAST_LIBS =",
                                     "export UNUSED_FAST_LIBS =", "FAST_LIB_FILES has no"),
    "pixel clock dropped": ("constraints/imgpipe_func.sdc",
                            "create_clock -name clk_pix -period $pix_period [get_ports clk_pix]\n", "",
                            "clk_pix is not created"),
    "pixel period off": ("constraints/imgpipe_pixout.sdc", "set pix_period 8.0", "set pix_period 8.5",
                         "pix_period defaults to 8.5 ns"),
    "one mode only": ("constraints/imgpipe_pixout.sdc", "set_case_analysis 1", "set_case_analysis 0",
                      "do not each set out_clk_sel"),
}


@pytest.mark.parametrize("case", sorted(BROKEN))
def test_broken_settings_are_found(tmp_path, classes, case):
    file, old, new, expected = BROKEN[case]
    root = project_copy(tmp_path)
    edit(root / file, old, new)
    _, faults = block_faults(root, BLOCKS[0], classes)
    assert any(expected in fault for fault in faults), faults


def test_missing_flow_fails(tmp_path):
    with pytest.raises(pytest.fail.Exception, match="stock flow is not at"):
        flow_variables(ROOT / "flow" / "imgpipe" / "config.mk", "r0", flow_home=tmp_path)


def test_unreadable_config_fails(tmp_path):
    config = tmp_path / "config.mk"
    config.write_text("include does/not/exist.mk\n")
    with pytest.raises(pytest.fail.Exception, match="make cannot read"):
        flow_variables(config, "r0")
