# entropy, full size: the first tool run

The tool at commit fcb8474 ran once on the frozen full-size block (`runs/entropy-full-baseline.md`) with
`tests/cases/entropy-full.toml`, through `FINISH_PART=tool FINISH_ALLOW_OVER=1 bash tests/finish_block.sh
entropy-full`, on a machine that other jobs loaded lightly during the run (load 4 to 10 on 15 cores). It was
judged by `bash tests/judge_block.sh entropy-full` in fresh processes.

## The run

Exit 3 after 30.4 min (snapshot 73 s, reference timing 289 s, antenna 84 s, vias 161 s, fill 48 s, guard
920 s, write 89 s). The antenna step repaired R0's three nets with five records. The guard's first round found
slow setup 200 ps worse than R0 in its all-metal view (0.7045 to 0.5050 ns, against a floor of 0.5912) and hold
up to 1.2 ps worse in three views. It undid 11,414 fill tiles and 607 stubs by the cost model and refilled;
the second round undid 2,360 tiles and 432 stubs. The time limit then stopped the guard before its third,
worst-path round could be timed, so the second round's undo is in the written block untimed (it only takes
edits off, and the refill puts tiles back away from the failing paths).

| Guard round | Slow setup, all metal (floor 0.5912) | Fast hold, func (floor 0.0793) | Undone |
|---|---|---|---|
| 1 | 0.5050 | 0.0786 | 11,414 fill, 607 stubs |
| 2 | 0.5467 | 0.0786 | 2,360 fill, 432 stubs |
| 3 | not timed (time limit) | | |

```
tool   count_vias signal_single=184263 signal_doubled=143188 clock_single=14453 clock_doubled=9201
script count_vias signal_single=184263 signal_doubled=136360 clock_single=14453 clock_doubled=9095
stock  count_vias signal_single=184340 signal_doubled=136653 clock_single=14452 clock_doubled=9087
```

143,188 signal vias got a second cut against the bar of 143,486 (1.05 x 136,653): +4.8%, 298 short. The via
step gave up 629 cuts for timing (359 at slow setup on data nets, 197 on capture clock nets) and the guard took
1,039 stubs off. The fill step left Metal2 at 32.2% of the block against the 35% minimum, with the cause
"clock net keep-outs, which are never narrowed", as on the reduced block.

## Bars (flow/scripts/bars.py, judged in fresh processes)

```
vias                                   MISSED  143188 (+4.8% against the higher script count)  (bar: >= 1.05 x 136653 = 143486)
antennas                               met     kit deck 0 nets, check_antennas 0 nets, 0 listed unfixable
fill                                   MISSED  rule/M2.j  (bar: 0 density violations)
drc                                    met     none new  (bar: no rule broken that R0 does not break)
routing, lvs, grid                     met     R0 pass, finished pass
setup func/slow_1p08V_125C             met     WNS 0.7975 -> 0.8121, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.227 ns of R0)
hold div/fast_1p32V_m40C               met     WNS 0.0815 -> 0.0831
hold div/slow_1p08V_125C               MISSED  WNS 0.3183 -> 0.3170, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)
hold func/fast_1p32V_m40C              MISSED  WNS 0.0794 -> 0.0786
hold func/slow_1p08V_125C              MISSED  WNS 0.2718 -> 0.2705
hold func/typ_1p20V_25C                MISSED  WNS 0.1504 -> 0.1496
setup func/slow_1p08V_125C, all metal  met     WNS 0.6222 -> 0.5297, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.227 ns of R0)
hold func/fast_1p32V_m40C, all metal   met     WNS 0.0802 -> 0.0914
area                                   met     521910 -> 521921 um2 (+0.00%)
placement, equiv                       met     pass
run time                               MISSED  30.7 min  (bar: 30 minutes (aim))
bars: 22 met, 7 missed
```

Every setup row is met, in signoff's plain extraction (slow setup better than R0) and with all the metal (93 ps
worse, within the bar of 227 ps). Hold with all the metal is better than R0 in every view, while signoff's plain
extraction, which sees the second cuts' lower resistance but not their enclosure metal or the fill, has hold
0.8 to 1.3 ps worse than R0 in four views, against a rerun spread of 0. The stricter copy of the antenna deck
was run on the finished block too (`measure/fin-antenna-strict.lyrdb`); it is not a bar row.

## Causes and what comes next

