"""Plant long router patches on the nets of a worst setup path in a copy of a finished block (openroad -python).

usage: via_stretch.py SOURCE_FOLDER TARGET_FOLDER SETUP_REPORT [--length 500] [--nets 3]

The path is the worst one in the report with at least --nets nets that have a via above Metal1, or
the one with most such nets. A worst path of a single net (an SRAM output straight into a register,
say) can keep too much slack for its one patch to show.
"""

import argparse
import json
import pathlib
import re
import shutil
import sys

import odb

PIN = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+){2,4}[\^v] (\S+) \(")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)")


def report_paths(report):
    """Pins of each data path in an OpenSTA path report with its slack, the least slack first."""
    paths = []
    for text in re.split(r"^(?=Startpoint: )", pathlib.Path(report).read_text(), flags=re.M)[1:]:
        start = re.match(r"Startpoint: (\S+)", text).group(1)
        slack = next((float(found.group(1)) for found in map(SLACK.match, text.splitlines()) if found), None)
        arrival = text.split("data arrival time")[0]
        pins = [found.group(1) for found in map(PIN.match, arrival.splitlines()) if found]
        # the launch clock tree comes first; the data path begins at the startpoint
        first = next((index for index, pin in enumerate(pins) if pin == start or pin.startswith(start + "/")), None)
        if slack is None or first is None:
            continue
        paths.append((pins[first:], slack))
    if not paths:
        sys.exit(f"via_stretch: no path with a slack in {report}")
    return sorted(paths, key=lambda path: path[1])


def plain(name):
    return name.replace("\\", "")


def path_nets(block, pins):
    """Signal nets driven along the path: each output pin's net, in path order."""
    instances = {plain(inst.getName()): inst for inst in block.getInsts()}
    nets = []
    for pin in pins:
        instance, _, terminal = pin.rpartition("/")
        found = instances.get(instance)
        if found is None:
            continue
        iterm = found.findITerm(terminal)
        net = iterm.getNet() if iterm is not None else None
        if iterm is None or net is None or iterm.getIoType() != "OUTPUT":
            continue
        if net.getSigType() == "SIGNAL" and net.getWire() is not None and net not in nets:
            nets.append(net)
    return nets


def upper_vias(net):
    """Junction, exit layer and place of each via of the net above Metal1."""
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    vias = []
    point = None
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        if step == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif step == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif step in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA) and decoder.getLayer().getRoutingLevel() > 1:
            vias.append((decoder.getJunctionId(), decoder.getLayer(), tuple(point)))
    return vias


def stretch(net, length, die):
    """Patches of the layer's width through each via of the net above Metal1.

    Each patch sits on the via's exit layer and runs along the layer's direction up to `length`
    either side of the via, and never past the die.
    """
    vias = upper_vias(net)
    patches = []
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    for junction, layer, (x, y) in vias:
        half = layer.getWidth() // 2
        if layer.getDirection() == "HORIZONTAL":
            offsets = (-min(length, x - die.xMin()), -half, min(length, die.xMax() - x), half)
        else:
            offsets = (-half, -min(length, y - die.yMin()), half, min(length, die.yMax() - y))
        encoder.newPath(junction)
        encoder.addRect(*offsets)
        patches.append({"layer": layer.getName(), "via": [x, y], "offsets": list(offsets)})
    encoder.end()
    return patches


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("--length", type=float, default=500.0, help="patch reach either side of the via, um")
    parser.add_argument("--nets", type=int, default=3, help="nets with upper vias that the chosen path needs")
    arguments = parser.parse_args(argv)

    database = odb.dbDatabase.create()
    if odb.read_db(database, str(arguments.source / "6_final.odb")) is None:
        sys.exit(f"via_stretch: cannot read {arguments.source / '6_final.odb'}")
    block = database.getChip().getBlock()
    chosen = None
    for pins, slack in report_paths(arguments.report):
        nets = [net for net in path_nets(block, pins) if upper_vias(net)]
        if chosen is None or len(nets) > len(chosen[2]):
            chosen = (pins, slack, nets)
        if len(nets) >= arguments.nets:
            break
    pins, slack, nets = chosen
    if not nets:
        sys.exit(f"via_stretch: no path in {arguments.report} has a routed net with a via above Metal1")
    length = round(arguments.length * block.getDbUnitsPerMicron())
    die = block.getDieArea()
    planted = {}
    for net in nets:
        patches = stretch(net, length, die)
        if patches:
            planted[plain(net.getName())] = patches
    if not planted:
        sys.exit("via_stretch: no net on the chosen path has a via above Metal1")

    # the stage as the judge reads it; signoff's plain extraction ignores router patches
    arguments.target.mkdir(parents=True, exist_ok=True)
    for name in ("1_synth.v", "6_final.gds"):
        shutil.copyfile(arguments.source / name, arguments.target / name)
    odb.write_db(database, str(arguments.target / "6_final.odb"))
    record = {"slack_ns": slack, "length_um": arguments.length, "pins": pins, "patches": planted}
    (arguments.target / "planted.json").write_text(json.dumps(record, indent=1) + "\n")
    count = sum(len(patches) for patches in planted.values())
    print(f"via_stretch: {count} patches of up to {arguments.length:g} um on {len(planted)} nets of the path "
          f"of slack {slack:.4f} ns: {', '.join(planted)}")


if __name__ == "__main__":
    main(sys.argv[1:])
