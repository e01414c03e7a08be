#!/usr/bin/env python3
"""Parasitics of a routed stage with all its metal: GDS fill as grounded wiring, via and patch metal on its nets.

usage: fill_to_wiring.py [--bare] STAGE_FOLDER SIGNOFF_LAYOUT_FOLDER WORK_FOLDER
writes WORK_FOLDER/CORNER.spef for each corner of signoff's parasitics; --bare adds no metal
"""

import filecmp
import json
import os
import re
import subprocess
import sys
from pathlib import Path

MEASURE = Path(__file__).resolve().parent
FILL_NAME = re.compile(r"^((?:Top)?Metal\d)\.filler$")


class Failed(Exception):
    pass


def kit_file(name):
    if not os.environ.get("FLOW_HOME"):
        raise Failed("FLOW_HOME is not set, so the kit's files cannot be found")
    path = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / name
    if not path.is_file():
        raise Failed(f"{path} is missing")
    return path


def fill_layers(properties):
    """GDS layer and datatype of each metal's fill, from the kit's layer properties."""
    layers = {}
    text = Path(properties).read_text()
    for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*([^<]*?)\s*</name>", entry)
        source = re.search(r"<source>\s*(\d+)/(\d+)", entry)
        found = FILL_NAME.match(name.group(1)) if name else None
        if found and source:
            layers[found.group(1)] = (int(source.group(1)), int(source.group(2)))
    if not layers:
        raise Failed(f"{properties} names no metal fill layer")
    return layers


def signoff_extraction(layout):
    """Rules and cut resistances of signoff's own extraction script for this layout."""
    scripts = sorted((Path(layout) / "parasitics").glob("*.tcl"))
    if not scripts:
        raise Failed(f"no signoff extraction script under {layout}/parasitics")
    text = scripts[0].read_text()
    rules = re.search(r'^set ::so::rules "([^"]+)"$', text, re.M)
    cuts = re.search(r"^set ::so::cuts \[list ([^\]]*)\]$", text, re.M)
    if not rules or not cuts:
        raise Failed(f"{scripts[0]} sets no rules or cut resistances")
    values = re.findall(r'"([^"]*)"', cuts.group(1))
    return Path(rules.group(1)), dict(zip(values[::2], map(float, values[1::2])))


def metal_fill(gds, layers):
    """Every metal fill shape of the GDS, flattened, as rectangles in um by layer name."""
    import klayout.db as kdb

    if not Path(gds).is_file():
        raise Failed(f"{gds} is missing")
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    found = {}
    for name, (number, datatype) in layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        region = kdb.Region(top.begin_shapes_rec(index))
        rects = []
        for polygon in region.each():
            # Tiles are rectangles. Any other shape is cut into rectangles, so that its metal still counts.
            parts = [polygon] if polygon.is_box() else \
                kdb.Region(polygon).decompose_trapezoids_to_region(kdb.Polygon.TD_simple).each()
            for part in parts:
                if not part.is_box():
                    raise Failed(f"{gds}: a fill shape on {number}/{datatype} is not rectilinear")
                box = part.bbox()
                rects.append((box.left * layout.dbu, box.bottom * layout.dbu,
                               box.right * layout.dbu, box.top * layout.dbu))
        if rects:
            found[name] = rects
    return found


def write_fill(path, fill):
    with open(path, "w") as handle:
        for layer, rects in sorted(fill.items()):
            for rect in rects:
                handle.write(f"{layer} " + " ".join(f"{value:.4f}" for value in rect) + "\n")


def spef_header(path):
    with open(path) as handle:
        head = handle.read(4000)
    unit = re.search(r"^\*C_UNIT .*$", head, re.M)
    divider = re.search(r"^\*DIVIDER .*$", head, re.M)
    if not unit or not divider:
        raise Failed(f"{path} has no C_UNIT or DIVIDER line")
    return unit.group(0), divider.group(0)


def corner_spefs(raw, layout, work):
    """One SPEF per corner of signoff's own parasitics, with that SPEF's capacitance unit and divider."""
    signoff_spefs = sorted((Path(layout) / "parasitics").glob("*.spef"))
    if not signoff_spefs:
        raise Failed(f"no signoff parasitics under {layout}/parasitics")
    text = Path(raw).read_text()
    if "*D_NET" not in text or "*C_UNIT 1 PF" not in text:
        raise Failed(f"{raw} holds no nets or no plain pF unit")
    written = {}
    for signoff_spef in signoff_spefs:
        unit, divider = spef_header(signoff_spef)
        scaled = re.sub(r"^\*C_UNIT .*$", unit, text, count=1, flags=re.M)
        scaled = re.sub(r"^\*DIVIDER .*$", divider, scaled, count=1, flags=re.M)
        path = Path(work) / signoff_spef.name
        path.write_text(scaled)
        written[signoff_spef.stem] = path
    return written


