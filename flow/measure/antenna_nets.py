"""Antenna violations of a routed block, net by net, from check_antennas and the KLayout decks (openroad -python)."""

import argparse
import json
import re
import sys
import xml.etree.ElementTree as tree

import odb


def check_antennas_nets(path):
    """{net: [pin, ...]} of the nets that check_antennas reports as violated."""
    found, net, pin, pins = {}, None, None, []
    text = open(path).read()
    for line in text.splitlines():
        if match := re.match(r"^Net: (\S+)", line):
            net, pins = match[1], []
        elif match := re.match(r"^\s+Pin:\s+(\S+)", line):
            pin = match[1]
        elif "(VIOLATED)" in line and net is not None:
            found.setdefault(net.replace("\\", ""), set()).add(pin.replace("\\", ""))
    return {net: sorted(pins) for net, pins in found.items()}


def deck_markers(path):
    """[(rule, x, y)] with the centre of each marker in um."""
    root = tree.parse(path).getroot()
    markers = []
    for item in root.iter("item"):
        rule = item.findtext("category").strip("'")
        for value in item.iter("value"):
            if match := re.match(r"polygon: \((.*)\)", value.text or ""):
                points = [tuple(map(float, point.split(","))) for point in match[1].split(";")]
                xs, ys = [x for x, _ in points], [y for _, y in points]
                markers.append((rule, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
                break
    return markers


BIN_UM = 20


def instance_bins(block):
    """Instances by the 20 um bins that their boxes touch."""
    step = BIN_UM * block.getDbUnitsPerMicron()
    bins = {}
    for inst in block.getInsts():
        box = inst.getBBox()
        for i in range(box.xMin() // step, box.xMax() // step + 1):
            for j in range(box.yMin() // step, box.yMax() // step + 1):
                bins.setdefault((i, j), []).append(inst)
    return bins


def gate_net(block, bins, x, y):
    """The input pin nearest to a gate marker, in the instance that holds it: (pin, net)."""
    dbu = block.getDbUnitsPerMicron()
    px, py = round(x * dbu), round(y * dbu)
    best = None
    for inst in bins.get((px // (BIN_UM * dbu), py // (BIN_UM * dbu)), []):
        box = inst.getBBox()
        if not (box.xMin() <= px <= box.xMax() and box.yMin() <= py <= box.yMax()):
            continue
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            for _, shape in iterm.getGeometries():
                dx = max(shape.xMin() - px, 0, px - shape.xMax())
                dy = max(shape.yMin() - py, 0, py - shape.yMax())
                distance = dx * dx + dy * dy
                if best is None or distance < best[0]:
                    best = (distance, f"{inst.getName()}/{iterm.getMTerm().getName()}", iterm.getNet().getName())
    return (best[1], best[2]) if best else (None, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("check_antennas_report")
    parser.add_argument("--deck", action="append", default=[], help="NAME=LYRDB")
    parser.add_argument("--out", required=True, help="JSON with every net")
    arguments = parser.parse_args([argument for argument in sys.argv[1:] if argument != "--"])

    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.odb) is None:
        sys.exit(f"cannot read {arguments.odb}")
    block = database.getChip().getBlock()

    bins = instance_bins(block)
    result = {"check_antennas": check_antennas_nets(arguments.check_antennas_report), "decks": {}}
    print(f"check_antennas: {len(result['check_antennas'])} nets")
    for entry in arguments.deck:
        name, path = entry.split("=", 1)
        nets = {}
        markers = deck_markers(path)
        for rule, x, y in markers:
            pin, net = gate_net(block, bins, x, y)
            record = nets.setdefault(net or f"unmapped at {x:.2f} {y:.2f}", {"pins": set(), "rules": set()})
            record["pins"].add(pin or "?")
            record["rules"].add(rule)
        rules = {}
        for rule, _, _ in markers:
            rules[rule] = rules.get(rule, 0) + 1
        result["decks"][name] = {"markers": len(markers), "by_rule": rules,
                                 "nets": {net: {key: sorted(value) for key, value in record.items()}
                                          for net, record in sorted(nets.items())}}
        both = set(nets) & set(result["check_antennas"])
        print(f"{name}: {len(markers)} markers on {len(nets)} nets, {len(both)} of them also in check_antennas")
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
        handle.write("\n")


if __name__ == "__main__":
    main()