- **Vias** and **setup** come from the same place. With the enclosure metal charged, a second cut on a net near
  the block's setup band costs slack, the via step gives up 629 of them, and the guard takes off 1,039 stubs.
  R0 has 0.8 ns of setup slack at the slow corner, but every net under 10% of the period (1.13 ns) counts as
  setup-critical for fill, so the keep-outs cover much of the block and are narrowed where a window needs the
  area. Fill beside critical nets then costs most of the 200 ps that the guard saw in its first round.
- **Fill.** The clock keep-outs on Metal2, as on the reduced block.
- **Run time** passes 30 minutes because each guard round at this size takes 440 to 450 s (two extractions and
  eight timing views), and the guard needed more than one.
- None of the missed bars has had its three attempts yet; they are listed in the known issues.

## Attempt run at 12dbff1: 28 of 29 rows

The block was rebuilt from committed files in a fresh clone (`runs/imgpipe-drop-build.md` describes the clone),
and the no-edit rerun and the script counts came out as in `runs/entropy-full-baseline.md` (136,360 on R0 and
136,653 on the stock start, single vias 184,263 and 184,340). The tool at 12dbff1 carries the fill change of the
reduced block's fill attempt 1 (clock keep-outs narrowed last) and the timing changes of its runs 3 to 6 (cuts
charged in both extractions, ports on the mean clock arrival, fill keep-outs narrowed by slack, half the setup
share per endpoint above a positive floor). It ran with `FINISH_PART=tool FINISH_ALLOW_OVER=1 bash
tests/finish_block.sh entropy-full` on a machine that niced start jobs shared for its first 10 minutes, and the
judge ran afterwards in fresh processes.

Exit 3 after 24.5 min (snapshot 40 s, reference timing 152 s, antenna 38 s, vias 150 s, fill 39 s, guard 902 s,
write 43 s). The via step doubled 144,371 signal vias, above the bar, but the guard took 990 stubs off again:

| Guard round | Slow setup, all metal (floor 0.5912) | Undone |
|---|---|---|
| 1 | 0.5486 | 17,730 fill, 483 stubs (cost model) |
| 2 | 0.5404 | 6,991 fill, 421 stubs (cost model) |
| 3 | 0.5813 | 2,041 fill, 86 stubs (worst paths) |
| 4 | 0.5891 | still over, exit 3 |

The first refill had to put 2,540 tiles back beside the nets that had lost fill, because windows fell under their
minimum, so the second round was worse than the first. The loss is fill's: 66 endpoints of the lanes' range
coders fail, on long paths whose every net gains a few percent of capacitance.

```
vias                                   MISSED  143361 (+4.9% against the higher script count)  (bar: >= 1.05 x 136653 = 143486)
fill                                   met     0  (bar: 0 density violations)
hold func/fast_1p32V_m40C              met     WNS 0.0794 -> 0.0796, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)
setup func/slow_1p08V_125C, all metal  met     WNS 0.6222 -> 0.5395, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.227 ns of R0)
run time                               met     24.5 min  (bar: 30 minutes (aim))
bars: 28 met, 1 missed
```

Every timing row is met, the plain-extraction hold rows among them (all five views at or above R0), and so are
fill (Metal2 no longer short), run time, antennas, drc, routing, lvs, grid, area, placement and equiv. Only the
vias miss, by 125. Fix for the next attempt (d1d1b78): above a positive setup floor the model rounds of a setup
miss take off fill only, because the via step kept its cuts within its half of the share, fill is not charged,
and the refill puts fill back.

## Release run at e9c0e09: 29 of 29 rows

The same rebuilt block, with the tool at e9c0e09 (version 2.0.0, the guard change of d1d1b78), run and judged the
same way. The judge of imgpipe ran beside it at the lowest priority.

Exit 3 after 26.6 min (snapshot 42 s, reference timing 161 s, antenna 46 s, vias 146 s, fill 43 s, guard 996 s,
write 51 s). The guard's model rounds took off fill only, and its worst-path round 86 stubs:

| Guard round | Slow setup, all metal (floor 0.5912) | Undone |
|---|---|---|
| 1 | 0.5486 | 17,730 fill (cost model) |
| 2 | 0.5273 | 9,793 fill (cost model) |
| 3 | 0.5807 | 2,037 fill, 86 stubs (worst paths) |
| 4 | 0.5898 | still over the guard's own floor, exit 3 |

