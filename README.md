# alruba-fin

alruba-fin finishes a routed IHP SG13G2 block of up to 35,000 cells. It runs
after detailed routing and extraction, repairs antenna violations, doubles
single vias and places density fill, and keeps sign-off timing in both modes
and at both corners where routing left it. It writes the edited layout, a
change list that replays on a fresh copy of the same routed block, and a
report that lists every single via, antenna violation and underfilled window
that it left alone, with the rule or slack that stopped it.

A block owner starts with `doc/user_guide.rst`. The formats, commands and
bars are in `doc/specification.rst`, the module split in
`doc/internals.rst`, the review table in `doc/design_review.rst`, and every
open item in `doc/known_issues.rst`.

## How it works

| Step | What it does |
|---|---|
| Snapshot | Exports the routed database (OpenDB, in its own `openroad` process) to a byte-stable snapshot with a fingerprint |
| Reference timing | Times R0 in four views (two modes, slow corner with maximum RC, fast corner with minimum RC, 5% derates, propagated clocks), one view per process, and beside it in the guard's own copy with all the wafer's metal; the steps plan against the worse of the two at each endpoint, and charge one endpoint budget in turn |
| Timing recovery | The via and fill steps are first solved with nothing refused, and every endpoint entry that they would overdraw is a target; cells driving the targets' path nets take the next stronger drive of their family where it fits on free filler sites with R0's wiring reaching the new pins as it is, each swap timed in every planning view and both extractions and taken by gain per area while no other endpoint loses more than it can spare; the block with the swaps (R1) is timed and the steps plan against it, while the bars stay R0's |
| Antenna repair | Our calculator (it agrees with `check_antennas` figure for figure) finds the violations; each gets a jumper or a diode, all routed in one scratch session with every other net held as special wiring; every target and every moved net is checked again, and failures get one more session |
| Via doubling | Candidates for a second cut are screened against the layout, joined by pair conflicts, `ADJACENTCUTS` neighbourhoods, the array rule and each net's antenna headroom, and chosen per component by CP-SAT (one worker, fixed seed, deterministic limit, greedy hint); each cut is charged to its endpoints' timing budget as sign-off's plain extraction and the all-metal copy see it, a clock cut at each check's own clock pins from the net's RC tree; a made cut that helps an endpoint gives half its gain back, and every via still single is offered once more |
| Fill | Density is measured the deck's way over its windows; each layer is filled to the larger of its window and block minimum plus one point with the kit's tile rules, farthest from clock and critical nets first, with wider keep-outs around the paths of endpoints near failing; where a window needs more, the keep-outs of the nets with most setup slack narrow first, each charged to the budget, then the rest, and clock keep-outs last |
| Timing guard | The edited block is extracted and timed as extracted and in a copy with all the wafer's metal (fill grounded, via enclosures off the wires as net metal, since OpenRCX ignores both; grounded fill bounds the floating fill's coupling from above, so the all-metal rows are judged in that bound); edits are undone by their summed cost, and in the last round by the failing endpoints' worst paths, until the guard's bars hold, in at most three rounds; every undo is timed |
| Write | The final change list is replayed on a fresh copy of R0, which is written as ODB, DEF and GDS |

The order of the steps, and the figures that support it, are in each run's
report. Nothing routes after the antenna step.

## Using it

    alruba-fin run SETTINGS.toml
    alruba-fin replay CHANGES.jsonl R0.odb --out FOLDER [--config SETTINGS.toml]

`python3 -m alruba_fin` does the same without installing. The settings file
names the routed database, the LEF and GDS views, Liberty and SPEF for the
slow and the fast corner, the SDC of each mode, dont-touch nets and the time
limit (`tests/cases/imgpipe-full.toml` is an example). Bad or unsupported
input, an unknown settings key among it, stops the tool with exit status 2
before anything is written. A failed step exits 1 and writes no layout, and a
run whose timing guard leaves a view over its bar writes its outputs and
exits 3, or 5 where a view ends inside the guard's margin of its bar (the
judge could go either way), or 4 where the guard's refill leaves a density
window short.
`alruba-fin --version` prints the version (4.0.0).

## Build and test

The tool needs Python 3.11 with `ortools` and `klayout`, and OpenROAD, Yosys,
KLayout, OpenROAD-flow-scripts (`$FLOW_HOME`) and the IHP SG13G2 kit
(`$PDK_ROOT`) as installed on the build machine. `bash .ci/run` installs the
Python packages into `build/venv` and runs the test command:

    make ci

