# Release 4.0: timing recovery on imgpipe, entropy at 9.45 ns and the netlist drop

## How the run was made

The release 3.0 clone (`/var/cache/alruba-fin/rel4`, whose every R0 and stock start was rebuilt from committed
files on 2026-12-23 from 06:59 and came out byte-identical to the earlier builds, `runs/release-3.0.md`) was moved
forward with `git pull` to the tool of 45750fc (version 4.0.0: timing recovery, the enclosure charges measured
again, `runs/enclosure-charge.md`). No flow file changed, so every start was reused through its content stamp.
Each block then went through `FINISH_PART=tool bash tests/finish_block.sh BLOCK` under
`flow/measure/peak_memory.py`, one tool run at a time, and `tests/judge_block.sh BLOCK` at nice 10 beside the next
tool run; the drop's refusal check followed its judge. These are the steps of `make full` by hand; `make full` as
one command (`tests/full_run.sh`, added in this release) was not run, since the session could not hold the
rebuild of all three blocks and the runs. It is left for the next release run.

The machine was loaded: the entropy judge of the first recovery run, two CI runs (20 and 21) and the reduced
blocks ran beside the later tool runs, so the run times are those of a loaded machine, entropy's most of all.

Commits after 45750fc change recovery's report (the cells that did not fit are listed, each path cell is counted
under one outcome), measure the reserved fillers' distance as the antenna step does, close the swap sessions when
one fails to start, and fix the version test. They were not run at full size.

## Results

| Row | imgpipe | entropy (9.45 ns) | netlist drop |
|---|---|---|---|
| Vias (bar 1.05 x the higher script count) | 166,552 against 165,211, met | 144,930 against 150,340, missed | 167,991 against 166,313, met |
| Clock vias (project target) | 8,144 against 7,948, met | 5,197 against 9,489, missed | 8,180 against 7,933, met |
| Antennas, fill, drc, routing, lvs, grid | met | Metal2 33.9% against 35% (M2.j) missed; the rest met | met |
| Worst setup row, all metal | slow TNS -0.0463 to -0.1489 ns (bar 0.160), met | slow TNS -0.7973 to -2.0940 ns (bar 0.189), missed; plain met | slow TNS 0 to -0.0369 ns (bar 0.160), met |
| Hold, plain and all metal | met | met | met (fast -0.0181 to +0.0061 ns) |
| Area, placement, equiv | +0.03%, met | +0.00%, met | +0.04%, met |
| Run time | 15.7 min, met | 43.2 min, missed (loaded) | 20.4 min, met |
| Rows met, project target | 29 of 29, met | 24 of 29, missed | 29 of 29, met |
| Exit, agreement (setup, hold) | 0; 0.34, 0.44 | 3, agreeing with the judge; 1.61 (missed), 0.11 | 0; 0.24, 0.50; R0 refuses imgpipe's list |
| Peak memory (proportional, sampled every 2 s) | 12.7 GiB | 14.6 GiB | 12.9 GiB |

## Step times (s, the tool's clock)

| Step | imgpipe | entropy | drop |
|---|---|---|---|
| snapshot | 39.9 | 52.4 | 50.1 |
| reference timing | 137.1 | 209.7 | 151.0 |
| recovery (planning pass within it) | 210.4 (154.3) | 752.6 (455.1) | 230.5 (168.9) |
| R1 timing | skipped, no swap | skipped, no swap | 169.3 |
| antenna | 70.9 | 66.0 | 87.0 |
| vias | 118.2 | 222.6 | 140.0 |
| fill | 37.8 | 109.2 | 39.7 |
| guard | 187.2 | 989.9 (two rounds) | 192.8 |
| write | 37.2 | 46.8 | 48.4 |
| total | 933.8 | 2,573.1 | 1,212.8 |

## Recovery

| Figure | imgpipe | drop |
|---|---|---|
| Targets, need | 12 entries, 0.829 ns | 10 entries, 0.477 ns |
| Path cells: placed, no stronger drive, no free fillers, would need wiring, other | 1, 60, 33, 23 | 2, 79, 41, 28, 1 on an antenna net |
| Swaps taken | none (the placed ones gained nothing) | 1: `_42447_` `sg13g2_nor2_1` to `sg13g2_nor2_2`, 0.48 um left, +3.6 um2, 0.179 ns at the targets |
| Need left | 0.829 ns | 0.298 ns |
| The cells that did not fit, timed as if they had | would cover the whole need | would cover the rest |
| Taken back after R1 | | none |

