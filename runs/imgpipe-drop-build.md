# imgpipe drop: a netlist change on the clock tree database, rerouted by the stock flow

This run built the first netlist drop on imgpipe. The drop revision changes the minimum in STATS_RANGE, which now leaves out the first four lines and columns of a frame (doc/imgpipe.rst, section Drop revision). We patched that change into the frozen imgpipe database after clock tree synthesis and routed R0 and the stock start from it, exactly as imgpipe's own two blocks are routed. The tools were OpenROAD 26Q2, Yosys 0.69 with its ABC, and OpenROAD-flow-scripts on platform ihp-sg13g2. The patch and routing ran in a scratch build folder with copies of the frozen imgpipe platform and clock tree results, on four cores shared by both routing runs. `make imgpipe-drop` runs the same stages from a checkout (`flow/stage.py`, block imgpipe-drop).

## How the patch is made

The patch stage synthesizes the whole drop revision (as files.synth for sign-off) and, separately, the changed statistics unit alone with the same synthesis settings. It then writes the Verilog netlist of imgpipe's `4_cts.odb` and hands both netlists to `flow/drop/patch.py`. The changed registers are named in the drop's config (`DROP_REGISTERS`): the 24 minimum registers, the 24 minimum fields of the line-end snapshot and the new column counter. The old logic is the cone of their data pins back to registers, macros and ports, less every cell that also feeds unchanged logic. The new logic is the same cone in the unit's synthesis, without the buffers that ABC leaves (the block's floorplan removed those too). Its cells are spliced in as `drop_0` to `drop_301`, reading the block's nets at the registers and at the unit's inputs (`DROP_PORTS`). Every other instance keeps its name and master.

`flow/drop/apply.tcl` makes the edit in OpenROAD on a copy of the database. It removes the old cells and their nets, adds the new ones, reconnects the changed registers' data pins and legalizes the new cells. The 302 new cells start at the mean place of the placed cells on their nets. Every old cell is LOCKED during `detailed_placement` and PLACED again afterwards, and the script fails if one has moved. The three new registers are hung on the clock net of the nearest register of the statistics unit, so the clock tree is not rebuilt.

```
patch: 208 cells removed, 302 added, 48 pins rewired, 208 nets removed
legalizer: 302 of 302 new cells moved from their start places, mean 16.12 um, largest 68.52 um; 0 old cells moved
clock: u_stats.column\[0\]$_DFFE_PN0P_ on clknet_leaf_58_clk_pix_regs beside u_stats.line_end\[95\]$_DFFE_PN0P_, 13.8 um away, 10 pins on the net
clock: u_stats.column\[1\]$_DFFE_PN0P_ on clknet_leaf_392_clk_pix_regs beside u_stats.sum\[41\]$_DFFE_PN0P_, 11.4 um away, 7 pins on the net
clock: u_stats.column\[2\]$_DFFE_PN0P_ on clknet_leaf_58_clk_pix_regs beside u_stats.sum\[45\]$_DFFE_PN0P_, 10.4 um away, 11 pins on the net
```

The legalizer's own summary gave a total displacement of 4,869 µm and a largest one of 68.5 µm, with no placement failure. The start places put many new cells on one spot, so every new cell moved and the figure says more about the start places than about crowding. `clknet_leaf_58` now drives 10 registers, two more than the tree's cluster size of 8.

## Size of the change

`flow/drop/count_changes.py` compares the netlist written from `4_cts.odb` with the one written from the patched database, by instance name, with fillers, decaps, taps and diodes left out.

```
cells: 39179 before, 39273 after, physical-only cells aside
changed: 510 (208 removed, 302 added, 0 remastered)
added by master: 73 sg13g2_inv_1, 64 sg13g2_nand2_1, 50 sg13g2_a21oi_1, 50 sg13g2_o21ai_1, 29 sg13g2_nor2_1, 12 sg13g2_a22oi_1
removed by master: 73 sg13g2_o21ai_1, 68 sg13g2_nand2_1, 21 sg13g2_inv_1, 12 sg13g2_buf_1, 9 sg13g2_a221oi_1, 8 sg13g2_a21oi_1
```

The change was chosen for this size. A cone replacement costs the old cone plus the new one, and two larger changes were tried first and dropped. Rounding in the gamma interpolation (24 output registers) came to 701 removed and 772 added cells, and leaving the border out of both the minimum and the maximum came to 427 and 659. Both were counted while the unit's ABC buffers were still spliced in, about 95 of the 659. The unit's synthesis also repeats logic that the block shares with unchanged registers (the line count and the start-of-frame select). A structural match of those 659 new cells against the block's found only 107, so no reuse was attempted.

## Equivalence

