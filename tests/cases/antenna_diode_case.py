"""Diode case of the antenna test block: R0 with routing obstructions where one net's jumper would go (openroad -python)."""

import argparse
import json
import math
import pathlib
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from alruba_fin.antenna import DIODE_REACH_UM, JUMPER_REACH_UM, NEAR_UM  # noqa: E402
from alruba_fin.odb import check_antennas  # noqa: E402
from alruba_fin.odb import database as dbio  # noqa: E402
from alruba_fin.odb import export, layout  # noqa: E402

# The obstruction runs past the jumper's reach by this much, and is this much
# wider than the wire it covers.
REACH_SLACK_UM = 2.0
GROW_UM = 0.05
SAMPLE_NM = 10


class CaseError(Exception):
    pass


# Rectangles
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(rect, margin):
    return [rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin]


def subtract(rect, holes):
    pieces = [list(rect)]
    for hole in holes:
        left = []
        for x1, y1, x2, y2 in pieces:
            if not overlaps((x1, y1, x2, y2), hole):
                left.append([x1, y1, x2, y2])
                continue
            if hole[1] > y1:
                left.append([x1, y1, x2, hole[1]])
            if hole[3] < y2:
                left.append([x1, hole[3], x2, y2])
            low, high = max(y1, hole[1]), min(y2, hole[3])
            if hole[0] > x1:
                left.append([x1, low, hole[0], high])
            if hole[2] < x2:
                left.append([hole[2], low, x2, high])
        pieces = left
    return pieces


def distance(point, rect):
    dx = max(rect[0] - point[0], 0, point[0] - rect[2])
    dy = max(rect[1] - point[1], 0, point[1] - rect[3])
    return (dx * dx + dy * dy) ** 0.5


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


