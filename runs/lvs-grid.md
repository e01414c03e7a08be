# signoff lvs and grid in the judge

The judge (`tests/judge_block.sh`) had never run signoff's `lvs` check, which extracts the GDS with Magic and holds every pin and port to its net in the database, nor `grid`, which holds every supply pin to a supply net and runs check_power_grid on each supply net. lvs is the check that sees a fill tile or a jumper touching another net. grid sees an inserted cell, such as an antenna diode, whose supply pins reach no supply net. Both now run on R0 and on the finished block in the judge, and `flow/scripts/bars.py` has a row for each.

## Runs at full size and reduced

The full-size blocks are those of `runs/imgpipe-full-fin3.md` (R0, and the tool at commit 0a97702). The reduced blocks are R0 and the finished block of CI's last build. Each ran as `signoff run signoff/imgpipe.toml -D stage=STAGE --only lvs,grid --out FOLDER -j 3` (`imgpipe_reduced.toml` with `-j 2` for the reduced block) from a worktree of 1139e9e, while other jobs loaded the machine (load average 16 to 28 on 15 cores).

| Block | Stage | grid | lvs | Wall time | Peak memory |
|---|---|---|---|---|---|
| full | R0 | pass, 7 of 7 items, 55 s | pass, 10 of 10 items, 411 s | 6 min 54 s | 1.36 GB |
| full | finished | pass, 7 of 7 items, 49 s | pass, 10 of 10 items, 465 s | 7 min 48 s | 1.60 GB |
| reduced | R0 | pass, 6 s | pass, 39 s | 40 s | 0.23 GB |
| reduced | finished | pass, 6 s | pass, 50 s | 52 s | 0.29 GB |

Every item passed. Some lines from the full-size finished block:

```
PASS  grid         7 of 7 items passed, 49 s
PASS  lvs          10 of 10 items passed, 465 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x8_c3_bm_bist (the kit's)
    pins pass 0 supply pins are on no net of their kind (global_connect ties cells that were added late)
    connected/VDD pass 0 pins and shapes are cut off
    shorts pass 0 shorts
    top/imgpipe pass compared 76549 instances, 39620 nets and 141 ports
```

R0 gave 76,514 instances. The finished block has 35 more: its 37 antenna diodes, and 53 filler cells in place of 55. grid found every supply pin of these on its net. Magic's extraction, which runs on one core, took about 4 of the 7 minutes of lvs on R0.

## The judge

The judge now starts lvs and grid on R0 and on the finished block beside its other signoff runs. R0's run is repeated every time, because R0's figures can be kept from an R0 that has since been rebuilt. The verdicts and failing items are stored in `figures-r0.json` and `figures-fin.json` under `signoff_lvs_grid`. A check that signoff did not report is stored as `missing`.

The new bar rows are `lvs` and `grid`, each with the bar "pass, as R0". The row is met when both stages have a verdict and every failing item of the finished block (its name and text) is also a failing item of R0. A failure of R0 is printed in the row as a fact. A check that could not run (status `error` or `missing`, or no result at all) is a miss. The unit tests in `tests/unit/test_bars.py` cover a short on the finished block, a supply pin off the grid, a failure of R0 that the finished block keeps, a new short beside it, a check that could not run, and a missing result on either stage. Six of them fail with the rows made always true.

| Run | lvs | grid | Bar rows | Judge time |
|---|---|---|---|---|
| reduced, `tests/judge_block.sh imgpipe-reduced` on three CPUs, first form | R0 pass, finished pass | R0 pass, finished pass | 29 of 29 met | 350 s |
| reduced, the same with the final script on commit ccb3dbf | R0 pass, finished pass | R0 pass, finished pass | 29 of 29 met | 323 s |
| full, `bars.py` on the figures of the judge in `runs/imgpipe-full-fin3.md`, with the runs above merged in | R0 pass, finished pass | R0 pass, finished pass | 29 of 29 met | |

On the same three CPUs the unchanged judge (commit 1139e9e) took 312 s on the same reduced block, and a run of an earlier form of the new one, which kept R0's lvs and grid from the first run, took 291 s. The new runs (lvs and grid, and the two planted tiles below) therefore cost at most about 40 s of judge time there, which is within the load's noise, and less where more cores are free. On the full-size block they take about 8 minutes on one core beside the finished block's drc, which took 25 minutes, so they should add no wall time. The full-size judge was not run end to end with the new script.

