#!/usr/bin/env python3
"""Capacitance per um2 of the via metal off the wires, in the tool's all-metal view at nominal rules.

usage: enclosure_charge.py SETTINGS.toml DATABASE FOLDER [--workers N]
"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import pathlib
import re
import sys
import tomllib

import numpy

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from alruba_fin import timing  # noqa: E402

MEASURE = pathlib.Path(__file__).resolve().parent
EXTRACT = ROOT / "alruba_fin" / "odb" / "extract.tcl"
TIMEOUT = 4 * 3600
SPEF_UNITS = {"FF": 1.0, "PF": 1000.0}


class Failed(Exception):
    pass


def settings_files(path):
    """The technology LEF and the one extraction rule file that the settings name."""
    data = tomllib.loads(path.read_text())

    def resolve(value, where):
        expanded = os.path.expandvars(value)
        if "$" in expanded:
            raise Failed(f"{path}: {where} names an unset variable ({value})")
        found = (path.parent / expanded).resolve()
        if not found.is_file():
            raise Failed(f"{path}: {where} {found} is missing")
        return found

    tech_lef = resolve(data.get("block", {}).get("tech_lef", ""), "tech_lef")
    rules = {resolve(corner.get("rcx_rules", ""), f"corner {corner.get('name')} rcx_rules")
             for corner in data.get("corner", [])}
    if len(rules) != 1:
        raise Failed(f"{path}: the corners name {len(rules)} rule files, expected one")
    return tech_lef, rules.pop()


def plain(name):
    return name.replace("\\", "")


def spef_totals(path):
    """Total capacitance of every net in fF, by name without escapes."""
    names = {}
    totals = {}
    unit = None
    nets = 0
    with open(path) as handle:
        for line in handle:
            if not line.startswith("*"):
                continue
            if line.startswith("*C_UNIT"):
                scale, name = line.split()[1:3]
                if name.upper() not in SPEF_UNITS:
                    raise Failed(f"{path}: capacitance unit {name} is not known")
                unit = float(scale) * SPEF_UNITS[name.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or unit is None:
                    raise Failed(f"{path}: cannot read {line.strip()}")
                totals[plain(names.get(fields[1], fields[1]))] = float(fields[2]) * unit
                nets += 1
            elif not totals:
                entry = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
                if entry:
                    names[entry.group(1)] = entry.group(2)
    if not totals or len(totals) != nets:
        raise Failed(f"{path}: {nets} nets read as {len(totals)} names")
    return totals


def net_areas(path, dbu):
    """um2 of drawn via metal by net and layer, as the wrapped drawing step wrote it."""
    areas = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            raise Failed(f"{path}: cannot read {line!r}")
        net, layer, value = fields
        by_layer = areas.setdefault(plain(net), {})
        by_layer[layer] = by_layer.get(layer, 0.0) + int(value) / dbu / dbu
    return areas


def grounded(database, corner, folder, cut_ohms):
    spef = folder / "grounded.spef"
    timing.extract(database, corner, spef, folder, cut_ohms, fill="grounded", timeout=TIMEOUT)
    return spef


def drawn(database, corner, folder, cut_ohms, layer):
    """Extraction with the via metal of one layer drawn ("all" or "none" also), its SPEF and areas."""
    name = f"metal-{layer}"
    arguments = {"database": str(database), "rules": str(corner.rcx_rules), "cut_ohms": cut_ohms,
                 "cap_scale": corner.cap_scale, "fill": "metal", "spef": str(folder / f"{name}.spef"),
                 "extract_script": str(EXTRACT), "layer": layer, "areas": str(folder / f"{name}.areas")}

    # run_script looks for the script in alruba_fin/odb, and an absolute path takes the place of that folder.
    log = timing.run_script(str(MEASURE / "enclosure_charge.tcl"), arguments, folder, name, TIMEOUT)
    metal = timing.via_metal(log)
    if metal is None:
        raise Failed(f"{log} has no via metal line")
    unexpected = [other for other in metal["um2"] if layer != "all" and other != layer]
    if unexpected:
        raise Failed(f"{log}: the {layer} run drew metal on {', '.join(unexpected)}")
    return {"spef": folder / f"{name}.spef", "areas": folder / f"{name}.areas", "um2": metal["um2"],
            "vias": metal["vias"], "log": log}


def compare(base, run, dbu):
    """Change of the nets' total capacitance against the grounded view, in all nets and in the drawn ones."""
    totals = spef_totals(run["spef"])
    if totals.keys() != base.keys():
        raise Failed(f"{run['spef']} and the grounded SPEF hold different nets")
    areas = net_areas(run["areas"], dbu)
    missing = [net for net in areas if net not in totals]
    if missing:
        raise Failed(f"{run['areas']}: {len(missing)} nets are not in {run['spef']}, such as {missing[0]}")
    for layer, area in run["um2"].items():
        listed = sum(by_layer.get(layer, 0.0) for by_layer in areas.values())
        if abs(listed - area) > 0.01:
            raise Failed(f"{run['areas']}: {layer} adds up to {listed:.3f} um2, the log says {area:.3f}")
    delta = {net: totals[net] - base[net] for net in totals}
    return {"delta": delta, "areas": areas, "total_ff": sum(delta.values()),
            "own_ff": sum(delta[net] for net in areas)}


