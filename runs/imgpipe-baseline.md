# imgpipe: R0 and the stock start

This run built the first test block with the stock flow (OpenROAD-flow-scripts, platform ihp-sg13g2, OpenROAD 26Q2) and took its start figures. Both blocks are built by `make imgpipe-full` and `make imgpipe-reduced`, and the figures by `make imgpipe-full-figures` (signoff 1.6d). Each block goes to its clock tree once, and R0 and the stock start are two routing runs from that one clock-tree database. R0 skips both antenna repairs and places filler cells only. The stock start keeps both repairs at their defaults and adds the flow's `density_fill`.

The full block has 15 single-port SRAMs (RM_IHPSG13_1P_256x8_c3_bm_bist) in four rows: one along the top edge and one along the bottom edge of the core, and a back-to-back pair across the middle, with the pins of every row facing a logic band. The rows' bands carry no cell rows, so the gaps between the macros are left to routing. The reduced block has one RM_IHPSG13_1P_64x64_c2_bm_bist along its top edge. Both use the slow and fast corners in the flow (SRAM views in both), a hold margin of 0.1 ns, tracks of 0.48 by 0.42 µm, CTS_CLUSTER_SIZE 8 with CTS_BUF_DISTANCE 100, timing repair after the tree with the SDC read again, ABC_AREA and REMOVE_ABC_BUFFERS, Metal5 stripes over the SRAMs, and filler cells without decaps.

## Pixel period

The full block was first built with the func SDC at 8.0 ns, the RTL's estimate. It had +0.14 ns of setup slack after the tree and -0.02 ns at global route (TNS -0.06 ns). The flow SDC was then changed to pixout (below) and the block rebuilt at 8.0 ns, which gave +0.39 ns after the tree, -0.00 ns at global route and +0.063 ns at sign-off on the routed R0. So 8.0 ns stays, and no extra period iteration was run. The reduced block had +2.04 ns at 8.0 ns, so its period was set to 6.2 ns, where sign-off reads +0.268 ns.

## Flow problems and their fixes

| Symptom | Cause | Fix |
|---|---|---|
| PDN-0179, "Unable to repair all channels", in the full floorplan | short cell rows between macros, whose Metal1 rails reach no TopMetal1 stripe | no cell rows in the macro rows' bands (deleted in the macro placement hook) |
| MPL-0065 in the reduced floorplan | the macro placer's area check counts a placement blockage over a fixed macro twice | no blockages; the placers leave sites without rows empty |
| pixout hold -0.995 ns (slow), port skew 1.15 ns on the reduced R0, func clean | with the func SDC the flow never times the FIFO's clk_pix paths into the output domain, which are single-cycle in pixout | the flow reads `constraints/imgpipe_pixout.sdc`; the reduced block then passes signoff timing in both modes |
| 41 SRAM pin slews up to 1.26 ns (limit 0.595 ns) and 7 SRAM outputs up to 110 fF (limit 64 fF) on the full R0 | nets to the SRAMs detour around the macro rows, and the routed net had 0.286 pF against 0.13 pF estimated at global route | repair at global route with SLEW_MARGIN and CAP_MARGIN of 50 (pre-global-route hook); R0 then passes electrical |

## Start figures, full block

Timing is signoff's on its own extraction, with TNS from OpenSTA on the SPEF that signoff wrote. Slacks are in ns. The func and pixout modes give the same figures at the slow corner.

| Figure | R0 | Stock start |
|---|---|---|
| Placed cells | 39,421 | 39,513 (92 diodes) |
| Cell area | 533,132 µm² | 533,633 µm² |
| Utilization (cells and macros over the core, 1.205 mm²) | 66.1% | 66.1% |
| Setup WNS / TNS, slow | +0.063 / 0 | +0.089 / 0 |
| Setup WNS, fast (func, pixout) | +4.340, +3.837 | +4.349, +3.824 |
| Hold WNS / TNS, slow | +0.071 / 0 | +0.046 / 0 |
| Hold WNS / TNS, fast | +0.0006 / 0 | -0.036 / -0.037 (2 endpoints) |
| Hold WNS, typical (func) | +0.020 | -0.007 |
| Electrical (slew, load, fanout) | pass | 4 SRAM input slews up to 0.606 ns, 1 SRAM output at 65.4 fF |
| Clock slew at typical | 156.7 ps on one pin (limit 150) | 153.6 ps on the same pin |
| Routing: router markers, opens, shorts | 0, 0, 0 | 0, 0, 0 |
| Wire length, vias (signal nets) | 1,382,969 µm, 227,920 | 1,383,921 µm, 228,230 |
| signoff antenna (check_antennas) | 109 nets fail | pass |
| DRC, 862 rules with the extra rules, density aside | clean | clean |
| Density rules failing | AFil.g, M1.j to M5.j, M2Fil.h to M5Fil.h, TM1.c, TM2.c | AFil.g, M1.j to M5.j, M2Fil.h, M3Fil.h |
| Single vias on signal and clock nets | 227,920 (every via) | 228,230 |