With R0's signoff report moved away, the judge's merge step stored both checks of R0 as missing, and `bars.py --fail-on-miss` gave 27 met, 2 missed and exit status 1:

```
lvs   MISSED  R0: lvs missing, no lvs in build/imgpipe-reduced/signoff/r0-lvsgrid/report.json  (bar: pass, as R0)
```

## Planted fill tiles

`flow/measure/fill_short.py` copies a finished block and adds one 2 x 2 um Metal2 fill tile to its database (ODB and DEF) and to its GDS on the filler datatype, as the tool writes its own metal fill. Case "one" puts the tile over a single signal wire and no other metal. Case "two" puts it across two neighbouring wires of different signal nets. Both were planted in copies of the reduced finished block.

| Case | Tile (um) | Nets | lvs | routing | drc |
|---|---|---|---|---|---|
| one | 17.24, 169.10 to 19.24, 171.10 | `pix_data[1]` | pass | fail, shorts | fail, M2Fil.a2, M2Fil.b, M2Fil.c |
| two | 17.96, 68.72 to 19.96, 70.72 | `reg_rdata[27]`, `reg_rdata[28]` | fail, shorts | fail, shorts | fail, M2Fil.a1, M2Fil.a2, M2Fil.b, M2Fil.c |

```
one  FAIL  routing  fail shorts: 1 shorts: metal fill to pix_data[1] on Metal2 at 18.240 170.100 um
two  FAIL  lvs      fail shorts: 1 shorts: reg_rdata[27] [_3560__18/L_LO (18.72, 73.71)] with reg_rdata[28] [_3561__19/L_LO (18.72, 69.93)]
```

signoff lvs does not report case one. Before extraction it moves every fill shape that touches metal onto the metal layer, so a tile on one wire only adds metal to that net, and there is nothing to compare. Case two joins two nets, and lvs reports the short. signoff routing traces fill apart from the nets in the database and reports both cases, but it reads only the database, so it would miss a tile that is in the GDS alone. The tool writes all its metal fill to the database (its GDS-only fill is Activ and GatPoly).

signoff drc (390 s for each copy on one core) failed both copies too, but not because of the overlap. Its markers are on the tile's spacing to a nearby wire (M2Fil.c), and on the shapes that the tile formed with the existing fill, which break the fill width and spacing rules (M2Fil.a1, M2Fil.a2, M2Fil.b). The deck's fill-to-metal rule is a separation check. A quick KLayout test of two boxes (not kept) showed that a separation check flags neither a tile across a wire nor one within it, and does flag a tile 0.1 um from the wire. A tile over a lone wire, with room around it, would therefore pass drc and lvs alike. Only signoff routing catches that case.

The reduced block's judge now plants both cases in copies of the finished block (`build/imgpipe-reduced/fault-fill-one` and `-two`). It runs signoff routing on case one and lvs on case two, and it fails unless each reports a short. In the run above both were caught, in about 2 and 3 minutes on the shared three CPUs (routing 40 s and lvs 56 s when run alone). With lvs asked to catch case one as well, the judge stopped with exit status 1 before the bars:

```
judge_block: signoff lvs let the planted fill tile (one) through; see build/imgpipe-reduced/signoff/fault-fill-one/report.json
```

The check now also requires the short to name a net under the tile, and its message names the planting log. Run again alone on the same reports, it passed "one:routing two:lvs" and stopped on "one:lvs" with

```
judge_block: no short from signoff lvs on the planted fill tile (one); see build/imgpipe-reduced/measure/fault-fill-one.log
```

## A diode off the grid

To see grid fail once, a copy of the reduced finished block had one `sg13g2_fill_2` replaced in the database by an `sg13g2_antennanp` on `pix_data[1]` whose supply pins were left unconnected (no global_connect). grid failed it in 4 s:

```
FAIL  grid         6 of 7 items passed, 4 s
        fail pins: 2 supply pins are on no net of their kind (global_connect ties cells that were added late): ANTENNA_planted/VDD, ANTENNA_planted/VSS
```

This case is a recorded run only, and CI does not plant it.

## Not run or not checked

- The SRAM macros are the kit's black boxes, so lvs compares their pins but not their inside.
- grid judges supply connectivity through check_power_grid, not the drop. signoff's `ir` and `power` checks were not run.
- A fill tile that is in the GDS alone, touches one net only and keeps its distance from other metal is seen by no check that we run.
