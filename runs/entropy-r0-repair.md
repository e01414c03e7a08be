# entropy's R0 at 9.45 ns after the reset repair

The R0 rebuilt from the repaired sources (9427e67, `runs/reset-repair-layouts.md`) missed slow setup at the
frozen 9.45 ns by 0.2577 ns (TNS -1.7532 ns) on lane 0's coder registers, whose RTL the repair did not touch.
Before the repair the same period passed by 19 ps. This record traces the loss and the flow changes that mend
it; every run here is of the full configuration at 9.45 ns, with 3 cores a variant as in the sweep.

## Where the loss came from

Two things moved with the netlist.

**The lanes' gates.** The flow maps the whole block with ABC in one network, so the four lanes, which have the
same RTL, come out as four different netlists, and a change anywhere else remaps them. Timed in OpenSTA on the
synthesized netlist (slow corner, ideal clocks, mode func), the worst coder path of each lane:

| Netlist | Lane 0 | Lane 1 | Lane 2 | Lane 3 |
|---|---|---|---|---|
| Before the reset repair (2dba874^) | -0.443 | -0.680 | -0.548 | -0.301 |
| After it (9427e67) | -0.817 | -0.725 | -0.390 | -0.443 |
| After it, each lane mapped as a module of its own (207fc9c) | +1.532 | +1.605 | +1.605 | +1.396 |

(ns at 9.45 ns, worst endpoint of `low`.) Lane 0 lost 0.37 ns at synthesis, and the lanes spread over up to
0.43 ns with identical RTL. The last row is not comparable with the others: the whole-block netlists hold
8,476 of ABC's buffers and the lane-wise one 2,088, and placement takes ABC's buffers out and buffers again.
Placed in the same die, before the tree's repair, the whole-block mapping's worst path read -0.966 ns on placement parasitics and the lane-wise one -1.248 ns, so
the lane-wise mapping is not faster once placed. What it changes is that the four lanes get the same gates,
and keep them when other logic changes.

## Runs

| Build | Lanes mapped | Core | Chains taken out after the tree | Setup margin of the tree's repair | Flow's WNS after the tree | Repair at global routing, end (estimate) | R0 slow setup WNS / TNS (signoff, func and div) |
|---|---|---|---|---|---|---|---|
| 9427e67 | with the block | 65% of the netlist | no | 0 | -0.59 | -0.960 | -0.2577 / -1.7532, 12 endpoints |
| 207fc9c | each alone | 65% of the netlist (78% after placement) | no | 0 | -0.28 | stopped | stopped |
| 207fc9c, same die | each alone | 927.745 um square | no | 0 | -0.07 | stopped | stopped |
| control, 2e004e1 with the block's mapping | with the block | 65% of the netlist | 48 cells | 0 | -0.03 | -0.872 | -0.1861 / -0.9823, 7 endpoints |
| 2e004e1 | each alone | 927.745 um square | 14 cells | 0 | -0.01 | -0.770 | -0.0466 / -0.0466, 1 endpoint |
| control, affd474 with the block's mapping | with the block | 65% of the netlist | 69 cells; a 27-cell chain grew again on lane 0 | 0.15 ns | -0.42 | -0.919 | -0.3382 / -1.2620, 7 endpoints |
| affd474 (the block of the README) | each alone | 927.745 um square | 43 cells | 0.15 ns | +0.12 | -0.619 | **+0.1481 / 0** |

- 207fc9c mapped each lane alone with the core at 65% of the synthesized area. Mapped with the whole block the
  netlist held 8,476 of ABC's buffers, which placement takes out, so that core had been sized on an area 12%
  above the logic's; with the lanes' own mapping (2,088 buffers) the same 65% gave a core of 699,714 um2
  against 792,648, and placement reached 78%. It was stopped in routing, and the die was fixed at the
  927.745 um square that the block had (2e004e1).
- With the chains taken out and the repair run again, the flow ends the tree at -0.01 to -0.03 ns, as before
  the reset repair. The control with the whole-block mapping still missed by 0.186 ns on lane 0, whose gates are
  the slow ones. With each lane mapped alone, R0 missed by 0.047 ns on one endpoint of lane 1. Its lanes,
  now the same gates, ended between -0.047 and +0.223 ns, so routing moves a lane's worst path by about
  0.2 ns either way from the tree's estimate (lane 0 went from 0.007 to 0.213 ns, lane 1 from -0.006 to -0.047 ns,
  and the control's lane 0 lost 0.155 ns).
- With a setup margin of 0.15 ns the tree's repair left every lane at +0.116 to +0.152 ns on placement
  parasitics, and R0 passed slow setup at 9.45 ns in modes func and div with +0.1481 ns (lanes +0.148 to
  +0.260 ns; the worst path outside the lanes, `counters[159]`, at +0.624 ns). Fast hold WNS is +0.0628 ns.
  signoff's slack, corners and parasitics checks passed (35 of 35 slack items).
