# Second cuts on a block that fails setup (development block)

The development block is the flow's gcd routed by `tests/cases/dev_gcd/build.sh`. Its R0 misses setup at the slow corner (WNS -0.640 ns, TNS -19.75 ns over the 5 ns clock) and passes hold (worst slack 0.200 ns fast, 0.381 ns slow). On it the tool gave far fewer second cuts than the owner's coordinate-order script, and the via spec test was an expected failure.

We ran the tool twice on the same R0 and settings (`build/t6/spec/full_run/block.toml`, all four steps, 4 workers): once with the cost model as it was, which charges a second cut's enclosure stub as wire capacitance, and once with the change of commit 77408d3, which charges it as the sign-off extractor sees it. Both runs used the per-via refusal report of 77408d3 (view, check, endpoint and role of each refusal), so the old model's refusals could be counted. Signal vias were counted on the written databases by `flow/scripts/count_vias.py`.

## Cause

Every refusal of the old model named the same kind of entry:

```
given_up_for_timing_by: func-slow setup data 920, no entry overdrawn 34, func-slow hold capture 23,
    func-slow setup launch 15, func-slow setup branch 9, func-fast hold branch 5, func-slow setup capture 3
refused_by (net73, Via2, west): check setup, view func-slow, role data, harm 0.0027 ns, left 0.00003 ns
```

The model priced a cut at its stub's wire capacitance times the driver resistance (about 1 to 3 ps at the slow corner) against a halved cut resistance worth well under 0.1 ps, so each cut looked slower. On a failing block the setup share of each endpoint in the band is a few femtoseconds, so every cut on a failing path was refused.

OpenRCX, the extractor that signoff and the guard use, does not see that metal. A second cut is a via master of its own, and the extractor gives a via master's metal no capacitance. On the full-size block from the tool at 0a97702 (`runs/imgpipe-full-fin3.md`), the 38,970 nets whose only edits were second cuts kept their slow-corner capacitance in signoff's SPEF (median change 0, mean -0.013 fF) and lost a median 30 ohm of resistance. In signoff's timing a second cut therefore speeds its net. The full-size run had already shown this: its setup got better with every view.

## Fix

The cost model and the guard's edit list now charge a second cut only its lower resistance (`VIA_METAL_EXTRACTED = False` in `alruba_fin/timing.py`). A cut on a data or launch net is then a gain at setup and a cost at hold, and a cut on a capture-side clock net the reverse. The unit tests in `tests/unit/test_vias_timing.py` take a cut on the data net of the worst failing setup endpoint, refuse the same cut when that endpoint holds the view's worst hold slack, and refuse it under the old charge.

## Result

| Figure | Old model | Extractor's view (77408d3) |
|---|---|---|
| Signal vias with a second cut (count_vias) | 1,263 | 2,182 |
| Clock vias with a second cut | 36 | 38 |
| Vias given up for timing | 1,009 | 97 |
| Guard: undone edits | 21 stubs, 23 fill | none |
| Guard: views still over | hold func-slow (0.38058 against 0.38076 ns) | none |
| func-slow setup WNS / TNS after the guard (ns) | -0.6436 / -19.732 | -0.6423 / -19.659 (grounded fill), -0.6379 / -19.627 (extracted) |
| func-fast hold worst (ns) | 0.2004 | 0.2004 |
| Run time | 37 s | 29 s |

The script gave 2,129 signal vias on the same R0, so the bar is 2,236. The tool now gives 2.5% more than the script, short of the 5% bar by 54 vias. The 97 vias given up for timing split as follows:

```
func-fast hold data 25, func-slow setup branch 24, func-slow setup capture 18, func-slow hold data 16,
func-fast hold branch 6, func-fast hold launch 6, no entry overdrawn 2
```

Hold refuses 53 of them. These cuts would speed data or launch nets of endpoints at, or already brought down to, their view's worst hold slack, and the hold bar allows no loss there (the rerun spread is zero). The capture-side clock nets refuse 42 at setup, since a faster capture clock costs setup on endpoints that have almost no share. With all 97 taken the count would be about 2,279, over the bar, so the whole miss comes from these hold and clock-side refusals. It stays listed in the known issues with these figures.

## Not run

No signoff or deck was run on these two outputs. The development block has no signoff configuration, and the guard's own extraction gave the timing above. The full-size block with this model is judged in its own run record.
