"""Scratch routing session for antenna jumpers and diodes.

usage: openroad -python route_session.py def DATABASE OUT.def TECH_VIAS.json
       openroad -python route_session.py route JOB.json
"""

import hashlib
import json
import pathlib
import re
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from alruba_fin.odb import database as dbio  # noqa: E402
from alruba_fin.odb import export  # noqa: E402
from alruba_fin.odb import layout  # noqa: E402


def tcl(design, command):
    # evalTclString hands back a Tcl error as its result and does not raise
    status = design.evalTclString(f"catch {{{command}}} ::session_message")
    if status.strip() != "0":
        raise RuntimeError(f"{command.split()[0]}: {design.evalTclString('set ::session_message')}")


def signature(operations):
    """Hash of a wire that ignores the order of its paths and of a segment's two ends.

    The router writes its paths in an order of its own, each segment from
    its lower end.
    """
    paths = []
    for operation in operations:
        if operation[0] in layout.PATH_OPERATIONS or not paths:
            paths.append([])
        paths[-1].append(list(operation))
    for path in paths:
        if len(path) == 3 and path[1][0] in ("POINT", "POINT_EXT") and path[2][0] in ("POINT", "POINT_EXT"):
            path[1:] = sorted(path[1:], key=lambda point: (point[1], point[2]))
    return hashlib.sha256(json.dumps(sorted(paths)).encode()).hexdigest()


def via_definitions(block, tech):
    vias = {via.getName(): dbio.via_definition(via, "tech") for via in tech.getVias()}
    for via in block.getVias():
        vias[via.getName()] = dbio.via_definition(via, "block")
    return vias


def geometry_of(block, tech):
    widths = {layer.getName(): layer.getWidth() for layer in tech.getLayers()
              if layer.getType() == "ROUTING"}
    return layout.WireGeometry(widths, via_definitions(block, tech),
                               export.non_default_rules(block, tech))


# Holding
def special_boxes(net):
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                boxes.append((via.getName(), *box.getViaXY()))
            else:
                boxes.append((box.getTechLayer().getName(), *dbio.box_rect(box)))
    return sorted(boxes)


def hold(net, geometry, tech, block):
    """Turn the net's wire into special wiring, which the router leaves alone."""
    wire = net.getWire()
    if wire is None:
        net.setSpecial()
        return special_boxes(net)
    operations = dbio.decode_wire(wire)
    shapes, vias = geometry.walk(operations)
    via_shapes = []
    swire = odb.dbSWire.create(net, "ROUTED")
    for via in vias:
        definition = geometry.vias[via["name"]]
        placed = tech.findVia(via["name"]) if definition["kind"] == "tech" else block.findVia(via["name"])
        odb.dbSBox.create(swire, placed, via["x"], via["y"], "NONE")
        via_shapes += [[layer, via["x"] + x1, via["y"] + y1, via["x"] + x2, via["y"] + y2]
                       for layer, x1, y1, x2, y2 in definition["shapes"]]
    remaining = list(shapes)
    for shape in via_shapes:
        remaining.remove(shape)
    for layer, x1, y1, x2, y2 in remaining:
        # A special box of shape NONE gets a half-width end extension in the
        # router, so the held shapes are marked as stripes to keep their size.
        odb.dbSBox.create(swire, tech.findLayer(layer), x1, y1, x2, y2, "STRIPE")
    odb.dbWire.destroy(wire)
    net.setSpecial()
    return special_boxes(net)


def guide(net, geometry, tech):
    # The global router gives a net that keeps its wire no guides, and the
    # detailed router stops when no net has any and repairs an unguided wire
    # far from where it was, so a kept wire is guided along its own shapes.
    guide_shapes(net, geometry.shapes(dbio.decode_wire(net.getWire())), tech)


def guide_shapes(net, shapes, tech):
    for name, x1, y1, x2, y2 in shapes:
        layer = tech.findLayer(name)
        if layer.getType() == "ROUTING":
            odb.dbGuide.create(net, layer, layer, odb.Rect(x1, y1, x2, y2), False)


def routing_layers(tech):
    return [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]


