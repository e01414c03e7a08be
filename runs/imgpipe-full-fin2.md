# imgpipe full size, second tool run: the TopMetal1 fill fix judged

The tool at commit 0c69ff8 (its code is that of fdd37f9, which grows fill keep-outs by half the tile space) on full-size imgpipe R0, by `bash tests/finish_block.sh imgpipe-full` from a worktree of 0c69ff8, then judged by `JUDGE_CORES=6 bash tests/judge_block.sh imgpipe-full` from commit a9980c1 (figures.py with its steps side by side). R0, the stock start and their start figures are those of `runs/imgpipe-baseline.md`. The first run (commit 2f57e90) is in `runs/imgpipe-full-fin.md`.

The judge script was edited while this judge was running, so bash stopped it after the figures with a syntax error, before its last two steps; the equiv report (already written by signoff) was merged into `figures-fin.json` and `flow/scripts/bars.py imgpipe-full` was run by hand, as the script does.

## Bars (flow/scripts/bars.py)

```
vias                          met     166150 (+5.6% against the higher script count)  (bar: >= 1.05 x 157344 = 165211)
antennas                      met     kit deck 0 nets, check_antennas 0 nets, 0 listed unfixable  (bar: 0, apart from nets listed unfixable)
fill                          met     0  (bar: 0 density violations)
drc                           met     none new  (bar: no rule broken that R0 does not break)
routing                       met     R0 pass, finished pass  (bar: signoff routing as R0)
setup func/slow_1p08V_125C    met     WNS 0.0628 -> 0.0954, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.160 ns of R0)
hold func/fast_1p32V_m40C     met     WNS 0.0006 -> 0.0104, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)  (bar: no worse than R0 beyond the rerun spread)
hold func/slow_1p08V_125C     met     WNS 0.0714 -> 0.0759, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)  (bar: no worse than R0 beyond the rerun spread)
area                          met     533132 -> 533334 um2 (+0.04%)  (bar: added cell area under 2%)
placement                     met     pass  (bar: legal)
equiv                         met     pass  (bar: logic equal)
run time                      met     24.1 min  (bar: 30 minutes (aim))
bars: 19 met, 0 missed
```

(The rows for the other views are in `build/imgpipe-full/bars.txt`; every setup and hold view is better than R0's.)

## signoff on the finished block

```
PASS  antenna      1 of 1 items passed, 112 s
PASS  slack        35 of 35 items passed, 219 s
PASS  clocks       16 of 16 items passed, 405 s
PASS  routing      4 of 4 items passed, 630 s
PASS  drc          3 of 3 items passed, 2063 s
PASS  equiv        6 of 6 items passed, 34 s
```

The drc check ran the main deck, the density deck and all six extra-rule runs (without `--release`): no TM1Fil.b marker and no other rule broken. The no-edit rerun keeps R0's two failures (antenna: 109 nets; clocks: one clock pin at 156.7 ps against 150 at the typical corner); the finished block passes both.

## Other figures

- Tool run 1,445 s wall (report's steps: snapshot 94 s, reference timing 83 s, antenna 390 s, vias 251 s, fill 71 s, guard 207 s, write 109 s), on the shared machine while other jobs ran; replay on a fresh copy of R0 gave the same DEF.
- Second cuts on R0's single vias (count_vias.py): 166,150 signal and 8,030 clock; the script: 156,941 on R0 and 157,344 on the stock start.
- Antennas: check_antennas 0 nets, kit deck 0 markers. The stricter copy of the deck (diodes only) marks 10 gate shapes on one net, `_06429_` at `u_colour.knot_low[0][13]`, against 1,072 on 115 nets on R0; it is not one of the bars.
- Block density after fill (% block / worst window): Activ 36.1 / 36.2, Metal1 36.1 / 36.0, Metal2 35.6 / 31.6, Metal3 36.0 / 32.7, Metal4 36.1 / 35.6, Metal5 36.1 / 35.6, TopMetal1 26.3 / 25.7, TopMetal2 26.4 / 26.2.
- Judge: 34 min 29 s for the finished block and the no-edit rerun side by side, drc (2,063 s) the longest step.
