# entropy, reduced: R0, the rerun spread and the stock start

The reduced configuration (one lane of 3-bit symbols, 4,254 synthesized cells without the 284 buffers that the
floorplan removes, 679 flip-flops, core period 9.5 ns) was built from the frozen sources of commit dac77b7 by
`make entropy-reduced` (`flow/stage.py`): R0 with the stock antenna repair off and filler cells, and the
stock start with the flow's antenna repair and fill on, both routed from one clock-tree database. Figures come
from `flow/figures.py entropy-reduced signoff/entropy_reduced.toml --top entropy_reduced` (signoff's layout
checks and drc, OpenSTA on signoff's parasitics, the single vias, the kit's antenna deck and check_antennas,
density) and from `FINISH_PART=start bash tests/finish_block.sh entropy-reduced` (the no-edit rerun and the
coordinate-order script on both routed blocks), all before the tool first ran on the block. The stricter
copy of the antenna deck was not run.

An earlier build without the clock-tree hook (`flow/entropy/pre_cts.tcl`) failed signoff's clocks and
electrical checks on R0: the output domain's 29 registers hung on the mux output (fanout 30, 580 ps of clock
slew). This build passes both.

## R0 and the stock start

| Figure | R0 | Stock start |
|---|---|---|
| Placed cells, utilization | 5,287, 76.5% | 5,287, 76.5% |
| signoff layout checks (placement, routing, antenna, clocks, electrical, slack, sdc, ...) | all 11 pass | all 11 pass |
| signoff drc | fails only the global density rules AFil.g, M1.j to M5.j, TM1.c, TM2.c | fails AFil.g, M1.j to M5.j |
| Antenna nets, check_antennas / kit deck | 0 / 0 | not measured (signoff antenna passes) |
| Single vias on signal nets / clock nets | 27,972 / 2,239 | 27,972 / 2,239 |
| Script's second cuts on signal vias (count_vias) | 20,553 | 20,553 |
| Block density, Metal1 to Metal5 (%) | 28.5, 8.6, 8.9, 2.3, 1.2 | 28.5, 9.9, 11.7, 23.2, 31.8 |
| Block density, TopMetal1 and TopMetal2 (%) | 10.7, 10.8 | 34.5, 34.6 |
| Activ, GatPoly (%) | 31.3, 15.7 | 31.3, 15.7 |

The die (362 um square) is smaller than one density window, so the block's density is its one window's. R0 has
no antenna violation, so the tool's antenna repair is not exercised on this block, as on the reduced imgpipe.

## Timing (OpenSTA on signoff's parasitics, ns)

| View | Setup WNS | Setup TNS | Hold WNS | Hold TNS |
|---|---|---|---|---|
| func, slow | +0.6512 | 0 | +0.3049 | 0 |
| func, fast | +4.2732 | 0 | +0.0885 | 0 |
| func, typical | +3.0550 | 0 | +0.1683 | 0 |
| div, slow | +0.6512 | 0 | +0.3329 | 0 |
| div, fast | +4.2732 | 0 | +0.0987 | 0 |

The stock start's figures are the same in every view, since signoff's extraction leaves fill out and R0 had no
antenna violation to repair.

## Rerun spread

The no-edit rerun (the tool with every step off, which passes R0 through unchanged) was timed the same way.
Its figures equal R0's in every view to the fourth decimal, so the spread is 0.

![placement](entropy-reduced-placement.png)

The picture is the flow's own `final_placement.webp.png` of R0, trimmed and scaled by
`convert -trim -resize 500x -colors 64`. The pins are the marks on the left and bottom edges.
