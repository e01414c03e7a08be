# Release 3.0: imgpipe, entropy at 9.45 ns and the netlist drop at full size

## How the run was made

A fresh clone of 0b80b97 with `build/` linked to an empty folder (`/var/cache/alruba-fin/rel4`) rebuilt every
block from committed files, started at 06:59 UTC before any tool change of this release's last day:
`make imgpipe-full-figures` then `make imgpipe-drop-figures`, and `make entropy-full-figures` beside them, then
`FINISH_PART=start bash tests/finish_block.sh BLOCK` for each block (the no-edit rerun and the coordinate-order
script on R0 and on the stock start). The clone was then moved forward with `git pull` to the release's tool,
85715b7 (version 3.0.0), and every stage was reused through its content stamp, since no flow file changed. Each
block then went through `FINISH_PART=tool bash tests/finish_block.sh BLOCK` and `tests/judge_block.sh BLOCK` in
fresh processes, the tool runs one at a time and each judge beside the next tool run at a lower priority. These
are the steps of `make full`, run by hand in that order so that the rebuild could start before the tool was
final; `make full` itself was not run.

Two things went otherwise than planned:

- The drop's R0 and stock routing were stopped at 08:42 by a process cleanup aimed at another job, and were
  routed again from their stamped inputs (`make imgpipe-drop-figures`). Both came out byte-identical to
  release 2.0's.
- The entropy tool run exited 3, so `finish_block.sh` stopped before its replay and via counts, as it now must
  (`make full-entropy` allows no exit 3). The rest of the script (copy of the netlist, replay on a fresh copy of
  R0 with its DEF comparison, the via counts) was run by hand with the script's own commands, then the judge.

The machine was loaded throughout: the rebuild, two full-size entropy attempts, the reduced blocks and a CI run
shared its 15 cores (load 30 to 42), so the times below are those of a loaded machine.

## Rebuilt R0s and stock starts

| Block | R0 `6_final.def` SHA-256 | Stock start `6_final.def` | Same as before |
|---|---|---|---|
| imgpipe | `c9cdca400adc48d0b72291dd29a61aa21720132a6e2f6794309b66bda46306a3` | `cfd17bd6aea69193709195de0029b4f1f2b7b0e2e3a66d4103b5919afd519fed` | yes, release 2.0's (and R0's ODB `9fe2b7ac803d4045...`) |
| entropy | `8ea26a590f738e77a8e4...a2b9a6` | `2142cadfc24963e2...` | yes, the frozen block's (`runs/entropy-full-baseline.md`) |
| drop | `721eb05057032f1ef956c0f64311c65a60aecea91b3d099a646ca42dd2f76ca4` | `6551e553c495e6afccd941dcf977e9e518c2dc79801d5c0c8dfe4cb33f8d1ba2` | yes, release 2.0's |

The script counts on R0 and the stock start are those of the start records: imgpipe 156,941 and 157,344 signal,
7,948 and 7,944 clock; entropy 143,054 and 143,181 signal, 9,489 and 9,481 clock.

## Stage wall times (s)

