#!/usr/bin/env python3
"""Judge a finished block against the bars from the other tools' figures."""

import argparse
import json
import pathlib
import re
import sys

DENSITY_RULE = re.compile(r"^rule/(M\d\.[jk]|Mn\.[jk]|AFil\.g\d?|GFil\.g\d?|TM\d\.[cd]|[A-Za-z0-9]+Fil\.\w+)$")
VIA_LINE = re.compile(r"^(\w+)\s+count_vias\s+(.*)$")


class Missing(Exception):
    pass


def need(data, *keys):
    for key in keys:
        if not isinstance(data, dict) or key not in data:
            raise Missing("/".join(keys))
        data = data[key]
    return data


def failing_items(stage, check):
    return {item.split(":")[0] for item in need(stage, "signoff_drc", "checks", check, "failing")} \
        if check == "drc" else set(need(stage, "signoff_layout", "checks", check, "failing"))


def connectivity(r0, fin, check):
    """Figure and verdict of signoff's lvs or grid: the finished block fails nothing that R0 passes.

    A check that R0 fails too is compared item by item, text included, so a new
    short on an item that R0 already fails is still a miss.
    """
    found = {}
    for name, stage in (("R0", r0), ("finished", fin)):
        result = stage.get("signoff_lvs_grid", {}).get("checks", {}).get(check)
        if not isinstance(result, dict):
            return f"{name}: no {check} result", False
        if result.get("status") not in ("pass", "fail"):
            return f"{name}: {check} {result.get('status')}, " + "; ".join(result.get("failing", [])[:2]), False
        found[name] = result
    new = [item for item in found["finished"]["failing"] if item not in found["R0"]["failing"]]
    figure = f"R0 {found['R0']['status']}, finished {found['finished']['status']}"
    if found["R0"]["failing"]:
        figure += f" (R0 fails {'; '.join(found['R0']['failing'][:2])})"
    if new:
        figure += f", new: {'; '.join(new[:2])}"
    return figure, not new


def read_vias(path):
    counts = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = VIA_LINE.match(line.strip())
        if match:
            counts[match.group(1)] = {key: int(value) for key, value in
                                      (pair.split("=") for pair in match.group(2).split())}
    for name in ("tool", "script", "stock"):
        if name not in counts:
            raise Missing(f"via count '{name}' in {path}")
    return counts


def metal_rows(build, r0, noedit, stage):
    """Setup and hold of a finished stage against R0, both with fill as grounded metal and via and patch
    metal on their nets (flow/measure/metal_view.py, the same method on both)."""
    metal = {}
    for name in ("r0", stage):
        path = build / "measure" / f"{name}-all-metal.json"
        if not path.is_file():
            raise Missing(f"measure/{name}-all-metal.json")
        metal[name] = json.loads(path.read_text())
    if not metal["r0"]:
        raise Missing("r0 views with all metal")
    period = need(r0, "signoff_layout", "figures", "period_ns")
    rows = []
    for view, before in sorted(metal["r0"].items()):
        after = need(metal[stage], view)
        rerun = need(noedit, "tns", view)
        spread = {key: abs(rerun[key] - need(r0, "tns", view)[key]) for key in ("hold_wns", "hold_tns")}
        setup_ok = all(after[key] >= before[key] - 0.02 * period - 1e-6 for key in ("setup_wns", "setup_tns"))
        hold_ok = all(after[key] >= before[key] - spread[key] - 1e-6 for key in ("hold_wns", "hold_tns"))
        rows.append({"bar": f"setup {view}, all metal", "target": f"WNS and TNS within {0.02 * period:.3f} ns of R0",
                     "figure": f"WNS {before['setup_wns']:.4f} -> {after['setup_wns']:.4f}, "
                               f"TNS {before['setup_tns']:.4f} -> {after['setup_tns']:.4f}", "met": setup_ok})
        rows.append({"bar": f"hold {view}, all metal", "target": "no worse than R0 beyond the rerun spread",
                     "figure": f"WNS {before['hold_wns']:.4f} -> {after['hold_wns']:.4f}, "
                               f"TNS {before['hold_tns']:.4f} -> {after['hold_tns']:.4f}", "met": hold_ok})
    return rows


