"""OpenROAD's check_antennas figures for every gate pin, as JSON.

Usage: openroad -python check_antennas.py DATABASE OUT.json
"""

import json
import pathlib
import re
import sys
import tempfile

PIN = re.compile(r"^\s*Pin:\s+(\S+)\s+\((\S+)\)")
LAYER = re.compile(r"^\s*Layer:\s+(\S+)")
RATIO = re.compile(r"^\s*(Partial|Cumulative) area ratio:\s*(\S+)")
REQUIRED = re.compile(r"^\s*Required ratio:\s*(\S+)\s+\(([A-Za-z. ]+)\)\s*(\(VIOLATED\))?")
KINDS = {"Gate area": "partial", "Cumulative area": "cumulative",
         "Side area": "side_partial", "Cumulative side area": "side_cumulative"}


def parse(text):
    nets = {}
    net = gate = layer = None
    pending = None
    for line in text.splitlines():
        if line.startswith("Net: "):
            net = line[5:].strip()
            nets[net] = {}
            gate = layer = None
            continue
        match = PIN.match(line)
        if match:
            gate = match.group(1)
            nets[net][gate] = {}
            continue
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            nets[net][gate][layer] = {}
            continue
        match = RATIO.match(line)
        if match:
            pending = float(match.group(2))
            continue
        match = REQUIRED.match(line)
        if match:
            if pending is None or layer is None:
                raise SystemExit(f"check_antennas report: ratio line out of place: {line!r}")
            kind = KINDS[match.group(2).strip()]
            nets[net][gate][layer][kind] = pending
            nets[net][gate][layer][kind + "_limit"] = float(match.group(1))
            if match.group(3):
                nets[net][gate][layer].setdefault("violated", []).append(kind)
            pending = None
            continue
        if line.strip():
            raise SystemExit(f"check_antennas report: unparsed line {line!r}")
    return nets


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_antennas.py DATABASE OUT.json")
    database, out = sys.argv[1], pathlib.Path(sys.argv[2])
    from openroad import Design, Tech

    # Keep the Tech object alive: a design whose tech was collected crashes in readDb.
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    with tempfile.TemporaryDirectory() as folder:
        report = pathlib.Path(folder) / "antenna.rpt"
        count = design.evalTclString(f"check_antennas -verbose -report_file {report}")
        nets = parse(report.read_text())
    violating = {net: sorted(gate for gate, layers in gates.items()
                             if any(entry.get("violated") for entry in layers.values()))
                 for net, gates in nets.items()}
    violating = {net: gates for net, gates in violating.items() if gates}
    result = {
        "database": str(database),
        "violating_nets": len(violating),
        "violating_pins": sum(len(gates) for gates in violating.values()),
        "reported_nets": count,
        "violations": violating,
        "nets": nets,
    }
    out.write_text(json.dumps(result, indent=1, sort_keys=True))


if __name__ == "__main__":
    main()