`flow/drop/equiv.py` proves the patched netlist equal to the synthesis of the drop revision. Registers and SRAMs are matched by instance name and cut, so every point is a register or SRAM input or an output port. Yosys merges the points that are equal in structure (`equiv_make`, `equiv_struct`), and ABC proves the rest as one miter (`iprove`). The two syntheses had kept different copies of two merged registers (`u_colour.product[0][15]` against `[16]`, and `u_filter.row_sum[2][59]` against `[58]`). Those are paired within their vector, and the proof covers their next state as for any other register.

```
equiv: 3498 points, 28 equal in structure, 3470 in a miter of 60526 and-gates; 3442 registers by name, 2 paired, 0 unpaired
equiv: proved
```

| Gate netlist against the drop synthesis | Result | Time |
|---|---|---|
| Patched database | proved (UNSATISFIABLE, 11.7 s in ABC) | 78 s |
| Patched database with `drop_0` changed from NAND2 to NOR2 | different (SATISFIABLE, 3.5 s in ABC) | 69 s |
| Frozen `4_cts.odb`, unpatched | different (the three column registers unpaired) | 97 s |
| Frozen `4_cts.odb` against the frozen synthesis | proved (the miter folds to nothing) | 71 s |

Our first proof used `equiv_simple` on each point. It settled 1,282 points, called 8 of them failed, and then stayed on one point for over 25 minutes, and again for 15 minutes with `-seq 0 -short`, before we stopped it. The register pairs above were unmatched at the time, which can explain the 8 failures, but neither they nor the slow point were traced. The two syntheses share only 801 identical cell connections, because ABC maps the whole flat design at once, so most points differ in structure. The miter in ABC replaced the per-point proof.

## Testbench

The define `IMGPIPE_DROP` selects the drop revision's model of the minimum in `tb/imgpipe_tb.sv`, and `designs/imgpipe_drop.json` builds the bench with it on the drop files. Both revisions were run through signoff's Verilator bench (`signoff run ... --only design,bench`).

| Bench on | Runs | Result |
|---|---|---|
| Frozen RTL, frozen model (`signoff/imgpipe.toml`) | 9 | pass, bench_cycles 1208 |
| Drop RTL, drop model (`signoff/imgpipe_drop.toml`) | 9 | pass, bench_cycles 1208 |
| Frozen RTL, drop model | 9 | every run fails, as `range at 0c reads 0000fd00, expected 0000fdff` |
| Drop RTL, frozen model | 9 | every run fails, as `range at 0c reads 0000fdff, expected 0000fd00` |

The workload's first frame has four lines, so it has no inner pixel and its minimum reads 0xff in the drop revision. Later frames of five to eight lines check the minimum of real inner pixels.

## Timing before and after the patch

Both databases were timed in mode pixout with placement parasitics (slow and fast corners, worst of both), before any routing.

| Figure | Frozen `4_cts.odb` | Patched |
|---|---|---|
| Setup WNS, ns | +0.39 | -0.51 |
| Setup TNS, ns | 0 | -3.25 |
| Hold WNS, ns | +0.10 | +0.10 |

The worst patched endpoints are not the changed ones but `u_stats.line_end[159]` and `u_stats.sum[31]`, sums that read `result_sof` and `result_valid`. The new cells read the unit's inputs on the nets that the drivers drive, where the flow had buffered the loads, and the unit's synthesis has no buffers left. `result_sof` went from 5 loads to 32 and `result_valid` from 7 to 60, which slows the unchanged sums on those nets. The routing stage's repair takes this up (below).

## Routing

R0 and the stock start were routed side by side from the patched database by the stage runner's own routing step (do-route, do-finish, do-gds, export and extraction). Each had two threads, on three cores for the first 30 minutes and four after that, while other builds loaded the machine. The frozen blocks had four threads each.

| Step | Drop R0 | Drop stock | Frozen R0 | Frozen stock |
|---|---|---|---|---|
| Global route with repairs | 17 min 28 s | 19 min 6 s | 12 min 3 s | 12 min 41 s |
| Detailed route | 1 h 12 min 48 s | 1 h 55 min 54 s | 35 min 10 s | 45 min 32 s |
| Whole stage, with finishing and extraction | 1 h 33 min 45 s | 2 h 18 min 32 s | 50 min 26 s | 61 min 10 s |

The routing stage's repairs start from a worse point than on the frozen block. Global routing found setup violations at 56 endpoints (worst -0.923 ns, TNS -18.9 ns) against 33 on the frozen block (-0.380 ns, -5.5 ns), and 9 fanout violations where the frozen block had none. Both closed to a positive setup slack.

| Repair at global route | Drop | Frozen |
|---|---|---|
| repair_design: buffers inserted, nets, cells resized | 207 in 158 nets, 16 | 167 in 141 nets, 19 |
| repair_timing setup: buffers, resized, pin swaps | 5, 23, 7 | 8, 16, 6 |
| repair_timing hold: buffers | 40 (99 endpoints) | 44 (104 endpoints) |
| Setup WNS after repair, ns | +0.008 | +0.014 |