def judge(build):
    report = json.loads((build / "fin" / "report.json").read_text())
    r0, fin, noedit = (json.loads((build / f"figures-{stage}.json").read_text())
                       for stage in ("r0", "fin", "noedit"))
    for stage, found in (("r0", r0), ("fin", fin), ("noedit", noedit)):
        if found.get("failed"):
            raise Missing(f"{stage} figures, which could not all run: {found['failed']}")
    rows = []

    def row(bar, target, figure, met):
        rows.append({"bar": bar, "target": target, "figure": figure, "met": bool(met)})

    # vias
    vias = read_vias(build / "vias.txt")
    baseline = max(vias["script"]["signal_doubled"], vias["stock"]["signal_doubled"])
    tool = vias["tool"]["signal_doubled"]
    row("vias", f">= 1.05 x {baseline} = {1.05 * baseline:.0f}",
        f"{tool} ({tool / baseline - 1:+.1%} against the higher script count)" if baseline else str(tool),
        tool >= 1.05 * baseline)
    # clock nets: the project's own target beside the bars, counted apart from them
    for name in ("tool", "script", "stock"):
        if "clock_doubled" not in vias[name]:
            raise Missing(f"clock_doubled of '{name}' in {build / 'vias.txt'}")
    clock_script = max(vias["script"]["clock_doubled"], vias["stock"]["clock_doubled"])
    clock_tool = vias["tool"]["clock_doubled"]
    rows.append({"bar": "clock vias", "target": f">= the higher script count {clock_script} (project target)",
                 "figure": f"{clock_tool} of R0's {vias['tool']['clock_single']} single clock vias doubled", "met": clock_tool >= clock_script, "kind": "target"})

    # antennas
    unfixable = {entry["net"] for entry in report.get("antenna", {}).get("unfixable", [])
                 if isinstance(entry, dict) and "net" in entry}
    deck_nets = set(need(fin, "antennas", "decks", "kit", "nets"))
    checked = set(need(fin, "antennas", "check_antennas"))
    left = (deck_nets | checked) - unfixable
    row("antennas", "0, apart from nets listed unfixable",
        f"kit deck {len(deck_nets)} nets, check_antennas {len(checked)} nets, "
        f"{len(unfixable)} listed unfixable", not left)

    # density
    density = sorted(item for item in failing_items(fin, "drc") if DENSITY_RULE.match(item))
    row("fill", "0 density violations", ", ".join(density) or "0", not density)

    # new DRC and routing
    new_drc = sorted(item for item in failing_items(fin, "drc") - failing_items(r0, "drc")
                     if not DENSITY_RULE.match(item))
    row("drc", "no rule broken that R0 does not break", ", ".join(new_drc) or "none new", not new_drc)
    routing = need(fin, "signoff_layout", "checks", "routing", "status")
    row("routing", "signoff routing as R0", f"R0 {need(r0, 'signoff_layout', 'checks', 'routing', 'status')}, "
        f"finished {routing}", routing == need(r0, "signoff_layout", "checks", "routing", "status"))

    # connections from the GDS, and supply pins on the grid
    for check in ("lvs", "grid"):
        figure, met = connectivity(r0, fin, check)
        row(check, "pass, as R0", figure, met)

    # timing
    period = need(r0, "signoff_layout", "figures", "period_ns")
    for view, before in sorted(need(r0, "tns").items()):
        after = need(fin, "tns", view)
        rerun = need(noedit, "tns", view)
        # worst slack is compared signed, which is stricter than WNS clipped at zero
        spread = {key: abs(rerun[key] - before[key]) for key in ("hold_wns", "hold_tns")}
        setup_ok = all(after[key] >= before[key] - 0.02 * period - 1e-6
                       for key in ("setup_wns", "setup_tns"))
        hold_ok = all(after[key] >= before[key] - spread[key] - 1e-6 for key in ("hold_wns", "hold_tns"))
        row(f"setup {view}", f"WNS and TNS within {0.02 * period:.3f} ns of R0",
            f"WNS {before['setup_wns']:.4f} -> {after['setup_wns']:.4f}, "
            f"TNS {before['setup_tns']:.4f} -> {after['setup_tns']:.4f}", setup_ok)
        row(f"hold {view}", "no worse than R0 beyond the rerun spread",
            f"WNS {before['hold_wns']:.4f} -> {after['hold_wns']:.4f}, "
            f"TNS {before['hold_tns']:.4f} -> {after['hold_tns']:.4f} "
            f"(spread {spread['hold_wns']:.4f}, {spread['hold_tns']:.4f})", hold_ok)

    # timing with all the metal that signoff's extraction leaves out
    rows += metal_rows(build, r0, noedit, "fin")

    # area and placement
    area_before = need(r0, "signoff_layout", "figures", "cell_area_um2")
    area_after = need(fin, "signoff_layout", "figures", "cell_area_um2")
    row("area", "added cell area under 2%", f"{area_before:.0f} -> {area_after:.0f} um2 "
        f"({area_after / area_before - 1:+.2%})", area_after < 1.02 * area_before)
    placement = need(fin, "signoff_layout", "checks", "placement", "status")
    row("placement", "legal", placement, placement == "pass")
    equiv = fin.get("signoff_equiv", {}).get("checks", {}).get("equiv", {}).get("status")
    if equiv is None:
        raise Missing("fin/signoff_equiv")
    row("equiv", "logic equal", equiv, equiv == "pass")

    # run time
    seconds = int(re.search(r"took (\d+) s", (build / "fin.time").read_text()).group(1))
    row("run time", "30 minutes (aim)", f"{seconds / 60:.1f} min", seconds <= 1800)
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block", help="folder under build/")
    parser.add_argument("--folder", type=pathlib.Path, help="the block's folder, if not under build/")
    parser.add_argument("--fail-on-miss", action="store_true", help="exit 1 if any bar is missed")
    arguments = parser.parse_args(argv)
    build = arguments.folder or pathlib.Path(__file__).resolve().parents[2] / "build" / arguments.block
    try:
        rows = judge(build)
    except (Missing, FileNotFoundError, json.JSONDecodeError, AttributeError) as error:
        print(f"bars: cannot judge {arguments.block}: missing {error}", file=sys.stderr)
        return 1
    (build / "bars.json").write_text(json.dumps(rows, indent=1) + "\n")
    width = max(len(entry["bar"]) for entry in rows)
    for entry in rows:
        state = "met" if entry["met"] else "MISSED"
        label = "target" if entry.get("kind") == "target" else "bar"
        print(f"{entry['bar']:<{width}}  {state:<6}  {entry['figure']}  ({label}: {entry['target']})")
    bars = [entry for entry in rows if entry.get("kind") != "target"]
    targets = [entry for entry in rows if entry.get("kind") == "target"]
    missed = sum(not entry["met"] for entry in bars)
    print(f"bars: {sum(entry['met'] for entry in bars)} met, {missed} missed")
    print(f"project targets: {sum(entry['met'] for entry in targets)} met, "
          f"{sum(not entry['met'] for entry in targets)} missed")
    return 1 if missed and arguments.fail_on_miss else 0


if __name__ == "__main__":
    sys.exit(main())