# Layout of the block
def wire_geometry(block, tech):
    widths = {layer.getName(): layer.getWidth() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    vias = {via.getName(): dbio.via_definition(via, "tech") for via in tech.getVias()}
    vias.update({via.getName(): dbio.via_definition(via, "block") for via in block.getVias()})
    return layout.WireGeometry(widths, vias, export.non_default_rules(block, tech))


class Shapes:
    """Every wire, special wire, pin and obstruction shape of the block, by layer."""

    def __init__(self, block, tech):
        geometry = wire_geometry(block, tech)
        self.by_net = {}
        self.layers = {}
        for net in block.getNets():
            shapes = [list(shape) for shape in geometry.shapes(dbio.decode_wire(net.getWire()))]
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        x, y = box.getViaXY()
                        via = box.getTechVia() or box.getBlockVia()
                        shapes += [[part.getTechLayer().getName(), x + part.xMin(), y + part.yMin(),
                                    x + part.xMax(), y + part.yMax()] for part in via.getBoxes()]
                    else:
                        shapes.append([box.getTechLayer().getName(), *dbio.box_rect(box)])
            for bterm in net.getBTerms():
                for bpin in bterm.getBPins():
                    shapes += dbio.layer_boxes(bpin.getBoxes(), tech)
            self.by_net[net.getName()] = shapes
            self.add(shapes)
        for inst in block.getInsts():
            master = inst.getMaster()
            boxes = list(master.getObstructions())
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    boxes += list(mpin.getGeometry())
            x, y = inst.getOrigin()
            self.add([[layer, *layout.transform_rect(inst.getOrient(), (x, y), rect)]
                      for layer, *rect in dbio.layer_boxes(boxes, tech)])
        for fill in block.getFills():
            self.add([[fill.getTechLayer().getName(), *dbio.fill_rect(fill)]])

    def add(self, shapes):
        for layer, *rect in shapes:
            self.layers.setdefault(layer, []).append(rect)

    def near(self, layer, rect, margin):
        area = grown(rect, margin)
        return [other for other in self.layers.get(layer, []) if overlaps(area, other)]


def layer_stack(tech, name):
    """Cut below, cut above and metal above a routing layer."""
    layer = tech.findLayer(name)
    below, cut = layer.getLowerLayer(), layer.getUpperLayer()
    upper = cut.getUpperLayer() if cut is not None else None
    if below is None or below.getType() != "CUT" or upper is None or upper.getType() != "ROUTING":
        raise CaseError(f"{name} has no cut below it or no metal above it for a jumper")
    return below.getName(), cut.getName(), upper.getName()


def clearance(layer):
    """Largest spacing of the layer: the wide-metal row of a spacing table, else its one spacing."""
    if layer.getType() == "ROUTING" and layer.hasV55SpacingRules():
        return max(layer.getSpacing(), layer.findV55Spacing(10 ** 9, 10 ** 9))
    return layer.getSpacing()


def search_region(shapes, metal, below, reach):
    """The net's rectangles on the metal that lie within reach of one of its cuts from below.

    The jumper search walks at most the reach along the wire from a cut into
    the offending metal, so this box around every such cut holds each place
    that it tries.
    """
    entries = [((x1 + x2) // 2, (y1 + y2) // 2) for layer, x1, y1, x2, y2 in shapes if layer == below]
    region = []
    for layer, *rect in shapes:
        if layer != metal:
            continue
        for x, y in entries:
            clip = [max(rect[0], x - reach), max(rect[1], y - reach),
                    min(rect[2], x + reach), min(rect[3], y + reach)]
            if clip[0] < clip[2] and clip[1] < clip[3] and clip not in region:
                region.append(clip)
    return region


# Violations
def violations(design, folder):
    """{net: {pin: [(layer, ratio, limit), ...]}} of R0 from check_antennas."""
    report = folder / "r0-check_antennas.rpt"
    design.evalTclString(f"check_antennas -report_file {report}")
    if not report.is_file():
        raise CaseError("check_antennas wrote no report on R0")
    found = {}
    for net, pins in check_antennas.parse(report.read_text()).items():
        for pin, layers in pins.items():
            for layer, entry in layers.items():
                for kind in entry.get("violated", []):
                    found.setdefault(net.replace("\\", ""), {}).setdefault(pin.replace("\\", ""), []).append(
                        (layer, entry[kind], entry[kind + "_limit"]))
    return found


def worst(items):
    return max(ratio / limit for _, ratio, limit in items)


def choose(found):
    """The net with one violating pin that is furthest over its limit, ties by name."""
    single = [(net, next(iter(pins))) for net, pins in found.items() if len(pins) == 1]
    if not single:
        raise CaseError("no net of R0 has exactly one violating pin")
    return min(single, key=lambda item: (-worst(found[item[0]][item[1]]), item[0]))


def offending_metal(tech, items):
    metals = [layer for layer, _, _ in items if tech.findLayer(layer).getType() == "ROUTING"]
    if not metals:
        raise CaseError(f"only cut layers are violated ({items[0][0]}), which no jumper repairs")
    return min(metals, key=lambda name: tech.findLayer(name).getRoutingLevel())


# Diode sites
def free_site(block, pin_centre, kit, reach):
    """Nearest position of a diode on filler cells within reach (Manhattan, pin centre to diode centre)."""
    rows = {row.getOrigin()[1]: row for row in block.getRows()}
    site = next(iter(rows.values())).getSite()
    width, height = kit["diode_sites"] * site.getWidth(), site.getHeight()
    cells = {}
    for inst in block.getInsts():
        if inst.getMaster().isFiller() and inst.getPlacementStatus() == "PLACED":
            box = inst.getBBox()
            if box.yMin() in rows:
                cells.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
    best = None
    px, py = pin_centre
    for y, spans in cells.items():
        runs = []
        for x1, x2 in sorted(spans):
            if runs and runs[-1][1] == x1:
                runs[-1][1] = x2
            else:
                runs.append([x1, x2])
        for x1, x2 in runs:
            if x2 - x1 < width:
                continue
            steps = (x2 - x1 - width) // site.getWidth()
            x = x1 + min(max(round((px - width / 2 - x1) / site.getWidth()), 0), steps) * site.getWidth()
            gap = abs(x + width / 2 - px) + abs(y + height / 2 - py)
            if gap <= reach and (best is None or gap < best[0]):
                best = (gap, x, y)
    return best


# Obstructions
def obstructions(block, tech, shapes, region):
    """Rectangles over the region on the cut above and the metal above, clear of every existing shape."""
    dbu = block.getDbUnitsPerMicron()
    metal = region["layer"]
    _, cut, upper = layer_stack(tech, metal)
    die = dbio.die_rect(block)
    placed = {}
    for name in (cut, upper):
        space = clearance(tech.findLayer(name))
        pieces = []
        for rect in region["rects"]:
            cover = grown(rect, round(GROW_UM * dbu))
            cover = [max(cover[0], die[0]), max(cover[1], die[1]), min(cover[2], die[2]), min(cover[3], die[3])]
            holes = [grown(other, space) for other in shapes.near(name, cover, space)]
            pieces += [piece for piece in subtract(cover, holes) if piece[0] < piece[2] and piece[1] < piece[3]]
        placed[name] = pieces
    return placed


def open_stretch(tech, shapes, region, placed, dbu):
    """Longest stretch of the wire's centre line where a jumper's cut and bridge are both unobstructed.

    A point is taken by an obstruction there or by an existing shape within
    the layer's spacing, and a jumper needs the cut and the metal above.
    """
    longest = 0
    for rect in region["rects"]:
        horizontal = rect[2] - rect[0] >= rect[3] - rect[1]
        start, end = (rect[0], rect[2]) if horizontal else (rect[1], rect[3])
        middle = (rect[1] + rect[3]) // 2 if horizontal else (rect[0] + rect[2]) // 2
        near = {name: (placed[name], shapes.near(name, rect, tech.findLayer(name).getSpacing()),
                       tech.findLayer(name).getSpacing()) for name in placed}
        run = 0
        for along in range(start, end + 1, SAMPLE_NM):
            point = (along, middle) if horizontal else (middle, along)
            taken = any(any(inside(point, piece) for piece in pieces)
                        or any(distance(point, other) < space for other in others)
                        for pieces, others, space in near.values())
            run = 0 if taken else run + SAMPLE_NM
            longest = max(longest, run)
    return longest / dbu


def settings_copy(source, build, case, target):
    """The tool's settings with the build folder replaced, the case's database and output, and absolute paths."""
    text = source.read_text()
    default_build = "../../build/imgpipe-antenna"
    if default_build not in text:
        raise CaseError(f"{source} no longer names {default_build}")
    text = text.replace(f'"{default_build}/r0/6_final.odb"', json.dumps(str(case / "case.odb")))
    text = text.replace(f'"{default_build}/fin"', json.dumps(str(case / "fin")))
    text = text.replace(default_build, str(build))
    text = re.sub(r'"(\.\./[^"]*)"', lambda match: json.dumps(str((source.parent / match[1]).resolve())), text)
    target.write_text(text)
    settings = tomllib.loads(text)
    if settings["block"]["database"] != str(case / "case.odb") or settings["output"]["folder"] != str(case / "fin"):
        raise CaseError(f"{target}: the database or output folder was not replaced")
    for corner in settings["corner"]:
        if not pathlib.Path(corner["spef"]).is_file():
            raise CaseError(f"{target}: SPEF {corner['spef']} not found")
    return settings


def build(arguments):
    build_folder = pathlib.Path(arguments.build).resolve()
    r0 = build_folder / "r0"
    case = pathlib.Path(arguments.case).resolve()
    settings_path = pathlib.Path(arguments.settings).resolve()
    if not (r0 / "6_final.odb").is_file():
        raise CaseError(f"{r0 / '6_final.odb'} not found: build the antenna block's R0 first")
    case.mkdir(parents=True, exist_ok=True)
    settings = settings_copy(settings_path, build_folder, case, case / "settings.toml")
    kit = tomllib.loads((ROOT / "kit" / f"{settings['block']['kit']}.toml").read_text())["antenna"]

    # R0 and its violations
    tech = Tech()
    design = Design(tech)
    design.readDb(str(r0 / "6_final.odb"))
    block = design.getBlock()
    database = block.getDb()
    db_tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    before = dbio.block_fingerprint(block)
    found = violations(design, case)
    net, pin = choose(found)
    metal = offending_metal(db_tech, found[net][pin])
    print(f"diode case: {len(found)} violating nets on R0; {net} ({pin}, "
          f"{worst(found[net][pin]):.2f} times its limit on {metal}) is the worst with one violating pin")

    # Where the jumper search looks, for this net and the others
    shapes = Shapes(block, db_tech)
    reach = round((JUMPER_REACH_UM + REACH_SLACK_UM) * dbu)
    below, cut, upper = layer_stack(db_tech, metal)
    region = {"layer": metal, "rects": search_region(shapes.by_net[net], metal, below, reach)}
    if not region["rects"]:
        raise CaseError(f"{net} has no {metal} wire near a {below} cut for a jumper to break")
    others = {}
    for other, pins in sorted(found.items()):
        if other == net:
            continue
        other_metal = offending_metal(db_tech, [item for items in pins.values() for item in items])
        other_below = layer_stack(db_tech, other_metal)[0]
        others[other] = search_region(shapes.by_net[other], other_metal, other_below, reach)

    # Diode sites
    iterm = block.findInst(pin.rsplit("/", 1)[0]).findITerm(pin.rsplit("/", 1)[1])
    box = iterm.getBBox()
    site = free_site(block, (box.xCenter(), box.yCenter()), kit, DIODE_REACH_UM * dbu)
    if site is None:
        raise CaseError(f"no run of {kit['diode_sites']} free filler sites within {DIODE_REACH_UM} um of {pin}, "
                        f"so the tool's diode placer could not repair {net} in reach")

    # Obstructions
    placed = obstructions(block, db_tech, shapes, region)
    if not all(placed.values()):
        raise CaseError(f"nothing of {net}'s jumper region on {cut} or {upper} is clear of existing shapes")
    for name, pieces in placed.items():
        space = clearance(db_tech.findLayer(name))
        for piece in pieces:
            if shapes.near(name, piece, space - 1):
                raise CaseError(f"an obstruction on {name} at {piece} lies within {space} of a shape")
            for other, rects in others.items():
                margin = round(NEAR_UM * dbu) + space
                if any(overlaps(grown(piece, margin), rect) for rect in rects):
                    raise CaseError(f"the obstruction on {name} at {piece} reaches {other}'s jumper region")
    stretch = open_stretch(db_tech, shapes, region, placed, dbu)
    jumper = (2 * db_tech.findLayer(cut).getWidth() + db_tech.findLayer(metal).getSpacing()) / dbu
    if stretch >= jumper:
        raise CaseError(f"the obstructions leave {stretch:.2f} um of {net}'s wire open, room for a "
                        f"jumper of {jumper:.2f} um")
    for name, pieces in placed.items():
        layer = db_tech.findLayer(name)
        for x1, y1, x2, y2 in pieces:
            odb.dbObstruction.create(block, layer, x1, y1, x2, y2)
    odb.write_db(database, str(case / "case.odb"))

    # The written case is R0 with the obstructions and nothing else
    written = odb.read_db(odb.dbDatabase.create(), str(case / "case.odb")).getChip().getBlock()
    if dbio.block_fingerprint(written) != before:
        raise CaseError("the case's cells, wires or fill differ from R0's")
    count = sum(len(pieces) for pieces in placed.values())
    if len(list(written.getObstructions())) != len(list(block.getObstructions())):
        raise CaseError("the case database does not hold the obstructions")

    summary = {"net": net, "pin": pin, "layer": metal, "cut_layer": cut, "bridge_layer": upper,
               "violations": found,
               "region": region["rects"], "obstructions": placed, "open_stretch_um": stretch,
               "diode_site": {"x": site[1], "y": site[2], "distance_um": round(site[0] / dbu, 3)},
               "diode_cell": kit["diode_cell"], "settings": str(case / "settings.toml")}
    (case / "case.json").write_text(json.dumps(summary, indent=1, sort_keys=True))
    print(f"diode case: {count} obstructions on {cut} and {upper} over {len(region['rects'])} pieces of "
          f"{net}'s {metal} wire, longest open stretch {stretch:.2f} um; a free diode site lies "
          f"{site[0] / dbu:.2f} um from {pin}; case in {case}")


def net_layout(path, name, master):
    database = odb.read_db(odb.dbDatabase.create(), str(path))
    if database is None or database.getChip() is None:
        raise CaseError(f"{path}: not a database with a block")
    block = database.getChip().getBlock()
    net = block.findNet(name)
    if net is None:
        raise CaseError(f"{path} has no net {name}")
    geometry = wire_geometry(block, database.getTech())
    shapes = [list(shape) for shape in geometry.shapes(dbio.decode_wire(net.getWire()))]
    diodes = {iterm.getInst().getName(): dbio.box_rect(iterm.getInst().getBBox()) for iterm in net.getITerms()
              if iterm.getInst().getMaster().getName() == master}
    return shapes, diodes, block.getDbUnitsPerMicron()


def cells(rects):
    """Cells of the grid that the rectangles' edges make, with whether the rectangles cover each."""
    xs = sorted({rect[0] for rect in rects} | {rect[2] for rect in rects})
    ys = sorted({rect[1] for rect in rects} | {rect[3] for rect in rects})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            yield (x1, y1, x2, y2)


def covered(cell, rects):
    return any(rect[0] <= cell[0] and cell[2] <= rect[2] and rect[1] <= cell[1] and cell[3] <= rect[3]
               for rect in rects)


def compare(arguments):
    """How much of the net's former wiring the finished net keeps, and how far its new metal lies from new diodes."""
    before, old, dbu = net_layout(arguments.case, arguments.net, arguments.master)
    after, new, _ = net_layout(arguments.finished, arguments.net, arguments.master)
    added = {name: box for name, box in new.items() if name not in old}
    former = kept = 0
    far = 0.0
    for layer in sorted({shape[0] for shape in before + after}):
        was = [shape[1:] for shape in before if shape[0] == layer]
        now = [shape[1:] for shape in after if shape[0] == layer]
        for cell in cells(was + now):
            area = (cell[2] - cell[0]) * (cell[3] - cell[1])
            inside_before, inside_after = covered(cell, was), covered(cell, now)
            if inside_before:
                former += area
                kept += area if inside_after else 0
            elif inside_after:
                corners = [(x, y) for x in (cell[0], cell[2]) for y in (cell[1], cell[3])]
                reach = max(min((distance(corner, box) for box in added.values()), default=math.inf)
                            for corner in corners)
                far = max(far, reach / dbu)
    result = {"net": arguments.net, "diodes_before": sorted(old), "diodes_after": sorted(new),
              "kept": round(kept / former, 4) if former else 0.0,
              "farthest_new_metal_um": round(far, 3) if math.isfinite(far) else None,
              "diode_reach_um": DIODE_REACH_UM}
    pathlib.Path(arguments.out).write_text(json.dumps(result, indent=1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    made = commands.add_parser("build")
    made.add_argument("build", help="build folder of the antenna block, with R0 in r0/")
    made.add_argument("settings")
    made.add_argument("case")
    made.set_defaults(run=build)
    compared = commands.add_parser("compare")
    for name in ("case", "finished", "net", "master", "out"):
        compared.add_argument(name)
    compared.set_defaults(run=compare)
    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except CaseError as error:
        print(f"diode case: {error}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