| Stage | imgpipe | entropy | drop |
|---|---|---|---|
| synth, floorplan, place, cts | 39, 35, 226, 91 | 35, 26, 193, 176 | imgpipe's |
| patch | | | 341 |
| R0 routing, finishing and extraction | 1,670 | 3,100 (3 cores) | 1,159 (second routing) |
| stock start, the same | 1,964 | 3,580 (3 cores) | 1,668 (second routing) |
| start figures (signoff, decks, density), from the log times, about | 1,660 | 2,350 | 850 |
| no-edit rerun and the script on R0 and the stock start | 375 | 363 | 389 |
| tool run (`finish_block.sh`'s figure) | 956 | 1,918 | 954 |

## imgpipe

Exit 0 in 15.9 min (945 s: snapshot 50 s, reference timing 186 s, antenna 128 s, vias 174 s, fill 47 s, guard
214 s, write 39 s). The guard's first timing met its targets, so nothing was undone. 24 vias were doubled on the
second offer. The replay gave the same DEF. The judge met 29 of 29 rows and the clock target:

```
vias                                     met     166553 (+5.9% against the higher script count)  (bar: >= 1.05 x 157344 = 165211)
clock vias                               met     8145 of R0's 12107 single clock vias doubled  (target: >= the higher script count 7948 (project target))
setup func/slow_1p08V_125C               met     WNS 0.0628 -> 0.0749, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.160 ns of R0)
hold func/fast_1p32V_m40C                met     WNS 0.0006 -> 0.0106, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)  (bar: no worse than R0 beyond the rerun spread)
setup func/slow_1p08V_125C, all metal    met     WNS -0.0463 -> -0.0902, TNS -0.0463 -> -0.1503  (bar: WNS and TNS within 0.160 ns of R0)
hold func/fast_1p32V_m40C, all metal     met     WNS 0.0029 -> 0.0527, TNS 0.0000 -> 0.0000  (bar: no worse than R0 beyond the rerun spread)
area                                     met     533132 -> 533317 um2 (+0.03%)  (bar: added cell area under 2%)
run time                                 met     15.9 min  (bar: 30 minutes (aim))
bars: 29 met, 0 missed
project targets: 1 met, 0 missed
```

The pixout mode gives the same timing figures. The guard's and the judge's changes agreed within 0.36 of the
setup tolerance and 0.116 of the hold tolerance, and exit 0 agreed with the judge's timing rows. An earlier tool
run in the same clone with 83462c8 (before the timing screen was dropped) gave exit 0 in 17.8 min, 166,551
second cuts and 8,119 clock cuts; its judge was stopped when the tool moved on.

## entropy

Exit 3 in 32.0 min (1,905 s by the tool's clock: snapshot 43 s, reference timing 245 s, antenna 64 s, vias 193 s,
fill 83 s, guard 1,133 s, write 45 s). The via step placed 151,485 cuts, 146,023 on signal nets and 5,462 on clock
nets (783 in the third attempt), with 138 on the second offer; it gave up 10,331 for timing, 5,637 at slow setup
on data nets and 4,078 clock cuts at fast hold, 3,891 of them at `g_lane[3].u_lane.buffer_data[2]`. Fill left
Metal2 at 33.9%. The guard timed four rounds:

| Guard round | All-metal slow setup TNS (R0 -0.820, floor -0.990) | Undone |
|---|---|---|
| 1 | -2.775 | 10,160 fill, 289 stubs (cost model) |
| 2 | -2.301 | 9,752 fill, 253 stubs (cost model) |
| 3 | -1.870 | 8,899 fill, 855 stubs (worst paths) |
| 4 | -1.671 | still over, exit 3 |

The replay gave the same DEF. The judge met 24 of 29 rows:

```
vias                                   MISSED  144866 (+1.2% against the higher script count)  (bar: >= 1.05 x 143181 = 150340)
clock vias                             MISSED  5207 of R0's 14955 single clock vias doubled  (target: >= the higher script count 9489 (project target))
fill                                   MISSED  rule/M2.j  (bar: 0 density violations)
setup func/slow_1p08V_125C             met     WNS 0.0189 -> 0.0330, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.189 ns of R0)
hold func/fast_1p32V_m40C              met     WNS 0.1025 -> 0.1073, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)  (bar: no worse than R0 beyond the rerun spread)
setup func/slow_1p08V_125C, all metal  MISSED  WNS -0.1373 -> -0.1941, TNS -0.7973 -> -1.6313  (bar: WNS and TNS within 0.189 ns of R0)
hold func/fast_1p32V_m40C, all metal   met     WNS 0.1039 -> 0.1125, TNS 0.0000 -> 0.0000  (bar: no worse than R0 beyond the rerun spread)
area                                   met     558882 -> 558893 um2 (+0.00%)  (bar: added cell area under 2%)
run time                               MISSED  32.0 min  (bar: 30 minutes (aim))
bars: 24 met, 5 missed
project targets: 0 met, 1 missed
```

The div mode's all-metal slow setup row gives the same figures. Antennas (R0's 7 nets to 0 by both judges), drc,
routing, lvs, grid, placement and equiv were met. The guard's and the judge's changes agreed within 0.857 of the
setup tolerance and 0.118 of the hold tolerance, and exit 3 agreed with the judge's missed timing rows. These are
the misses of the three attempts (`runs/entropy-full-fin.md`), with the clock cuts up from 783 to 5,207 by count
on R0's single vias.

## The drop

Exit 0 in 15.9 min (944 s: snapshot 48 s, reference timing 230 s, antenna 132 s, vias 153 s, fill 46 s, guard
185 s, write 39 s). The guard's first timing met its targets, and 58 vias were doubled on the second offer. The
replay gave the same DEF. The judge met 29 of 29 rows and the clock target:

```
vias                                     met     167962 (+6.0% against the higher script count)  (bar: >= 1.05 x 158393 = 166313)
clock vias                               met     8179 of R0's 12109 single clock vias doubled  (target: >= the higher script count 7933 (project target))
setup func/slow_1p08V_125C               met     WNS 0.1246 -> 0.1391, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.160 ns of R0)
hold func/fast_1p32V_m40C                met     WNS -0.0181 -> 0.0059, TNS -0.0181 -> 0.0000 (spread 0.0000, 0.0000)  (bar: no worse than R0 beyond the rerun spread)
setup func/slow_1p08V_125C, all metal    met     WNS 0.0273 -> -0.0500, TNS 0.0000 -> -0.0687  (bar: WNS and TNS within 0.160 ns of R0)
hold func/slow_1p08V_125C, all metal     met     WNS 0.1008 -> 0.1920, TNS 0.0000 -> 0.0000  (bar: no worse than R0 beyond the rerun spread)
area                                     met     534497 -> 534704 um2 (+0.04%)  (bar: added cell area under 2%)
run time                                 met     15.9 min  (bar: 30 minutes (aim))
bars: 29 met, 0 missed
project targets: 1 met, 0 missed
```

The copies' changes agreed within 0.40 of the setup tolerance and 0.54 of the hold tolerance, and exit 0 agreed
with the judge. `tests/drop_replay_refusal.sh` then replayed imgpipe's release change list on the drop's R0: the
tool refused it for its fingerprint with exit 2 and wrote nothing.

## Not run

`make full` as one command was not run; its steps were, as above. Peak memory was not sampled in this run. The
typical corner is judged on the plain extraction only, as before.