def guide_own_path(net, shapes, diodes, tech, margin):
    """Guides along a rerouted net's former shapes, and from each diode pin to the nearest of them.

    A diode net routed from a fresh global route can leave its former tracks
    for another path, which changes the coupling of every net that ran beside
    it. Guided along its own shapes it keeps its tracks and only gains the
    short connection to each diode.
    """
    net.clearGuides()
    guide_shapes(net, shapes, tech)
    stack = routing_layers(tech)
    order = {layer.getName(): index for index, layer in enumerate(stack)}
    routed = [shape for shape in shapes if shape[0] in order]
    if not routed:
        raise RuntimeError(f"{net.getName()}: no former routing shapes to guide along")
    for iterm in net.getITerms():
        if iterm.getInst().getName() not in diodes:
            continue
        box = iterm.getBBox()

        def gap(shape):
            _, x1, y1, x2, y2 = shape
            return (max(x1 - box.xMax(), box.xMin() - x2, 0) + max(y1 - box.yMax(), box.yMin() - y2, 0),
                    order[shape[0]])

        name, x1, y1, x2, y2 = min(routed, key=gap)
        x = min(max(box.xCenter(), x1), x2)
        y = min(max(box.yCenter(), y1), y2)
        rect = odb.Rect(min(box.xMin(), x) - margin, min(box.yMin(), y) - margin,
                        max(box.xMax(), x) + margin, max(box.yMax(), y) + margin)
        for layer in stack[:order[name] + 1]:
            odb.dbGuide.create(net, layer, layer, rect, False)


# Diodes
def place_diodes(block, database, diodes):
    for record in diodes:
        replaced = []
        supplies = {}
        for name in record["replaces"]:
            inst = block.findInst(name)
            if inst is None or not inst.getMaster().isFiller():
                raise RuntimeError(f"diode {record['inst']}: {name} is not a filler")
            for iterm in inst.getITerms():
                if iterm.getNet() is not None:
                    supplies[iterm.getMTerm().getName()] = iterm.getNet()
            replaced.append(inst)
        for inst in replaced:
            odb.dbInst.destroy(inst)
        cells = [(record["inst"], record["master"], record["origin"], record["orient"])]
        cells += [(item["inst"], item["master"], item["origin"], item["orient"])
                  for item in record["fillers"]]
        for name, master_name, origin, orient in cells:
            master = database.findMaster(master_name)
            if master is None:
                raise RuntimeError(f"no master {master_name}")
            inst = odb.dbInst.create(block, master, name)
            if inst is None:
                raise RuntimeError(f"cannot create cell {name}")
            inst.setOrient(orient)
            inst.setOrigin(origin[0], origin[1])
            inst.setPlacementStatus("PLACED")
            for iterm in inst.getITerms():
                supply = supplies.get(iterm.getMTerm().getName())
                if supply is not None:
                    iterm.connect(supply)
        block.findInst(record["inst"]).findITerm(record["pin"]).connect(block.findNet(record["net"]))


# Router check report
DRC_TYPE = re.compile(r"^\s*violation type:\s*(.*)$")
DRC_SOURCES = re.compile(r"^\s*srcs:\s*(.*)$")
DRC_BOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) "
                     r"on Layer (\S+)")


def read_markers(path, dbu):
    markers = []
    if not path.exists():
        return markers
    current = None
    for line in path.read_text().splitlines():
        match = DRC_TYPE.match(line)
        if match:
            current = {"type": match.group(1).strip(), "sources": [], "layer": None, "box": None}
            markers.append(current)
            continue
        match = DRC_SOURCES.match(line)
        if match and current is not None:
            current["sources"] = [item.split(":", 1)[-1] for item in match.group(1).split()]
            continue
        match = DRC_BOX.match(line)
        if match and current is not None:
            current["box"] = [round(float(match.group(k)) * dbu) for k in range(1, 5)]
            current["layer"] = match.group(5)
            continue
        if line.strip():
            raise RuntimeError(f"{path}: unparsed line {line!r}")
    return markers


# Commands
def write_def(database_path, out, vias_out):
    tech = Tech()
    design = Design(tech)
    design.readDb(database_path)
    block = design.getBlock()
    if block is None:
        raise RuntimeError(f"{database_path}: no block read")
    tcl(design, f"write_def {out}")
    db_tech = block.getTech()
    vias = {via.getName(): dbio.via_definition(via, "tech") for via in db_tech.getVias()}
    pathlib.Path(vias_out).write_text(json.dumps(vias, sort_keys=True))


