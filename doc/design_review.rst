=============
Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each row below is a case on which the plan, as first written, gave a wrong
or illegal result, with the fix that went into the plan and the test or run
that covers it. A row is closed only when that test or run exists and passes.
Rows P1 to P11 come from the first review of the plan, rows P12 to P16 from
its review when the second release was added, rows P17 to P21 from its review
when the third was added, rows P22 to P26 from its review when the fourth was
added, rows S1 to S5 from a second
one, rows R1 and R2 from judged runs of the tool, rows R3 to R9
from reading what had landed before the first release and from writing and
trying the user guide, rows R10 to R15 from the judged runs on the
entropy block and the netlist drop, and rows R16 to R21 from the judged runs
on the entropy block at its clock limit, rows R22 and R23 from the runs on the rebuilt blocks. Rows B1 to B3 come from reading the
test blocks' reset handling against their specifications. Status is given
as of the commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by, status
   * - P1
     - A Via2 joins a vertical Metal2 wire and a horizontal Metal3 wire, so a
       second cut is on-track on one layer at most. A ban on off-track cuts
       for setup-critical nets removes a share f of the doubled vias, and the
       tool then needs 1.05/(1-f) of the script's count on the rest.
     - high
     - On-track is recorded per layer. Timing is a per-candidate cost charged
       to the net's share of the budget, and a candidate is dropped only
       where the share would be overdrawn.
     - Unit test of the L-shaped Via2; full-size report counts of vias given
       up for timing and antenna headroom. See status below.
       Status: ``test_l_shaped_via2_is_on_track_on_one_layer_at_most`` and the
       other L-shaped Via2 tests in ``tests/unit/test_vias.py`` and
       ``tests/spec/test_spec_vias.py`` pass; the full-size report counts the
       vias given up for timing and headroom. Closed.
   * - P2
     - An existing cut X has one neighbour at 0.23 um. Candidates a and b of
       two other vias lie 0.25 um from X on opposite sides, 0.7 um apart.
       Solved in separate components, both are taken and X ends with three
       neighbours under 0.29 um. A net's antenna headroom split over two
       components is spent twice the same way.
     - high
     - Components are joined by every shared constraint (pair edges,
       ``ADJACENTCUTS`` neighbourhoods, a net's headroom).
     - Unit tests of both cases; signoff's routing check on the full block.
       Status: ``test_adjacent_cuts_join_two_components_and_allow_one_cut`` and
       ``test_headroom_split_over_two_places_is_spent_once`` pass, with their
       spec twins. Signoff's routing check on the full block is in the
       full-size run record.
   * - P3
     - Metal4 routed at 18%. Filling each window to its 25% minimum leaves
       the block near 27% against its 35% minimum. TopMetal needs about 19
       points of fill under its own tile rules, and Activ fill cannot go over
       cells.
     - high
     - Each layer targets the larger of its window and block minimum plus a
       margin, with the kit's tile rules per layer. Front-end density is
       measured on R0 before the means are chosen.
     - Unit test of a layer at 27% with 26% windows that must end at 35% or
       more; the density deck on the full block.
       Status: ``test_metal4_from_27_percent_ends_at_35_or_more`` and the
       window-stepping tests pass; the density deck on the full block is in the
       full-size run record.
   * - P4
     - A jumper leaves a net at a ratio of 199.5, and two off-track second
       cuts add about 0.34 each to the cumulative metal ratio while only the
       cut ratio was constrained. The late fix then routed after fill.
     - high
     - Headroom is constrained on every metal and cut layer, jumpers leave
       10% of margin, and nothing routes after the via step.
     - Unit net at 199.5 that must stay within its limit; the kit's antenna
       deck and signoff's routing and drc on the full block.
       Status: ``test_net_at_199_5_stays_within_200`` passes, and
       ``test_second_cut_on_the_gate_pin_counts_its_metal1`` passes since the
       gate-pin pad is charged. The antenna deck on the full block is in the
       full-size run record.
   * - P5
     - Clock nets could take stubs and fill with no slack of their own, and
       every undo removes capacitance, so a hold miss at a capture flop only
       got worse.
     - medium
     - A clock net gets the worst launch and capture slack of its sinks, its
       fill keep-out is never narrowed, and a hold miss undoes edits on the
       failing endpoints' clock branches first and never strips data-path
       fill.
     - Unit case of a leaf clock net driving a hold-limited flop; fast-corner
       hold on the full block against R0 and its rerun.
       Status: ``test_hold_miss_undoes_the_clock_branch_first`` and
       ``test_hold_miss_never_strips_fill_from_the_data_path`` pass. The spec
       test ``test_hold_miss_on_a_leaf_clock_net_undoes_the_clock_branch``
       fails and is listed in the known issues.
   * - P6
     - Above 10,000 cells a release run of signoff leaves out the kit's extra
       rules (via array Vn.b1, endcap Vn.c1, filler rules), so an illegal cut
       cluster or fill tile would pass.
     - high
     - A full-size decks run without ``--release`` reads the extra rules on
       R0, the stock start and the finished block.
     - That run at every release; a planted 4 x 4 Via2 cluster at 0.22 um
       that CI must catch.
       Status: The decks run without ``--release`` and with ``extra_rules``;
       planted fault F07 (a 4 x 4 Via2 cluster at 0.22 um) is caught by
       ``tests/faults/test_via_array.py``. Closed for CI; the full-size decks
       run is in the run record.
   * - P7
     - CP-SAT with wall-clock limits and parallel workers returns different
       incumbents on different machines, so the change list differs.
     - medium
     - Fixed seed and worker count, deterministic time limits, fixed
       component order and a canonical tie-break.
     - Two runs with different worker counts give identical change lists; a
       unit component forced to time out.
       Status: ``test_same_records_with_one_and_eight_workers``,
       ``test_change_list_does_not_depend_on_workers_or_seed`` and
       ``test_component_out_of_time_keeps_the_greedy_result`` pass. Closed.
   * - P8
     - The run-time rows summed to 30 minutes with two guard rounds while
       the text allowed four, and two routing rounds were in no row.
     - medium
     - One scratch routing session for all repairs with every other net
       held, at most three guard rounds within the time limit, and the
       scratch session timed on R0 at full size first.
     - A timed full-size run that reports each step's time.
       Status: The full-size report gives each step's time (run record).
   * - P9
     - At a 7 ns period the internal TNS budget is 70 ps. 300 endpoints
       between 0 and +2 ps that each lose 0.5 ps to nearby fill give about
       -150 ps of TNS, and undoing edits on the worst paths barely moves it.
     - medium
     - Each endpoint near zero slack gets a share of the budget, every edit
       is charged to the endpoints downstream of its net, and undos are ranked
       by their summed contribution to the miss.
     - Guard unit test on a generated timing graph with many near-zero
       endpoints; the full-size report's TNS change by kind of edit.
       Status: ``test_budget_shares_hold_tns_with_many_near_zero_endpoints``
       and
       ``test_many_near_zero_endpoints_are_recovered_by_shares_not_the_worst_path``
       pass. Closed.
   * - P10
     - CI with a 4,000-cell block, two stock runs, signoff on two layouts and
       planted faults that rebuild the layout came to about 32 minutes.
     - medium
     - The CI block has one SRAM and about 2,000 cells, and planted faults
       are caught by the cheapest check that sees them. Generated layouts
       larger than 800 um cover window stepping in unit tests.
     - CI prints the time of each stage.
       Status: the reduced block has 2,100 cells and one SRAM, and
       ``make ci`` runs four lanes side by side and prints each stage's
       time. Clean-checkout runs took 19 min 58 s at commit a9980c1 on a
       loaded machine, 12 min 33 s at 9149565, and 13 min 28 s at b462b57
       with the antenna lane (``runs/ci-reduced.md``). Closed.
   * - P11
     - R0 was routed with the stock antenna repair off and the stock start
       built from it, so the start lacked the flow's own repair before
       detailed routing.
     - medium
     - R0 and the stock start are two routing runs from the same clock-tree
       database, and the stock start keeps every repair of the stock flow.
     - The baseline run record shows the stock flow's antenna and fill
       settings.
       Status: ``tests/unit/test_flow_settings.py`` holds R0 and the stock
       start to their settings and fails on seven broken copies. Closed.
   * - P12
     - A netlist drop resynthesized from the changed RTL renumbers every
       internal cell of the flattened netlist, and R0 also holds clock
       buffers, repairs and fillers that no synthesis writes, so a count of
       changed cells by instance name is either thousands or not the edit
       that was applied.
     - high
     - The drop is a patch on the netlist after clock tree synthesis: only
       the changed logic is synthesized and spliced in under new names,
       every other instance keeps its name and master, the patched netlist
       is proved equal to the changed RTL, and the routing stage's own
       repairs are counted apart.
     - The drop's run record.
       Status: ``runs/imgpipe-drop-build.md``: ``make imgpipe-drop`` rebuilt
       the drop in a clean clone, the committed count gives 510 changed
       cells (208 removed, 302 added), the patched netlist is proved equal to
       the drop revision's synthesis (and a patch with one gate changed is
       found different), no old cell moved, every clock leaf stays within
       the tree's 8 sinks, and the routing stage's own repairs (344 cells)
       are counted apart. The tool's runs on it are in
       ``runs/imgpipe-drop-fin.md``: the first release run missed slow hold
       at one SRAM input (R15), and the release's second run at ab34cb2
       meets 29 of 29 rows (``runs/release-2.0.md``). Closed.
   * - P13
     - The judge's view with second-cut metal was one that the guard never
       timed, and no view held fill and that metal together. An extension
       at minimum space from a fill tile on a band net, charged too low,
       passes the guard's views and misses in the judge's.
     - high
     - One scratch copy holds fill as grounded metal and the enclosure
       metal off each net's wires as wiring of the net. The guard times R0
       and every round in it as well as extracted, and the cost model
       charges a second cut's enclosure metal by its area off the wires.
       The judge builds its own copy of the same kind and holds the timing
       bars in it.
     - Unit case of an extension beside a fill tile on a band net; the
       judge's rows on both full-size blocks and the reduced blocks; the
       view seen to miss on a copy with enlarged extensions.
       Status: The guard times R0 and every round as extracted and in its all-metal
       copy (``alruba_fin/odb/extract.tcl``), and
       ``tests/unit/test_metal_view.py`` holds the extension beside a fill
       tile (its net's capacitance in that view above both the plain and the
       fill-only extraction) and fails with the drawing switched off. The
       judge builds its own copy (``flow/measure/via_metal.py``,
       ``metal_view.py``), and on the reduced block in CI planted via
       patches on the worst path (``flow/measure/via_stretch.py``) must miss
       a row. On full-size imgpipe the release's finished block misses slow
       setup in the judge's all-metal view (TNS -0.2745 ns against a bar of
       0.160), and the block finished with the charge meets every row but
       run time, 28 of 29 (``runs/imgpipe-full-metal.md``), and 29 of 29 in
       ``runs/release-2.0.md``. Entropy at full size meets every row in both
       views (``runs/entropy-full-fin.md``), the reduced blocks in CI
       (``runs/ci-reduced.md``, run 11). Closed.
   * - P14
     - A last resort that undoes the edits nearest the failing endpoint
       strips fill beside the last data net of a hold-failing path, so the
       data gets faster and the miss deeper, and the fill it removes leaves
       a window short.
     - high
     - The third round undoes only edits whose removal moves the failing
       check the right way, fills the lost windows again away from those
       nets before timing, and replaces the third model-ranked round.
     - Guard unit tests with a hold miss and a setup miss that the model
       attributes to no edit.
       Status: ``tests/unit/test_guard_third_round.py`` (28 tests) holds a hold miss
       and a setup miss that the model puts on no edit, each ending within
       its bar after the round, fill on a hold-failing data path kept, and
       every window that lost fill filled again; the tests failed on copies
       with inverted role rules, without the refill and without the round.
       Closed.
   * - P15
     - entropy's FIFO has 8 entries, write pointer 13, read pointer 10. A
       core reset alone clears the write pointer and the read side sends
       stale entries; an output reset alone lets the write side overwrite
       unread entries. A divider cleared by the asynchronous core reset
       gives the output domain a runt pulse in mode div.
     - high
     - A reset of either side clears both pointers (asserted
       asynchronously into the output side, through a synchronizer into the
       core side for an output reset, see B3), neither port moves data until
       both sides are out of reset, the divider is cleared synchronously, and
       the output clock is driven out beside the byte port.
     - The testbench's reset tests in both modes.
       Status: The testbench's reset_core, reset_reg and reset_out tests, in modes
       func and div, pass on both configurations under Verilator and Icarus
       and through signoff's bench, and fail on copies of the bench with a
       late reset or a divider that keeps running (``doc/entropy.rst``,
       Verification). Closed.
   * - P16
     - A second reduced block run after the first adds its stock flow, run,
       replay and sign-off to a CI that already takes most of twenty
       minutes.
     - medium
     - Each reduced block runs as its own CI lane, side by side.
     - CI prints each lane's time; a clean-checkout run near twenty
       minutes.
       Status: ``tests/ci_stages.sh`` runs the reduced entropy block as a fifth lane
       beside the others and prints each stage's time. A clean-checkout run
       at 48cbbb3 passed in 37 min 58 s on a machine that a full-size judge
       loaded at the same time (``runs/ci-reduced.md``, run 10), and one at
       69d3bce in 18 min 51 s beside six full-size routing jobs, the entropy
       lane taking 1,117 s (run 11). The reduced block has 4,254 cells, about
       twice the plan's 2,000, which is listed. Closed.
   * - P17
     - A sweep down in 3% steps that freezes the shortest passing period plus
       3% picks the step above the shortest, as release 2.0 did (11.0 to
       11.33 ns). The flow closes on estimated wires about 0.8 ns slow, so R0
       then keeps about 8% of the period, every endpoint stays positive
       under a 2% WNS bar, and the TNS bar cannot fail. Constraints changed
       after the sweep would set the period under constraints that are then
       replaced.
     - high
     - The constraints and RTL fixes come first. The sweep records
       routability and R0's signoff slow setup WNS and TNS at each period,
       with 1% steps near the end, and freezes the shortest period at which
       R0 routes clean and passes, with no margin added.
     - ``flow/sweep.py`` (``make entropy-full-sweep``,
       ``entropy-reduced-sweep``). ``runs/entropy-full-sweep.md`` and
       ``runs/entropy-reduced-baseline.md``: the byte port against the
       forwarded clock and the reset and commit fixes went in first
       (f613109 to 23cde3e), and the first full sweep showed the flow's
       hold padding of the byte port, fixed before the second. Reduced
       block frozen at 8.67 ns (R0 WNS +0.150 ns, 1.7%), full block at 9.45
       ns (+0.019 ns, 0.2%). Start records in
       ``runs/entropy-full-baseline.md``; three judged attempts
       (``runs/entropy-full-fin.md``) and the release run
       (``runs/release-3.0.md``) meet 24 or 25 of 29 rows, the vias, Metal2
       and the all-metal slow setup rows missed and listed with their best
       figures and cause. The sweep and freeze are closed; the block's bars
       are open.
   * - P18
     - The hold bar is R0 itself, so agreement within a tenth of the bar
       gives hold no width, or, read as a tenth of the setup bar, lets hold
       get about 20 ps worse. Clock cuts on the capture branch of the worst
       hold check that read 0 ps in the guard's copy and +1 ps in the
       judge's fail the judge while the tool exits 0.
     - high
     - Hold agreement is stated in picoseconds (0.5 ps), the guard keeps a
       hold margin of that size, and an endpoint within it of its view's
       worst hold slack, or failing hold in R0, gets no hold budget.
     - ``tests/unit/test_guard_margins.py`` (the capture-branch cut at the
       worst hold endpoint refused within the margin, and the endpoints
       near it, failing in R0 and with room). Per-view hold change in both
       copies by ``flow/measure/agreement.py`` at every judged run:
       imgpipe's release block 0.25 ps at most, the reduced imgpipe
       0.15 ps, the reduced entropy 0.16 ps
       (``runs/guard-judge-agreement.md``), the drop 0.085 ps. On the new
       entropy block 0.06 to 0.18 of the hold tolerance in its three
       measured runs (``runs/entropy-full-fin.md``,
       ``runs/release-3.0.md``). Closed.
   * - P19
     - Agreement on final absolute figures says nothing of the changes that
       the bars judge, and a guard margin leaves a band in which the tool
       exits 3 while the judge passes, as entropy's run did (2.3 ps past the
       guard's floor, 88 of 227 ps by the judge). A margin fitted on the
       blocks where agreement is then claimed is never tried elsewhere.
     - medium
     - The guard's all-metal copy left out the router's patches and drew
       pieces by their shapes, not their area; fixed in 1481b17. Agreement
       is measured on the change from R0 per view and round, margins are a
       tenth of the setup bar and 0.5 ps of hold, set above the largest
       difference measured, and a run ending inside a margin exits 5.
     - ``runs/guard-judge-agreement.md`` (the trace on imgpipe's release
       block: R0's slow setup 51 ps apart before, 1.6 ps after; change of
       slow setup TNS 5.8 ps apart against 16 ps).
       ``flow/measure/agreement.py``, seen to fail on the release run's own
       guard views. The reduced entropy block missed by 0.3 ps (17.6
       against 17.3 ps) in CI run 15 and came within 0.41 of the tolerance
       in run 16; it is listed. The full-size drop, on which the margins
       were not set, came within 0.53 (setup) and 0.17 (hold). On the new
       entropy block the first run could not be compared (its last undo was
       untimed, fixed by R17); the second attempt and the release run came
       within 0.86 of the setup tolerance, the third missed it at 1.56 with
       27 endpoints under zero (listed). The exit status agreed with the
       judge on every block and run since. The margins were set on imgpipe
       and the reduced blocks. Open for entropy's setup agreement.
   * - P20
     - A cut moves not only the sinks behind it: its enclosure metal loads
       the driver and delays every sink of the net. Fifteen cuts away from
       the worst hold flop's path on its 20-sink leaf net add about 0.9 ps
       to its capture and are charged nothing. On entropy the output checks
       are referenced to the ``out_clk`` pin, behind which no register lies,
       so a cut there moves the reference of every output check unseen.
     - medium
     - A clock cut's effect on every sink of its net and the subtrees behind
       them comes from the net's RC tree, and each check records its
       launch, capture and reference pins as the timer applies the SDC.
     - ``runs/clock-vias-trace.md`` traces the fall of the clock cuts to
       50b8bd7's ports entries. Built in c026a15: the reduced imgpipe block
       gets 847 clock cuts against the script's 838, the reduced entropy
       block 1,195 against 1,592, every timing row held (listed).
       ``tests/unit/test_clock_pin_charge.py``: a cut off the worst hold
       flop's path on its 20-sink leaf net charged for its enclosure load
       on every sink and refused there, a cut on the clock path of a port's
       reference (a register picked by ``at_mean_arrival``, charged as the
       clock's mean), and a cut on the forwarded clock's branch charged to
       every output check referenced to ``out_clk``. Full size, release run
       (``runs/release-3.0.md``): imgpipe 8,145 clock cuts against the
       script's 7,948, entropy 5,207 against 9,489 after three attempts
       (R20, R21; listed), the drop 8,179 against 7,933. Open for
       entropy.
   * - P21
     - A CI diode case passes if a broken diode placer lists the net as
       unfixable, or if a change of the jumper search slips past the
       obstruction and takes a sixth jumper.
     - medium
     - The case requires exactly one diode on its net, routed on its own
       path and clean under the kit's deck and check_antennas, with no
       jumper and no unfixable entry; its script checks that a free filler
       site lies within reach; a planted fault in the diode path must fail
       it.
     - ``tests/cases/antenna_diode_case.py``, ``tests/antenna_diode_case.sh``
       in the antenna lane, and fault F10 (the own-path guide dropped),
       which the lane catches. A placer that finds no site and a jumper
       search that ignores the obstruction were each seen to fail the case.
       Closed.
   * - P22
     - The planning pass is the whole via and fill solve, costed at 3 minutes
       while the same solve after R1 is costed at 6. With it at 6 the
       entropy run comes to 31 minutes with one guard round and 35 after a
       take-back, so the guard starts too late to time anything, and imgpipe
       and the drop pay about 12 minutes for a pass that finds no target.
     - high
     - Planned: keep the planning solve and solve again only the components
       and windows that hold a rewired net or a timing-refused candidate;
       skip recovery's routing and R1 where no endpoint is a target. Built:
       R1 is skipped where no swap is taken, but the planning solve is not
       kept; the via and fill steps solve again whole after recovery.
     - The full-size runs' step times. Entropy's first run with recovery
       (``runs/entropy-full-fin.md``, release 4.0): recovery 374.8 s, of it
       the planning pass 181.8 s, with no swap taken and R1 skipped; the run
       took 33.6 min by the tool's clock. Release run (``runs/release-4.0.md``):
       imgpipe recovery 210 s with R1 skipped, 15.7 min in all; the drop
       recovery 231 s and R1 169 s for its one swap, 20.4 min; entropy 753 s
       on a loaded machine, 43.2 min. Open: the kept planning solve is not
       built (known issues).
   * - P23
     - A ``nand2_1`` to ``nand2_2`` swap moves pin A from x 1.27-1.60 to
       1.79-2.17, yet only the stub to the pin needs wiring. Rerouting each
       swapped cell's nets whole puts about 13 countable R0 vias per swap at
       the router's mercy, and a flip-flop swap would rip the leaf clock net.
     - high
     - Planned: keep R0's wiring where it still connects and route only the
       stub. Built: a swap is placed only where R0's wiring reaches every pin
       of the new cell as it is (each Via1 cut on an old pin inside the new
       pin, no R0 metal within spacing of another net's shape), so no net is
       routed, no R0 via is lost and no clock pin is rewired. A cell whose
       stronger drive would need wiring is not a candidate.
     - ``tests/unit/test_recovery_*.py`` (the nand2 swap refused by the
       placer; the design's stub-routed case as a strict expected failure;
       the flip-flop cases). Full size: entropy's report counts 127 path
       cells whose stronger drive would need wiring and 0 R0 vias lost.
       Open: stub routing is not built (known issues).
   * - P24
     - U1 drives net n into pin A of U2, and both are swapped. Taking U1 back
       restores R0's wires of n, whose Via1 on U2's old A pin overlaps the
       new Y pin, so n is shorted to U2's output, or left open if U2 was
       shifted.
     - high
     - Swaps that share a net are taken back together. Since no swap
       rewires a net, R0's wires stay in place under every swap and a
       take-back only restores masters.
     - ``tests/unit/test_recovery_*.py`` (two swaps sharing a net taken back
       together, one sharing none kept). A forced run on the reduced entropy
       block with four swaps passed signoff's drc, lvs, equiv, placement and
       routing (``runs/recovery-reduced.md``), and so did the drop's release
       run with its one swap (``runs/release-4.0.md``). Closed for swaps that
       route nothing.
   * - P25
     - R0 is routed with the antenna repair off, so a violating net's driver
       can be the best swap, and the net is then both a jumper target and a
       swap net in one session; a diode needs the filler gap that a swap
       takes.
     - high
     - A cell with a pin on a net that R0 fails the antenna check on is not
       a candidate, and filler cells within 15 um of each violating gate are
       reserved before any swap claims fillers.
     - ``tests/unit/test_recovery_*.py`` (a violating net's driver left
       unswapped, a reserved filler never taken). Entropy's first run:
       280 fillers reserved, its 7 antenna nets repaired.
   * - P26
     - A swap that adds load to a driver D slows a side branch to endpoint
       F, whose planned edits leave it only 2 ps of its share. The swap fits
       F's whole share but not its spare, so the via and fill steps then
       refuse F's edits and the refusals only move.
     - medium
     - A swap is refused where it would take any endpoint entry below zero
       that the planning pass left at or above it, so it is charged against
       the spare, and each taken swap updates every entry it moved before
       the next is chosen (each candidate is timed again first).
     - ``tests/unit/test_recovery_*.py`` (a side endpoint with a small spare
       refuses the swap, a larger spare takes it). Full size: entropy's
       report counts the candidates refused by a spare (1 placed, 37 among
       the cells timed as if fitted).
   * - S1
     - If OpenRCX ignores fill shapes, the guard times fill as grounded metal
       but the judge extracts the finished block without it, so fill delay
       passes sign-off unseen, and a hold path that fill slows looks faster.
     - high
     - Whether OpenRCX reads fill is measured. The guard times both as
       extracted and with fill as grounded metal, and requires its bars in
       both.
     - The OpenRCX measurement in the baseline run record; guard unit test.
       Status: OpenRCX was found to ignore fill shapes. The guard times both
       ways (``test_spec_timing.py``). The judge now also times R0 and the
       finished block with fill as grounded metal, in signoff's own timing
       sessions (``flow/measure/grounded_fill.py``), and ``bars.py`` holds
       those views to the same bars; the full-size run at 0a97702 meets all
       eight (``runs/imgpipe-full-fin3.md``). Closed.
   * - R7
     - The judge's grounded-fill timing extracted with the tool's own
       script, so a fault in the tool's fill handling (fill dropped or put on
       the wrong layer) would pass the guard and the judge alike.
     - high
     - The judge reads the fill from the finished GDS with its own script
       (``flow/measure/fill_to_wiring.py``), which imports nothing from the
       tool, grounds it as special wiring of VSS in a scratch copy of the
       database, extracts it with signoff's rules, cut resistances and
       corner spread, and times it in signoff's sessions.
     - ``runs/grounded-fill-judge.md``: on the full-size block at 0a97702
       the judge equals the old one in all 32 figures and the guard within
       0.1 ps. Tiles laid beside the worst setup path take slow setup WNS to
       -0.982 ns and fill moved to the wrong layers costs hold in every
       view, and ``bars.py`` reports those rows missed. Fill dropped gives
       signoff's plain figures, so only the density bar catches that case.
       ``flow/test_grounded_fill.py`` (11 tests, each seen to fail on a
       planted fault). Closed.
   * - S2
     - Every net's headroom constraint and the pair edges chain most of the
       block into one CP-SAT component, which times out below the script.
     - high
     - A headroom constraint is left out when all of the net's candidates
       together fit in it, and each component starts from a greedy solution.
     - Unit test of component sizes with slack headroom; the component
       figures of the full-size report.
       Status: ``test_headroom_constraint_is_left_out_where_everything_fits``
       and the greedy-hint time-out test pass. On full-size imgpipe the largest
       component had 11 candidates. Closed.
   * - S3
     - With the same four candidates as the script, the tool gains only the
       vias that the script lost to competition, which may be under 5%.
     - high
     - The script's count and the upper bound are measured on R0 first; the
       tool may get more candidate shapes than the script.
     - The via measurement on full-size R0.
       Status: Measured on reduced and full R0. The tool has narrow pads and a
       0.48 um step that the script lacks; without them the reduced block
       reached only +4.9%.
   * - S4
     - A repair that fails in the routing session (the reroute moves metal
       under another gate of the net) has no second attempt, and the only
       late remedy removes second cuts.
     - medium
     - All target nets are checked right after the session, and failures are
       repaired with a diode or another jumper in one more small session
       before via doubling.
     - Antenna unit test; the full-size report's re-check figures.
       Status: Every target net is checked after the session and failures get a
       second session.
       ``test_failed_reroute_gets_a_diode_in_a_second_session`` routes the
       tiny block with the real router, hands the check a first-session
       wire that still breaks the rule, and sees the net repaired by a
       diode in a second session; it fails with the second session taken
       out. The case is a reroute that fails at the same gate, not at
       another gate of its net. Closed.
   * - S5
     - The via counter credits the tool with second cuts on vias that its
       own jumpers created.
     - medium
     - The counter counts only second cuts on single vias that exist in R0,
       against the higher of the script's counts on R0 and on the stock
       start.
     - Counter unit test; the full-size via figures.
       Status: ``count_vias.py`` counts only second cuts on R0's single vias
       (``test_counter_sees_every_second_cut_of_a_replayed_list``) and
       ``bars.py`` uses the higher of the two script counts. Closed.
   * - R1
     - Second cuts on the clock net where the launch and capture paths of
       the worst hold endpoint part, for different leaf buffers, sped the
       launch leaf up 1.5 ps more than the capture leaf. The budget charged
       the net as common to both paths, so free, and the guard found nothing
       to undo: on the reduced block every hold view lost 1.9 ps against
       R0 (``runs/ci-reduced.md``).
     - high
     - The net where the two clock paths part is charged the whole delay
       change whichever way it goes, and a hold miss undoes edits on it with
       the capture clock's first.
     - ``test_branch_net_of_the_clock_paths_is_not_common`` and
       ``test_hold_miss_undoes_second_cuts_on_the_branch_net`` fail on the
       code before and pass; the reduced block then met every hold bar.
       Status: the reduced block met every hold bar, and the full-size run
       at 0a97702 met all 19 bar rows with every hold view 1 to 3 ps better
       than the run before (``runs/imgpipe-full-fin3.md``). Closed.
   * - R2
     - A Metal5 wire's keep-out on TopMetal1 (2.2 um across) is narrower
       than TM1Fil.b's 3 um, and tiles on its two sides stood 2.2 um apart:
       two markers on the full-size block.
     - medium
     - Keep-outs are grown by half the tile space before tiles are placed.
     - ``test_tiles_keep_their_space_across_a_narrow_keep_out`` fails without
       the growth and passes with it. Status: the full-size runs at 0c69ff8
       and 0a97702 have no TM1Fil.b marker, and signoff's drc passes with
       every deck (``runs/imgpipe-full-fin2.md``,
       ``runs/imgpipe-full-fin3.md``). Closed.
   * - R3
     - On the development block, whose R0 fails setup at the slow corner,
       the tool gave 1,263 signal vias a second cut against the script's
       2,129. The cost model charged each cut's enclosure stub as wire
       capacitance, so every cut looked slower, and 920 of the 1,009 vias
       given up for timing were refused by slow-corner setup shares on data
       nets. OpenRCX gives a via master's metal no capacitance, so in
       sign-off's timing those cuts speed their nets.
     - high
     - A second cut is charged only its lower resistance, in the via step's
       cost and in the guard's edit list. Each timing refusal names its view,
       check, endpoint and role, and the report counts them.
     - ``tests/unit/test_vias_timing.py`` takes a cut on the data net of a
       failing setup endpoint, refuses it where the endpoint holds the
       view's worst hold slack, and refuses it under the old charge; the
       first two fail on the code before. ``runs/dev-gcd-vias.md``: 2,182
       signal vias (2.5% over the script, bar 5%), 97 given up (hold 53,
       capture-side clock nets 42). At full size the release run gives 64
       more signal cuts than the run at 0a97702 and better setup, with hold
       0.3 to 0.5 ps lower and still above R0 (``runs/imgpipe-full-release.md``).
       Status: open, the development-block via bar is missed by the hold and
       clock-side refusals and stays listed.
   * - R4
     - The settings reader ignored unknown keys, so a misspelt
       ``time_limit`` left the default of 30 minutes in force.
     - medium
     - Every table's keys are checked, and an unknown key is refused with
       exit status 2.
     - Three rows of ``test_bad_settings_are_refused``. Closed.
   * - R5
     - An edit step was skipped when the time limit had passed, and so was
       the guard, which then left untimed edits in a layout written with exit
       status 0. A guard that ended with a view still over its bar also
       exited 0.
     - high
     - The guard runs whatever the time. A run whose guard leaves a view over
       its bar writes its outputs with status ``timing over`` and exits 3.
     - ``test_the_guard_runs_after_the_time_limit`` and
       ``test_a_guard_left_over_its_bar_exits_three``. Closed.
   * - R6
     - The density command line exited 0 with a layer under its minimum, the
       stage runner left itself out of its stamps, and the change-list
       header's tool version was a constant apart from the package's.
     - low
     - The command exits 1 on a broken density rule. The runner's own digest
       joins every stage stamp. The version is read from
       ``alruba_fin.__version__`` (1.0.0) by the package, the header and
       ``--version``.
     - ``test_cli_prints_block_and_worst_window``,
       ``test_a_changed_stage_runner_changes_every_stamp`` and
       ``test_tool_version_has_one_source``, each failing on the code
       before. Closed.
   * - R8
     - Signoff's lvs (every pin and port on its database net, from the GDS)
       and grid (every supply pin on a supply net) bear on fill tiles,
       jumpers and diodes, and neither ran on imgpipe.
     - medium
     - The judge runs both on R0 and on the finished block, and ``bars.py``
       has an ``lvs`` and a ``grid`` row (pass, as R0; a check that cannot
       run is a miss). In CI a fill tile is planted on one signal wire and
       one across two nets in copies of the finished reduced block, and the
       judge fails unless signoff's routing and lvs checks catch them.
     - ``runs/lvs-grid.md``: both pass on full-size and reduced R0 and
       finished blocks (lvs 7 to 8 min at full size); the planted tiles are
       caught, a diode with unconnected supply pins fails grid, and
       ``tests/unit/test_bars.py`` has eight tests of the rows. A tile on one
       net in the GDS alone would pass and is listed. Closed.
   * - R9
     - CI's end-to-end run repaired no antenna violation, because the
       reduced block's R0 has none, so a fault in jumper wiring, its replay or
       the moved-net re-check that shows only on a routed block passed CI.
     - medium
     - A fourth CI lane builds the antenna test block (the reduced netlist
       at 30% utilization on a tall core, pins on the long edges) by the
       stock flow, whose R0 has five violations by check_antennas and four
       nets by the kit's deck. The lane runs the tool, replays its change
       list and judges the result with both, and with signoff's routing and
       antenna checks. It fails when R0 has no violation, when the tool
       repairs nothing, or when any violation is left that the tool did not
       list unfixable.
     - ``tests/antenna_block.sh``, seen to fail on an R0 without violations,
       on a tool that edits nothing and on an empty check_antennas report.
       ``runs/imgpipe-antenna-baseline.md`` and ``runs/imgpipe-antenna-fin.md``:
       five jumpers, 0 violations left by either judge. Diodes, moved nets
       and unfixable nets are not exercised there, which is listed. Closed.
   * - R10
     - On a block smaller than one density window whose registers sit under
       clock leaves everywhere (the reduced entropy block), the 2 um
       keep-outs around clock nets, never narrowed, leave Metal2 at 32.9%
       against a minimum of 35%.
     - high
     - Once every data keep-out is narrowed and a layer is still short, the
       clock keep-outs narrow to 1 um and then to 0.5 um on the layer and on
       the layers next to it. Fill never lies over or under a clock wire,
       and nets that the guard kept fill away from keep their whole
       keep-out.
     - ``tests/unit/test_fill_keepouts.py``, written with the code.
       ``runs/entropy-reduced-fin.md``, fill attempt 1: Metal2 at 36.0% and
       0 density markers. Closed on the reduced block, full size in the
       release run.
   * - R11
     - A second cut whose enclosure metal outweighs its lower resistance
       slows its net in the cost model, so it is not charged to hold on a
       data net. Sign-off's plain extraction sees only the lower resistance,
       and there the hold slack of the entropy blocks fell 0.4 to 1.3 ps
       below R0 in four and five views.
     - high
     - Each cut is charged as both extractions see it and the larger harm
       counts. In the guard's worst-path round a stub counts by the
       extraction in which its endpoint lost more slack.
     - ``tests/unit/test_vias_timing.py`` (a cut refused at the worst hold
       endpoint although its enclosure slows the net, seen to fail on the
       earlier charge), ``tests/unit/test_guard_third_round.py`` (plain
       against all-metal loss), ``tests/spec/test_spec_extractions.py``
       (19 tests from the specification). ``runs/entropy-reduced-fin.md``,
       runs 3 to 6.
   * - R12
     - Port delays given against a register's clock arrival (signoff's
       ``at_mean_arrival``) launch the port paths from the register nearest
       the clock's mean arrival, which no recorded path shows. Clock cuts
       anywhere in the tree move that mean, and the reduced entropy block
       lost 1.1 ps of hold at ``commit_request`` (div, slow) and 4 ps at
       ``buffer_last`` (div, fast) that way.
     - high
     - The timing script records the reference register's clock path as
       the launch side of port paths, and each clock net's share of its
       clock's sinks. The port endpoints of a clock share one budget entry,
       and every clock cut below the root is charged its share there.
     - ``tests/unit/test_timing_budget.py`` (a leaf cut refused where a port
       has the view's worst hold, taken where it has room, the root free).
       ``runs/entropy-reduced-fin.md``, runs 4 to 6. The timing script's
       part is exercised only by the block runs.
   * - R13
     - Keep-outs of setup-critical nets were narrowed by the fill's own
       delay alone, so fill went beside the worst paths as readily as
       beside nets with slack to spare. On the reduced entropy block the
       guard's first round found slow setup 152 ps below R0 in the
       all-metal view.
     - medium
     - The net that keeps the most setup slack after the fill's delay gives
       up its keep-out first.
     - ``tests/unit/test_fill_keepouts.py``
       (``test_narrowing_starts_with_the_net_that_keeps_the_most_setup_slack``,
       failing on the earlier order). ``runs/entropy-reduced-fin.md``, run
       4: the first round's loss fell from 152 to 120 ps.
   * - R14
     - In a view whose worst setup slack lies in the band, the share of 1%
       of the period was split over every endpoint in the band (10 on the
       reduced entropy block, 9.5 ps each, where 191 second cuts were then
       refused for setup on data nets). Where the worst
       less the share is positive, no endpoint can fail and setup TNS cannot
       move, so the split protected nothing and cost second cuts.
     - medium
     - Above a positive floor each endpoint may spend half of the share,
       and the other half is left for fill, which is not charged.
     - ``tests/unit/test_timing_budget.py``
       (``test_above_a_positive_floor_each_endpoint_may_spend_half_the_share``).
       ``runs/entropy-reduced-fin.md``, run 6: 53 more second cuts with the
       guard's rounds unchanged.
   * - R15
     - On the drop's R0 the tool left the slow-corner hold slack of the SRAM
       input ``u_linebuf.g_ram[1]`` ``A_DIN[4]`` 8.3 ps below R0 (signoff
       agrees). No edit on the path lost it: a diode repair of the
       neighbouring net ``net9520`` routed it again from a fresh global
       route, which took its Metal3 off the track beside the path's last
       data net. That net lost a quarter of its capacitance, and the sharper
       data slew raised the SRAM's hold time by 34 ps. The second cuts on
       the SRAM's clock made up most of it, so the miss was 8.3 ps.
     - high
     - First tried in 883bd0a on a wrong cause (capture clocks at macros
       charged either way), which lost the clock's help too and was
       withdrawn in 69a0b55. Fixed in 837d791: a diode net is routed along
       its own former path, guided by its former shapes and a box from each
       diode to the nearest of them; a net that cannot be routed there gets
       a free reroute with the same diodes in the second session.
     - ``tests/unit/test_antenna_own_path.py`` (own path in the session job
       and result, the diode connected, the replay, and the free retry after
       an unrouted net, a marker or an open pin) and
       ``tests/unit/test_route_session_guides.py`` (the guides' layers and
       boxes). ``runs/imgpipe-drop-fin.md``
       (the trace, and run 3: slow hold 0.1358 ns in the guard's view
       against R0's 0.0957) and ``runs/release-2.0.md``. Closed.
   * - R16
     - On the entropy block at 9.45 ns R0 passes slow setup in sign-off's
       plain extraction (+0.019 ns) but fails it in the all-metal view
       (11 endpoints, TNS -0.797 ns). The via step and fill planned against
       the plain timing, so the lanes' range-coder endpoints spent plain
       slack that the all-metal view does not have, and antenna repair and
       via doubling each built a budget of their own.
     - high
     - The steps plan against the planning views, the reference with R0's
       all-metal timing merged in endpoint by endpoint, and the run keeps
       one budget that every step charges in turn; a narrowed fill keep-out
       is charged to it (bbc4589).
     - ``tests/unit/test_planning_budget.py`` (merged views, an endpoint
       failing only in the all-metal copy, one budget over three steps, the
       fill charge), seen to fail on planted faults. Full size:
       ``runs/entropy-full-fin.md``, second attempt. Open: the block still
       misses its all-metal TNS bar (see the known issues).
   * - R17
     - The guard stopped at the time limit with its last undo untimed, so
       the layout written had never been timed and its agreement with the
       judge could not be measured.
     - high
     - Every undo is timed, past the limit if need be, and a round that
       leaves time for one more timing only makes its undo the last, with
       the cost model's edits and the worst paths' together (bbc4589).
     - ``tests/unit/test_planning_budget.py`` (the guard with a stubbed
       timer: usual rounds, a last undo made early, an undo past the limit
       timed). Full size: the second and third attempts timed every undo,
       and agreement was measured on both. Closed.
   * - R18
     - The setup share of 1% of the period was split over every endpoint in
       the band, 4,660 on entropy, 20 fs each, so an endpoint that fails in
       the all-metal view could take almost no second cut, although only
       endpoints that can end under zero add to TNS.
     - medium
     - The share is split over the endpoints within the share of the base;
       those further up spend down to the base only (ae8d691).
     - ``tests/unit/test_timing_budget.py`` and
       ``tests/unit/test_budget_credit_tight.py`` (the split with a negative
       worst and with a positive worst in the band). Closed.
   * - R19
     - Fill beyond the 2 um keep-outs of the lanes' nets was never charged,
       and on paths of about forty slow-corner stages it cost the failing
       endpoints about 0.1 ns each; where the budget refused every
       remaining keep-out, Metal2 stayed under its 35% block minimum.
     - high
     - Data nets on the paths of endpoints within the share of zero get
       4 um keep-outs (2 um above and below); a layer that would stay short
       narrows them to the usual 2 um first, then the keep-outs the budget
       refused, then the tight ones (2392d90, f421359).
     - ``tests/unit/test_budget_credit_tight.py`` (tight nets chosen by the
       share, 4 um kept until the layer would stay short) and
       ``tests/unit/test_planning_budget.py`` (a refused keep-out narrowed
       past the budget). Reduced entropy: Metal2 34.6% with keep-outs that
       never narrowed, 35.9% after f421359 (``runs/entropy-reduced-fin.md``).
       Full size, third attempt: Metal2 still 33.9%, and the TNS loss grew
       (``runs/entropy-full-fin.md``). Open.
   * - R20
     - The worst fast hold endpoint of the entropy block has no hold
       allowance, and 8,141 clock cuts on the tree above it moved its launch
       and capture pins a few femtoseconds apart, so all were refused
       however many cuts helped it.
     - medium
     - Half of a made edit's gain on an entry's worst path, as both
       extractions see it, is given back to that entry (2392d90); a clock
       cut's gain counts where no listed path loses beyond its lead
       (99d91b5).
     - ``tests/unit/test_budget_credit_tight.py`` (credit in both
       extractions only, on the worst path only, for clock pin shifts, with
       a second launch pin listed). Full size, third attempt: 783 clock cuts
       (710 before), 8,947 of the refusals with no entry overdrawn at the
       end (see R21). Open.
   * - R21
     - Candidates that overdrew their entries alone on R0's budget were
       screened out before the solve, so a cut that would fit once the cuts
       charged before it had given gains back was never offered again.
     - medium
     - Every legal candidate enters the solver and the charge after it
       decides; every via still single is offered once more (83462c8,
       85715b7).
     - ``tests/unit/test_vias_second_offer.py`` (a refused cut doubled on
       the second offer after a credit, none without credit, none against a
       chosen cut, the adjacent-cut rule or the antenna headroom). Reduced
       entropy: 1,420 clock cuts (1,228 before). Full size, release run
       (``runs/release-3.0.md``): entropy 5,207 clock cuts (765 in the third
       attempt), still under the script's 9,489, with 3,891 refused at the
       worst fast hold endpoint; imgpipe and the drop meet their targets.
       Open for entropy.
   * - R22
     - A jumper breaks a net's Metal3 wire for 0.5 um and hops over on
       Metal4; the via step then doubles the jumper's own Via2 toward the
       break, and the second cut's Metal3 enclosure closes it, so the gates
       see the long piece again (imgpipe rebuilt after the reset repair, net
       ``_31079_``, check_antennas 245.1 against 200).
     - high
     - Not built: the via step must refuse a second cut whose enclosure
       joins pieces of a net that antenna repair split.
     - ``runs/reset-repair-layouts.md``. Open, no unit case yet.
   * - R23
     - entropy rebuilt after the reset repair: R0 misses slow setup at its
       frozen 9.45 ns by 0.258 ns on lane 0's coder. The whole-block mapping
       gave lane 0 gates 0.37 ns slower than before, and the setup repair
       after the tree strung 27 ``rebuffer`` cells (3 ns) on one of its nets.
     - high
     - Each lane is mapped alone and flattened afterwards, in the die the
       block had; after the tree, chains of four or more ``rebuffer`` cells
       are taken out and setup is repaired to 0.15 ns on estimated wires.
     - ``runs/entropy-r0-repair.md``: R0 passes at 9.45 ns with +0.148 ns
       in modes func and div; two controls with the whole-block mapping
       fail. Unit test of the hook's chain search. Closed for the full
       configuration; the period was not swept again (known issues).
   * - B1
     - imgpipe: a register reset 2 to 12.5 ns after a commit's CONTROL write
       clears the staged settings while the pixel side's synchronizer still
       shows the request, and the pixel side copies the cleared settings, so
       the frame after it runs with the reset values.
     - high
     - The pixel side copies the staged settings when it first sees the
       request and uses the copy three clocks later, only if the request is
       still up and no register reset has been seen through the reset link.
     - Bench test commit_reset on the full, reduced and drop builds (fails
       173 of 960 cases on the RTL before the fix, passes after it). Closed
       for the RTL; layouts in the README.
   * - B2
     - imgpipe and entropy: a register reset withdraws a commit request that
       the slow side has not yet seen fall. STATUS then reads 0, a new
       request merges with the withdrawn one, the slow side answers the old
       one, and the new commit is lost (clk_pix 32 ns and slower, clk_core
       40 ns and slower with clk_reg at 10 ns). The same can happen after a
       reset of the slow side, and in the statistics and counter hand-overs.
     - high
     - A reset link on each side of the register/pixel and register/core
       pairs: the other side's reset is seen through synchronizers, the
       handshakes stay idle and their synchronizers are cleared until the
       other side reports that it has dealt with the reset, and a commit
       written meanwhile, or cut short before its acknowledge is seen, is
       kept and raised afterwards. The
       snapshots are loaded a clock before their request or acknowledge
       rises.
     - Bench tests commit_reset (both blocks, all builds) and
       commit_reset_pix (imgpipe); entropy's fails 15 of 864 cases before
       the fix. Closed for the RTL; layouts in the README.
   * - B3
     - entropy: an output reset clears the lanes, the packer and the FIFO's
       write side at any phase of ``clk_core``, while the counters, which
       only a core reset clears, count from them, so an increment can be
       torn.
     - high
     - The core side of the FIFO clear takes ``rst_out_n`` through a
       synchronizer and starts on a core edge. The write side's alive flag
       still drops at once, so the read side cannot leave its clear early,
       and the output byte is cleared with the read side.
     - ``make reset-domains`` (``flow/checks/reset_domains.py``): 259
       violations on entropy and 76 on the reduced build before the fix,
       none after; bench test reset_out in both modes. Closed for the RTL;
       layouts in the README.