def fit(delta, areas, layers):
    """Least-squares charge per um2 of each layer, on the nets that carry drawn metal."""
    nets = sorted(areas)
    matrix = numpy.array([[areas[net].get(layer, 0.0) for layer in layers] for net in nets])
    target = numpy.array([delta[net] for net in nets])
    charge, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    residual = target - matrix @ charge
    spread = target - target.mean()
    return dict(zip(layers, charge.tolist())), 1.0 - float(residual @ residual) / float(spread @ spread)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def measure(settings, database, folder, workers):
    tech_lef, rules = settings_files(settings)
    cut_ohms = timing.cut_resistances(tech_lef)
    if not cut_ohms:
        raise Failed(f"{tech_lef} states no cut resistance")
    corner = timing.Corner("nominal", "slow", [], "", str(rules), "nominal")
    if corner.cap_scale != 1.0:
        raise Failed(f"the nominal corner scales capacitance by {corner.cap_scale}")
    dbu = int(re.search(r"DATABASE\s+MICRONS\s+(\d+)", tech_lef.read_text()).group(1))
    folder.mkdir(parents=True, exist_ok=True)

    # Grounded view, every layer drawn, nothing drawn
    with concurrent.futures.ThreadPoolExecutor(workers) as pool:
        base_job = pool.submit(grounded, database, corner, folder, cut_ohms)
        every_job = pool.submit(drawn, database, corner, folder, cut_ohms, "all")
        none_job = pool.submit(drawn, database, corner, folder, cut_ohms, "none")
        base = spef_totals(base_job.result())
        every = every_job.result()
        none = none_job.result()
    layers = [layer for layer in timing.METAL_ORDER if every["um2"].get(layer, 0.0) > 0]
    if not layers:
        raise Failed(f"{every['log']}: no via metal drawn on any layer")

    # One layer at a time
    with concurrent.futures.ThreadPoolExecutor(workers) as pool:
        jobs = {layer: pool.submit(drawn, database, corner, folder, cut_ohms, layer) for layer in layers}
        single = {layer: job.result() for layer, job in jobs.items()}

    control = compare(base, none, dbu)
    if control["areas"] or abs(control["total_ff"]) > 1.0:
        raise Failed(f"with no via metal drawn the nets changed by {control['total_ff']:.3f} fF")
    result = {"database": str(database), "sha256": sha256(database), "rules": str(rules), "cap_scale": 1.0,
              "extract_script": str(EXTRACT), "grounded_total_pf": sum(base.values()) / 1000.0,
              "control_delta_ff": control["total_ff"], "layers": {}}
    for layer in layers:
        change = compare(base, single[layer], dbu)
        area = single[layer]["um2"][layer]
        if abs(area - every["um2"][layer]) > 0.01:
            raise Failed(f"{layer}: {area:.3f} um2 drawn alone, {every['um2'][layer]:.3f} with every layer")
        result["layers"][layer] = {
            "area_um2": area, "delta_pf": change["total_ff"] / 1000.0,
            "ff_per_um2": change["total_ff"] / area, "own_ff_per_um2": change["own_ff"] / area,
            "own_share": change["own_ff"] / change["total_ff"],
            "constant": timing.ENCLOSURE_CAP_FF_PER_UM2.get(layer)}

    # Every layer at once, as a check
    together = compare(base, every, dbu)
    charge, r_squared = fit(together["delta"], together["areas"], layers)
    for layer in layers:
        result["layers"][layer]["fit_own_ff_per_um2"] = charge[layer]
    area = sum(every["um2"][layer] for layer in layers)
    predicted = sum(item["delta_pf"] for item in result["layers"].values())
    result["all"] = {"vias": every["vias"], "area_um2": area, "delta_pf": together["total_ff"] / 1000.0,
                     "ff_per_um2": together["total_ff"] / area, "own_ff_per_um2": together["own_ff"] / area,
                     "sum_of_layers_pf": predicted, "fit_nets": len(together["areas"]),
                     "fit_r_squared": r_squared}
    return result


def table(result):
    lines = [f"{'layer':<10} {'um2':>10} {'delta pF':>9} {'fF/um2':>7} {'own':>7} {'fit own':>7} {'timing.py':>9}"]
    for layer, item in result["layers"].items():
        constant = f"{item['constant']:.3f}" if item["constant"] is not None else "-"
        lines.append(f"{layer:<10} {item['area_um2']:>10.1f} {item['delta_pf']:>9.3f} {item['ff_per_um2']:>7.3f} "
                     f"{item['own_ff_per_um2']:>7.3f} {item['fit_own_ff_per_um2']:>7.3f} {constant:>9}")
    every = result["all"]
    lines.append(f"{'all':<10} {every['area_um2']:>10.1f} {every['delta_pf']:>9.3f} {every['ff_per_um2']:>7.3f} "
                 f"{every['own_ff_per_um2']:>7.3f} {'':>7} {'':>9}")
    lines.append(f"sum of the single-layer changes {every['sum_of_layers_pf']:.3f} pF, every layer at once "
                 f"{every['delta_pf']:.3f} pF")
    lines.append(f"fit over {every['fit_nets']} nets, R2 {every['fit_r_squared']:.3f}; "
                 f"nothing drawn {result['control_delta_ff']:.3f} fF")
    return "\n".join(lines)


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("settings", type=pathlib.Path)
    parser.add_argument("database", type=pathlib.Path)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--workers", type=int, default=4)
    options = parser.parse_args(argv)
    if not options.database.is_file():
        print(f"enclosure_charge: {options.database} is missing", file=sys.stderr)
        return 1
    try:
        result = measure(options.settings.resolve(), options.database.resolve(), options.folder.resolve(),
                         options.workers)
    except (Failed, timing.StepError) as error:
        print(f"enclosure_charge: {error}", file=sys.stderr)
        return 1
    (options.folder / "enclosure-charge.json").write_text(json.dumps(result, indent=1) + "\n")
    print(table(result))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