It runs five lanes side by side and prints the time of each stage (logs in
`build/ci/`):

| Lane | What it runs |
|---|---|
| block | the reduced imgpipe block through the stock flow, alruba-fin on it with its replay and a no-edit rerun, then signoff (lvs and grid among its checks), the timing with all the wafer's metal and the other judges on R0 and the finished block, two planted fill shorts that signoff must catch, and planted via patches on the worst path that the all-metal timing must catch |
| entropy | the reduced entropy block the same way, without planted faults; it prints its bars, and fails on a step that cannot run but not on the bar misses listed in the known issues |
| tests | the tests without OpenROAD, the smoke benches of both test blocks at both sizes and the planted faults (`tests/faults/table.csv`) |
| dev | the development block (the flow's gcd example, routed like R0) and the tests that need OpenROAD |
| antenna | the antenna test block (the reduced netlist spread over a tall core) from the stock flow's R0, whose antenna violations the tool must repair as check_antennas and the kit's deck judge it; then a case made from that R0 with one net's jumper obstructed, which must take exactly one diode on its own path, and the planted fault in the diode path that must fail that case |

The full-size runs are one target per block, outside CI, and `make full`
runs all three (`tests/full_run.sh`: the starts side by side, the tool runs one
at a time, each judge beside the next tool run, logs in `build/full/`):

    make full
    make full-imgpipe
    make full-entropy
    make full-drop

A tool run that exits 3, 4 or 5 has written its outputs, so it is still
replayed, counted and judged, and the target then fails with the tool's
status. Each builds the block's full-size R0 and stock start (hours on first build;
each stage reruns only when the content of its inputs changes), runs the
no-edit rerun, the coordinate-order via script and alruba-fin, and judges the
result with signoff, the kit's KLayout decks and the via counter in fresh
processes (`tests/finish_block.sh`, `tests/judge_block.sh`,
`flow/scripts/bars.py`). The judge also compares the guard's change from R0
with its own in every view and checks the tool's exit status against its
timing rows (`flow/measure/agreement.py`).

The period of each entropy configuration was set by a sweep that routes R0
at several core periods side by side and times each with signoff:

    make entropy-full-sweep
    make entropy-reduced-sweep

`make full-drop` does the same on the netlist drop on imgpipe
(`runs/imgpipe-drop-build.md`), whose R0 and stock start are routed from
imgpipe's clock tree database with the changed cells patched in
(`make imgpipe-drop` builds only those). The drop is judged against its own
R0, and its logic against the synthesis of the drop revision. The target then
replays the change list of imgpipe's own full-size run on the drop's R0 and
passes only if the replay refuses it for its fingerprint and writes nothing
(`tests/drop_replay_refusal.sh`), so `make full-imgpipe` must have run
before it.

## Test blocks

imgpipe (`doc/imgpipe.rst`) is an image pipeline with a 5 x 5 window filter,
colour and gamma, statistics, an asynchronous FIFO to a muxed output clock
and a register bank. The full configuration synthesizes to 33,411 cells
(buffers excluded) with 15 line-buffer SRAMs (RM_IHPSG13_1P_256x8), and is
routed at a pixel period of 8 ns. The reduced one, for CI, has 2,176 cells
and one SRAM (RM_IHPSG13_1P_256x32) at 6.2 ns: imgpipe's top, written by
`flow/scripts/reduced_top.py`, with small parameters and without the colour
stage and the statistics. The sources and flow settings of each were frozen
before the tool ran on it, and the start figures are in
`runs/imgpipe-baseline.md` and `runs/imgpipe-reduced-baseline.md`.

entropy (`doc/entropy.rst`) is an adaptive binary arithmetic coder of dense
logic with no macro: lanes of binarizer, context models in flip-flops and a
range coder with carry resolution, a shared byte packer, an asynchronous FIFO
to an output domain on a clock mux (an external clock, or the core clock
divided by two), and a register bank. The full configuration (4 lanes of
6-bit symbols) synthesizes to about 27,600 cells, with each lane mapped on
its own, and is routed in the die that 65% utilization gave it. Its core
period is 9.45 ns, the shortest at which R0 routed clean and passed slow
setup in a sweep of the sources and flow before the reset repair below
(`runs/entropy-full-sweep.md`). After the repair the flow gained the lane-wise
mapping and a post-tree repair to 0.15 ns without buffer chains, and R0 passes
slow setup at 9.45 ns with +0.148 ns (`runs/entropy-r0-repair.md`); the
period was not swept again. The reduced one, for CI, has about 4,300
cells (one lane of 3-bit symbols) at 8.67 ns, set the same way
(`runs/entropy-reduced-baseline.md`). Release 2.0's entropy block, at
11.33 ns, was not at its clock limit: its R0 kept about 7% of the period as
slow setup slack, so its timing rows showed little.