```
vias                                   met     144262 (+5.6% against the higher script count)  (bar: >= 1.05 x 136653 = 143486)
fill                                   met     0  (bar: 0 density violations)
hold func/fast_1p32V_m40C              met     WNS 0.0794 -> 0.0796, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)
setup func/slow_1p08V_125C             met     WNS 0.7975 -> 0.8033, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.227 ns of R0)
setup func/slow_1p08V_125C, all metal  met     WNS 0.6222 -> 0.5351, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.227 ns of R0)
area                                   met     521910 -> 521921 um2 (+0.00%)  (bar: added cell area under 2%)
run time                               met     26.6 min  (bar: 30 minutes (aim))
bars: 29 met, 0 missed
```

Every bar row is met. The guard itself ends 1.4 ps under its own floor in the all-metal view, which keeps half of
the 2% bar for the difference between its extraction and sign-off's; the judge's all-metal view puts the loss
at 87 ps against a bar of 227 ps. The second model round again lost ground after the refill, and the run time
(996 s of guard in four timings) is within 3.4 minutes of the limit; both are listed.

| Row | First run (fcb8474) | 12dbff1 | e9c0e09 |
|---|---|---|---|
| Vias (bar 143,486) | 143,188 | 143,361 | 144,262 |
| Metal2 fill | 32.2%, missed | met | met |
| Worst plain hold loss against R0 | 1.3 ps, four views missed | none | none |
| All-metal slow setup (R0 0.6222) | 0.5297 | 0.5395 | 0.5351 |
| Run time | 30.7 min | 24.5 min | 26.6 min |
| Bar rows met | 22 of 29 | 28 of 29 | 29 of 29 |

## Third release: first run on the block at 9.45 ns

The tool of 3a0711b (the new all-metal copy and margins, before the clock-pin charge of c026a15) ran on the new
R0 after its start records were made (`runs/entropy-full-baseline.md`), in a clone with the block's own build,
then the judge in fresh processes (`FINISH_PART=tool FINISH_ALLOW_OVER=1 bash tests/finish_block.sh
entropy-full`, `bash tests/judge_block.sh entropy-full`), on a machine loaded by a period sweep and two other
blocks' judges. Exit 3 in 24.2 min (snapshot 54 s, reference timing 207 s, antenna 49 s, vias 158 s, fill 66 s,
guard 741 s). The replay gave the same DEF.

| Bar | Figure | Met |
|---|---|---|
| Vias | 149,039 against 1.05 x 143,181 = 150,340 (+4.1% over the script) | missed |
| Clock second cuts (the project's target, the script's 9,489) | 267 | missed |
| Antennas | R0 7 nets by check_antennas; 0 after, by both judges | met |
| Fill | Metal2 block density 34.1% against 35% (M2.j) after the guard's refill | missed |
| Plain setup, slow (R0 +0.0189) | +0.0297, TNS 0 | met |
| All-metal setup, slow, func and div | WNS -0.1373 to -0.2031, TNS -0.7973 to -1.8183 (bar 0.189) | missed |
| Hold, every view, plain and all metal | at or above R0 | met |
| The other rows (DRC, routing, lvs, grid, area, placement, logic, run time) | as R0, +0.00% area | met |
| Rows met | 25 of 29 | |

The cause of the timing miss: R0 itself fails slow setup in the all-metal view (WNS -0.137 ns, TNS -0.797 ns),
where its plain extraction passes with +0.019 ns: 11 of the lanes' endpoints sit under zero there (23 in the
guard's second timing, about 0.1 ns each), and fill beside their paths adds to TNS. The via step planned 151,514 second cuts and gave up 10,207 for
timing. The guard's first timing read an all-metal slow setup TNS of -3.69 ns and put the change at -1.50 ns of
fill in its second. It undid 11,782 and then 9,948 fill pieces and 2,193 stubs with their cuts, which took the
vias under their bar, and its refill could not put Metal2 back over the block minimum. Its third round was cut
by the time limit, so its last undo was not timed.

The guard's and the judge's changes cannot be compared on this run, since no round of the guard timed the
layout that was written. `flow/measure/agreement.py` now says so and fails. Round 2, timed before the last
undo, reads -1.50 ns of TNS change against the judge's -1.02 ns on the written layout; how much of that is the
untimed undo and how much the copies' difference was not separated.

