# entropy, full size: core period sweep, routability, R0 and the stock start

## Period sweep and routability at 65%

Before the block was frozen, R0 of the full configuration (4 lanes of 6-bit symbols, 26,857 synthesized cells
without the 8,488 buffers that the floorplan removes, 4,514 flip-flops) was built at four core periods, 3% apart,
from the sources of commit d71a098 and the flow settings of `flow/entropy/config.mk` (65% utilization, place
density 0.70), each on 3 cores of a machine that was also running other jobs. Each R0 was timed by
`signoff run signoff/entropy.toml -D stage=r0 -D core_period=P --only slack,corners,parasitics`.

| Core period (ns) | Flow's worst setup slack after the tree (estimated wires) | Utilization after routing | Detailed-route violations | R0 slow setup slack (signoff) | R0 fast hold slack (signoff) | Routing wall time |
|---|---|---|---|---|---|---|
| 11.00 | 0.00 | 67% | 0 | +0.735 | +0.070 | 70 min |
| 11.33 | 0.01 | 66% | 0 | +0.845 | +0.078 | 69 min |
| 11.67 | 0.02 | 66% | 0 | +0.826 | +0.076 | 67 min |
| 12.02 | 0.06 | 66% | 0 | +0.811 | +0.076 | 67 min |

The stock flow routes the logic-only block at 65% (66 to 67% after the tree and repairs) with no violation left,
so the plan's routability risk did not show. Every R0 passed slow-corner setup, func and div alike, because the
flow's repair works to zero slack on estimated wires and the extracted layout is about 0.8 ns faster. The
synthesized netlists were identical at all four periods (the area script of ABC ignores the clock). The
shortest period tried, 11.0 ns, plus 3% gives the frozen core period of 11.33 ns (commit dac77b7). No
shorter period was tried, so the block is not shown to be at its limit; this is listed in the known issues.

These R0s were built before a fault in the output domain's clock tree was found: the port buffer that the
placer puts on `out_clk` sat on the output domain's clock net, and the tree builder skipped that net
(`CTS-0105 Net "net367" already has clock buffer output368. Skipping...`), leaving the FIFO's read side on
the mux output alone. On the reduced block that gave a fanout of 30 and 580 ps of clock slew, and signoff's
clocks and electrical checks failed on R0. `flow/entropy/pre_cts.tcl` and `post_cts.tcl` now keep the buffer
off the net during the tree build and hang it on a leaf afterwards; on the reduced block signoff's clocks
check then passed 18 of 18 items. The read side's tree does not touch the core clock's paths that set the
period, so the sweep stands, and the frozen R0 was rebuilt with the fix.

## The frozen R0 and the stock start

Built from commit dac77b7 (period 11.33 ns, with the clock-tree hook) by the stage runner in a copy of the
checkout, on 8 cores for the trunk and 5 for each routing variant, both variants routed side by side from one
clock-tree database (R0 3,139 s, stock start 3,174 s of routing on the loaded machine). The tree builder
found the output domain's net with its 33 registers, and the forwarded clock's port buffer went on a leaf
with 5 of them. Figures from `flow/figures.py entropy-full signoff/entropy.toml --top entropy` (without the
stricter copy of the antenna deck) and `FINISH_PART=start bash tests/finish_block.sh entropy-full`. The
no-edit rerun, the script counts and R0's figures other than drc were complete before the tool's first run on
the block. R0's drc and the stock start's figures finished while that run was in its first steps; nothing in
the sources, settings or tool changed meanwhile.

| Figure | R0 | Stock start |
|---|---|---|
| Placed cells, cell area, utilization | 34,495, 521,910 um2, 66.4% | 34,501, 521,943 um2, 66.5% |
| Die | 923 um square | the same |
| signoff layout checks | all but antenna pass (3 nets) | all 11 pass |
| Antenna nets, check_antennas / kit deck | 3 / 0 | signoff antenna passes |
| signoff drc (main deck, density deck, extra rules) | fails AFil.g, M1.j to M5.j, M2Fil.h to M5Fil.h, TM1.c, TM2.c | fails AFil.g, M1.j to M4.j, M2Fil.h to M4Fil.h |
| Single vias on signal nets / clock nets | 184,263 / 14,453 | 184,340 / 14,452 |
| Script's second cuts on signal vias (count_vias) | 136,360 | 136,653 |
| Block density, Metal1 to Metal5 (%) | 29.0, 9.0, 9.7, 3.3, 1.2 | 29.0, 13.4, 15.4, 23.6, 36.5 |
| Block density, TopMetal1 and TopMetal2 (%) | 7.8, 7.8 | 35.7, 35.8 |
| Activ, GatPoly (%) | 34.3, 19.8 | 34.3, 19.8 |

The three antenna nets of R0 are `_06995_` on Metal4 (ratio 220.9 against 200), `net11815` on Metal3 (419.6)
and `net13077` on Metal4 (206.5). The via bar is therefore 1.05 x 136,653 = 143,486 second cuts. The stock
flow's own fill leaves Metal1 to Metal4 under the kit's block minimum of 35%.

## Timing (OpenSTA on signoff's parasitics, ns)

