#!/usr/bin/env python3
"""The budget's credit against the timing: how much of a made edit's modelled gain an endpoint kept.

usage: credit_factor.py FIN_FOLDER OUT.json

Reads FIN/report.json (the timing section's credit ledger: view, check, endpoint, the harm charged and
the gain credited, before the credit's factor) and the guard's timing of R0 and of its last round
(FIN/timing/r0, r0-metal, roundN, roundN-metal), each view merged over the two extractions as the
budget sees them. For each credited entry the change of its slack from R0 to the finished block is
taken as the harm with a part f of the gain given back, so f = (change + harm) / gain. The fit over
the entries weights each by its gain. The guard's timing stands in for the judge's, which reports
totals only; the two agreed within a tenth of the bar on the release runs' totals. Edits that the
guard undid stay in the ledger's harm and gain, so the fit is rough where the guard undid much, and
the harm is charged edit by edit against each endpoint's worst path, so where it is large its own
error swamps the credit's. The fit is therefore also given over the entries whose harm is under a
tenth of their gain.
"""

import json
import math
import pathlib
import statistics
import sys

LEAST_GAIN_NS = 1e-3
CLEAN_HARM_PART = 0.1


def views(folder):
    found = {}
    paths = sorted(pathlib.Path(folder).glob("*.json"))
    if not paths:
        raise SystemExit(f"credit_factor: no timing views under {folder}")
    for path in paths:
        data = json.loads(path.read_text())
        ends = {}
        for pin, setup, hold, *_ in data["endpoints"]:
            ends[pin] = (math.inf if setup is None else setup, math.inf if hold is None else hold)
        found[data["view"]] = ends
    return found


def merged(plain, metal):
    found = {}
    for name, ends in plain.items():
        other = metal.get(name, {})
        found[name] = {pin: tuple(min(a, b) for a, b in zip(values, other.get(pin, values)))
                       for pin, values in ends.items()}
    return found


def last_round(timing):
    rounds = sorted((path for path in timing.glob("round*") if not path.name.endswith("-metal")),
                    key=lambda path: (len(path.name), path.name))
    if not rounds:
        raise SystemExit(f"credit_factor: the guard timed no round under {timing}")
    return rounds[-1]


def main(argv):
    if len(argv) != 2:
        raise SystemExit(__doc__)
    fin, out = pathlib.Path(argv[0]), pathlib.Path(argv[1])
    report = json.loads((fin / "report.json").read_text())
    ledger = (report.get("timing") or {}).get("credit_ledger")
    if ledger is None:
        raise SystemExit(f"credit_factor: {fin / 'report.json'} has no credit ledger")
    timing = fin / "timing"
    final = last_round(timing)
    before = merged(views(timing / "r0"), views(timing / "r0-metal"))
    after = merged(views(final), views(final.with_name(final.name + "-metal")))

    rows, skipped = [], 0
    for view, check, pin, harm, gain in ledger:
        if gain < LEAST_GAIN_NS or pin.startswith("net "):
            skipped += 1
            continue
        index = 0 if check == "setup" else 1
        old = before.get(view, {}).get(pin)
        new = after.get(view, {}).get(pin)
        if old is None or new is None or not (math.isfinite(old[index]) and math.isfinite(new[index])):
            skipped += 1
            continue
        change = new[index] - old[index]
        rows.append({"view": view, "check": check, "endpoint": pin, "harm_ns": harm, "gain_ns": gain,
                     "change_ns": round(change, 6), "factor": round((change + harm) / gain, 4)})
    if not rows:
        raise SystemExit("credit_factor: no credited entry with a gain of 1 ps or more")
    weighted = sum(row["gain_ns"] * (row["change_ns"] + row["harm_ns"]) for row in rows) / \
        sum(row["gain_ns"] ** 2 for row in rows)
    # Where the harm charged is a small part of the gain, the change is the gain's alone, and the
    # factor does not carry the error of the harm
    clean = [row for row in rows if row["harm_ns"] < CLEAN_HARM_PART * row["gain_ns"]]
    clean_fit = None
    if clean:
        clean_fit = {"entries": len(clean),
                     "by_check": {check: sum(1 for row in clean if row["check"] == check) for check in ("setup", "hold")},
                     "factor_weighted": round(sum(row["gain_ns"] * (row["change_ns"] + row["harm_ns"]) for row in clean)
                                              / sum(row["gain_ns"] ** 2 for row in clean), 4),
                     "factor_median": round(statistics.median(row["factor"] for row in clean), 4)}
    result = {"fin": str(fin), "round": final.name, "entries": len(rows), "skipped": skipped,
              "small_harm": clean_fit,
              "by_check": {check: sum(1 for row in rows if row["check"] == check) for check in ("setup", "hold")},
              "factor_weighted": round(weighted, 4),
              "factor_median": round(statistics.median(row["factor"] for row in rows), 4),
              "factor_quartiles": [round(value, 4) for value in
                                   statistics.quantiles([row["factor"] for row in rows], n=4)]
              if len(rows) > 1 else None,
              "rows": sorted(rows, key=lambda row: -row["gain_ns"])}
    out.write_text(json.dumps(result, indent=1) + "\n")
    print(f"credit_factor: {len(rows)} entries, weighted factor {result['factor_weighted']}, "
          f"median {result['factor_median']}, quartiles {result['factor_quartiles']}; where the harm is under "
          f"a tenth of the gain: {clean_fit}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
