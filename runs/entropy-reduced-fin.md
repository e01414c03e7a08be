# entropy, reduced: first tool runs, 22 of 29 bar rows

The tool ran on the frozen reduced block (`runs/entropy-reduced-baseline.md`) with `tests/cases/entropy-reduced.toml`,
which differs from imgpipe's settings only in its file names, modes and period. Both runs shared the machine
with full-size jobs (load 15 to 30 on 15 cores).

## Run 1, tool at 068a570 with the refill keep-away of 5926b72

Exit 3. The guard ended over its bars in four hold views by 0.3 to 0.9 ps, and the worst-path round (round 3)
took 160 stubs off hold-failing data paths, which left hold 0.2 ps worse than before the round. A stub counted
as "either way" in that round, although on most of those nets its enclosure metal outweighs the lower
resistance of its cut, so taking it off speeds the data. Fix (fcb8474): a stub goes the way the cost model
says its net moved, with a unit test that takes off only the stub that sped its net and fails when the model
is left out.

## Run 2, tool at fcb8474

Exit 3 again, with the same hold misses and setup inside its bar: the round now took off 25 stubs and left 45
that slowed their nets. The judge (`bash tests/judge_block.sh entropy-reduced`, fresh processes):

```
vias                                   MISSED  21501 (+4.6% against the higher script count)  (bar: >= 1.05 x 20553 = 21581)
antennas                               met     kit deck 0 nets, check_antennas 0 nets, 0 listed unfixable
fill                                   MISSED  rule/M2.j  (bar: 0 density violations)
hold div/fast_1p32V_m40C               MISSED  WNS 0.0987 -> 0.0980, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)
hold div/slow_1p08V_125C               MISSED  WNS 0.3329 -> 0.3317
hold func/fast_1p32V_m40C              MISSED  WNS 0.0885 -> 0.0880
hold func/slow_1p08V_125C              MISSED  WNS 0.3049 -> 0.3045
hold func/typ_1p20V_25C                MISSED  WNS 0.1683 -> 0.1679
setup func/slow_1p08V_125C             met     WNS 0.6512 -> 0.6568
setup func/slow_1p08V_125C, all metal  met     WNS 0.5166 -> 0.4420  (bar: WNS and TNS within 0.190 ns of R0)
hold func/fast_1p32V_m40C, all metal   met     WNS 0.0898 -> 0.0941
bars: 22 met, 7 missed
```

Every other row met: drc, routing, lvs and grid as R0, every setup row, the hold rows with all metal, area
(+0.00%), placement, equiv and run time (7.5 min on the loaded machine).

## Causes, as far as read

- **Fill.** The fill step itself left Metal2 at 32.9% of the block against the 35% minimum, and its report
  gives the cause: "clock net keep-outs, which are never narrowed". The block is smaller than one window, its
  679 registers sit under clock leaves everywhere, and 2 um of Metal2 kept free around every clock net leaves
  too little area. The stock start misses M2.j too (its own fill reaches less).
