"""Routing settings of the two test-flow variants: R0 without the flow's antenna repair, the
stock start with every repair and the fill of the stock flow."""

import shutil
import subprocess

import pytest

from conftest import ROOT

SETTINGS = ["flow/ihp/route.mk", "flow/ihp/finish.mk"]
NAMES = ["SKIP_ANTENNA_REPAIR", "SKIP_ANTENNA_REPAIR_POST_DRT", "SKIP_ANTENNA_REPAIR_PRE_GRT",
         "USE_FILL"]


def variables(variant, files=SETTINGS, workdir=None):
    """The make variables of the routing settings for one FLOW_VARIANT."""
    make = shutil.which("make")
    if make is None:
        pytest.fail("make is not on PATH")
    for name in files:
        if not (ROOT / name).is_file():
            pytest.fail(f"{name} is missing")
    lines = [f"include {ROOT / name}" for name in files]
    lines.append("show:")
    lines += [f"\t@echo '{name}=$({name})'" for name in NAMES]
    makefile = workdir / f"show_{variant}.mk"
    makefile.write_text("\n".join(lines) + "\n")
    result = subprocess.run([make, "-s", "-f", str(makefile), "show", f"FLOW_VARIANT={variant}",
                             f"FLOW_DIR={ROOT / 'flow'}"], capture_output=True, text=True,
                            timeout=60)
    assert result.returncode == 0, result.stderr
    found = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    assert set(found) == set(NAMES), result.stdout
    return found


def check_variants(r0, stock):
    assert r0["SKIP_ANTENNA_REPAIR"] == "1" and r0["SKIP_ANTENNA_REPAIR_POST_DRT"] == "1", \
        "R0 must be routed with the flow's antenna repair off"
    assert r0["USE_FILL"] in ("", "0"), "R0 must not get the flow's density fill"
    for name in ["SKIP_ANTENNA_REPAIR", "SKIP_ANTENNA_REPAIR_POST_DRT",
                 "SKIP_ANTENNA_REPAIR_PRE_GRT"]:
        assert stock[name] in ("", "0"), f"the stock start must keep its repair ({name}={stock[name]})"
    assert stock["USE_FILL"] == "1", "the stock start must keep the flow's density fill"


def test_r0_and_the_stock_start_differ_only_in_the_owner_steps(workdir):
    check_variants(variables("r0", workdir=workdir), variables("stock", workdir=workdir))


def test_a_weakened_stock_start_is_caught(workdir):
    weakened = workdir / "weakened.mk"
    weakened.write_text("export SKIP_ANTENNA_REPAIR_POST_DRT = 1\n")
    stock = variables("stock", SETTINGS + [str(weakened)], workdir)
    with pytest.raises(AssertionError):
        check_variants(variables("r0", workdir=workdir), stock)