This is the first of the three attempts that a missed bar gets. The next must bring the block's all-metal
view and the fill together: R0's own all-metal slack is negative here, so the fill must keep away from the
endpoints that fail in that view, and the guard must time its last undo within the run's limit.

## Third release: second attempt (tool of bbc4589)

Cause taken from the first attempt: the via step and fill planned against R0's plain timing, where the lanes'
range-coder endpoints keep 0.13 to 0.35 ns, while in the all-metal view 11 of them fail. Fill beside their paths
took about 0.2 ns from each (the worst path of `g_lane[0].u_lane.low[24]` had 1,000 fill tiles within 2 um of its
nets on their own layers, from keep-outs narrowed with no charge), and antenna repair and via doubling each
built a budget of their own.

Fix (bbc4589): the steps plan against R0's reference timing with the guard's all-metal timing of R0 merged in,
endpoint by endpoint; the run keeps one budget that every step charges in turn; a narrowed fill keep-out is
charged to it; the guard times every undo, and its last undo is the one that the run's limit leaves time to
time. The tool ran with `FINISH_PART=tool FINISH_ALLOW_OVER=1` in the same clone and build as the first attempt,
then the judge, on a machine loaded by the release rebuild (load about 30 on 15 cores).

Exit 3 in 30.9 min (snapshot 55 s, reference timing 213 s, antenna 62 s, vias 274 s, fill 80 s, guard 1,003 s,
write 44 s). The via step placed 146,495 second cuts (145,785 on signal nets) and gave up 15,400 for timing:
5,918 at slow setup on data nets and 8,270 clock cuts at one fast hold endpoint. Fill ended Metal2 at 32.1%
after the budget refused 1,757 of its keep-outs there. The guard timed three rounds:

| Guard round | All-metal slow setup TNS (R0 -0.820, floor -0.990) | Undone |
|---|---|---|
| 1 | -1.904 | 8,124 fill, 354 stubs (cost model) |
| 2 | -1.505 | 8,174 fill, 762 stubs (cost model and worst paths, as the limit left one more timing) |
| 3 | -1.306 | still over, exit 3 |

The judge (`bash tests/judge_block.sh entropy-full`) met 24 of 29 rows:

```
vias                                   MISSED  144672 (+1.0% against the higher script count)  (bar: >= 1.05 x 143181 = 150340)
fill                                   MISSED  rule/M2.j  (bar: 0 density violations)
setup func/slow_1p08V_125C             met     WNS 0.0189 -> 0.0315, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.189 ns of R0)
setup func/slow_1p08V_125C, all metal  MISSED  WNS -0.1373 -> -0.1635, TNS -0.7973 -> -1.2664  (bar: WNS and TNS within 0.189 ns of R0)
hold func/fast_1p32V_m40C, all metal   met     WNS 0.1039 -> 0.1105, TNS 0.0000 -> 0.0000  (bar: no worse than R0 beyond the rerun spread)
run time                               MISSED  30.9 min  (bar: 30 minutes (aim))
bars: 24 met, 5 missed
```

(the div-mode all-metal slow setup row gives the same figures). The guard's and the judge's changes agreed within
0.864 of the setup tolerance and 0.184 of the hold tolerance, and the exit status agreed with the judge's
timing rows (`flow/measure/agreement.py`). The all-metal TNS loss fell from 1.02 to 0.47 ns against the first
attempt, but the vias and Metal2 were worse. What the records showed:

- The model charged only the fill that a narrowed keep-out let in. Tiles beyond the 2 um keep-outs of the lanes'
  nets were never charged, and the guard put the final TNS change at 0.42 ns from fill and 0.07 ns from stubs.
- The setup share was split over all 4,660 endpoints in the band, 20 fs each, so an endpoint that fails in the
  all-metal view could take almost no second cut.
- The budget refused each narrowed keep-out whose endpoints had no allowance left, and nothing else filled
  Metal2.
- The worst fast hold endpoint, `g_lane[3].u_lane.buffer_data[2]`, has no hold allowance, and 8,141 clock cuts
  moved its launch and capture pins by a few femtoseconds apart.

These went into the third attempt: the share split over the endpoints within the share of the base (ae8d691),
tight keep-outs of 4 um around the data nets of endpoints within the share of zero, keep-outs narrowed past the
budget where a layer would otherwise stay short (2392d90, f421359), and half of a made edit's gain given back to
the entry it helps (2392d90, 99d91b5).

