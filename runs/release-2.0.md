# Release 2.0: imgpipe, entropy and the netlist drop at full size

Release 2.0 was run twice from the same builds. The first run, with the tool of e9c0e09, met every bar row on
imgpipe and entropy and 27 of 29 on the drop. The drop's miss was traced to a diode repair and fixed in 837d791,
and the second run, with the tool of ab34cb2, met 29 of 29 rows on each of the three blocks. The second run is the
release's (section "Second run, tool at ab34cb2").

## How the first run was made

A fresh clone of 264b5b2 with `build/` linked to an empty folder (`/var/cache/alruba-fin/rel`) built the three
blocks from committed files with `make entropy-full-figures`, `make imgpipe-full-figures` and `make imgpipe-drop`
(then `make imgpipe-drop-figures`), all started at once on the 15-core machine. The clone was then moved forward to
each tool commit with `git pull`, and every stage was reused through its content stamp, since no flow file changed
after 264b5b2 apart from the make targets. Each block then went through `FINISH_PART=start` of
`tests/finish_block.sh` (the no-edit rerun and the coordinate-order script on R0 and on the stock start), the tool
run with its replay check (`FINISH_PART=tool`), and `tests/judge_block.sh` in fresh processes. The tool runs were
made one at a time, with at most one judge beside them at the lowest priority. The tool of that run was e9c0e09's
(version 2.0.0).

## Stage wall times (s)

| Stage | imgpipe | entropy | drop |
|---|---|---|---|
| synth, floorplan, place, cts | 36, 35, 319, 74 | 33, 27, 274, 74 | imgpipe's |
| patch (synthesis, splice, legalize, proof) | | | 93 |
| R0 routing, finishing and extraction | 1,241 | 1,114 | 1,760 |
| stock start, the same | 1,546 | 1,123 | 2,492 |
| start figures (signoff, decks, density), about | 840 | 1,140 | 780 |
| tool run | 875 (12dbff1), 806 (release) | 1,593 | 1,396 |

The six routing stages ran side by side, four threads each, with the reduced entropy runs and a CI run beside
them (load up to 37 on 15 cores), so their times are those of a loaded machine. The figures times are read from
the files' dates. The largest single process of a tool run held 6.9 GiB in imgpipe's release run (resident, sampled every 3 s
from its start) and 7.0 GiB in the drop's run 1 (sampled from its sixth minute). The sum over the run's processes
was not measured, since the forked workers share most of their pages. Entropy's run was not sampled.

## Rebuilt R0s

| Block | R0 `6_final.def` SHA-256 | Same as before |
|---|---|---|
| imgpipe | `c9cdca400adc48d0b72291dd29a61aa21720132a6e2f6794309b66bda46306a3` | yes, and the ODB `9fe2b7ac803d4045784f4ed40bd32ce56fd601322e5570605fb4967a9b5ba8ae` and the stock start's DEF `cfd17bd6aea69193709195de0029b4f1f2b7b0e2e3a66d4103b5919afd519fed` too (`runs/imgpipe-full-release.md`) |
| entropy | `a869939db0c855d8cbc0fff9eac0170712ee1657dfb89fef459911b712d4680e` | no earlier digest was recorded; the script counts (136,360 and 136,653), single vias (184,263 and 184,340) and signoff timing of R0 are those of `runs/entropy-full-baseline.md` |
| drop | `721eb05057032f1ef956c0f64311c65a60aecea91b3d099a646ca42dd2f76ca4` | first build with stamps; its stock start's DEF is `6551e553c495e6afccd941dcf977e9e518c2dc79801d5c0c8dfe4cb33f8d1ba2` |

## Results of the first run against the earlier runs

| Row | imgpipe, release 1.0 | imgpipe, 12dbff1 and release | entropy, fcb8474 | entropy, e9c0e09 | drop, e9c0e09 |
|---|---|---|---|---|---|
| Second cuts (bar) | 166,220 (165,211) | 166,096 (165,211) | 143,188 (143,486) | 144,262 (143,486) | 167,477 (166,313) |
| Antennas, fill, drc, routing, lvs, grid | met | met | fill missed | met | met |
| Setup, plain and all metal | all-metal TNS missed | met | met | met | met |
| Hold, plain and all metal | met | met | plain missed in four views | met | slow hold missed at one SRAM input (func, pixout) |
| Area, placement, equiv | met | met | met | met | met |
| Run time (min) | 16.4 | 14.6, 13.4 | 30.7 | 26.6 | 23.3 |
| Rows met | 29 of 29 (before the all-metal rows) | 29 of 29 | 22 of 29 | 29 of 29 | 27 of 29 |

