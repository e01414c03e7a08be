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

## Third release: fixed constraints and RTL, period sweep

Before the sweep the sources and constraints took their final form (commits f613109 to 23cde3e): the byte port
is timed against the forwarded clock at `out_clk` in both modes, for a receiver with an assumed setup time of 30%
of the output clock's period and a hold time of 0.1 ns; a commit that a register reset cuts short is never used
half; a commit made while a stream is open applies from each lane's next stream; and the flow leaves the byte
port's hold out of its repair and pads each byte output with one delay cell. The first sweep of the full block
showed why: the flow repairs with both corners in one session, where the forwarded clock takes the slow corner's
latency at the fast one, so it strung nine hold delay cells (6.6 ns) on every byte output, and at 10.04 ns that
failed func setup at the port by 0.73 ns.

R0 was then routed at five core periods side by side by `flow/sweep.py entropy-reduced` (checkout 23cde3e, 2
cores each on a loaded machine) and timed by `signoff run signoff/entropy_reduced.toml --only
slack,corners,parasitics,placement,routing`; TNS from `flow/measure/tns.tcl` on signoff's sessions.

| Core period (ns) | Flow's setup slack after the tree | Router violations | Utilization (signoff) | R0 slow setup WNS / TNS, func and div (ns) | R0 fast hold WNS (ns) | Flow time |
|---|---|---|---|---|---|---|
| 9.50 | +0.03 | 0 | 78.1% | +0.740 / 0 | +0.085 | 7 min |
| 8.67 | -0.01 | 0 | 80.5% | +0.150 / 0 | +0.080 | 8 min |
| 8.58 | -0.13 | 0 | 80.5% | -0.076 / -0.129 | +0.082 | 9 min |
| 8.50 | -0.05 | 0 | 81.4% | -0.078 / -0.200 | +0.087 | 8 min |
| 8.41 | -0.09 | 0 | 81.4% | -0.105 / -0.493 | +0.087 | 9 min |

A first sweep with the flow before the byte port's fix (f613109, 1 core each) gave R0 slow setup WNS of +0.732,
+0.555, +0.380, +0.142 and -0.110 ns at 9.50, 9.22, 8.94, 8.67 and 8.41 ns, every period routed clean.

Every period routes clean. The shortest at which R0 passes slow setup is 8.67 ns, with a WNS of +0.150 ns, 1.7%
of the period, and the reduced block is frozen there with no margin added (commit 9e350b2). The utilization
column is signoff's placement figure of the routed block. The flow places at 65%, and the clock tree, the timing
repairs and the port buffers come on top, which weigh more on this small block than on the full one.
