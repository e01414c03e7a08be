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
`alruba-fin --version` prints the version (3.0.0).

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
runs all three:

    make full-imgpipe
    make full-entropy
    make full-drop

Each builds the block's full-size R0 and stock start (hours on first build;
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
6-bit symbols) synthesizes to about 27,000 cells and is routed at 65%
utilization. Its core period is 9.45 ns, the shortest at which R0 routed
clean and passed slow setup in a sweep of the final sources and flow
(`runs/entropy-full-sweep.md`). The reduced one, for CI, has about 4,300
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

Work on release 3.0 has landed in part; the release run from a clean checkout has not been made.

* The guard's all-metal copy now draws the router's patches and keeps each piece's area. Before, it read 51 ps
  less slow setup loss than the judge on imgpipe's R0. The guard and the judge are compared on the change from
  R0 in every view at the end of each judged run (`flow/measure/agreement.py`, `runs/guard-judge-agreement.md`).
  The guard's setup target is the 2% bar less a tenth of it, its hold target R0, and a run that ends inside a
  margin exits 5.
* With the tool of 3a0711b imgpipe and the drop, on release 2.0's R0s, meet 29 of 29 rows each (166,496 and
  167,951 second cuts, exit 0, 17.3 and 15.9 min on a loaded machine), with the two copies' changes within
  0.35 and 0.53 of the setup tolerance and 0.35 and 0.17 of the hold tolerance.
* entropy is frozen again at 9.45 ns, the shortest period at which R0 routes clean and passes slow setup, where
  R0's slow setup WNS is +0.019 ns, 0.2% of the period (`runs/entropy-full-sweep.md`,
  `runs/entropy-full-baseline.md`). The tool of 3a0711b, its first run on the block, met 25 of 29 rows and
  exited 3 in 24.2 min: the all-metal slow setup rows (TNS -0.797 to -1.818 ns against a bar of 0.189), the
  via bar (149,039 against 150,340) and the Metal2 block density missed (`runs/entropy-full-fin.md`).
* The reduced entropy block is frozen at 8.67 ns. CI's antenna lane now repairs one net by a diode on its own
  path and catches a planted fault in that path.
* Clock cuts are charged at each check's own launch, capture and reference pins from the clock net's RC tree
  (c026a15), in place of the ports-of-clock entries whose zero hold allowance had kept most of entropy's clock
  vias single (`runs/clock-vias-trace.md`). On the reduced blocks this gives 847 clock cuts on imgpipe against
  the script's 838 and 1,195 on entropy against 1,592 (`runs/ci-reduced.md`, run 16). The full-size blocks were not run with it; the figures
  above for imgpipe and the drop are the tool of 3a0711b, before this change.
* Open: the new entropy block's bars, the clock target on entropy, the reduced entropy block's via bar (and its
  agreement, missed by 0.3 ps in one CI run), and release 3.0's clean-checkout run. All are in `doc/known_issues.rst`.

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

The reduced blocks run end to end in CI, which fails on a missed bar of the
reduced imgpipe block. A clean-checkout run at 03dfe6c passed in 23 min 5 s on
a machine loaded by a full-size run, with 29 of 29 rows on the reduced imgpipe
block and 28 of 29 on the reduced entropy block at its new period, whose via
count is 270 short (`runs/ci-reduced.md`, run 15). A run at c026a15, with the clock-pin charge, passed in 18 min 51 s on a less loaded machine (run 16): 29 of 29 on the reduced imgpipe block, 28 of 29 on the reduced entropy block (168 vias short). Every open item, failing test and part not
yet built is in `doc/known_issues.rst`.

Release 1.0 (version 1.0.0, commit b462b57) met every bar on imgpipe with
166,220 second cuts (+5.64%) in 16.4 to 20.1 min
(`runs/imgpipe-full-release.md`). Its finished block misses the all-metal
setup rows that came later (slow TNS -0.2745 ns against a bar of 0.160).