On the drop the swap went through R1, the later steps and the replay, and the judge passed drc (with the kit's
extra rules), lvs, equiv, placement and routing on the finished block; `runs/imgpipe-drop-swaps.png` shows its
place. On imgpipe and the drop the cells that lacked room or wiring would have bought all of the need, so there
stub routing would pay; on entropy they would buy 30% of it (below).

## Measured factors

- Enclosure charge per um2, measured again on release 3.0's imgpipe block: Metal1 0.516, Metal2 0.710, Metal3
  0.784, Metal4 0.503, Metal5 0.919 fF/um2 (`runs/enclosure-charge.md`), now in the tool.
- The credit's factor, from the budget's ledger against the guard's timing of the finished block
  (`flow/measure/credit_factor.py`): imgpipe 6,366 credited entries, median 1.62, weighted fit 1.65 (setup 293
  entries, median 1.08; hold 6,073, median 1.63), no entry with a harm under a tenth of its gain; entropy 6,477
  entries, median 4.68, weighted fit 4.75, none with small harm; the reduced
  entropy block 1,134 entries, median 2.27, and 0.95 over the 10 entries with small harm. The harm, charged edit
  by edit against each endpoint's worst path, is overcharged, and that error dominates the fits, so they show
  the budget conservative overall, not the credit's own worth. The factor stays at one half (listed).
- Fill that keep-outs narrowed past the budget could let in, as the cost model sees all their spare tiles:
  imgpipe 69 Metal2 nets, at most 38.1 ps and 0.172 ns summed; the drop 133 nets, at most 15.2 ps and 0.263 ns
  summed; entropy 1,905 Metal2 and 1,747 Metal3 nets, at most 16.0 and 31.3 ps, 2.22 and 3.62 ns summed (an
  upper bound, since it counts every spare tile). On entropy that fill is the bulk of what the guard then has to
  undo.

## entropy

The release tool's entropy run (its second with recovery; the first, with the tool of 53166c0, is in
`runs/entropy-full-fin.md`) made no swap again: 70 targets needing 7.433 ns, the same 730 path cells with 5
placeable, none gaining. On the loaded machine its planning pass took 455 s and the choice used its whole time
limit, so the cells that did not fit were timed 211 times without one being taken (`stopped: run time`); the
first run's figure for them, 2.09 ns of 7.07 ns, stands. The guard started later and had time for two rounds,
not the first run's four, so it left more fill and stub metal beside the failing lane paths: all-metal slow
setup TNS -2.094 ns against release 3.0's -1.631 and the first run's -1.631. The guard's and the judge's slow
all-metal TNS changes were 30.4 ps apart against a tolerance of 18.9 ps (1.61), as in release 3.0's third
attempt (1.56), with about thirty endpoints under zero. The via and clock figures moved by a few cuts with the
new enclosure charges (144,930 and 5,197).

| Row | Release 3.0 (85715b7) | Recovery, first run (53166c0) | Release 4.0 (45750fc, loaded) |
|---|---|---|---|
| Vias (bar 150,340) | 144,866 | 144,866 | 144,930 |
| Clock vias (target 9,489) | 5,207 | 5,207 | 5,197 |
| Metal2 (35%) | 33.9% | 33.9% | 33.9% |
| All-metal slow setup TNS (R0 -0.7973, bar 0.189) | -1.6313 | -1.6313 | -2.0940 |
| Run time (judge's clock) | 32.0 min | 33.8 min | 43.2 min |
| Guard rounds timed | 4 | 4 | 2 |
| Agreement, setup | 0.86 | 0.86 | 1.61 (missed) |
| Rows met | 24 of 29 | 24 of 29 | 24 of 29 |

No placement picture of entropy is drawn for this release, since no cell was swapped; the drop's, with its one
swap marked, is `runs/imgpipe-drop-swaps.png`.

## What was not run

`make full` as one command from a clean checkout; the full-size runs of the commits after 45750fc; a run on an
idle machine for entropy's run time.
