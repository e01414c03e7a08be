"""Fault operators on small Python and settings samples."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import operators  # noqa: E402


def mutants(sites, line):
    return {(site.operator, site.apply(line).strip()) for site in sites}


def test_bump_keeps_the_written_digits():
    assert [operators.bump(text) for text in ("7", "0.95", "8.0", "0.010", "0.99")] == \
        ["8", "0.96", "8.1", "0.011", "1.00"]


def test_python_line_gets_every_operator_that_fits():
    source = "def f(a, b):\n    if a < b and not a:\n        return min(a, b) + 1\n    return a * b\n"
    sites = operators.python_sites(source)
    lines = source.splitlines()
    assert mutants(sites[2], lines[1]) == {
        ("compare_negate", "if a >= b and not a:"), ("compare_boundary", "if a <= b and not a:"),
        ("bool_negate", "if a < b or not a:"), ("bool_negate", "if a < b and a:"),
        ("bool_negate", "if not (a < b and not a):")}
    assert mutants(sites[3], lines[2]) == {
        ("minmax_swap", "return max(a, b) + 1"), ("arith_swap", "return min(a, b) - 1"),
        ("off_by_one", "return min(a, b) + 2"), ("drop_statement", "pass")}
    assert ("arith_swap", "return a / b") in mutants(sites[4], lines[3])


def test_python_unary_and_star_arguments_are_left_alone():
    source = "x = f(*args, -1)\n"
    assert {site.operator for site in operators.python_sites(source)[1]} == {"off_by_one", "drop_statement"}


def test_settings_lines():
    make = ["ifeq ($(FLOW_VARIANT),r0)", "export SKIP_ANTENNA_REPAIR = 1", "endif"]
    sites = operators.settings_sites("route.mk", make)
    assert mutants(sites[1], make[0]) == {("compare_negate", "ifneq ($(FLOW_VARIANT),r0)")}
    assert mutants(sites[2], make[1]) == {("off_by_one", "export SKIP_ANTENNA_REPAIR = 2"),
                                          ("bool_negate", "export SKIP_ANTENNA_REPAIR = 0"),
                                          ("drop_statement", "")}
    assert 3 not in sites
    sdc = ["# Clocks", "set bound [expr {min($pix_period, $out_period) * 2}]"]
    sites = operators.settings_sites("mode.sdc", sdc)
    assert 1 not in sites
    assert mutants(sites[2], sdc[1]) == {
        ("minmax_swap", "set bound [expr {max($pix_period, $out_period) * 2}]"),
        ("arith_swap", "set bound [expr {min($pix_period, $out_period) / 2}]"),
        ("off_by_one", "set bound [expr {min($pix_period, $out_period) * 3}]"),
        ("drop_statement", "")}


def test_broken_mutant_does_not_build():
    assert operators.python_builds("x = 1\n")
    assert not operators.python_builds("if x:\npass\n")
