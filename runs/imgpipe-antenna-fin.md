# Antenna test block: alruba-fin run

This was the tool's first run on the antenna test block (`flow/imgpipe_antenna/config.mk`, start figures in `runs/imgpipe-antenna-baseline.md`). The R0 has five antenna violations: four long port nets, which both judges report, and one long net inside the block, which only check_antennas reports. All five were repaired with jumpers, the change list replayed to the same DEF, and both judges find nothing on the finished block.

Run by `bash tests/antenna_block.sh` with `ANTENNA_BUILD` set to a build folder outside the repository and 4 cores (the script's default), at commit 9df0d35 plus the new files, on the shared machine while other builds ran. The script builds R0 with `flow/stage.py`, runs `python3 -m alruba_fin run tests/cases/imgpipe-antenna.toml` (all four steps, 4 workers), replays the change list on a fresh copy of R0 and compares the DEFs, then judges R0 and the finished block with check_antennas (`flow/measure/antennas.tcl`) and the kit's KLayout deck (`flow/measure/antenna_deck.sh`), and the finished block with signoff's routing and antenna checks (`signoff/imgpipe_antenna.toml`).

## Result

| Figure | R0 | Finished |
|---|---|---|
| check_antennas | 5 nets, 5 pins | 0 |
| Kit deck | 40 markers on 4 nets (Ant.b) | 0 markers |
| signoff antenna | 5 nets fail | pass |
| signoff routing | pass | pass |
| Setup worst slack, slow corner (the tool's own timer) | +0.181 ns | +0.184 ns |
| Hold worst slack, fast corner (the tool's own timer) | +0.035 ns | +0.038 ns |

The antenna section of the tool's report:

```
repairs:
  net           gate        method  layer   ratio before  limit before  layer after  ratio after  limit after  session
  pix_reset_n   place774/A  jumper  Metal2  208.1         200           Via1         0.2          20           1
  reg_addr[0]   input437/A  jumper  Metal3  412.4         200           Metal4       2.976        200          1
  reg_addr[1]   input438/A  jumper  Metal3  400.7         200           Metal4       2.976        200          1
  reg_wdata[6]  input452/A  jumper  Metal3  439.7         200           Metal4       2.517        200          1
  rst_reg_n     input457/A  jumper  Metal3  347.8         200           Metal4       2.517        200          1
unfixable             none
moved nets            none
jumpers on via sites  0
moved recheck         held nets cannot be spliced; none moved
```

One routing session took 7.6 s with all 3,003 other nets held. Every jumper was kept as planned and the router left no marker. The tool's calculator lists the same five nets as check_antennas on R0. The via step then doubled 11,629 vias (10,727 on signal nets), gave up 193 for timing and none for antenna headroom.

We had expected diodes on the four port nets, because no diffusion joins them, but jumpers are enough. A jumper lifts the wire next to the gate onto the layer above, so the long Metal3 run is no longer joined to the gate while Metal3 is etched. Both check_antennas and the kit's deck count each layer's metal only as far as it is joined at that layer's step, so the jumper repairs the net under both.

## Times

From an empty build folder the lane took 7 min 54 s (user 17 min 19 s): the stock flow to R0 255 s, the tool run 119 s (antenna step 13 s, vias 19 s, guard 21 s), and the replay and judges about 100 s. R0 is judged while the tool runs. The first run, on the build made for the baseline, gave the same R0 and finished DEF.

## Checks that the lane fails

The script was run on two bad inputs and failed on both. With the R0 of a floorplan without violations in place of the real one, it failed with "check_antennas finds no violation on R0", "the kit's deck finds no violation on R0" and "the tool made no antenna repair". With `steps = []` in the settings (so the tool edits nothing), it failed with "the tool's report has no full antenna section", "check_antennas still finds 5 nets on the finished block", "kit deck still finds 4 nets on the finished block" and "signoff antenna on the finished block: fail". A check_antennas report that the parser reads as empty, while the log counts 5 nets, also stops the lane.

## What this does not cover

No diode was placed, no net moved during the session and no net was listed unfixable, so the lane does not exercise diode placement, the re-check of moved nets or the unfixable list on a routed block. Those paths are still covered only by the unit tests and the full-size run. The margin on pix_reset_n is small (208.1 against 200), so a change in the stock flow's routing could remove it, while the four port nets have ratios of 348 to 440. The lane has not yet run inside `make ci` beside the other three lanes.
