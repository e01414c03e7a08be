# Antenna test block: stock flow, R0 figures

The reduced block's R0 breaks no antenna rule, so CI never saw a jumper, a diode or the moved-net check on a routed block. The antenna test block is the same reduced imgpipe (the same RTL, SDC and synthesized netlist) in a floorplan that stretches its nets: `flow/imgpipe_antenna/config.mk`. Its R0 is routed by the stock flow without antenna repair, as every R0 is, and the tool has not run on it at the time of these figures.

Built by `python3 flow/stage.py --config flow/imgpipe_antenna/config.mk --build <folder> --name imgpipe-antenna --cores 4 --stages platform,synth,floorplan,place,cts,r0` (the stock start is not built for this block) at commit 9df0d35 plus the new config, on the shared machine while other builds ran. Antennas were judged by `flow/measure/antennas.tcl` (check_antennas) and `flow/measure/antenna_deck.sh ... kit` (the kit's KLayout deck), with the nets of both named by `flow/measure/antenna_nets.py`.

## Floorplan

The reduced block packs 2,100 cells and its SRAM at 57% utilization, and its longest nets stay near 300 µm. Here the core is at 30% utilization and 1.25 times as tall as it is wide, the global placement density is 0.40, and every pin goes on the two long edges (`PLACE_PINS_ARGS = -exclude top:* -exclude bottom:*`). The pin placer puts the pins before the final placement, which then pulls the input buffers towards their loads and leaves some ports 300 to 400 µm of wire from their only gate. A port has no diffusion behind it, so this wire breaks the cumulative metal ratio (200 without a diode) under both judges. A long net inside the block breaks it only under check_antennas, where the driver counts only through the layers below the one being checked.

We tried six other floorplans first, each routed to R0 and read with check_antennas:

| Utilization, aspect, density | Pins | Die (µm) | check_antennas on R0 | R0 routing |
|---|---|---|---|---|
| 30%, 0.5, 0.40 | long edges | 792 x 414 | 3 nets (pix_data[5:7], at hold buffers) | 176 s, 4 cores |
| 25%, 0.4, 0.35 | long edges | 963 x 406 | 4 nets (rst_pix_n, pix_sof, pix_data[1:2]) | 148 s, 4 cores |
| 30%, 0.5, 0.40 | pixel input left, output right, register bus bottom | 792 x 414 | 0 | 270 s, 2 cores |
| 25%, 0.4, 0.35 | the same | 963 x 406 | 0 | 320 s, 2 cores |
| 30%, 1.25, 0.40 | the same | 514 x 634 | 1 net (rst_pix_n) | 354 s, 2 cores |
| **30%, 1.25, 0.40** | **short edges excluded** | **514 x 634** | **5 nets** | **338 s, 2 cores** |
| 25%, 1.5, 0.35 | short edges excluded | 514 x 754 | 2 nets | 630 s, 2 cores |

The wide floorplans gave port nets only. Pins fixed by interface let the placer keep each interface's logic at its own edge, so the nets stayed short. The tall floorplan in bold gave the most nets, one of them inside the block, at a routing time that CI can carry. It was built again with 4 cores for the figures below and gave the same DEF as the 2-core build.

## R0 figures

| Figure | R0 |
|---|---|
| Cells as synthesized (buffers and the SRAM excluded) | 2,100 (115 buffers, 418 flip-flops), the reduced block's netlist |
| Placed cells, SRAM excluded | 2,975 |
| Cell area, SRAM excluded | 47,893 µm² |
| Die / core | 514.0 x 633.8 µm / 478.6 x 597.2 µm |
| SRAM (RM_IHPSG13_1P_256x32_c2_bm_bist) | along the top edge, (48.9, 497.4) to (465.5, 616.1) µm |
| Utilization (cells and macro over the core) | 34.1% |
| Setup and hold worst slack, the flow's own report | +0.183 ns, +0.046 ns |
| Router violations | 0 |
| check_antennas | 5 nets, 5 pins |
| Kit deck | 40 markers on 4 nets, all rule Ant.b (8 each on Metal3, Metal4, Metal5, TopMetal1 and TopMetal2) |

The violations, with the gate that check_antennas names and its worst layer:

| Net | Gate | Layer | Ratio (limit 200) | Kit deck | What it is |
|---|---|---|---|---|---|
| reg_wdata[6] | input452/A (sg13g2_buf_1) | Metal3 | 439.7 | Ant.b, 10 markers | port, pin at x 0.4 µm, buffer at x 396 µm |
| reg_addr[0] | input437/A (sg13g2_buf_1) | Metal3 | 412.4 | Ant.b, 10 markers | port, buffer 371 µm from its pin |
| reg_addr[1] | input438/A (sg13g2_buf_1) | Metal3 | 400.7 | Ant.b, 10 markers | port, buffer 361 µm from its pin |
| rst_reg_n | input457/A (sg13g2_buf_1) | Metal3 | 347.8 | Ant.b, 10 markers | port, buffer 313 µm from its pin |
| pix_reset_n | place774/A (sg13g2_buf_1) | Metal2 | 208.1 | none | inside, from the pixel reset synchronizer (163.7, 171.9) to a buffer at (189.6, 357.0) µm |

The kit's deck counts a net as protected once any diffusion joins it, so it passes pix_reset_n, whose driver joins on a higher metal. The flow's own check at the end of detailed routing (`5_2_route.log`, `drt_antennas.log`) names the same 5 nets. No diffusion joins the four port nets at all.

## Times

With 4 cores: synthesis 10 s, floorplan 10 s, placement 37 s, clock tree 17 s, R0 211 s, and 4 min 46 s in all from an empty folder. check_antennas took a few seconds and the kit's deck 81 s on R0.

## What was not run

The stock start, signoff's timing, drc, density and other checks, and the strict antenna deck were not run on this block. Timing is not a bar here. The figures above are the flow's own report.

![placement](imgpipe-antenna-placement.png)

The picture is the flow's own `final_placement.webp.png` of R0, trimmed and scaled by `convert -trim -resize 600x -colors 64`. The pins are the green marks on the left and right edges, and the SRAM is the box at the top.