## Third release: third attempt (tool of f421359)

Fixes from the second attempt's records: the setup share split over the endpoints within the share of the base
(ae8d691); 4 um fill keep-outs (2 um above and below) around the data nets on the paths of endpoints within the
share of zero in the planning views, 579 nets here; keep-outs that the budget refused, and then the tight ones,
narrowed where a layer would otherwise stay short (2392d90, f421359); half of a made edit's gain given back to the
entry it helps (2392d90). A first start with the tool of 2392d90, whose tight keep-outs never narrowed, was
stopped in its antenna step once the reduced block had shown Metal2 stopping under its minimum with it
(`runs/entropy-reduced-fin.md`); it gave no figures. The tool of f421359 then ran in a clone of its own with a
copy of the block's build (`FINISH_PART=tool`, so exit 3 stopped `finish_block.sh` before the replay; the replay,
its DEF comparison and the via counts were then run by hand with the script's own commands, and the replay gave
the same DEF), on a machine loaded by the release rebuild and CI.

Exit 3 in 29.7 min by the tool's own clock (1,783 s: snapshot 45 s, reference timing 229 s, antenna 68 s, vias
241 s, fill 80 s, guard 974 s, write 37 s). The via step placed 146,713 cuts (145,930 on signal nets, 783 on
clock nets) and gave up 15,162 for timing, 8,947 of them with no budget entry overdrawn at the end of the step:
they had been screened out on R0's budget before the credits. Fill narrowed 1,910 refused keep-outs on Metal2 and
1,743 on Metal3 past the budget and the tight keep-outs to 2 um on both, and Metal2 still ended at 33.9%.

| Guard round | All-metal slow setup TNS (R0 -0.820, floor -0.990) | Undone |
|---|---|---|
| 1 | -2.797 | 10,265 fill, 385 stubs (cost model) |
| 2 | -2.337 | 9,384 fill, 788 stubs (cost model and worst paths) |
| 3 | -1.783 | still over, exit 3 |

The judge met 24 of 29 rows:

```
vias                                   MISSED  144760 (+1.1% against the higher script count)  (bar: >= 1.05 x 143181 = 150340)
clock vias                             MISSED  765 of R0's 14955 single clock vias doubled  (target: >= the higher script count 9489 (project target))
fill                                   MISSED  rule/M2.j  (bar: 0 density violations)
setup func/slow_1p08V_125C, all metal  MISSED  WNS -0.1373 -> -0.1941, TNS -0.7973 -> -1.7301  (bar: WNS and TNS within 0.189 ns of R0)
hold func/fast_1p32V_m40C              met     WNS 0.1025 -> 0.1068, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)  (bar: no worse than R0 beyond the rerun spread)
run time                               MISSED  30.1 min  (bar: 30 minutes (aim))
bars: 24 met, 5 missed
```

The exit status agreed with the judge's timing rows, but the copies' changes did not: the guard read a slow
setup TNS change of -962.3 ps in its all-metal copy, the judge -932.8 ps, 29.5 ps apart against a tolerance of
18.9 ps (1.56 of it; hold 0.06). With 27 endpoints under zero, differences of about a picosecond an endpoint add
up in TNS. Narrowing past the budget met Metal2 on the reduced block but not here, and the fill it let in beside
the lanes' nets more than doubled the guard's first TNS loss; the second attempt remains the best of the three on
timing (-1.266 ns).

## Where the block stands after three attempts

| Row | First (3a0711b) | Second (bbc4589) | Third (f421359) |
|---|---|---|---|
| Vias (bar 150,340) | 149,039 | 144,672 | 144,760 |
| Metal2 block density (35%) | 34.1% | 32.0% | 33.9% |
| All-metal slow setup TNS (R0 -0.7973, bar 0.189) | -1.8183 | -1.2664 | -1.7301 |
| Run time (min) | 24.2 | 30.9 | 30.1 |
| Guard and judge agreement | not measurable | 0.86 setup, 0.18 hold | 1.56 setup (missed), 0.06 hold |
| Rows met | 25 of 29 | 24 of 29 | 24 of 29 |