The netlist drop is a late change to imgpipe's statistics unit (the minimum
now leaves out the frame's first four lines and columns, `doc/imgpipe.rst`).
Only the changed logic is synthesized and patched into imgpipe's frozen
clock tree database, 510 cells removed or added, proved equal to the drop
revision's synthesis, placed by the legalizer among the unchanged cells and
routed again with imgpipe's settings (`runs/imgpipe-drop-build.md`).

## Status

The test blocks' reset handling was repaired: a reset link between the register side and the pixel or core side
keeps a request or acknowledge from before a reset of either side from being taken for a new one, imgpipe's
pixel side uses its copy of the staged settings only three clocks after taking it, and entropy's core side of
the FIFO clear starts on a core edge for an output reset (`doc/imgpipe.rst` and `doc/entropy.rst`, sections
Resets; review rows B1 to B3). The benches' commit_reset tests and `make reset-domains` fail on the RTL before
the repair and pass on it. Every full-size R0 and stock start was rebuilt from committed files (831888d for
imgpipe and the drop, whose layout inputs equal this README's commit's but for a comment in the register
bank, and 9427e67 for entropy, built again below), and the tool
of version 4.0.0 and the judge ran on them one block at a time (`runs/reset-repair-layouts.md`, which says what
of `make full` was run by hand; `make full` as one command has not run). Release 4.0's figures below are of the
blocks before the repair.