R0 passed through alruba-fin with every step off gave the same figures in every view, so the spread of a rerun with no edits is 0.

## Start figures, reduced block

These figures are of the first reduced configuration. It was replaced by a second one of 2,100 cells with one RM_IHPSG13_1P_256x32, whose start figures are in `runs/imgpipe-reduced-baseline.md`; the placement picture of the reduced block is of the second.

The reduced block has 6,611 placed cells, 104,479 µm² of cells, 65.2% utilization of a 0.238 mm² core, and a clk_pix period of 6.2 ns.

| Figure | R0 | Stock start |
|---|---|---|
| Setup WNS / TNS, slow | +0.268 / 0 | +0.268 / 0 |
| Hold WNS / TNS, fast | +0.074 / 0 | +0.069 / 0 |
| Other timing checks (clocks, electrical, sdc) | pass | pass |
| signoff antenna | 1 net fails (pix_sof, ratio 1206) | pass |
| DRC density aside | clean | clean |
| Density rules failing | AFil.g, M1.j to M5.j, TM1.c, TM2.c | AFil.g, M1.j to M5.j |
| Single vias on signal and clock nets | 36,750 | 36,758 |

## Measurements

**OpenRCX and fill.** The stock start was extracted with the kit's rules as routed and again with its 74,138 fill shapes deleted in a scratch session. Both extractions gave 210.853 pF in total over 39,319 nets, and no net's capacitance changed. OpenRCX does not read fill shapes, so the timing guard must add fill as grounded metal in a scratch copy. The reduced stock start gave the same result (24.394 pF both ways, 21,132 fill shapes). On the stock start of a small stand-in block routed by the same flow (8,014 fill shapes), fill turned into grounded wiring raised the capacitance from 3.2191 to 3.4646 pF (+7.6%) and took slow setup TNS from -57.74 to -58.56 ns.

**Antennas of R0.** check_antennas reports 109 nets, with 129 violations at 115 gate pins, and the tool's antenna calculator agrees with it on every figure. The kit's KLayout antenna deck marks 306 gate shapes on 30 nets, all 30 of them among the 109. Every marker is of rule Ant.b, the cumulative metal ratio without a diode (28, 44, 54, 60, 60 and 60 from Metal2 to TopMetal2). The kit's deck counts a net as protected once any diffusion joins it, even one that only a higher metal reaches, which would explain why it passes most of the 109 (this was not checked net by net). The stricter copy of the deck, which counts only diodes, marks 1,072 gate shapes on 115 nets: 90 of the 109, and 25 nets that check_antennas passes (among them `clknet_leaf_0_clk_pix` and some `column_data` nets). A marker is mapped to a net through the nearest input pin of the cell that holds it, so a cell with several inputs can put a marker on the wrong one of its nets. The net lists are in `build/imgpipe-full/measure/r0-antennas.json` and `r0-check_antennas.rpt`. The reduced R0 has one net (pix_sof) under check_antennas, the kit's deck and the strict copy alike.

**Density.** The windows are 800 µm stepped by 400 µm with the extra windows on the top and right edges (seven on the full die of 1,134.6 µm square, two on the reduced die), measured from the merged GDS (`build/BLOCK/measure/STAGE-density.json`).

| Layer | R0 block | R0 windows | Stock block | Stock windows |
|---|---|---|---|---|
| Activ | 31.4% | 31.6 to 32.9% | 31.4% | 31.6 to 32.9% |
| GatPoly | 17.0% | 17.1 to 18.1% | 17.0% | 17.1 to 18.1% |
| Metal1 | 27.5% | 27.7 to 29.6% | 32.7% | 30.9 to 34.1% |
| Metal2 | 13.6% | 12.6 to 15.1% | 18.0% | 16.5 to 18.5% |
| Metal3 | 16.2% | 14.8 to 18.4% | 21.1% | 18.6 to 22.1% |
| Metal4 | 13.5% | 11.2 to 16.0% | 26.7% | 24.6 to 27.9% |
| Metal5 | 9.9% | 8.2 to 12.3% | 28.4% | 26.1 to 27.9% |
| TopMetal1 | 7.3% | 6.7 to 7.0% | 35.7% | 34.8 to 36.1% |
| TopMetal2 | 7.4% | 6.9 to 8.0% | 35.7% | 35.4 to 36.2% |

