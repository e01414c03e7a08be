# Test blocks laid out again after the reset repair

The reset repair (2dba874, 831888d, 7925035) changed the RTL of both test blocks in every configuration:
reset links between the register side and the pixel or core side, imgpipe's settings copy used three clocks
after it is taken, entropy's core-side FIFO clear started on a core edge for an output reset, and the output
byte cleared with the read side. Every full-size R0 and stock start was therefore rebuilt from committed files,
and the tool of these commits (unchanged since 01cbe02, version 4.0.0) and the judge ran on the new blocks.

## How the runs were made

- imgpipe and the drop: a fresh clone of 831888d (`/var/cache/alruba-fin/rel5`) with `build/` linked to an
  empty folder (a venv for the tool was made inside it, as CI does), `make imgpipe-full-figures` and then
  `make imgpipe-drop-figures`. A first `make full` in this clone was stopped after 8 minutes, when a commit
  written during the register side's hold was found to be dropped (fixed in 831888d), and a second after 21
  minutes, when entropy's bench showed the output-reset change still to be needed; the second had finished
  imgpipe's synthesis, floorplan, placement and clock tree, which the next run reused through their stamps.
- entropy: a fresh clone of 9427e67 (`rel5e`), `build/` empty, `make entropy-full-figures`. Its RTL, SDCs and
  flow files are those of the README's commit.
- Then `tests/finish_block.sh BLOCK` under `flow/measure/peak_memory.py`, one block at a time (imgpipe,
  entropy, the drop), each `tests/judge_block.sh BLOCK` at nice 10 beside the next tool run, and the drop's
  refusal check before its judge: the steps of `make full`, by a script outside the repository, since the two
  clones were at different commits. `make full` as one command was not run.
- The machine also ran CI run 22 (`runs/ci-reduced.md`) while the starts were routed, and the drop's routing
  ran beside imgpipe's tool run, so imgpipe's run time is that of a loaded machine.

Between 831888d and the README's commit only the benches, the documents, the reset-domain check and the
planted via patches of the reduced block's judge changed; no file that a stage, the tool or a full-size judge
reads for imgpipe or the drop.

## Starts

| Block | Cells (buffers aside) | R0 `6_final.def` SHA-256 | Stock start `6_final.def` |
|---|---|---|---|
| imgpipe | 33,411 (32,654 before) | `c825f82edec3312ff7df145d0bb5ea37f6091d76a1b870eb4a5fb159377f11db` | `9dfd12d75c36fdffe94775d482b1c39e1ca8384f38db46f87f2a88d0241c27a7` |
| entropy | 26,316 | `656171ba4c308267620b586a54d280036e82f3b9d19c29f8410cfb0f903b409b` | `8c0a884a26947c84fe43c6a0657ec14c6caaf0225e8336c5b3a7b7e3a381c6ed` |
| drop | patch: 220 cells removed, 310 added, equivalence proved | `bb9ef92fdb0bb2f14d6090d49f3f98c46dab7486ea89c50b18514b9244c2a133` | `0710c8a6ca8db2a5524acd561de4ea8bc9d6f05f874c65919e658f84eb2313c6` |

imgpipe grew by 757 cells, mostly the 275-bit copy of the staged settings. The drop's patch, made the same way
as before from the drop revision's statistics unit, proved equal to the drop synthesis:

```
patch: 220 cells removed, 310 added, 48 pins rewired, 220 nets removed
legalizer: 310 of 310 new cells moved from their start places, mean 11.00 um, largest 50.91 um; 0 old cells moved
equiv: 3792 points, 28 equal in structure, 3764 in a miter of 59364 and-gates; 3736 registers by name, 2 paired, 0 unpaired
equiv: proved
```

| Stage (s) | imgpipe | entropy (3 cores) | drop |
|---|---|---|---|
| synth, floorplan, place, cts | 44, 36, 225, 76 | 25, 21, 178, 143 | imgpipe's |
| patch | | | 102 |
| R0, stock start (side by side) | 1,318, 1,665 | 2,318, 2,340 | 1,079, 1,358 |
| all starts with their figures (wall) | 5,380 for imgpipe and the drop in turn | 2,938 | |
| peak memory of the starts (proportional) | 18.9 GiB | 18.3 GiB | |

