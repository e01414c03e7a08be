"""The block owner's via script: second cuts in coordinate order, first legal site wins.

Run as: python3 coordinate_vias.py SNAPSHOT CHANGES [--kit FILE] [--dont-touch GLOB ...]
                                   [--workers N] [--report FILE]

It walks the single vias of signal and clock nets by x and then y, tries E, W,
N and S, and keeps the first candidate that is legal against the layout as it
stands, its own earlier cuts included. It uses alruba-fin's rule engine and
its four candidates at the cut pitch, while the tool also tries narrower pads
and a longer step. The change list replays with `alruba-fin replay`.
"""

import argparse
import json
import pathlib
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from alruba_fin import changes  # noqa: E402
from alruba_fin.kit import KitError, load_kit  # noqa: E402
from alruba_fin.snapshot import load_snapshot  # noqa: E402
from alruba_fin.vias import ViaChoice, With, quiet_collector  # noqa: E402


def walk(choice):
    """Candidates taken in coordinate order of their vias."""
    rules_of = {}
    for rule in choice.adjacent_rules + choice.array_rules:
        for number in rule.members():
            rules_of.setdefault(number, []).append(rule)
    by_via = {}
    for candidate in choice.survivors:
        by_via.setdefault(candidate.via.number, []).append(candidate)
    chosen = set()
    for via in choice.vias:
        for candidate in sorted(by_via.get(via.number, ()), key=lambda item: item.rank):
            number = candidate.number
            if any(other in chosen for other in choice.edges.get(number, ())):
                continue
            trial = With(chosen, number)
            if all(rule.holds(trial) for rule in rules_of.get(number, ())):
                chosen.add(number)
                break
    return chosen


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("snapshot")
    parser.add_argument("changes")
    parser.add_argument("--kit", default=str(ROOT / "kit" / "ihp-sg13g2.toml"))
    parser.add_argument("--dont-touch", action="append", default=[])
    parser.add_argument("--workers", type=int, default=8)
    parser.add_argument("--report")
    arguments = parser.parse_args(argv)

    started = time.monotonic()
    try:
        kit = load_kit(arguments.kit)
        snapshot = load_snapshot(arguments.snapshot)
    except (KitError, OSError, ValueError) as error:
        print(f"coordinate_vias: ERROR: {error}", flush=True)
        return 2
    settings = {"dont_touch": arguments.dont_touch, "workers": arguments.workers}
    choice = ViaChoice(kit, snapshot, settings)
    with quiet_collector():
        choice.prepare()
        choice.build()
        choice.chosen = walk(choice)

    meta = snapshot.meta
    head = changes.header(meta["block"], meta["fingerprint"], meta["dbu_per_micron"])
    records = choice.records()
    changes.write_changes(arguments.changes, head, records)

    figures = {"single_vias": len(choice.vias), "upper_bound": len({c.via.number for c in choice.legal}),
               "doubled": len(records),
               "doubled_signal": sum(1 for n in choice.chosen if choice.table[n].via.net_type == "SIGNAL"),
               "doubled_clock": sum(1 for n in choice.chosen if choice.table[n].via.net_type == "CLOCK"),
               "seconds": round(time.monotonic() - started, 1)}
    print("coordinate_vias " + " ".join(f"{key}={value}" for key, value in figures.items()), flush=True)
    if arguments.report:
        pathlib.Path(arguments.report).write_text(json.dumps(figures, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
