# imgpipe reduced, second configuration: stock flow, R0 and start figures

This run built the reduced test block in its second configuration and took its start figures before alruba-fin ran on it. It replaces the first reduced configuration (5,090 cells, one RM_IHPSG13_1P_64x64, recorded in `runs/imgpipe-baseline.md`), which missed the plan's "about 2,000 cells" and made CI take about an hour.

Built by `make imgpipe-reduced` (flow/stage.py: R0 and the stock start from one clock-tree database), figures by `python3 flow/figures.py imgpipe-reduced signoff/imgpipe_reduced.toml --top imgpipe_reduced` (signoff 1.6d), at commit 3895204 of the sources and flow settings, on the shared machine while a full-size tool run was going (load 5 to 8 on 15 cores).

## What changed

- Top: `rtl/imgpipe/imgpipe_reduced.sv` is written from `imgpipe.sv` by `flow/scripts/reduced_top.py`: imgpipe's top level and units with WIDTH 256, CHANNELS 1, TAPS 3, COEF_BITS 2, COLOUR_BITS 3, GAMMA_SEGMENTS 2, RAM_BITS 32, FIFO_DEPTH 4, less the colour and gamma stage and the statistics. One RM_IHPSG13_1P_256x32_c2_bm_bist (416.6 x 118.8 µm) holds the three-row line buffer (24 of its 32 bits).
- SDC: `constraints/imgpipe_reduced_{func,pixout}.sdc`, written by the same script from the full block's without the statistics' two crossings. The first figures run read the full block's SDCs and failed signoff's sdc and exceptions checks on the missing statistics cells; the SDCs were then split, the block rebuilt, and the figures below taken again.
- Flow: CORE_UTILIZATION 57, CORE_ASPECT_RATIO 0.6 (0.3 before, for the 784 µm SRAM), PLACE_DENSITY 0.68, the SRAM along the top edge, clk_pix at 6.2 ns as before.
- The smoke bench (`signoff run signoff/imgpipe_reduced.toml --only design,bench`) passes all nine runs; the model has no colour stage in this configuration and expects the statistics registers to read zero.
- The full block's netlist was synthesized again after the change and is the same as before without its source-location attributes, so its floorplan to routing stayed current. This needed the stage runner's new stamps (the stages after synthesis chain on the netlist's content). The full block's seven stage records were restamped once, by a script outside the repository, after it had checked that every record still matched the old stamp formula with its outputs present; the runner then reran only the full block's synthesis.

## Period

After the tree at 6.2 ns the flow reported +0.27 ns of setup slack and a minimum clk_pix period of 5.93 ns; sign-off reads +0.293 ns on the routed R0 (4.7% of the period). 6.2 ns stays; no other period was run.

## Start figures

| Figure | R0 | Stock start |
|---|---|---|
| Cells as synthesized (buffers and the SRAM excluded) | 2,100 (115 buffers, 418 flip-flops) | same netlist |
| Placed cells | 2,892 | 2,892 |
| Cell area | 45,561 µm² | 45,561 µm² |
| Die / core | 536.6 x 336.0 µm / 501.1 x 298.6 µm | same |
| Utilization (cells and macro over the core) | 63.5% | 63.5% |
| Setup WNS, slow (func, pixout) | +0.293, +0.293 ns | +0.293, +0.293 ns |
| Setup WNS, fast (func, pixout) | +3.332, +3.192 ns | same |
| Hold WNS, fast (func, pixout) | +0.088, +0.088 ns | same |
| Hold WNS, slow (func, pixout) | +0.284, +0.284 ns | same |
| Setup and hold TNS (OpenSTA on signoff's parasitics, every view) | 0 | 0 |
| Antenna: check_antennas / kit deck | 0 nets / 0 markers | (signoff antenna passes) |
| Single vias (signal, clock) | 15,133 (13,837, 1,296) | 15,133 |
| Router violations | 0 | 0 |

The stock start has the same timing, cells and vias as R0 to the last digit: R0 has no antenna violation, so the stock flow's repairs inserted nothing, and OpenRCX does not read its fill. Its difference is the flow's density fill.

The die fits one density window. Block density in % (R0 / stock start), against minima of 35 (25 on TopMetal1 and 2):

| Layer | Activ | GatPoly | Metal1 | Metal2 | Metal3 | Metal4 | Metal5 | TopMetal1 | TopMetal2 |
|---|---|---|---|---|---|---|---|---|---|
| R0 | 26.0 | 15.8 | 23.7 | 13.3 | 15.3 | 13.4 | 9.6 | 8.9 | 11.1 |
| Stock start | 26.0 | 15.8 | 28.8 | 21.3 | 24.0 | 35.6 | 32.9 | 34.4 | 36.4 |

## Report excerpts

signoff on R0, `--only timing,placement,routing,antenna`:

```
PASS  placement    3 of 3 items passed, 2 s
PASS  antenna      1 of 1 items passed, 5 s
PASS  slack        35 of 35 items passed, 23 s
PASS  routing      4 of 4 items passed, 30 s
PASS  clocks       16 of 16 items passed, 36 s
PASS  exceptions   3 of 3 items passed, 36 s
PASS  sdc          24 of 24 items passed, 36 s
```

signoff on R0, `--only drc` (without `--release`, so the kit's extra rules run): 3 of 11 items pass; the 8 that fail are the global density rules AFil.g, M1.j to M5.j, TM1.c and TM2.c, one marker each. On the stock start 5 fail (AFil.g, M1.j, M2.j, M3.j, M5.j).

## Times

Stock flow from an empty folder, both routing runs side by side: 5 min 31 s with the full block's SDCs (synthesis 11 s, floorplan 10 s, placement 77 s, tree 20 s, R0 198 s and stock start 208 s) and 4 min 56 s with the reduced SDCs. All figures of both stages, their steps side by side: 2 min 38 s. signoff's drc on R0 took 142 s (434 s on the first configuration).

## What was not run

The crossings, macros, grid, power, ir and lvs checks. The strict antenna deck (`--strict`) was not run on this block.

![placement](imgpipe-reduced-placement.png)

The picture is the flow's own `final_placement.webp.png` of R0, trimmed and scaled by `convert -trim -resize 900x -colors 64`.