Timing of the new R0s at the slow corner (signoff's extraction):

| Block | Slow setup WNS, TNS | Fast hold WNS | Single vias, signal and clock |
|---|---|---|---|
| imgpipe (8 ns) | +0.3656 ns, 0 | +0.0224 ns | 219,492 and 12,922 |
| entropy (9.45 ns) | -0.2577 ns, -1.7532 ns | +0.1000 ns | 190,191 and 14,851 |
| drop (8 ns) | +0.1621 ns, 0 | +0.0680 ns | 222,523 and 13,017 |

entropy's R0 now misses slow setup at 9.45 ns by 0.258 ns on the coder's `low` and `range` registers of lane
0, whose logic the repair did not touch: the placement moved with the netlist. Its period was set by a sweep in
which R0 passed by 19 ps (`runs/entropy-full-sweep.md`), so a shift of this size is within the sweep's noise.
The period was kept, and the miss is listed. signoff's `sdc` check, whose period items compare every clock of
each mode with the limits file, passed in modes func and div on entropy's R0 and stock start with `clk_div` at
18.9 ns, and on the reduced entropy block's R0 and finished block (CI run 22) with 17.34 ns. The reduced
imgpipe block's benches ran at `clk_pix` 6.2 ns in CI run 22. `exceptions` and `constrained` passed on all
three full-size blocks with the new crossings.

![imgpipe placement](imgpipe-full-r5-placement.png)

![entropy placement](entropy-full-r5-placement.png)

The pictures are of the new R0s, drawn by `flow/measure/placement_picture.py --width 600`.

## imgpipe

Exit 0 in 19.2 min (1,141 s by the tool's clock: snapshot 45 s, reference timing 168 s, recovery 259 s, antenna
94 s, vias 156 s, fill 54 s, guard 207 s, write 50 s), replay identical, peak memory 11.6 GiB. Recovery found 8
targets (0.04 to 0.17 ns), 121 path cells of which 3 placeable, none with a gain, so no swap.

```
vias                                     met     168478 (+6.1% against the higher script count)  (bar: >= 1.05 x 158793 = 166733)
clock vias                               met     8642 of R0's 12922 single clock vias doubled  (target: >= the higher script count 8478 (project target))
antennas                                 MISSED  kit deck 1 nets, check_antennas 1 nets, 0 listed unfixable  (bar: 0, apart from nets listed unfixable)
hold func/typ_1p20V_25C                  MISSED  WNS 0.1187 -> 0.1184, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)  (bar: no worse than R0 beyond the rerun spread)
setup func/slow_1p08V_125C, all metal    met     WNS 0.2312 -> 0.1464, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.160 ns of R0)
area                                     met     556431 -> 556616 um2 (+0.03%)  (bar: added cell area under 2%)
run time                                 met     19.2 min  (bar: 30 minutes (aim))
bars: 27 met, 2 missed
```

The other rows (fill, drc, routing, lvs, grid, every other setup and hold view, placement, equiv) were met.
The guard agreed with the judge within 0.054 of the setup tolerance and 0.35 of hold, but the agreement check
failed, since the tool exited 0 while the judge missed a timing row.

- Antennas. R0 had 99 nets over the limit by the tool's calculator, and the tool reports 0 after its repair.
  check_antennas still finds `_31079_` over at Metal3 on two buffer inputs (`place9920/A` 245.1 against 200,
  R0 243.0; `place9942/A`), although the tool's jumper on that net was planned to bring them to 42.7 and 54.9
  and its wiring is in the finished database (the net's Metal4 segments went from 5 to 6). Why the calculator
  and check_antennas disagree after the jumper was not traced. The kit's deck flags `reg_wdata[3]` on
  Metal5 and the top metals at the input buffer `hold11496/A`, as it did on R0; check_antennas and the tool's
  calculator never flagged that net, so the tool left it.
- Hold at the typical corner. The typical corner is not among the tool's views (slow and fast), and the
  judge's typical view lost 0.3 ps on its worst hold endpoint, with a rerun spread of 0.

## entropy

Exit 3 in 32.9 min (1,955 s by the tool's clock: snapshot 41 s, reference timing 183 s, recovery 477 s, R1 timing
172 s, antenna 40 s, vias 168 s, fill 77 s, guard 641 s, write 56 s), with the drop's starts and imgpipe's judge
beside it, peak memory 14.5 GiB. Recovery found 80 targets needing 12.21 ns in all; of 896 path cells 571 have
no stronger drive, 160 no free fillers, 155 would need wiring and 10 had a place. It swapped one cell
(`_57403_` `sg13g2_inv_1` to `sg13g2_inv_2`, 5.4 ps), so R1 ran. The guard's last round left all-metal slow setup
at WNS -0.4669 ns and TNS -5.856 ns against floors of -0.5725 ns and -4.3494 ns, a miss, hence exit 3.

```
vias                                   MISSED  134416 (-3.3% against the higher script count)  (bar: >= 1.05 x 138991 = 145941)
clock vias                             MISSED  9188 of R0's 14851 single clock vias doubled  (target: >= the higher script count 9390 (project target))
antennas                               met     kit deck 0 nets, check_antennas 0 nets, 0 listed unfixable  (bar: 0, apart from nets listed unfixable)
fill                                   MISSED  rule/M2.j  (bar: 0 density violations)
setup func/slow_1p08V_125C, all metal  MISSED  WNS -0.4004 -> -0.4549, TNS -4.1305 -> -5.4637  (bar: WNS and TNS within 0.189 ns of R0)
area                                   met     544157 -> 544169 um2 (+0.00%)  (bar: added cell area under 2%)
run time                               MISSED  32.9 min  (bar: 30 minutes (aim))
bars: 24 met, 5 missed
project targets: 0 met, 1 missed
```

The same five rows are missed as in release 4.0 (`runs/release-4.0.md`): the vias, Metal2 density, all-metal
slow setup in both modes and the run time, and the clock cuts stay under the script's count. R0's three
check_antennas nets (`rst_core_n`, `rst_out_n` and an output clock leaf) and the kit deck's markers went to 0,
drc, routing, lvs and grid were as R0, and plain setup and every hold view were met, though R0 itself misses
plain slow setup (above). The guard agreed with the judge within 0.549 of the setup tolerance and 0.102 of hold,
and exit 3 agreed with the judge's missed timing rows. The tool's run time was measured with the drop's starts
and imgpipe's judge beside it.

## Netlist drop

Exit 0 in 21.9 min (1,302 s by the tool's clock: snapshot 67 s, reference timing 212 s, recovery 319 s, antenna
112 s, vias 170 s, fill 60 s, guard 204 s, write 42 s), replay identical, peak memory 11.5 GiB. Recovery found
6 targets needing 0.407 ns and made no swap. `tests/drop_replay_refusal.sh` then replayed imgpipe's new change
list on the drop's R0: the tool refused it for its fingerprint with exit 2 and wrote nothing.

```
vias                                     met     170637 (+6.1% against the higher script count)  (bar: >= 1.05 x 160874 = 168918)
clock vias                               met     8776 of R0's 13017 single clock vias doubled  (target: >= the higher script count 8557 (project target))
antennas                                 MISSED  kit deck 1 nets, check_antennas 0 nets, 0 listed unfixable  (bar: 0, apart from nets listed unfixable)
setup func/slow_1p08V_125C, all metal    met     WNS 0.0452 -> -0.0256, TNS 0.0000 -> -0.0319  (bar: WNS and TNS within 0.160 ns of R0)
area                                     met     559635 -> 559837 um2 (+0.04%)  (bar: added cell area under 2%)
run time                                 met     21.9 min  (bar: 30 minutes (aim))
bars: 28 met, 1 missed
```

The one miss is imgpipe's: the kit's deck flags `reg_wdata[3]` at the input buffer `hold11496/A` on the drop
too, which check_antennas and the tool's calculator pass. The guard agreed with the judge within 0.334 of the
setup tolerance and 0.096 of hold, and exit 0 agreed with the judge's timing rows.

## Summary

| Row | imgpipe | entropy (9.45 ns) | netlist drop |
|---|---|---|---|
| Vias (bar 1.05 x the higher script count) | 168,478 against 166,733, met | 134,416 against 145,941, missed | 170,637 against 168,918, met |
| Clock vias (project target) | 8,642 against 8,478, met | 9,188 against 9,390, missed | 8,776 against 8,557, met |
| Antennas | check_antennas 1 net, kit deck 1 net, missed | R0's nets to 0, met | kit deck 1 net, missed |
| Fill | met | Metal2 (M2.j) missed | met |
| Worst setup row, all metal | slow WNS 0.2312 to 0.1464 ns, met | slow TNS -4.1305 to -5.4637 ns (bar 0.189), missed | slow TNS 0 to -0.0319 ns, met |
| Hold | typical corner 0.3 ps worse, missed; the rest met | met | met |
| Area | +0.03% | +0.00% | +0.04% |
| Run time | 19.2 min (loaded) | 32.9 min (loaded), missed | 21.9 min |
| Rows met | 27 of 29 | 24 of 29 | 28 of 29 |
| Exit; agreement (setup, hold) | 0, against a missed row; 0.054, 0.35 | 3, agreeing; 0.549, 0.102 | 0, agreeing; 0.334, 0.096 |
| Peak memory of the tool run | 11.6 GiB | 14.5 GiB | 11.5 GiB |

Not run: `make full` as one command; signoff's gatesim, coverage, mutants, crossings, power and ir checks on
the new blocks; a gate-level simulation of the commit_reset tests. The misses are listed in
`doc/known_issues.rst`.