imgpipe's run at 12dbff1 was made in the same clone before the last two tool commits, whose only effect on it
would be the guard's fill-only rule for a setup miss (its guard met its bars in its first timing) and the version
string. It was run again with the release's tool at 8316a3a
(`FINISH_PART=tool`, on an idle machine apart from the sampler): exit 0 in 13.4 min (806 s: snapshot 46 s, reference
timing 140 s, antenna 139 s, vias 116 s, fill 45 s, guard 168 s, write 37 s), the guard's first timing within its
bars, and the same 166,096 second cuts. Its largest process held 6.9 GiB (sampled every 3 s from the run's start).
Its change list then served the drop's refusal test (below). Its judge is below.

The judge of the release rerun (`bash tests/judge_block.sh imgpipe-full`, fresh processes) gave 29 of 29 rows,
every figure identical to the run at 12dbff1 but the run time:

```
vias                                     met     166096 (+5.6% against the higher script count)  (bar: >= 1.05 x 157344 = 165211)
setup func/slow_1p08V_125C, all metal    met     WNS -0.0463 -> -0.0608, TNS -0.0463 -> -0.0700  (bar: WNS and TNS within 0.160 ns of R0)
hold func/fast_1p32V_m40C                met     WNS 0.0006 -> 0.0129, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)
run time                                 met     13.4 min  (bar: 30 minutes (aim))
bars: 29 met, 0 missed
```

## The drop in the first run

The drop's start record is in `runs/imgpipe-drop-build.md` and its runs in `runs/imgpipe-drop-fin.md`. The first
run's tool left one SRAM input 8.3 ps under R0's slow hold slack in both modes, so 27 of its 29 rows were met.
A second attempt (883bd0a) made that loss larger and was withdrawn; the third (837d791) is in the second run.

## Replay refusal on the drop, first run

`bash tests/drop_replay_refusal.sh` replayed the change list of imgpipe's release run on the drop's R0:

```
alruba-fin: error: changes.jsonl: made on a database with fingerprint sha256:390f3047801a18a61f802da869744f2ec52a750d8d920e82963b22de302909b7, 6_final.odb has sha256:b1c7658f5c44a10685d2203ff3f145e14bf0211b19d41479c8222c86cc6d3b81
drop_replay_refusal: pass: exit 2, ...
drop_replay_refusal: pass: nothing written to .../imgpipe-drop/refusal/out, 6_final.odb sha256 b1962504c06aa6b48889e387fc7f4e359bdbad1b0e9ce7cbdd886eb5ef2d91b8 unchanged
```

## Second run, tool at ab34cb2

The release clone was moved forward to ab34cb2 with `git pull` (a clean tree), and `/var/cache/alruba-fin/rel/drive2.sh`
(outside the repository) ran, in this order: `make imgpipe-full-figures`, `FINISH_PART=tool bash
tests/finish_block.sh imgpipe-full`, then imgpipe's judge at nice 19 beside `make entropy-full-figures` and
entropy's tool run (`FINISH_ALLOW_OVER=1`), then entropy's judge at nice 19 beside `make imgpipe-drop-figures` and
the drop's tool run, then the drop's judge and `tests/drop_replay_refusal.sh`. Every build and figures stage was
reused through its content stamp ("figures up to date ... not rerun"), since no flow file changed, and the
no-edit reruns and script counts of the first run stood, since the tool change touches only antenna repair. The
tool's code at ab34cb2 is that of the release commit. CI run 13 (`runs/ci-reduced.md`) ran beside the drop's tool
run and entropy's judge, so the drop's run time is that of a loaded machine (load up to 48 on 15 cores, the tool
at normal priority and the rest at nice 10 and 19).

| Stage | imgpipe | entropy | drop |
|---|---|---|---|
| tool run (s) | 734 | 1,591 | 1,020 |
| of it: snapshot, reference timing, antenna, vias, fill, guard, write | 43, 124, 76, 116, 42, 172, 44 | 53, 185, 34, 145, 44, 969, 49 | 48, 141, 99, 139, 42, 393, 40 |
| exit | 0 | 3 (allowed by `make full-entropy`) | 0 |
| diode nets on their own path, jumpers | 30 of 30, 79 | 1 of 1, 2 | 35 of 35, 86 |
| judge, wall time (min) | 19 | 29 | 17 |
| largest process, resident (GiB), sampled every 3 s | 6.9, from the run's third minute | 6.6, from its 23rd minute | 7.0, from its start |

The R0s are the first run's builds, with the same digests: imgpipe `c9cdca400adc48d0b72291dd29a61aa21720132a6e2f6794309b66bda46306a3`,
entropy `a869939db0c855d8cbc0fff9eac0170712ee1657dfb89fef459911b712d4680e`, drop
`721eb05057032f1ef956c0f64311c65a60aecea91b3d099a646ca42dd2f76ca4` (`6_final.def`, SHA-256). The drop's finished
DEF (`37a14c024d84573b22b11b6145539788ddc604a02274778e05d53e166da36ae8`) is byte-identical to that of its run 3 at
837d791 (`runs/imgpipe-drop-fin.md`), made on an idle machine the hour before.

### Results against the first run

| Row | imgpipe, first | imgpipe, second | entropy, first | entropy, second | drop, first | drop, second |
|---|---|---|---|---|---|---|
| Second cuts (bar) | 166,096 (165,211) | 166,497 (165,211) | 144,262 (143,486) | 144,283 (143,486) | 167,477 (166,313) | 167,950 (166,313) |
| Antennas, fill, drc, routing, lvs, grid | met | met | met | met | met | met |
| Worst setup loss against its bar, all metal, slow (ns) | TNS 0.024 of 0.160 | TNS 0.086 of 0.160 | WNS 0.087 of 0.227 | WNS 0.088 of 0.227 | TNS 0.031 of 0.160 | TNS 0.029 of 0.160 |
| Slow hold WNS, plain (R0) | 0.0784 (0.0714) | 0.0832 (0.0714) | 0.2718 (0.2718) | 0.2718 (0.2718) | 0.0874 (0.0957), missed | 0.1358 (0.0957) |
| Area, placement, equiv | met | met | met | met | met | met |
| Run time (min) | 13.4 | 12.2 | 26.6 | 26.5 | 23.3 | 17.0 |
| Rows met | 29 of 29 | 29 of 29 | 29 of 29 | 29 of 29 | 27 of 29 | 29 of 29 |

The judges' summaries (`bash tests/judge_block.sh BLOCK`, fresh processes):

```
imgpipe-full
vias                                     met     166497 (+5.8% against the higher script count)  (bar: >= 1.05 x 157344 = 165211)
setup func/slow_1p08V_125C, all metal    met     WNS -0.0463 -> -0.0786, TNS -0.0463 -> -0.1327  (bar: WNS and TNS within 0.160 ns of R0)
hold func/slow_1p08V_125C                met     WNS 0.0714 -> 0.0832, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)  (bar: no worse than R0 beyond the rerun spread)
run time                                 met     12.2 min  (bar: 30 minutes (aim))
bars: 29 met, 0 missed

entropy-full
vias                                   met     144283 (+5.6% against the higher script count)  (bar: >= 1.05 x 136653 = 143486)
setup func/slow_1p08V_125C, all metal  met     WNS 0.6222 -> 0.5343, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.227 ns of R0)
run time                               met     26.5 min  (bar: 30 minutes (aim))
bars: 29 met, 0 missed

imgpipe-drop
vias                                     met     167950 (+6.0% against the higher script count)  (bar: >= 1.05 x 158393 = 166313)
hold func/fast_1p32V_m40C                met     WNS -0.0181 -> 0.0199, TNS -0.0181 -> 0.0000 (spread 0.0000, 0.0000)  (bar: no worse than R0 beyond the rerun spread)
hold func/slow_1p08V_125C                met     WNS 0.0957 -> 0.1358, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)  (bar: no worse than R0 beyond the rerun spread)
hold pixout/slow_1p08V_125C              met     WNS 0.0957 -> 0.1358, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)  (bar: no worse than R0 beyond the rerun spread)
setup func/slow_1p08V_125C, all metal    met     WNS 0.0273 -> -0.0161, TNS 0.0000 -> -0.0294  (bar: WNS and TNS within 0.160 ns of R0)
run time                                 met     17.0 min  (bar: 30 minutes (aim))
bars: 29 met, 0 missed
```

On imgpipe the all-metal slow setup loss grew from 0.024 to 0.086 ns of TNS, still inside the 0.160 ns bar, while
the guard's own all-metal view gave -0.0394 ns in its first timing (-0.0212 at 12dbff1) and undid nothing. Which
endpoints and edits make that difference was not traced. On entropy the guard ended 2.3 ps under its own
all-metal setup floor (0.5890 against 0.5912 ns; 1.4 ps in the first run), inside the bar as before.

The replay refusal (`bash tests/drop_replay_refusal.sh`) passed again: the change list of imgpipe's second-run tool
run was refused on the drop's R0 with exit 2 and the fingerprint error, nothing was written, and the drop's R0
digest (`b1962504c06aa6b48889e387fc7f4e359bdbad1b0e9ce7cbdd886eb5ef2d91b8`) was unchanged.

## What was not run or not checked

- The judge of the drop's run 1 ran from a copy of its outputs, since run 2 had overwritten the build's; the copy
  was taken after run 1's replay check.
- The second run did not rebuild the blocks or rerun the no-edit reruns and script counts; both were reused from
  the first run (stamps and the unchanged `FINISH_PART=start` outputs).
- Signoff's crossings, macros, power and ir checks were not run, as before.
- The peak memory figure is partial (above).
