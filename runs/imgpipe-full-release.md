# imgpipe full size, release 1.0: make full from a clean checkout

The release run is `make full` at commit b462b57 (version 1.0.0) in a fresh clone whose `build/` was an empty folder. R0 and the stock start were built in that clone from committed files, starting at commit 1139e9e, while the release's fixes landed. The clone then moved to b462b57 and `make full` ran there. Every stage was reused through its content stamp, and so were R0's and the stock start's figures. The tool ran, its change list was replayed on a fresh copy of R0, and the block was judged, each step in fresh processes. The machine was otherwise quiet during the tool run. A clean-checkout CI run of b462b57 shared it with the judge (`runs/ci-reduced.md`, run 8).

## Stages

| Stage | Wall time | Notes |
|---|---|---|
| Platform copy | 0.1 s | |
| Synthesis | 63 s | |
| Floorplan | 68 s | |
| Placement | 479 s | 8 cores |
| Clock tree | 161 s | |
| R0: routing, finishing, GDS, SPEF | 3,026 s | 4 cores, beside the stock start |
| Stock start: the same, with antenna repair and fill | 3,670 s | 4 cores |
| Figures of R0 and the stock start | 31.6 min | at 40e9543. The release commit changed none of their inputs, so `make full` reused them. |
| alruba-fin run | 984 s (16.4 min) | snapshot 73 s, reference timing 75 s, antenna 259 s, vias 159 s, fill 48 s, guard 128 s, write 62 s |
| Replay, no-edit rerun, the script on R0 and on the stock start | 13.2 min | |
| Judge | 33.2 min | signoff drc 1,724 s the longest step, lvs 490 s (finished block) and 394 s (R0), then the grounded-fill timing |
| `make full` in all | 62.9 min | |

The whole build took 74 min from an empty folder (R0 and the stock start routed side by side).

## Is the rebuilt R0 the earlier one?

Yes, byte for byte. R0's `6_final.def` has SHA-256 `c9cdca400adc48d0b72291dd29a61aa21720132a6e2f6794309b66bda46306a3` and its `6_final.odb` `9fe2b7ac803d4045784f4ed40bd32ce56fd601322e5570605fb4967a9b5ba8ae` in both the release build and the build of `runs/imgpipe-baseline.md`. The stock start's DEF (`cfd17bd6aea69193709195de0029b4f1f2b7b0e2e3a66d4103b5919afd519fed`) is the same in both builds too. Every start figure of R0 and of the stock start (signoff's layout checks and drc, OpenSTA on signoff's parasitics, the single vias, the antenna decks, density and the fill parasitics) came out the same as before. An earlier version of this record gave the digests shortened, and two of the shortened forms were wrong.

## Bars (flow/scripts/bars.py)

```
vias                          met     166220 (+5.6% against the higher script count)  (bar: >= 1.05 x 157344 = 165211)
antennas                      met     kit deck 0 nets, check_antennas 0 nets, 0 listed unfixable  (bar: 0, apart from nets listed unfixable)
fill                          met     0  (bar: 0 density violations)
drc                           met     none new  (bar: no rule broken that R0 does not break)
routing                       met     R0 pass, finished pass  (bar: signoff routing as R0)
lvs                           met     R0 pass, finished pass  (bar: pass, as R0)
grid                          met     R0 pass, finished pass  (bar: pass, as R0)
setup func/slow_1p08V_125C    met     WNS 0.0628 -> 0.0967, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.160 ns of R0)
hold func/fast_1p32V_m40C     met     WNS 0.0006 -> 0.0129, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)  (bar: no worse than R0 beyond the rerun spread)
setup func/slow_1p08V_125C, fill grounded    met     WNS 0.0628 -> 0.0685, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.160 ns of R0)
hold func/fast_1p32V_m40C, fill grounded     met     WNS 0.0006 -> 0.0526, TNS 0.0000 -> 0.0000  (bar: no worse than R0 beyond the rerun spread)
area                          met     533132 -> 533334 um2 (+0.04%)  (bar: added cell area under 2%)
placement                     met     pass  (bar: legal)
equiv                         met     pass  (bar: logic equal)
run time                      met     16.4 min  (bar: 30 minutes (aim))
bars: 29 met, 0 missed
```

The pixout rows give the same slow-corner figures as func. At the fast corner pixout setup went from 3.8369 to 3.8434 ns as extracted and to 3.8029 ns with fill grounded. At the typical corner setup went from 3.1332 to 3.1585 ns and hold from 0.0199 to 0.0304 ns.

## Against the third full-size run

| Figure | `runs/imgpipe-full-fin3.md` (0a97702) | Release (b462b57) |
|---|---|---|
| Signal vias with a second cut (count_vias) | 166,156 (+5.60%) | 166,220 (+5.64%) |
| Clock vias with a second cut | 8,013 | 8,025 |
| Vias given up for timing | 376 | 300 |
| Antenna: check_antennas / kit deck / unfixable | 0 / 0 / 0 (109 nets on R0) | 0 / 0 / 0 |
| Setup slow WNS (ns) | +0.0957 | +0.0967 |
| Setup slow WNS, fill grounded | +0.0674 | +0.0685 |
| Hold fast WNS | +0.0132 | +0.0129 |
| Hold slow WNS | +0.0788 | +0.0784 |
| Hold fast WNS, fill grounded | +0.0531 | +0.0526 |
| lvs, grid | not run | pass, pass (R0 pass) |
| Added cell area | +0.04% | +0.04% |
| Tool run | 23.7 min (loaded machine) | 16.4 min |

The new charge of a second cut (its lower resistance only, as the extractor sees it) and the setup rule for critical views (`runs/imgpipe-full-via-model.md`) give 64 more signal cuts at full size and 76 fewer vias given up. Setup is 1 ps better. Hold is 0.3 to 0.5 ps below the third run in each view and still 7 to 12 ps above R0. The stricter copy of the kit's antenna deck still marks the one net `_06429_` on the finished block, as before.

## Not run or not measured

- Peak memory was not measured in this run. The tool run at the same code in `runs/imgpipe-full-via-model.md` (fin6) had a largest process of 7.2 GB.
- signoff's crossings, macros, power and ir checks were not run. drc ran without `--release`.
- The no-edit rerun's signoff layout run exits 1, because R0's 109 antenna violations fail its antenna check. The judge reads its report for the timing spread only.