def via_metal(database, work):
    """A copy of the database with its via and patch metal drawn as wiring, and the counts of that metal."""
    target, listing = work / "via_metal.odb", work / "via_metal.json"
    target.unlink(missing_ok=True)
    done = subprocess.run(["openroad", "-python", "-exit", "-no_init", "-no_splash", str(MEASURE / "via_metal.py"),
                           str(database), str(target), str(listing)], capture_output=True, text=True, timeout=3600)
    (work / "via_metal.log").write_text(done.stdout + done.stderr)
    if done.returncode or not target.is_file() or not listing.is_file():
        raise Failed(f"via metal of {database} failed (exit {done.returncode}), see {work / 'via_metal.log'}")
    counts = json.loads(listing.read_text())
    if not counts.get("nets"):
        raise Failed(f"{database}: no net received via metal, see {work / 'via_metal.log'}")
    return target, counts


def extract(stage, layout, work, bare=False):
    """SPEF of a stage at each of signoff's corners, with the fill of its GDS and its via metal unless bare."""
    stage, layout, work = Path(stage), Path(layout), Path(work)
    database = stage / "6_final.odb"
    if not database.is_file():
        raise Failed(f"{database} is missing")
    gds = stage / "6_final.gds"
    rules, cuts = signoff_extraction(layout)
    kit_rules = kit_file("IHP_rcx_patterns.rules")
    if not rules.is_file() or not filecmp.cmp(rules, kit_rules, shallow=False):
        raise Failed(f"signoff extracts with {rules}, which is not the kit's {kit_rules}")

    fill = {} if bare else metal_fill(gds, fill_layers(kit_file("sg13g2.lyp")))
    work.mkdir(parents=True, exist_ok=True)
    listing = work / "fill.txt"
    write_fill(listing, fill)
    wired, vias = (database, {}) if bare else via_metal(database, work)
    raw = work / "grounded.spef"
    raw.unlink(missing_ok=True)
    environment = dict(os.environ, ODB=str(wired), FILL=str(listing), RULES=str(kit_rules),
                       CUTS=" ".join(f"{layer} {ohms}" for layer, ohms in cuts.items()), SPEF=str(raw))
    done = subprocess.run(["openroad", "-no_init", "-exit", str(MEASURE / "fill_to_wiring.tcl")],
                          env=environment, capture_output=True, text=True, timeout=3600)
    log = done.stdout + done.stderr
    (work / "fill_to_wiring.log").write_text(log)
    placed = {layer: int(count) for layer, count in re.findall(r"^grounded fill (\S+) (\d+)$", log, re.M)}
    wanted = {layer: len(rects) for layer, rects in fill.items()}
    if done.returncode or not raw.is_file():
        raise Failed(f"extraction of {wired} failed (exit {done.returncode}), see {work / 'fill_to_wiring.log'}")
    if placed != wanted:
        raise Failed(f"{database}: {placed} fill shapes became wiring, the GDS holds {wanted}")
    spefs = corner_spefs(raw, layout, work)
    raw.unlink()
    if not bare:
        wired.unlink()
    held = {layer: int(count) for layer, count in re.findall(r"^database fill (\S+) (\d+)$", log, re.M)}
    (work / "fill.json").write_text(json.dumps({"gds": wanted, "database": held}, indent=1, sort_keys=True) + "\n")
    return spefs, wanted, held, vias


def main(argv):
    bare = argv[:1] == ["--bare"]
    arguments = argv[1:] if bare else argv
    if len(arguments) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        spefs, fill, held, vias = extract(*arguments, bare=bare)
    except (Failed, OSError, subprocess.TimeoutExpired) as error:
        print(f"fill_to_wiring: {error}", file=sys.stderr)
        return 1
    print(f"fill as grounded wiring: {sum(fill.values())} shapes {fill}")
    # The GDS is what is made, so it is timed. A database that disagrees is only reported.
    if held != fill and not bare:
        print(f"fill in the database differs from the GDS: {sum(held.values())} shapes {held}")
    pieces = {key: value for key, value in vias.items() if key.startswith(("via ", "patch ")) and "area" not in key}
    print(f"via metal as net wiring: {sum(pieces.values())} islands of {vias.get('rectangles', 0)} rectangles "
          f"in {vias.get('strips', 0)} strips on {vias.get('nets', 0)} nets {pieces}")
    for corner, path in spefs.items():
        print(f"{corner} {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
