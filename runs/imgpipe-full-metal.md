# imgpipe, full size: the tool with the all-metal view, judged in it

This run checks that full-size imgpipe still meets its bars with the tool of the second release: the guard
timing every round also with all the wafer's metal, second cuts charged for their enclosure metal by area, the
worst-path third round and the refill (5926b72), and the 20-minute floor on a late timing process
(fb8e6cb, the code of this run). The all-metal baseline beside the reference timing (44c1d0c) and the
stub rule of the worst-path round (fcb8474) came later and were not in this run. R0 and the stock start are the frozen ones of
`runs/imgpipe-baseline.md`. `bash tests/finish_block.sh imgpipe-full` ran the tool, its replay, the no-edit
rerun and the script; `bash tests/judge_block.sh imgpipe-full` judged in fresh processes, with the judge's own
all-metal view (`flow/measure/metal_view.py`). The machine was shared with the entropy period sweep and its
builds (load 15 to 30 on 15 cores) throughout.

## Runs

- **fin7** failed with exit 1 in the guard: the run had passed its 30-minute limit on the loaded machine, and a
  timing process that starts after the limit got only 60 s (`timing.tcl (timing-func-slow) timed out after
  60 s`). Fix: such a process gets at least 20 minutes, since the guard always times the edits.
- **fin8** finished (exit 0) in 37.2 min: snapshot 91 s, reference timing 127 s, antenna 579 s, vias 337 s,
  fill 93 s, guard 655 s (of which the all-metal baseline of R0 took about 300 s; it now runs beside the
  reference timing), write 69 s. The guard's first round met its bars in both views and undid nothing.

## Bars of fin8 (flow/scripts/bars.py)

```
vias                                     met     166108 (+5.6% against the higher script count)  (bar: >= 1.05 x 157344 = 165211)
antennas                                 met     kit deck 0 nets, check_antennas 0 nets, 0 listed unfixable
fill                                     met     0  (bar: 0 density violations)
drc, routing, lvs, grid                  met     none new; R0 pass, finished pass
setup func/slow_1p08V_125C               met     WNS 0.0628 -> 0.0940, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.160 ns of R0)
hold func/fast_1p32V_m40C                met     WNS 0.0006 -> 0.0132, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)
setup func/slow_1p08V_125C, all metal    met     WNS -0.0463 -> -0.0609, TNS -0.0463 -> -0.0702  (bar: WNS and TNS within 0.160 ns of R0)
hold func/fast_1p32V_m40C, all metal     met     WNS 0.0029 -> 0.0565, TNS 0.0000 -> 0.0000
area                                     met     533132 -> 533334 um2 (+0.04%)
placement, equiv                         met     pass
run time                                 MISSED  37.4 min  (bar: 30 minutes (aim))
bars: 28 met, 1 missed
```

The pixout rows give the same slow-corner figures as func; pixout fast setup with all metal went from 3.8207 to
3.7720 ns.

## Against the release

| Figure | Release (b462b57) | fin8 |
|---|---|---|
| Signal vias with a second cut (count_vias) | 166,220 (+5.64%) | 166,108 (+5.57%) |
| Vias given up for timing | 300 | 429 |
| Setup slow WNS / TNS, all metal (judge) | -0.1233 / -0.2745 (missed) | -0.0609 / -0.0702 (met) |
| Setup slow WNS, plain extraction | +0.0967 | +0.0940 |
| Hold fast WNS, plain / all metal | +0.0129 / +0.0548 | +0.0132 / +0.0565 |
| Tool run | 16.4 min (idle machine) | 37.2 min (loaded machine) |

The release's finished block misses slow setup in the judge's all-metal view (figures of the judge's first run
on it, before this tool change), because the model charged second cuts only their lower resistance. With the
enclosure metal charged by area the via step gives up 129 more cuts, mostly at slow setup on data and capture
nets (133 and 67 of the 429), and the count stays above the bar by 897. In the tool's own all-metal view the
guard saw R0 at +0.0049 and the finished block at -0.0213 ns of slow setup; the judge's drawing of the same
metal is more pessimistic on both (-0.0463 and -0.0609), and both keep the change within the bar.

## Not met or not measured

- Run time: 37.4 min on a machine loaded by other jobs, against 16.4 and 20.1 min in the release runs. It must be
  measured again on an idle machine, with the all-metal baseline now timed beside the reference.
- The judge's shell script stopped after the all-metal timing with `line 119: ns: command not found`, because the
  script was edited while it ran; `bars.py` was then run by hand on the judge's outputs, which were complete.
- The no-edit rerun's signoff layout run exits 1 as before (R0's 109 antenna violations).
