# imgpipe full size, third tool run: the timing guard's clock-branch fix

The tool at commit 0a97702 (the guard charges the clock net where an endpoint's launch and capture paths part; no tool change since) on full-size imgpipe R0, run and judged by `bash tests/finish_block.sh imgpipe-full && JUDGE_CORES=6 bash tests/judge_block.sh imgpipe-full` from a worktree of 0a97702, with its own build folder (R0, the stock start and their start figures linked from the runs in `runs/imgpipe-baseline.md`). The second run, at 0c69ff8, is in `runs/imgpipe-full-fin2.md`.

## Bars (flow/scripts/bars.py)

```
vias                          met     166156 (+5.6% against the higher script count)  (bar: >= 1.05 x 157344 = 165211)
antennas                      met     kit deck 0 nets, check_antennas 0 nets, 0 listed unfixable  (bar: 0, apart from nets listed unfixable)
fill                          met     0  (bar: 0 density violations)
drc                           met     none new  (bar: no rule broken that R0 does not break)
routing                       met     R0 pass, finished pass  (bar: signoff routing as R0)
setup func/fast_1p32V_m40C    met     WNS 4.3398 -> 4.3555, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.160 ns of R0)
hold func/fast_1p32V_m40C     met     WNS 0.0006 -> 0.0132, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)  (bar: no worse than R0 beyond the rerun spread)
setup func/slow_1p08V_125C    met     WNS 0.0628 -> 0.0957, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.160 ns of R0)
hold func/slow_1p08V_125C     met     WNS 0.0714 -> 0.0788, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)  (bar: no worse than R0 beyond the rerun spread)
setup func/typ_1p20V_25C      met     WNS 3.1332 -> 3.1575, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.160 ns of R0)
hold func/typ_1p20V_25C       met     WNS 0.0199 -> 0.0306, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)  (bar: no worse than R0 beyond the rerun spread)
setup pixout/fast_1p32V_m40C  met     WNS 3.8369 -> 3.8434, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.160 ns of R0)
hold pixout/fast_1p32V_m40C   met     WNS 0.0006 -> 0.0132, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)  (bar: no worse than R0 beyond the rerun spread)
setup pixout/slow_1p08V_125C  met     WNS 0.0628 -> 0.0957, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.160 ns of R0)
hold pixout/slow_1p08V_125C   met     WNS 0.0714 -> 0.0788, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)  (bar: no worse than R0 beyond the rerun spread)
area                          met     533132 -> 533334 um2 (+0.04%)  (bar: added cell area under 2%)
placement                     met     pass  (bar: legal)
equiv                         met     pass  (bar: logic equal)
run time                      met     23.7 min  (bar: 30 minutes (aim))
bars: 19 met, 0 missed
```

## With fill as grounded metal

signoff's extraction (OpenRCX) leaves fill out. `flow/measure/grounded_fill.py` (added after this run, commit cfbf3ef) extracted R0 and the finished block at the slow and fast corner with every fill shape as grounded wiring, and ran signoff's own timing sessions of each on those parasitics; on R0, which has no fill, it gave signoff's figures exactly. `bars.py` then reported 27 of 27 rows met:

```
setup func/fast_1p32V_m40C, fill grounded    met     WNS 4.3398 -> 4.3352, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.160 ns of R0)
hold func/fast_1p32V_m40C, fill grounded     met     WNS 0.0006 -> 0.0531, TNS 0.0000 -> 0.0000  (bar: no worse than R0 beyond the rerun spread)
setup func/slow_1p08V_125C, fill grounded    met     WNS 0.0628 -> 0.0674, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.160 ns of R0)
hold func/slow_1p08V_125C, fill grounded     met     WNS 0.0714 -> 0.1767, TNS 0.0000 -> 0.0000  (bar: no worse than R0 beyond the rerun spread)
setup pixout/fast_1p32V_m40C, fill grounded  met     WNS 3.8369 -> 3.8026, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.160 ns of R0)
hold pixout/fast_1p32V_m40C, fill grounded   met     WNS 0.0006 -> 0.0531, TNS 0.0000 -> 0.0000  (bar: no worse than R0 beyond the rerun spread)
setup pixout/slow_1p08V_125C, fill grounded  met     WNS 0.0628 -> 0.0674, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.160 ns of R0)
hold pixout/slow_1p08V_125C, fill grounded   met     WNS 0.0714 -> 0.1767, TNS 0.0000 -> 0.0000  (bar: no worse than R0 beyond the rerun spread)
bars: 27 met, 0 missed
```

Fill as grounded metal costs the slow corner's worst setup path 28 ps against the extraction without it (+0.0957 ns), and still leaves it 5 ps better than R0. The measurement took 74 s for the finished block.

## signoff on the finished block

```
PASS  antenna      1 of 1 items passed, 60 s
PASS  slack        35 of 35 items passed, 119 s
PASS  clocks       16 of 16 items passed, 200 s
PASS  routing      4 of 4 items passed, 324 s
PASS  drc          3 of 3 items passed, 1508 s
```

equiv passed (bars row above). The drc check ran the main deck, the density deck and all six extra-rule runs, without `--release`.

## Other figures

- Tool run 1,424 s wall (steps: snapshot 94 s, reference timing 72 s, antenna 367 s, vias 229 s, fill 120 s, guard 199 s, write 81 s); the replay on a fresh copy of R0 gave the same DEF.
- Second cuts on R0's single vias: 166,156 signal and 8,013 clock (8,030 in the second run), 376 given up for timing; the script: 156,941 on R0 and 157,344 on the stock start.
- Against the second run, every hold view gained 1 to 3 ps (fast +0.0104 to +0.0132 ns, slow +0.0759 to +0.0788 ns); setup moved by under 5 ps.
- Antennas: check_antennas 0 nets, kit deck 0 markers; the stricter copy of the deck still marks the one net `_06429_` with 10 gate shapes, as in the second run.
- Block density after fill (% block / worst window): as in the second run to the first decimal (Metal2 35.6 / 31.6, TopMetal1 26.3 / 25.7).
- Judge: the finished block and the no-edit rerun side by side, drc (1,508 s) the longest step.
