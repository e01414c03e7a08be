#!/usr/bin/env python3
"""Cells that a netlist change removes, adds or remasters, by instance name, physical-only cells aside."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import PHYSICAL_ONLY, Netlist, NetlistError  # noqa: E402


def logic_cells(netlist):
    return {name: instance.master for name, instance in netlist.instances.items()
            if not PHYSICAL_ONLY.search(instance.master)}


def compare(before, after):
    removed = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    remastered = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    return {"before": len(before), "after": len(after), "removed": len(removed), "added": len(added),
            "remastered": len(remastered), "changed": len(removed) + len(added) + len(remastered),
            "removed_cells": removed, "added_cells": added,
            "remastered_cells": [[name, before[name], after[name]] for name in remastered]}


def masters(names, cells):
    counts = {}
    for name in names:
        counts[cells[name]] = counts.get(cells[name], 0) + 1
    return dict(sorted(counts.items(), key=lambda item: (-item[1], item[0])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--json", help="write every changed cell here")
    parser.add_argument("--range", nargs=2, type=int, metavar=("LOW", "HIGH"),
                        help="fail unless the changed cells number LOW to HIGH")
    arguments = parser.parse_args()
    try:
        before, after = logic_cells(Netlist(arguments.before)), logic_cells(Netlist(arguments.after))
    except (NetlistError, OSError) as error:
        print(f"count: {error}", file=sys.stderr)
        return 2
    result = compare(before, after)
    print(f"cells: {result['before']} before, {result['after']} after, physical-only cells aside")
    print(f"changed: {result['changed']} ({result['removed']} removed, {result['added']} added, "
          f"{result['remastered']} remastered)")
    for label, names, cells in (("added", result["added_cells"], after), ("removed", result["removed_cells"], before)):
        top = ", ".join(f"{count} {master}" for master, count in list(masters(names, cells).items())[:6])
        if top:
            print(f"{label} by master: {top}")
    if result["remastered_cells"]:
        pairs = {}
        for _, old, new in result["remastered_cells"]:
            pairs[f"{old} > {new}"] = pairs.get(f"{old} > {new}", 0) + 1
        print("remastered: " + ", ".join(f"{count} {pair}" for pair, count in
                                         sorted(pairs.items(), key=lambda item: -item[1])[:6]))
    if arguments.json:
        Path(arguments.json).write_text(json.dumps(result, indent=1) + "\n")
    if arguments.range:
        low, high = arguments.range
        if not low <= result["changed"] <= high:
            print(f"count: {result['changed']} changed cells, outside {low} to {high}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