- **Hold.** The losses are under 1.2 ps and show in signoff's plain extraction, while the all-metal view gains
  hold in every view. The via step gave up 370 cuts for timing, 100 of them at hold, and the guard took off
  69 stubs and 4,383 fill tiles over three rounds. What is left on the failing endpoints' worst paths would
  cost hold if taken off (the round's report lists 45 stubs on data nets and 31 on capture clocks), so the
  loss sits on edits the round does not see as its own, and was not traced further.
- **Vias.** 370 cuts given up for timing (210 of them at slow setup on data nets) and 69 stubs undone by the
  guard put the count 80 short of the bar.

None of these has had its three attempts yet. The lane `entropy` of CI runs this block end to end and prints
its bars, but does not fail on these listed misses (`FINISH_ALLOW_OVER=1`, and the judge without
`--fail-on-miss`); a step that cannot run still fails it.

## Fill attempt 1: clock keep-outs narrowed last

Cause of the Metal2 miss: the 2 um keep-outs around clock nets were never narrowed, and on this block the area left outside them is short of 35%. Fix: once every data keep-out is narrowed and a layer is still short, the clock keep-outs narrow to 1 um and then 0.5 um (own layer and the layers next to it); fill never lies over or under a clock wire, and nets that the guard kept fill away from keep their whole keep-out. Unit tests in `tests/unit/test_fill_keepouts.py`.

Run: the reduced block rebuilt from committed files on a new machine, then `FINISH_ALLOW_OVER=1 bash tests/finish_block.sh entropy-reduced` and `bash tests/judge_block.sh entropy-reduced` with the changed `alruba_fin/fill.py` on top of 0cf9e6e. Excerpt of the judge's bars:

```
fill                                   met     0  (bar: 0 density violations)
vias                                   MISSED  21538 (+4.8% against the higher script count)  (bar: >= 1.05 x 20553 = 21581)
hold func/fast_1p32V_m40C              MISSED  WNS 0.0885 -> 0.0880, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)
run time                               met     2.7 min  (bar: 30 minutes (aim))
bars: 23 met, 6 missed
```

Metal2 went from 9.8% to 36.0% (report: `clock_narrowed_um` 0.5 on Metal2). Every setup row and every all-metal hold row is met. The misses are the vias (+4.8%) and hold in the five plain-extraction views (0.4 to 1.2 ps), as before. This change has not yet run at full size on entropy or imgpipe.

## Runs 3 to 6: hold in the plain extraction, ports on the mean clock arrival, vias

The reduced block was rebuilt from committed files on a new machine (R0's DEF sha256 begins `bf50523340040066`, as
before). Each run is `FINISH_PART=tool FINISH_ALLOW_OVER=1 bash tests/finish_block.sh entropy-reduced` and then
`bash tests/judge_block.sh entropy-reduced`, with the tool as it stood in the working tree on top of e1ceba8, while
three full-size routing jobs loaded the machine.

| Run | Change | Exit | Signal vias (bar 21,581) | Plain-extraction hold | Bar rows met |
|---|---|---|---|---|---|
| 3 | cuts charged in both extractions; the worst-path round decides a stub by the extraction that lost more | 3 | 21,470 | div/slow 0.3329 -> 0.3317 | 27 of 29 |
| 4 | the port paths' launch from the reference register; fill keep-outs narrowed by slack left | 3 | 21,488 | div/fast 0.0987 -> 0.0958 | 27 of 29 |
| 5 | clock cuts charged to the ports of their clock by their share of the sinks | 0 | 21,513 | every view met | 28 of 29 |
| 6 | half of the guard's setup share for each endpoint above a positive floor | 0 | 21,566 | every view met | 28 of 29 |

**Run 3.** The worst hold endpoints of the plain views now lost nothing to second cuts on their data nets, but
`commit_request/D` in mode div at the slow corner still lost 1.1 ps, with no edit on its path. An OpenSTA session
with signoff's SDC on R0 and on the finished block showed the cause. Its start is the port `reg_addr[1]`, whose
delay is given against the clock arrival of the register nearest `clk_reg`'s mean arrival (`at_mean_arrival`).
That register changed from `counter_copy[12]` to `reg_rdata[13]`, and the launch moved 2.3 ps earlier against 1.1
ps for the capture. Our timing script did not record that launch path at all.

**Run 4.** The script now records the reference register's clock path as the port paths' launch. That put the
`clk_reg` leaf under the hold budget, but `buffer_last/D` (port `sym_last`, mode div, fast corner) then lost 4 ps.
The 1,190 cuts on `clk_core`'s tree had moved its mean arrival, and with it the launch of every port, although
none of them lay on that path. The fill change of this run (R13) lifted the guard's first all-metal figure from
0.4246 to 0.4569 ns.

**Run 5.** Each clock net's share of its clock's sinks is now recorded, and a cut is charged to the ports of its
clock by that share. Since `buffer_last/D` has its view's worst hold slack, no cut went on `clk_core`'s tree below
the root, and only 19 clock vias were doubled (1,322 in run 3). Every timing row was met and the guard passed after
one round of undo. Only the vias were short, by 68.

**Run 6.** Above a positive setup floor the share of the guard's setup bar is no longer split over the endpoints of
the band, 10 in mode func at the slow corner, or 9.5 ps each, but each gets half of it, 47.5 ps (R14). 53 more cuts were taken, and the guard's rounds were the same as in run 5 (first
all-metal slow setup 0.4537 ns against a floor of 0.4821, 656 fill tiles and 4 stubs undone, then passed).

```
vias                                   MISSED  21566 (+4.9% against the higher script count)  (bar: >= 1.05 x 20553 = 21581)
hold div/fast_1p32V_m40C               met     WNS 0.0987 -> 0.0987, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)
hold div/slow_1p08V_125C               met     WNS 0.3329 -> 0.3330, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)
setup div/slow_1p08V_125C, all metal   met     WNS 0.5166 -> 0.4540, TNS 0.0000 -> 0.0000  (bar: WNS and TNS within 0.190 ns of R0)
run time                               met     2.0 min  (bar: 30 minutes (aim))
bars: 28 met, 1 missed
```

The vias are 15 short. Of the 1,677 vias given up for timing, 139 were refused at slow setup on data nets and 1,325
at hold on clock nets (`launch`), which are not counted by the bar. The clock vias left single are listed in the
report with the port entry that refused them.

## Third release: the block at 8.67 ns with the tools of the full-size attempts

Each run is `FINISH_PART=tool bash tests/finish_block.sh entropy-reduced` and `make entropy-reduced-judge` in a
clone of its commit, on the block's stages rebuilt from committed files (the R0 of CI runs 15 and 16), on a
loaded machine.

| Tool | Exit | Second cuts (bar 22,218) | Clock cuts (script 1,592) | Guard's rounds | Judge |
|---|---|---|---|---|---|
| 60b19b4 (the tool of bbc4589, version 3.0.0) | 0 | 21,923 | 1,181 | passed after undo | 28 of 29, vias missed; agreement 0.419 setup, 0.34 hold |
| 2392d90 | 4 | 22,241 planned, fewer after the guard | 1,238 | 3 rounds, timing passed at the fourth timing | 26 of 29: vias, Metal2 (34.6% after the first fill, under its 35% minimum) and equiv, which could not run because `finish_block.sh` stopped at exit 4 before it copied the netlist |
| f421359 | 0 | 21,962 | 1,195 | 3 rounds (2,376, 1,944 and 1,392 fill, 322 stubs), passed at the fourth timing | 28 of 29, vias missed; agreement 0.375 setup, 0.344 hold |

With 2392d90 the 4 um keep-outs of the 185 tight nets never narrowed, so Metal2 stayed short; f421359 lets them
narrow to the usual 2 um first where a layer would otherwise stay short, and Metal2 then reached 35.9%. In every
run the via step planned more second cuts than the bar (22,241 with the last two tools), and the guard's
worst-path round took 306 to 328 stubs off the failing lane paths, which left the vias 256 to 295 short. The
clock cuts stay under the script's count: 28 of the 33 clock cuts refused at div-mode slow hold were refused at
`u_entropy.config_active[9]`, the view's worst hold endpoint.