The three rows conflict on this block. R0 fails slow setup in the all-metal view on the lanes' range-coder paths,
about forty slow-corner stages long, so every femtofarad of fill or stub metal beside them adds to TNS, while
Metal2 must go from 10% to 35% over the whole die, the lanes included, and the vias must be 5% over the script,
which doubles cuts on those same nets without regard to timing. Each fix that kept fill off the lanes left Metal2
short, and each that filled Metal2 cost TNS; the guard's undo of stubs on the failing paths takes the vias under
their bar. These rows are listed with the best figures above. The release run with the tool of 85715b7 is in
`runs/release-3.0.md`.

## Fourth release: timing recovery, first run (tool of 53166c0)

The tool of 53166c0 (recovery added; the enclosure charges still the old ones) ran on the frozen R0 in the
release 3.0 clone, `FINISH_PART=tool bash tests/finish_block.sh entropy-full`, then `tests/judge_block.sh`, each in
a fresh process, the judge at a lower priority beside the next tool run. Exit 3 in 33.6 min by the tool's clock
(2,014 s: snapshot 38 s, reference timing 161 s, recovery 375 s, antenna 42 s, vias 176 s, fill 70 s, guard
1,038 s, write 40 s); the finish script took 2,080 s. The replay gave the same DEF.

Recovery's figures (`report.json`, section `recovery`):

| Figure | Value |
|---|---|
| Planning pass | 181.8 s, 161,634 second cuts, 190,156 edits charged |
| Targets | 70 entries (35 lane endpoints in both modes at the slow corner), need 7.066 ns in all, the largest 0.193 ns |
| Cells driving the targets' path nets | 730 |
| No stronger drive in the library | 519 |
| No free filler sites beside the cell | 194 |
| Stronger drive would need new wiring | 127 |
| Placed with R0's wiring as it is | 5 cells (6 swaps tried), none gaining 0.5 ps; one refused by a side endpoint's spare |
| Swaps taken, R1 | none, so R1 was skipped and the steps planned against R0 as in release 3.0 |
| Fillers reserved for diodes | 280 |
| Cells that did not fit, timed as if they had | 400 timings, 22 swaps taken in the timer alone, 132 um2 |
| What those would have bought | 2.087 ns of the 7.066 ns; 56 of the 70 targets still short |
| Sessions ready, choice | 25.7 s, 163.8 s |

With no swap made, every edit was the release 3.0 run's: 144,866 second cuts, 5,207 clock cuts, Metal2 short
(M2.j), all-metal slow setup TNS -0.7973 to -1.6313 ns, 24 of 29 rows, as in `runs/release-3.0.md`, and 33.8 min
on the judge's clock against release 3.0's 32.0. The guard and the judge agreed within 0.857 of the setup
tolerance and 0.118 of hold, and exit 3 agreed with the judge's rows.

The cause is the library and the lanes, not a setting: 519 of the 730 path cells (`xor2_1`, `xnor2_1`,
`a22oi_1`, `o21ai_1`, `nand3_1` and cells that the flow's repair had already taken to `nand2_2`, `nor2_2` or
`buf_16`) have no stronger drive, and of the rest only 5 have a free filler site beside them and R0's wiring
landing inside the new pins. Even if every cell that lacked room or wiring had fitted and been wired, the timer
gives 2.09 ns of the 7.07 ns that the planned edits need, about 30%, with 56 targets still short. Stub routing,
the plan's answer to the 127 cells that need wiring, would at most reach part of that 30% and was not built. A
second or third attempt with swaps cannot cover the need on this block, so none was made on the rows; the
release run of the final tool is recorded below as the block's figure. The misses are listed in
`doc/known_issues.rst`.

Peak memory of the tool run, sampled every 2 s: 57.9 GiB as the sum of resident sizes, which counts the pages
that forked via workers share with their parent once in each and is therefore not a memory figure; the sampler
now sums proportional set sizes (`flow/measure/peak_memory.py`), used for the later runs.

## Fourth release: the release tool (45750fc)

The release tool, with the enclosure charges measured again, made no swap either (70 targets, 7.433 ns of need;
the same 5 placeable cells without gain). The machine was loaded by CI and the drop's judge, so recovery took
753 s and the guard had time for two rounds; it met 24 of 29 rows with 144,930 vias, 5,197 clock cuts, Metal2
33.9%, all-metal slow setup TNS -2.094 ns and 43.2 min, and the copies' setup TNS changes were 1.61 of the
tolerance apart (`runs/release-4.0.md`, which has the table against release 3.0). This is the block's release 4.0
figure; the best figures of the earlier attempts stand as listed.