Counted apart from the patch, by `count_changes.py` between the patched netlist and the routed `6_final.v`, the routing stage added or resized 340 cells of the drop's R0 (304 added, 36 remastered). The same count between the frozen `4_cts.odb` and the frozen R0 gives 292 (257 added, 35 remastered).

```
cells: 39273 before, 39577 after, physical-only cells aside
changed: 340 (0 removed, 304 added, 36 remastered)
added by master: 92 sg13g2_dlygate4sd3_1, 61 sg13g2_buf_4, 61 sg13g2_buf_8, 47 sg13g2_buf_1, 43 sg13g2_buf_2
remastered: 11 sg13g2_dfrbpq_1 > sg13g2_dfrbpq_2, 10 sg13g2_buf_1 > sg13g2_buf_2, 5 sg13g2_nor3_1 > sg13g2_nor3_2, 3 sg13g2_nor2_1 > sg13g2_nor2_2, 2 sg13g2_nand2_1 > sg13g2_nand2_2, 2 sg13g2_buf_2 > sg13g2_buf_4
```

The drop's stock start had the same repairs at global route and the same count of 340, since diodes are left out of it. Its antenna repair after detailed routing found 6 violations and inserted 12 diodes, then 1 more violation and 1 diode, each round followed by a pass of detailed routing. The frozen stock start found 7 and inserted 17 diodes in one round.

## First figures

These are the flow's own figures from its final report (`6_finish.rpt`, `6_report.json`), in mode pixout at both corners. Sign-off has not been run on the drop's blocks.

| Figure | Drop R0 | Frozen R0 | Drop stock | Frozen stock |
|---|---|---|---|---|
| Setup WNS, ns | +0.289 | +0.323 | +0.305 | +0.347 |
| Hold WNS, ns | -0.013 (1 endpoint) | +0.004 | +0.008 | -0.038 (1 endpoint) |
| Slew, load, fanout violations | 2, 0, 1 | 0, 0, 0 | 2, 0, 2 | 0, 0, 0 |
| Placed cells (standard cells) | 39,562 | 39,421 | 39,657 | 39,513 |
| Utilization | 66.2% | 66.1% | 66.2% | 66.1% |
| Router DRC markers | 0 | 0 | 0 | 0 |
| Wire length, µm | 1,406,857 | 1,382,969 | 1,406,546 | 1,383,920 |
| Vias | 229,824 | 227,920 | 230,102 | 228,230 |
| Nets over antenna ratio (router's check) | 123 | 109 | 0 | 0 |
| Diodes | 0 | 0 | 95 | 92 |

The hold violation of the drop's R0 is at the fast corner, on the data input of the line-buffer SRAM `u_linebuf.g_ram[1]` from `u_linebuf.p0_data[12]`, far from the change. The two slew violations are on `u_filter.total[0][10]`. The fanout violation is ours: `clkbuf_leaf_58_clk_pix_regs` drives 10 registers against the kit's limit of 8, because the patch hung two of the three new registers on it. The patch should have taken the nearest leaf with room under the tree's cluster size, and the flow's repairs left it.

The drop's stock start has no hold violation, the same two slew violations and two fanout violations: the same clock leaf, and `place9446` with 9 loads against 8.

## What failed and what was not checked

- The proof by `equiv_simple` did not finish (above). The proof that stands is the ABC miter.
- The patch leaves the new cells on the unbuffered driver nets of the unit's inputs, and one clock leaf over its fanout limit. The routing stage repaired the first (after routing `result_sof` drives 3 loads and `result_valid` 1). The second remains in both routed blocks.
- Signoff (timing, DRC, LVS, antenna and density checks, and its own equivalence check on the routed netlist) has not been run on the drop's blocks. `signoff/imgpipe_drop.toml` is there for it, with the drop synthesis as files.synth.
- The routing ran in a scratch folder from the patch that `flow/stage.py` makes, started by a small script that calls the runner's own routing step, so its stamps were not recorded. The stage runner's patch stage was then run on its own twice, and wrote a patched netlist identical to the one routed, with the same count and proof.
- alruba-fin has not been run on the drop's blocks.

## Rebuild of the patch with clock leaves kept within the tree's size (tool commit after 0cf9e6e)

`flow/drop/apply.tcl` now hangs each new register on the nearest register's clock leaf only if that leaf has fewer sinks than the largest leaf that clock tree synthesis built (8 here), and fails if a leaf ends over it. The patch stage (`python3 flow/stage.py imgpipe-drop --stages platform,patch`) was run in a clean clone at 0cf9e6e with the changed script, on an imgpipe clock tree database rebuilt from committed files on this machine. It took 95 s:

```
clock: leaves take at most 8 sinks, the largest leaf of the tree
clock: u_stats.column\[0\]$_DFFE_PN0P_ on clknet_leaf_28_clk_pix_regs beside u_stats.sum\[31\]$_DFFE_PN0P_, 41.3 um away, 8 sinks on the leaf
clock: u_stats.column\[1\]$_DFFE_PN0P_ on clknet_leaf_392_clk_pix_regs beside u_stats.sum\[41\]$_DFFE_PN0P_, 11.4 um away, 6 sinks on the leaf
clock: u_stats.column\[2\]$_DFFE_PN0P_ on clknet_leaf_393_clk_pix_regs beside u_stats.sum\[10\]$_DFFE_PN0P_, 39.7 um away, 8 sinks on the leaf
changed: 510 (208 removed, 302 added, 0 remastered)
equiv: proved
```

The cell count, the legalizer's figures and the proof are the same as in the first build. The routing of R0 and the stock start from this patch was started but had not finished when the session ended, so the drop's routed blocks, their start records and the tool run on them are still missing.

## Routed by `make imgpipe-drop`, and the start record

The whole drop was rebuilt from committed files in a fresh clone of 264b5b2 whose `build/` was an empty folder:
imgpipe's trunk to `4_cts.odb`, the patch (93 s) and the two routed blocks, side by side on four threads each
(R0 1,760 s, stock start 2,492 s) while imgpipe and entropy were routed beside them. The patch gave the same 510
changed cells, placement and clock leaves as the section above, and the proof passed again. The frozen imgpipe
R0 rebuilt in the same clone is byte-identical to the release's (`runs/imgpipe-full-release.md`), so the drop
starts from the same clock tree database.

Counted apart from the patch by `flow/drop/count_changes.py`, the routing stage's repairs added or resized 344
cells of the drop's R0 (308 added, 36 remastered: 96 `dlygate4sd3_1`, 61 `buf_4`, 61 `buf_8`, 47 `buf_1` and 43
`buf_2` among the added), against 292 on the frozen block. The stock start has the same 344.