| View | R0 setup WNS | R0 hold WNS | Stock setup WNS | Stock hold WNS |
|---|---|---|---|---|
| func, slow | +0.7975 | +0.2718 | +0.7947 | +0.2699 |
| func, fast | +5.0610 | +0.0794 | +5.0584 | +0.0774 |
| func, typical | +3.5546 | +0.1504 | +3.5576 | +0.1485 |
| div, slow | +0.7975 | +0.3183 | +0.7947 | +0.3162 |
| div, fast | +5.0610 | +0.0815 | +5.0584 | +0.0827 |

TNS is 0 in every view of both. The no-edit rerun gives R0's figures in every view to the fourth decimal, so
the rerun spread is 0.

![placement](entropy-full-placement.png)

The picture is the flow's own `final_placement.webp.png` of R0, trimmed and scaled by
`convert -trim -resize 600x -colors 64`: the four lanes sit in the corners around the shared packer, FIFO and
register bank.

## Third release: frozen at 9.45 ns

The records above are release 2.0's, of the block at 11.33 ns, which was not at its clock limit. The block was
frozen again at 9.45 ns after the sweep of `runs/entropy-full-sweep.md`, with the final sources, constraints and
flow (commit 7a40b69; synthesis gives 35,904 cells, 27,471 without the 8,433 buffers that the floorplan removes,
and 4,574 flip-flops). R0 and the stock start were built by `make entropy-full` in a clone of 3a0711b with an
empty build folder, 3 cores a stage, while other jobs loaded the machine (routing 2,481 s for the stock start).
R0's DEF (sha256 `8ea26a59...a2b9a6`) is byte-identical to the sweep's R0 at 9.45 ns, and the stock start's is
`2142cadf...f0256b`. Every figure below was taken before the tool's first run on the block, by
`flow/figures.py entropy-full signoff/entropy.toml --top entropy --strict` and
`FINISH_PART=start bash tests/finish_block.sh entropy-full` (the first try of the latter was killed for memory
while the coordinate-order script ran; it was run again and finished before the tool started).

| Figure | R0 | Stock start |
|---|---|---|
| Placed cells, cell area, utilization (signoff) | 37,616, 558,882 um2, 69.9% | 37,622, 558,915 um2, 69.9% |
| Die | 932 um square | the same |
| signoff layout checks | all but antenna pass (7 nets) | all but slack pass (slow setup -0.0193 ns, 4 endpoints) |
| Antenna nets, check_antennas / kit deck / the stricter deck | 7 / 0 / 7 nets, 62 markers | signoff antenna passes |
| signoff drc (main deck, density deck, extra rules) | fails AFil.g, M1.j to M5.j, M2Fil.h to M5Fil.h, TM1.c, TM2.c | fails AFil.g, M1.j to M4.j, M2Fil.h to M4Fil.h |
| Single vias on signal nets / clock nets | 194,757 / 14,955 | 194,910 / 14,943 |
| Script's second cuts, signal / clock (count_vias) | 143,054 / 9,489 | 143,181 / 9,481 |
| Block density, Metal1 to Metal5 (%) | 30.0, 9.2, 9.7, 3.6, 1.3 | 30.0, 13.3, 15.3, 23.4, 35.7 |
| Block density, TopMetal1 and TopMetal2 (%) | 7.7, 7.8 | 35.5, 35.6 |
| Activ, GatPoly (%) | 34.9, 19.2 | 34.9, 19.2 |

R0's antenna nets under check_antennas are `_00337_` (Metal4, ratio 279.4 against 200), `_00338_` (Metal4, 382.7),
`_04901_` (Metal3, 307.8), `_30608_`, `core_clear_n`, `net15175` and `net16556`; the kit's deck passes them all,
and the stricter copy of the deck flags the same seven. The via bar is 1.05 x 143,181 = 150,340 second cuts on
signal nets, and the project's clock target is 9,489 second cuts on clock nets.

| View | R0 setup WNS / TNS (ns) | WNS as a share of the period | R0 hold WNS / TNS (ns) | Stock setup WNS / TNS (ns) | Stock hold WNS (ns) |
|---|---|---|---|---|---|
| func, slow | +0.0189 / 0 | 0.2% | +0.3332 / 0 | -0.0193 / -0.0270 | +0.3334 |
| func, fast | +4.1647 / 0 | 44% | +0.1025 / 0 | +4.1550 / 0 | +0.0962 |
| func, typical | +2.9150 / 0 | 31% | +0.1862 / 0 | +2.8984 / 0 | +0.1862 |
| div, slow | +0.0189 / 0 | 0.2% | +0.3332 / 0 | -0.0193 / -0.0270 | +0.3334 |
| div, fast | +4.1647 / 0 | 44% | +0.1025 / 0 | +4.1550 / 0 | +0.0962 |

The no-edit rerun (the tool with every step off) wrote a DEF byte-identical to R0's, so the rerun spread is 0.

![placement](entropy-full-9p45-placement.png)

The picture is the flow's own `final_placement.webp.png` of the new R0, trimmed and scaled by
`convert -trim -resize 600x -colors 64`.