def route(job_path):
    job = json.loads(pathlib.Path(job_path).read_text())
    folder = pathlib.Path(job["folder"])
    seconds = {}
    start = time.monotonic()

    # The session reads the DEF: on a database read with its own guides and
    # access points the router stops with guide and access point errors.
    tech = Tech()
    for lef in job["lef"]:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(job["def"])
    block = design.getBlock()
    if block is None:
        raise RuntimeError(f"{job['def']}: no block read")
    database = block.getDb()
    db_tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    seconds["read"] = time.monotonic() - start

    # Wiring before
    mark = time.monotonic()
    targets = set(job["targets"])
    for name in sorted(targets):
        if block.findNet(name) is None:
            raise RuntimeError(f"no net {name}")
    before = {name: signature(dbio.decode_wire(block.findNet(name).getWire())) for name in targets}

    # Edits, with the repairs of an earlier session in place
    place_diodes(block, database, job.get("settled_diodes", []) + job.get("diodes", []))
    writer = dbio.WireWriter(block)
    for name, operations in sorted(job.get("settled_wires", {}).items()):
        writer.check(operations)
        writer.write(block.findNet(name), operations)
    imposed = {}
    for name, operations in sorted(job.get("wires", {}).items()):
        writer.check(operations)
        writer.write(block.findNet(name), operations)
        imposed[name] = signature(operations)
    own_path = {}
    shape_geometry = geometry_of(block, db_tech)
    for name in job.get("reroute", []):
        wire = block.findNet(name).getWire()
        if wire is not None:
            if name in job.get("keep_path", []):
                own_path[name] = shape_geometry.shapes(dbio.decode_wire(wire))
            odb.dbWire.destroy(wire)

    # Hold every other net
    geometry = geometry_of(block, db_tech)
    held = {}
    for net in block.getNets():
        if net.isSpecial() or net.getName() in targets:
            continue
        held[net.getName()] = hold(net, geometry, db_tech, block)
    seconds["hold"] = time.monotonic() - mark

    # Route
    mark = time.monotonic()
    if not list(block.getTrackGrids()):
        tcl(design, "make_tracks")
    tcl(design, f"set_thread_count {int(job.get('threads', 4))}")
    tcl(design, f"set_routing_layers -signal {job['routing_layers']}")
    tcl(design, "global_route -allow_congestion")
    for name in sorted(targets - set(job.get("reroute", []))):
        guide(block.findNet(name), geometry, db_tech)
    diode_insts = {record["inst"] for record in job.get("diodes", [])}
    margin = int(job.get("diode_guide_margin", dbu // 2))
    for name, shapes in sorted(own_path.items()):
        guide_own_path(block.findNet(name), shapes, diode_insts, db_tech, margin)
    seconds["global_route"] = time.monotonic() - mark
    mark = time.monotonic()
    drc = folder / "route_session_drc.rpt"
    drc.unlink(missing_ok=True)
    tcl(design, f"detailed_route -output_drc {drc} -droute_end_iter {int(job.get('iterations', 64))} "
                "-verbose 1")
    seconds["detailed_route"] = time.monotonic() - mark

    # Wiring after
    wires, unrouted = {}, []
    for name in sorted(targets):
        operations = dbio.decode_wire(block.findNet(name).getWire())
        if operations:
            wires[name] = operations
        else:
            unrouted.append(name)
    moved = sorted(name for name, boxes in held.items() if special_boxes(block.findNet(name)) != boxes)
    result = {
        "wires": wires,
        "changed": sorted(name for name in wires if signature(wires[name]) != before[name]),
        "kept": sorted(name for name, value in imposed.items()
                       if name in wires and signature(wires[name]) == value),
        "unrouted": unrouted,
        "moved": moved,
        "held": len(held),
        "own_path": sorted(own_path),
        "markers": read_markers(drc, dbu),
        "seconds": {key: round(value, 2) for key, value in seconds.items()},
    }
    result["seconds"]["total"] = round(time.monotonic() - start, 2)
    pathlib.Path(job["out"]).write_text(json.dumps(result, sort_keys=True))


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "def":
        write_def(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) == 3 and sys.argv[1] == "route":
        route(sys.argv[2])
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main()