entropy's R0 of 9427e67 missed slow setup at 9.45 ns by 0.258 ns. Its lanes are now mapped each alone, in the
die the block had, and the repair after the tree works to 0.15 ns without the buffer chains it strung on lane 0
(review row R23). R0 and the stock start were rebuilt from committed files at affd474, whose entropy block files
equal this README's commit, and R0 passes slow setup at 9.45 ns with +0.148 ns in both modes
(`runs/entropy-r0-repair.md`). The tool of version 4.0.0 and the judge then ran on that block (`make
full-entropy`'s steps by hand); the entropy column below is of that run.

| Row | imgpipe | entropy (9.45 ns) | netlist drop |
|---|---|---|---|
| Vias, 5% over the higher script count | 168,478 against 158,793 (+6.1%), met | 150,414 against 143,148 (+5.1%), met | 170,637 against 160,874 (+6.1%), met |
| Clock vias (the project's target: at least the higher script count) | 8,642 against 8,478, met | 5,908 against 9,380, missed | 8,776 against 8,557, met |
| Antennas | check_antennas 1 net (`_31079_`) and the kit's deck 1 net (`reg_wdata[3]`), missed | check_antennas: R0's 10 nets to 0; the kit's deck 1 net (`reg_wdata[1]`, as on R0), missed | the kit's deck 1 net (`reg_wdata[3]`), missed |
| Fill: zero density violations | met | Metal2 under its block minimum (M2.j), missed | met |
| No new DRC; routing, lvs and grid as R0 | met | met | met |
| Setup within 2% of the period, plain and all metal | worst: all-metal slow WNS 0.2312 to 0.1464 ns (bar 0.160), met | plain met; all-metal slow TNS -0.0134 to -0.3626 ns (bar 0.189), missed | worst: all-metal slow TNS 0 to -0.0319 ns, met |
| Hold no worse than R0 (rerun spread 0) | typical corner 0.1187 to 0.1184 ns, missed; the rest met | met | met |
| Area under 2%, legal placement, logic equal | +0.03%, met | +0.00%, met | +0.04%, met |
| Run time, 30 minutes a block (aim) | 19.2 min (loaded), met | 32.4 min (CI beside its second half), missed | 21.9 min, met |
| Rows met | 27 of 29 | 24 of 29 | 28 of 29 |
| Recovery | 8 targets, no swap | 64 targets, 2 swaps | 6 targets, no swap |
| Tool exit status and agreement of the guard with the judge | 0, against a missed hold row; 0.054 and 0.35 | 3 (agrees with the judge); 0.945 and 0.354 | 0; 0.334 and 0.096; its R0 refuses imgpipe's change list |

On the rebuilt imgpipe block the tool's antenna repair reported every net fixed, but check_antennas still finds
one net that a jumper fixed and the via step then rejoined (a second cut's Metal3 enclosure closes the jumper's
break; not fixed), and the kit's deck flags one input net that neither check_antennas nor
the tool's calculator flags (the drop shows the same input net). The typical corner, which the tool does not
time, lost 0.3 ps of hold. On the mended entropy block the tool now meets the via row and misses clock vias,
Metal2's block minimum, all-metal slow setup TNS, run time and one input net that only the kit's deck flags.
Both reduced blocks, rebuilt in CI, met 29 of 29 rows in CI run 24, a clean checkout of 77111df that passed in
17 min 9 s beside the full-size entropy judge (`runs/ci-reduced.md`).

### Release 4.0

Release 4.0 (version 4.0.0) adds timing recovery: before any via or fill decision the tool swaps cells on the
paths that the planned edits would cost to a stronger drive of the same family, where it fits on free filler sites
with R0's wiring as it is, and the steps then plan against the block with the swaps (R1). It was judged on the
three full-size blocks with the tool of 45750fc in the release 3.0 clone, whose R0s and stock starts were rebuilt
from committed files that day, the tool and the judge in fresh processes on a loaded machine
(`runs/release-4.0.md`, which says what of `make full` was run by hand). `make full` as one command
(`tests/full_run.sh`) has not run yet. The commits after 45750fc change recovery's report, the reserved fillers'
distance measure, the sessions' clean-up and a test; they were not run at full size.

| Row | imgpipe | entropy (9.45 ns) | netlist drop |
|---|---|---|---|
| Vias: second cuts on R0's single signal vias, 5% over the higher script count | 166,552 against 157,344 (+5.9%), met | 144,930 against 143,181 (+1.2%), missed | 167,991 against 158,393 (+6.1%), met |
| Clock vias (the project's target: at least the higher script count) | 8,144 against 7,948, met | 5,197 against 9,489, missed | 8,180 against 7,933, met |
| Antennas | 0 by both judges, met | R0's 7 nets to 0, met | 0 by both judges, met |
| Fill: zero density violations | met | Metal2 33.9% against its 35% block minimum (M2.j), missed | met |
| No new DRC; routing, lvs and grid as R0 | met | met | met, with one swapped cell |
| Setup within 2% of the period, plain and all metal | worst: all-metal slow TNS -0.0463 to -0.1489 ns (bar 0.160), met | plain met; all-metal slow TNS -0.7973 to -2.0940 ns (bar 0.189), missed | worst: all-metal slow TNS 0 to -0.0369 ns (bar 0.160), met |
| Hold no worse than R0 (rerun spread 0), plain and all metal | met | met | met (fast hold -0.0181 to +0.0061 ns) |
| Area under 2% (swaps and diodes counted), legal placement, logic equal | +0.03%, met | +0.00%, met | +0.04%, met |
| Run time, 30 minutes a block (aim) | 15.7 min, met | 43.2 min on a loaded machine (33.8 min in the first recovery run), missed | 20.4 min, met |
| Rows met | 29 of 29 | 24 of 29 | 29 of 29 |
| Recovery | 12 targets, no swap | 70 targets (7.07 to 7.43 ns of need), no swap | 10 targets, 1 swap |
| Tool exit status and agreement of the guard with the judge | 0; 0.34 of the setup tolerance, 0.44 of hold | 3 (agrees with the judge); 1.61 (missed) and 0.11 | 0; 0.24 and 0.50; its R0 refuses imgpipe's change list |

Recovery found targets on all three blocks. On the drop it swapped one cell (`sg13g2_nor2_1` to `_2`, 0.179 ns at
its targets), and signoff's drc, lvs, equiv and placement passed around it; on imgpipe the placeable cells gained
nothing. On entropy it made no swap: 519 of the 730 cells on its targets' paths have no stronger drive in the
library, and even every cell that lacked room or wiring, timed as if it had fitted, would buy about 30% of the
7.07 ns that the planned edits need (`runs/entropy-full-fin.md`). Entropy's via, Metal2, all-metal setup, run time
and clock rows therefore stay missed as in release 3.0, and recovery adds its planning pass to the run time. Stub
routing of swapped cells and the kept planning solve are not built. Every open item is in `doc/known_issues.rst`.

The reduced blocks run end to end in CI, the reduced entropy block with recovery (14 targets, no swap). CI run
21, a clean checkout of 01cbe02, passed in 21 min 50 s on a machine loaded by the full-size entropy run: the
reduced imgpipe block met 29 of 29 rows, the reduced entropy block 28 of 29 with its vias 235 short
(`runs/ci-reduced.md`).

### Release 3.0

Release 3.0 (version 3.0.0) was judged on imgpipe, entropy at its clock limit (9.45 ns) and the netlist drop,
with the tool of 85715b7 (version 3.0.0). Every R0 and stock start was
rebuilt from committed files in a fresh clone with an empty build folder, byte-identical to the earlier builds
(release 2.0's for imgpipe and the drop, the frozen block's for entropy), and the tool and the judge ran in fresh
processes (`runs/release-3.0.md`, which says which steps of `make full` were run by hand and why). The figures
are the judge's; the times are those of a loaded machine.

| Row | imgpipe | entropy (9.45 ns) | netlist drop |
|---|---|---|---|
| Vias: second cuts on R0's single signal vias, 5% over the higher script count | 166,553 against 157,344 (+5.9%), met | 144,866 against 143,181 (+1.2%), missed | 167,962 against 158,393 (+6.0%), met |
| Clock vias (the project's target: at least the higher script count) | 8,145 against 7,948, met | 5,207 against 9,489, missed | 8,179 against 7,933, met |
| Antennas | 0 by both judges, met | R0's 7 nets to 0, met | 0 by both judges, met |
| Fill: zero density violations | met | Metal2 33.9% against its 35% block minimum (M2.j), missed | met |
| No new DRC; routing, lvs and grid as R0 | met | met | met |
| Setup within 2% of the period, plain and all metal | worst: all-metal slow TNS -0.0463 to -0.1503 ns (bar 0.160), met | plain met; all-metal slow TNS -0.7973 to -1.6313 ns (bar 0.189), missed | worst: all-metal slow TNS 0 to -0.0687 ns (bar 0.160), met |
| Hold no worse than R0 (rerun spread 0), plain and all metal | met | met | met (fast hold -0.0181 to +0.0059 ns) |
| Area under 2%, legal placement, logic equal | +0.03%, met | +0.00%, met | +0.04%, met |
| Run time, 30 minutes a block (aim) | 15.9 min, met | 32.0 min, missed | 15.9 min, met |
| Rows met | 29 of 29 | 24 of 29 | 29 of 29 |
| Tool exit status and agreement of the guard with the judge | 0; 0.36 of the setup tolerance, 0.12 of hold | 3 (agrees with the judge); 0.86 and 0.12 | 0; 0.40 and 0.54; its R0 refuses imgpipe's change list |

entropy misses its via, Metal2 and all-metal setup rows, as in each of the three attempts that each missed row
got (`runs/entropy-full-fin.md`; best figures 149,039 vias, 34.1% Metal2 and -1.2664 ns TNS, each in a different
attempt). Its R0 already fails slow setup in the all-metal view on the lanes' range-coder paths, so fill and via
metal beside them add to TNS, while Metal2 must go from 10% to 35% over the whole die and the vias 5% over the
script. The clock target is met on imgpipe and the drop and missed on entropy, where the worst fast hold
endpoint still refuses 3,891 clock cuts. Release 2.0's entropy block, at 11.33 ns, was not at its clock limit:
its R0 kept about 7% of the period as slow setup slack, so its timing rows showed little. Every open item is in
`doc/known_issues.rst`.

The reduced blocks run end to end in CI, which fails on a missed bar of the reduced imgpipe block and on an exit 3
or 4 of the reduced entropy block. CI run 17, a clean checkout of 99d91b5, passed in 38 min 26 s on a machine
loaded by the release run (load 30 to 42). With the release's tool the reduced imgpipe block meets 29 of 29 rows
(858 clock cuts against 838), and the reduced entropy block 28
of 29, its vias 234 short. CI run 18, a clean checkout of ddce775 with the release's tool, passed in 18 min 40 s
with those figures, and run 19, at 4726aa3 on an idle machine, in 13 min 33 s (`runs/ci-reduced.md`, `runs/entropy-reduced-fin.md`).

### Release 2.0

Release 2.0 (version 2.0.0) is judged on three full-size blocks: imgpipe,
entropy and the netlist drop on imgpipe. Each block's R0 and stock start were
rebuilt from committed files in a fresh clone with an empty build folder
(imgpipe's R0 byte-identical to release 1.0's), and the tool ran and was
judged by signoff, OpenSTA on signoff's parasitics (plain and with all the
wafer's metal), the via counter and the kit's KLayout decks in fresh
processes. The figures below are those of the release's second run, with the
tool of ab34cb2, whose `alruba_fin/` is the release commit's
(`runs/release-2.0.md`, section "Second run, tool at ab34cb2").

| Bar | imgpipe | entropy | netlist drop |
|---|---|---|---|
| Vias: second cuts on R0's single signal vias, 5% over the higher count of the coordinate-order script on R0 and on the stock start | 166,497 against 157,344, +5.8%, met | 144,283 against 136,653, +5.6%, met | 167,950 against 158,393, +6.0%, met |
| Antennas: zero, apart from a few listed unfixable | R0 109 nets; 0 by check_antennas and the kit's deck, none listed, met | R0 3 nets; 0, met | R0 121 nets; 0, met |
| Fill: zero density violations | 0, met | 0, met | 0, met |
| No new DRC; routing, lvs and grid as R0 | met | met | met |
| Setup WNS and TNS within 2% of the period, plain and all metal | worst all-metal slow TNS -0.0463 to -0.1327 ns (bar 0.160), met | worst all-metal slow WNS 0.6222 to 0.5343 ns (bar 0.227), met | worst all-metal slow TNS 0 to -0.0294 ns (bar 0.160), met |
| Hold no worse than R0 (rerun spread 0), plain and all metal | every view at or above R0, met | every view at or above R0, met | every view at or above R0 (slow 0.0957 to 0.1358 ns, fast -0.0181 to +0.0199 ns), met |
| Added cell area under 2%, legal placement, logic equal | +0.03%, met | +0.00%, met | +0.04%, met |
| Run time, 30 minutes a block | 12.2 min (second release run); with the first run's tool 13.4 min (first release run) and 14.6 min (12dbff1), met | 26.5 min (second release run); 26.6 min with the first run's tool, met | 17.0 min (second release run, loaded machine); 15.5 min (run 3 at 837d791, idle), met |
| Rows met | 29 of 29 | 29 of 29 | 29 of 29 |
| Tool commit, record | ab34cb2, `runs/release-2.0.md` | ab34cb2, `runs/release-2.0.md` and `runs/entropy-full-fin.md` | ab34cb2, `runs/release-2.0.md` and `runs/imgpipe-drop-fin.md` |

Release 2.0 thus meets every bar on all three blocks, but its entropy block, at 11.33 ns, was not at its clock
limit: its R0 kept about 7% of the period as slow setup slack. Its first run, with
the tool of e9c0e09, missed hold on the drop by 8.3 ps at the SRAM input
`u_linebuf.g_ram[1]` `A_DIN[4]`: a diode repair had routed a neighbouring
net away from the SRAM's data net, whose capacitance fell by a quarter, and
the sharper data edge raised the SRAM's hold time. Diode nets are now routed
along their own former path (`runs/imgpipe-drop-fin.md`, run 3). On entropy
the guard ends 2.3 ps under its own all-metal setup floor and exits with
status 3, inside every bar. On imgpipe the all-metal setup loss grew from
0.024 to 0.086 ns of its 0.160 ns bar with that change, for a reason not
traced (`doc/known_issues.rst`).

Every figure is the judge's (`flow/scripts/bars.py`), against the block's own
R0 and script count. The timing rows hold in every view of both modes and
corners, once in signoff's plain extraction and once in the judge's copy with
all the wafer's metal; the table gives the tightest view.

Earlier clean-checkout CI runs of this release passed at 03dfe6c in 23 min 5 s (run 15) and at c026a15 in
18 min 51 s (run 16), with 29 of 29 rows on the reduced imgpipe block and 28 of 29 on the reduced entropy block
(vias 270 and 168 short; `runs/ci-reduced.md`).

Release 1.0 (version 1.0.0, commit b462b57) met every bar on imgpipe with
166,220 second cuts (+5.64%) in 16.4 to 20.1 min
(`runs/imgpipe-full-release.md`). Its finished block misses the all-metal
setup rows that came later (slow TNS -0.2745 ns against a bar of 0.160).