Activ stands at 31.4% against its block minimum of 35%, and GatPoly at 17.0% against 15%, so front-end fill is needed for Activ only. The stock fill leaves Metal1 to Metal5 under their 35% block minimum. Our measurement puts Metal2 and Metal3 of the stock start under 25% in all seven windows, while the deck marks three of them (the top, right and top-right ones) and not the lower-left window at 18.0% on Metal2. So the deck places its windows differently from our reading of it, most likely at the lower-left corner, and this was not resolved. The block-wide figures do not depend on it.

**Scratch routing session.** One session on the full R0 that routed 5 target nets, with the other 39,194 nets held as special wiring, took 57.7 s, of which detailed routing took 33.9 s.

**Single vias.** Every via on the signal and clock nets of R0 has one cut: 227,920 in all, 215,813 on signal and 12,107 on clock nets (Via1 118,760, Via2 95,238, Via3 10,391, Via4 3,531). The reduced R0 has 36,750.

## Coordinate-order script

The owner's script (`flow/scripts/coordinate_vias.py`) gave a second cut to 156,941 of R0's single signal vias, and to 157,344 of the stock start's. The higher count, 157,344, is the base of the via bar, which is therefore 165,211.

## Run times

The full block ran with NUM_CORES 8 up to the tree and 4 for each routing run, the two side by side, and the reduced block with 4 throughout, on a machine shared with other jobs (load 15 to 30 on 15 cores).

| Stage | Full | Reduced |
|---|---|---|
| Synthesis | 79 s | 18 s |
| Floorplan | 68 s | 15 s |
| Placement | 549 s | 76 s |
| Clock tree | 125 s | 35 s |
| R0: routing, finishing, GDS, SPEF | 3,590 s | 808 s |
| Stock start: the same, with antenna repair and fill | 4,541 s | 829 s |
| signoff timing, placement, routing, antenna | 8 min | 2.5 min |
| signoff drc with the extra rules and density | 37 min | 8 min |

In the full routing runs, global routing took 847 s (R0) and 913 s (stock), of which pin access was about 500 s, and detailed routing 2,487 s and 3,388 s. The stock start's repair found 107 violations after global routing and 7 after detailed routing, and inserted 92 diodes over its rounds.

## Report excerpts

```
FAIL  slack        32 of 35 items passed, 318 s        (stock start, full)
        fail hold/func/fast_1p32V_m40C: -0.035748 ns (at least 0), u_linebuf.p0_data[19]$_DFF_P_/Q to
        u_linebuf.g_ram[5].u_ram.g_256x8.u_macro/A_DIN[3]; 2 of 3835 endpoints miss, by 0.03746 ns in all
FAIL  antenna      0 of 1 items passed, 63 s            (R0, full)
        fail nets: 109 nets break an antenna rule: _00066_ on Metal4 at u_colour.out_data[0]$_DFF_P_/D (ratio 232.77, ...)
PASS  routing      4 of 4 items passed, 377 s          (R0, full)
deck: ran 862 KLayout rules, density                    (R0, full)
```

## What failed or was not run

The stock start misses hold at the fast corner by 36 ps on two SRAM data pins, and at typical by 7 ps. Its diodes and the rerouting after detailed routing come after the last timing repair, and R0's worst hold slack at the fast corner is only +0.6 ps, so the flow's hold margin of 0.1 ns is used up by sign-off's extraction at minimum RC. A larger hold margin (0.2 ns, say) is the likely cure; it was not tried, because R0 was already in use by the tool's runs. The same rerouting leaves four SRAM input slews up to 2% over their limit. Both layouts have one clock pin at 153 to 157 ps at the typical corner against 150 ps.

The reduced block has 6,611 cells, not about 2,000, and its SRAM is 784 µm wide, so the die (880 µm) is wider than one density window. From the CPU time of its runs (about 1,600 s for each routing run, two thirds of it detailed routing and pin access) we estimate 8 to 10 minutes on 15 free cores, over the 7 minutes of the CI budget. It was not timed on an idle machine.

The flow's own report and the SPEF in `build/BLOCK/STAGE/` use the kit's nominal OpenRCX rules scaled by 1.12 and 0.88, as signoff does. The crossings, macros, grid, power, ir and lvs checks were not run.