- The control with the whole-block mapping and the same hook failed by 0.338 ns: after the chains were taken
  out, the second repair strung a new 27-cell chain on the same path of lane 0 (`low[6]`). With the lane-wise
  mapping the second repair left no chain of four or more, so both changes stay. The hook takes chains out once; the
  control shows that a repair can build one again.

Each R0 was judged by `signoff run signoff/entropy.toml -D build=... -D stage=r0 -D core_period=9.45 --only
slack,corners,parasitics` in its own output folder. The per-lane figures of the tree come from OpenSTA on each
build's `4_cts.odb` with `estimate_parasitics -placement` and mode func's SDC; the synthesis figures from
OpenSTA on `1_2_yosys.v` with no wires. The figures before the reset repair come from synthesis, placement and
the tree rebuilt at 2dba874^ (no R0). The builds other than affd474 were made in scratch clones with the
changes named, and were not kept.

## The block of the README

`make entropy-full-figures` in a fresh clone of affd474 with an empty `build/`, 3 cores a variant. Its entropy
block files (RTL, constraints, `flow/entropy/`, `flow/ihp/`, the stage runner) equal those of the README's commit;
later commits change the reduced block's hook path, tests and documents.

| | R0 | Stock start |
|---|---|---|
| `6_final.def` SHA-256 | `443fb069a30918f66e4a015b246735004eceae4ca7f02efba59a6a448a9208c3` | `3d0716a7376a1278ebea55de95394dc3ea704c791a9ebcd02d8fc6ff13bb4ae8` |
| Slow setup WNS / TNS (func and div) | +0.1481 / 0 ns | +0.1346 / 0 ns |
| Fast hold WNS | +0.0628 ns | +0.0650 ns |
| Single vias, signal and clock | 193,802 and 14,917 | 193,768 and 14,932 |
| Utilization after routing (the flow's report) | 70% | |
| signoff, layout checks | all pass but antenna (R0 has no antenna repair: 10 nets by check_antennas) | all pass |
| signoff, drc | density minimums only (AFil.g, Metal1 to TopMetal2; R0 has no fill) | density minimums up to Metal4, as the stock start of 9427e67 |

Stage times: synthesis 30 s, floorplan 25 s, placement 175 s, tree 182 s, R0 2,274 s and the stock start
2,601 s side by side.

![entropy placement](entropy-full-r6-placement.png)

The picture is of the new R0, drawn by `flow/measure/placement_picture.py --width 600`.

## The tool and the judge on the new block

`tests/finish_block.sh entropy-full` under `flow/measure/peak_memory.py`, then `tests/judge_block.sh
entropy-full`, in the same clone (the steps of `make full-entropy`, run by a script outside the repository). The
tool is version 4.0.0, unchanged. CI run 24 ran beside the second half of the tool run and the judge.

Exit 3 in 32.4 min (1,934 s by the tool's clock: snapshot 49 s, reference timing 207 s, recovery 493 s, R1
timing 184 s, antenna 46 s, vias 192 s, fill 79 s, guard 532 s), peak memory 14.2 GiB. Recovery found 64
targets and swapped two cells (`_33870_` `sg13g2_and2_1` to `_2`, 78 ps; `_34617_` `sg13g2_mux2_1` to `_2`,
14 ps); 517 path cells have no stronger drive. The guard left all-metal slow setup at WNS -0.1622 ns and TNS
-0.8346 ns against floors of -0.1794 and -0.1886 ns, a miss, hence exit 3.

```
vias                                   met     150414 (+5.1% against the higher script count)  (bar: >= 1.05 x 143148 = 150305)
clock vias                             MISSED  5908 of R0's 14917 single clock vias doubled  (target: >= the higher script count 9380 (project target))
antennas                               MISSED  kit deck 1 nets, check_antennas 0 nets, 0 listed unfixable  (bar: 0, apart from nets listed unfixable)
fill                                   MISSED  rule/M2.j  (bar: 0 density violations)
setup func/slow_1p08V_125C             met     WNS 0.1481 -> 0.1552, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.189 ns of R0)
setup func/slow_1p08V_125C, all metal  MISSED  WNS -0.0076 -> -0.1054, TNS -0.0134 -> -0.3626  (bar: WNS and TNS within 0.189 ns of R0)
area                                   met     551588 -> 551603 um2 (+0.00%)  (bar: added cell area under 2%)
run time                               MISSED  32.4 min  (bar: 30 minutes (aim))
bars: 24 met, 5 missed
```

The other rows (drc, routing, lvs, grid, placement, equiv, every other setup and hold view, the typical corner
among them) were met, and div matches func. The guard agreed with the judge within 0.945 of the setup tolerance
and 0.354 of hold, and its exit 3 agrees with the judge's missed rows.

- Antennas. check_antennas found 10 nets over the limit on R0 and none on the finished block. The kit's deck
  flags `reg_wdata[1]`, an input net, as it did on R0; check_antennas and the tool's calculator never flagged
  it, as with imgpipe's `reg_wdata[3]`.
- The via row is met now (it missed by 3.3% on the block of 9427e67). The clock row, Metal2's block minimum,
  all-metal slow setup and run time stay missed. R0 itself is at -0.0076 ns in the all-metal slow view.
