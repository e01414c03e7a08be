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
| Reference timing | Times R0 in four views (two modes, slow corner with maximum RC, fast corner with minimum RC, 5% derates, propagated clocks), one view per process |
| Antenna repair | Our calculator (it agrees with `check_antennas` figure for figure) finds the violations; each gets a jumper or a diode, all routed in one scratch session with every other net held as special wiring; every target and every moved net is checked again, and failures get one more session |
| Via doubling | Candidates for a second cut are screened against the layout, joined by pair conflicts, `ADJACENTCUTS` neighbourhoods, the array rule and each net's antenna headroom, and chosen per component by CP-SAT (one worker, fixed seed, deterministic limit, greedy hint); each cut is charged to its endpoints' timing budget as sign-off's plain extraction and the all-metal copy see it, and clock cuts also to the ports timed against their clock's mean arrival |
| Fill | Density is measured the deck's way over its windows; each layer is filled to the larger of its window and block minimum plus one point with the kit's tile rules, farthest from clock and critical nets first; where a window needs more, the keep-outs of the nets with most setup slack narrow first, and clock keep-outs last |
| Timing guard | The edited block is extracted and timed as extracted and in a copy with all the wafer's metal (fill grounded, via enclosures off the wires as net metal, since OpenRCX ignores both); edits are undone by their summed cost, and in the last round by the failing endpoints' worst paths, until the guard's bars hold, in at most three rounds |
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
exits 3, or 4 where the guard's refill leaves a density window short.
`alruba-fin --version` prints the version (2.0.0).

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
| antenna | the antenna test block (the reduced netlist spread over a tall core) from the stock flow's R0, whose antenna violations the tool must repair as check_antennas and the kit's deck judge it |

The full-size runs are one target per block, outside CI, and `make full`
runs all three:

    make full-imgpipe
    make full-entropy
    make full-drop

Each builds the block's full-size R0 and stock start (hours on first build;
each stage reruns only when the content of its inputs changes), runs the
no-edit rerun, the coordinate-order via script and alruba-fin, and judges the
result with signoff, the kit's KLayout decks and the via counter in fresh
processes (`tests/finish_block.sh`, `tests/judge_block.sh`,
`flow/scripts/bars.py`).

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
and a register bank. The full configuration synthesizes to 32,654 cells
(buffers excluded) with 15 line-buffer SRAMs (RM_IHPSG13_1P_256x8), and is
routed at a pixel period of 8 ns. The reduced one, for CI, has 2,100 cells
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
6-bit symbols) synthesizes to 26,857 cells and is routed at 65% utilization
and a core period of 11.33 ns, set by a period sweep
(`runs/entropy-full-baseline.md`). The reduced one, for CI, has 4,254 cells
(one lane of 3-bit symbols) at 9.5 ns (`runs/entropy-reduced-baseline.md`).

## Status

Release 1.0 (version 1.0.0) meets every bar on imgpipe at full size. The
figures below come from `make full` at commit b462b57 in a clean checkout
with an empty build folder, which rebuilt R0 and the stock start from
committed files (the rebuilt R0 is byte-identical to the one of
`runs/imgpipe-baseline.md`). The tool ran and was judged by signoff,
OpenSTA on signoff's parasitics, the via counter and the kit's KLayout decks
in fresh processes. The record is `runs/imgpipe-full-release.md`.

| Bar | Figure | Status |
|---|---|---|
| Vias: 5% more second cuts on R0's single signal vias than the coordinate-order script | 166,220 against 157,344 (the higher of the script's counts on R0, 156,941, and on the stock start), +5.64% | met |
| Antennas: zero, apart from a few listed unfixable | R0 has 109 nets; the finished block passes signoff's antenna check, check_antennas finds 0 nets and the kit's KLayout antenna deck 0 markers; 0 left unfixable | met |
| Fill: zero density violations | signoff's density rules: 0 markers on the finished block (R0 breaks M1.j to M5.j, M2Fil.h to M5Fil.h, AFil.g, TM1.c, TM2.c); every layer at 35.6% or more block-wide (TopMetal 26.3%) | met |
| No new DRC, opens or shorts | signoff routing passes as on R0; signoff drc without `--release` (main deck, density deck and all six extra-rule runs) passes; signoff lvs and grid pass on R0 and on the finished block | met |
| Setup WNS and TNS within 2% of the period, both modes, both corners | every view better than R0 (slow +0.0628 to +0.0967 ns), TNS 0 | met |
| Hold no worse than R0 beyond the rerun spread | every view better (fast +0.0006 to +0.0129 ns, slow +0.0714 to +0.0784 ns), TNS 0 | met |
| The same two bars with fill as grounded metal (signoff's extraction leaves fill out; `flow/measure/grounded_fill.py` grounds the finished GDS's fill with its own script and times it in signoff's sessions) | setup slow +0.0628 to +0.0685 ns, setup fast pixout 3.8369 to 3.8029 ns (bar 0.160), hold fast +0.0006 to +0.0526 ns, TNS 0 | met |
| Added cell area under 2%, legal placement, logic equal | +0.04%; signoff placement and equiv pass | met |
| 30 minutes a block | 16.4 to 20.1 min wall (16.4 in the release run at b462b57; 20.1 in a clean-checkout rerun of `make full` at e09c626, with vias 207 s and guard 171 s) | met |

The reduced block runs end to end in CI, and `flow/scripts/bars.py` judges
it there and fails CI on a missed bar. A clean-checkout run of `bash .ci/run`
at commit b462b57 passed in 13 min 28 s with 29 of 29 rows met (10,719
second cuts against the script's 10,085, +6.3%), and the antenna test block
went from five antenna violations to none (`runs/ci-reduced.md`, run 8).

### Since release 1.0

The guard now times every round also in a copy that holds all the wafer's
metal (fill as grounded metal, and the enclosure metal of vias off their
wires as net metal, which the sign-off extractor leaves out), the cost model
charges a second cut's enclosure metal by its area, and the guard's last
round undoes edits on the failing endpoints' worst paths. The judge builds
its own copy of the same kind and holds the timing bars in it too. The
figures below name their runs; none of them is a clean-checkout release run.

| Block | Tool commit | Bar rows met | Missed | Record |
|---|---|---|---|---|
| imgpipe, full | fb8e6cb | 28 of 29 | run time 37.4 min, on a machine loaded by other jobs | `runs/imgpipe-full-metal.md` |
| entropy, full | fcb8474 | 22 of 29 | vias +4.8% (298 short), Metal2 fill at 32.2%, hold 0.8 to 1.3 ps in four views of the plain extraction, run time 30.7 min | `runs/entropy-full-fin.md` |
| entropy, reduced (CI) | fcb8474 | 22 of 29 | vias +4.6%, Metal2 fill, hold 0.4 to 1.2 ps in five views | `runs/entropy-reduced-fin.md` |

On imgpipe the all-metal setup rows, which the release's finished block
misses in the new view (slow TNS -0.2745 ns against a bar of 0.160), are met
(-0.0702), at a cost of 112 second cuts (166,108, +5.57%). On the development
block, whose R0 fails setup on nearly every path, the enclosure charge brings
the tool's count from 2,182 to 1,173 against the script's 2,129, and the
guard ends over its setup TNS bar. The entropy misses have not yet had their
three attempts each. The netlist drop on imgpipe is built and proved equal
to its revision (`runs/imgpipe-drop-build.md`), but the tool has not run on
it. Every open item, failing test and part not yet built is in
`doc/known_issues.rst`.