![placement](imgpipe-drop-placement.png)

The picture is drawn by `flow/measure/placement_picture.py` from the drop's R0 with `--mark` on the patch's count
and `--removed-from` the frozen `4_cts.odb`. The 302 added cells are red, and the 208 removed cells are blue at
their old places. Fillers are left out. The change sits in the statistics unit, in the lower cell region.

Figures by `make imgpipe-drop-figures` (signoff with `signoff/imgpipe_drop.toml`, the antenna decks, density and
the single vias) and `FINISH_PART=start bash tests/finish_block.sh imgpipe-drop` (the no-edit rerun and the
coordinate-order script), all before the tool ran on the drop. The frozen R0's column is from the same clone.

| Figure | Drop R0 | Drop stock start | Frozen R0 |
|---|---|---|---|
| signoff layout checks failing | antenna (121 nets), electrical, slack | electrical | antenna (109 nets), clocks |
| Antenna: check_antennas nets, kit deck markers (nets) | 121, 306 (30) | signoff antenna passes | 109, 306 (30) |
| signoff drc rules broken | AFil.g, M1.j to M5.j, M2Fil.h to M5Fil.h, TM1.c, TM2.c | AFil.g, M1.j to M5.j, M2Fil.h, M3Fil.h | as drop R0 |
| Single vias on signal nets / clock nets | 217,767 / 12,109 | 217,942 / 12,081 | 215,813 / 12,107 |
| Script's second cuts on signal vias | 158,207 | 158,393 | 156,941 |
| Block density, Metal1 to Metal5 (%) | 27.5, 13.7, 16.2, 13.6, 10.1 | 32.8, 18.0, 21.2, 26.8, 28.2 | 27.5, 13.6, 16.2, 13.5, 9.9 |
| Setup WNS slow, func and pixout (ns) | +0.1246 | +0.2110 | +0.0628 |
| Hold WNS fast, func and pixout (ns) | -0.0181 (TNS -0.0181) | +0.0127 | +0.0006 |
| Hold WNS slow / typical (ns) | +0.0957 / +0.0148 | +0.1249 / +0.0446 | +0.0714 / +0.0199 |

The via bar on the drop is therefore 1.05 x 158,393 = 166,313 second cuts. R0's one hold violation is at the fast
corner on the data input of the line-buffer SRAM `u_linebuf.g_ram[1]` from `u_linebuf.p0_data[12]`, far from the
change, and the hold bar allows the finished block no more than that. The electrical failures of both blocks are
the slew of `_52593_/Y` into `u_filter.total[0][10]` (2.83 ns at the slow corner against 2.51), also outside the
change. The frozen R0's clocks failure is one clock pin at 156.7 ps of slew against 150 at the typical corner.
