============
Known issues
============

Every missed target, failing test and part not yet built is listed here with
its reason. Figures name the run that made them (see ``runs/``).

Missed targets and open bars
============================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Status and reason
   * - imgpipe after the reset repair: antennas
     - On the rebuilt imgpipe block the tool reports 0 antenna violations
       after its repair, but check_antennas still finds ``_31079_`` over the
       limit at Metal3 on two buffer inputs (245.1 against 200), although the
       tool's jumper on that net was planned to bring them to 42.7 and 54.9 and
       is in the finished database. The jumper breaks the net's Metal3 wire
       between x = 738.22 and 738.72 um and hops over on Metal4, and the via
       step then doubled the jumper's Via2 at (738.72, 868.98) to the west
       (``Via2_YX_2W``), whose Metal3 enclosure (0.555 um west of the cut)
       bridges the break, so the long Metal3 piece is joined to the gates
       again. The via step's antenna headroom counts added area but does not
       see that an enclosure reconnects the pieces of a jumper; it is not
       fixed, and no unit case covers it yet. The kit's
       deck also flags the input net ``reg_wdata[3]`` on Metal5 and the top
       metals, as on R0, and so it does on the rebuilt drop; check_antennas
       and the tool's calculator do not, so the tool leaves it
       (``runs/reset-repair-layouts.md``).
   * - imgpipe after the reset repair: hold at the typical corner
     - The judge's typical-corner hold view of the rebuilt imgpipe block lost
       0.3 ps on its worst endpoint (0.1187 to 0.1184 ns, rerun spread 0).
       The tool times only the slow and fast corners, so it could not see it,
       and its exit 0 disagrees with the judge's missed row.
   * - entropy's period after the flow change
     - The full configuration's R0 passes slow setup at 9.45 ns with
       +0.148 ns since its lanes are mapped alone and the post-tree repair
       works to a margin without buffer chains (``doc/entropy.rst``, Flow).
       9.45 ns was the shortest passing period of the sweep's flow, and the
       period was not swept again with the new one, so the block's limit
       may now lie somewhat below 9.45 ns.
   * - Buffer chains of the setup repair
     - entropy's post-tree hook takes chains of four or more ``rebuffer``
       cells out once and repairs again. With the whole-block mapping the
       second repair strung a new 27-cell chain on the same path of lane 0
       (``runs/entropy-r0-repair.md``), so one round is not enough in
       general. The repair at global routing is left as the flow runs it and
       can build chains too (one of four cells in the new R0). imgpipe and
       the reduced entropy block keep the stock post-tree repair.
   * - Stock start hold
     - The full-size stock start misses hold at the fast corner by 36 ps on
       two SRAM data pins (``runs/imgpipe-baseline.md``). Its diodes and the
       rerouting after detailed routing come after the flow's last timing
       repair. It is recorded as the stock flow gives it; a larger hold
       margin was not tried.
   * - Antennas on SRAM inputs
     - Nets into SRAM data pins that have no legal jumper within 20 um and
       no free filler site within 40 um are reported unfixable with that
       cause. The full-size count is in the run record.
   * - Via metal and fill in timing
     - OpenRCX, which signoff also extracts with, gives a via master's metal
       no capacitance, skips the router's patches and does not read fill.
       The guard therefore times every round also in a copy that holds all
       the wafer's metal, and the judge builds its own copy of the same kind
       with its own scripts. Since 1481b17 the guard draws patches too and
       keeps each piece's area (``runs/guard-judge-agreement.md``); before,
       it left out the patches and read 51 ps less slow setup loss than the
       judge on imgpipe's R0. The two copies still cut the bare metal into
       pieces differently (the guard subtracts each enclosure from the wires
       and the pieces before it, the judge merges the bare metal and cuts
       each island into rectangles), and anchor a piece that touches only
       via metal differently, so they differ by up to 3 ps on an endpoint's
       change from R0. Block pins are not subtracted by the guard, special
       nets are skipped by both, neither view times the typical corner, and
       fill dropped altogether is caught by the density bar only. The cost
       model's charge per area (Metal1 0.638, Metal2 0.649, Metal3 0.783,
       Metal4 0.449 fF/um2) was measured before patches were drawn and was
       not measured again.
   * - Agreement of the guard and the judge on entropy
     - On the reduced entropy block at 8.67 ns, with the tool of 1481b17,
       the guard's slow setup TNS change read 17.6 ps more loss than the
       judge's, against the tolerance of a tenth of the bar (17.3 ps): four
       lane endpoints (``low[21]`` to ``low[24]``) fail in both copies, and
       the guard read each 2 to 3 ps worse on the change and 2 ps better on
       R0 (CI run 15). With the tool of c026a15 the same check gave 0.41 of
       the tolerance (CI run 16), so the miss depends on which endpoints end
       under zero. ``flow/measure/agreement.py`` runs with ``--listed`` on
       this block, so CI's entropy lane prints a miss without failing on it
       (``runs/guard-judge-agreement.md``, ``runs/ci-reduced.md``). The
       later reduced runs came within 0.38 to 0.42. On the full-size
       entropy block's third attempt the copies' slow setup TNS changes
       were 29.5 ps apart against 18.9 ps (1.56 of the tolerance), with 27
       endpoints under zero, each about a picosecond apart; the second
       attempt came within 0.86.
   * - Guard on a block that fails setup
     - On the development block, whose R0 fails setup on nearly every path,
       the fill costs about 0.1 ns of slow-corner setup TNS in the all-metal
       view, against a guard share of 0.028 ns. The block is smaller than a
       density window, so the refill must put the tiles back beside some
       failing path, and the guard ends over its bar (exit 3). The spec test
       ``test_the_guard_ends_within_its_bars`` is a strict expected failure.
   * - Guard's worst-path round
     - The round does not check the opposite bar, so taking a cut off a
       hold-failing data path can cost setup, which only the next timing
       shows. A stub counts by the extraction in which its endpoint lost
       more, as a cut in the plain one and by the cost model's direction in
       the all-metal copy, so a stub on an endpoint that fails in both ways
       may be left. A loss from edits off the path, such as clock cuts that
       move the mean arrival a port is timed against, or from cuts that were
       not placed (as in fin5 of ``runs/imgpipe-full-via-model.md``), has no
       edit on the path to undo, and the run then ends with exit 3. The refill measures density on the
       snapshot, which still holds the metal of undone second cuts, so its
       figure is slightly high.
   * - Full-size entropy block
     - Release 2.0's block at 11.33 ns was not at its clock limit: its R0
       kept about 7% of the period as slow setup slack and TNS 0 in every
       view, so its timing rows showed little. Its records stay as release
       2.0's (``runs/entropy-full-baseline.md``, ``runs/release-2.0.md``).
       The block was frozen again at 9.45 ns after a second sweep
       (``runs/entropy-full-sweep.md``). Three attempts on it, with the
       tools of 3a0711b, bbc4589 and f421359, met 25, 24 and 24 of 29 rows
       and exited 3 (``runs/entropy-full-fin.md``). Missed in all three:
       the vias (best 149,039 against 150,340, in the first), Metal2's 35%
       block minimum (best 34.1%, first) and the all-metal slow setup TNS
       (best -1.2664 ns from R0's -0.7973 ns against a bar of 0.189 ns,
       second); the run time went over 30 minutes in the last two (30.9 and
       30.1 min, loaded machine). R0 fails slow setup in the all-metal view
       on the lanes' range-coder paths, about forty slow-corner stages long,
       so fill and stub metal beside them add to TNS, while Metal2 must go
       from 10% to 35% over the whole die and the vias 5% over the script.
       Keeping fill off the lanes left Metal2 short; filling it cost TNS;
       the guard's undo of stubs on the failing paths took the vias under
       their bar. The release run (tool of 85715b7, ``runs/release-3.0.md``)
       met 24 of 29 rows the same way: 144,866 vias, Metal2 33.9%, all-metal
       slow setup TNS -1.6313 ns, and 32.0 min on a loaded machine. The
       fourth release's timing recovery made no swap on it (see the next
       item), so its first run with recovery gave the same edits and rows,
       and 33.8 min (``runs/entropy-full-fin.md``). The release 4.0 run (tool
       of 45750fc, ``runs/release-4.0.md``) met 24 of 29 rows with 144,930
       vias, 5,197 clock cuts, Metal2 33.9% and all-metal slow setup TNS
       -2.0940 ns in 43.2 min: on a machine loaded by CI and a judge,
       recovery took 753 s and the guard had time for two rounds instead of
       four, so it left more metal beside the failing lane paths. The
       guard's and the judge's slow all-metal TNS changes were 1.61 of the
       tolerance apart in that run. On the block rebuilt after the reset
       repair the same tool met 24 of 29 rows with the same five missed:
       134,416 vias against a bar of 145,941, 9,188 clock cuts against the
       script's 9,390, Metal2 under its minimum, all-metal slow setup TNS
       -4.1305 to -5.4637 ns (bar 0.189 ns), and 32.9 min on a loaded
       machine; recovery swapped one inverter there
       (``runs/reset-repair-layouts.md``). On the block with the mended R0
       (lanes mapped alone, ``runs/entropy-r0-repair.md``) it met 24 of 29
       rows with the vias met (150,414 against 150,305) and five missed:
       5,908 clock cuts against 9,380, Metal2's block minimum, all-metal slow
       setup TNS -0.0134 to -0.3626 ns (bar 0.189 ns), 32.4 min with CI
       beside it, and the input net ``reg_wdata[1]`` that only the kit's
       deck flags (as on R0). Recovery swapped two cells there.
   * - Timing recovery on entropy
     - The planning pass finds 70 target entries (35 lane endpoints in both
       modes) needing 7.066 ns in all. Of the 730 cells that drive their
       path nets, 519 have no stronger drive in the library (``xor2_1``,
       ``xnor2_1``, ``a22oi_1``, ``o21ai_1``, and cells the flow's repair
       already took to the largest drive), 194 drives have no free filler
       site beside the cell and 127 would need new wiring; 5 cells fit, and
       none gains 0.5 ps. Timed as if every cell that did not fit had been
       placed and wired, 22 swaps would buy 2.087 ns, about 30% of the need,
       with 56 targets still short (``runs/entropy-full-fin.md``). A swap on
       the worst lane path stops at about 13 ps, where the next path to the
       same register takes over (``runs/recovery-reduced.md``). So cell
       swaps cannot buy the room that the via, Metal2 and all-metal setup
       rows need on this block, and no further swap attempt was made; the
       rows stay missed with release 3.0's figures. Recovery costs 375 s
       there even with no swap (the planning pass 182 s, the choice and
       the timing of the cells that did not fit 164 s), which adds to the
       run time row's miss. On the rebuilt block it found 80 targets
       needing 12.21 ns; 571 of 896 path cells have no stronger drive, and
       one swap (5.4 ps) was made.
   * - Reduced entropy block
     - With recovery (tool of 53166c0 and later) the block has 14 target
       entries needing 1.406 ns; 4 cells fit with R0's wiring and none
       gains, and the cells that did not fit would buy 0.362 ns
       (``runs/recovery-reduced.md``), so no swap is made and its rows are
       the third release's. Frozen again at 8.67 ns, where R0 keeps 0.150 ns of slow setup
       slack. Rebuilt after the reset repair, it met 29 of 29 rows in CI
       runs 22 and 23 (22,359 second cuts against a bar of 22,317). Every tool of the third release met 28 of 29 rows on it with
       the vias short: 256 with f421359, 234 with 85715b7 (21,984 against
       22,218, also in CI run 18), 254 in CI run 17 (``runs/entropy-reduced-fin.md``,
       ``runs/ci-reduced.md``). The via step plans more than the bar, and
       the guard's worst-path round takes about 300 stubs off the lanes'
       failing paths in the all-metal view. The clock cuts stay under the
       script's 1,592 (1,420 with 85715b7). CI's entropy lane prints these
       bars without failing on them; its judge target fails on exit 3 or 4.
   * - Antenna step run time
     - The plan gives the antenna step 6 minutes at full size. Since diode
       nets are routed along their own path (837d791) it took 76 s on
       imgpipe, 34 s on entropy and 85 s on the drop in the second release
       run (``runs/release-2.0.md``), on an idle machine. Before that change
       it took 259 s in release 1.0's run (``runs/imgpipe-full-release.md``)
       but 405 to 533 s on the machine loaded by other jobs
       (``runs/imgpipe-full-via-model.md``), and the step has not been timed
       on a loaded machine since. Routing time grows with the number of
       target nets, and a diode net is still routed again as a whole,
       because the detailed router does not add a new pin to a routed net.

Failing tests
=============

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Test
     - Reason
   * - ``tests/spec/test_spec_run.py::test_via_bar_against_the_script_on_the_same_block``
     - On the development block (the flow's gcd, whose R0 fails setup at the
       slow corner) the tool gave 2,182 signal vias a second cut against the
       script's 2,129, 2.5% more where the bar is 5% (2,236), in the run of
       ``runs/dev-gcd-vias.md`` at commit 77408d3 (1,263 before it). Of the 97
       vias given up for timing, hold refused 53 and capture-side clock nets
       42. Since the cost model charges a second cut's enclosure metal off
       the wires (commit 5926b72), the spec run gives 1,173 (count_vias on
       its output at fcb8474): 991 cuts are given up for timing, 901 of them
       at slow setup on data nets, because nearly every endpoint fails setup
       and each cut's enclosure adds capacitance there. The test is kept and
       marked as an expected failure (strict), so CI reports it and would
       flag it once it passes.

Parts not yet built
===================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Status
   * - Stub routing of swapped cells
     - The plan routes a swapped cell's pin stub in the antenna step's
       scratch session, keeping the rest of each net's R0 wiring, and holds
       R0's wires as a blockage for take-back. Not built: recovery places a
       stronger drive only where R0's wiring reaches the new pins as it is,
       and routes nothing. The unit case of a same-origin ``nand2_1`` to
       ``nand2_2`` swap that keeps its net's other R0 vias is a strict
       expected failure for this reason. On entropy 127 path cells' drives
       need wiring; the timer gives all cells that did not fit, these among
       them, about 30% of the need, so stub routing alone cannot meet the
       block's rows.
   * - Kept planning solve
     - The plan keeps the planning pass's via and fill solve and solves
       again only the components and windows that a swap or R1 touched.
       Not built: the via and fill steps solve again whole after recovery,
       and the planning pass is paid in full on every block with a target
       (182 s on entropy, ``runs/entropy-full-fin.md``).
   * - Buffer insertion and weaker side loads
     - Recovery only swaps a path cell to a stronger drive. Buffer insertion
       is left out of this release by the plan. Weaker drives for the side
       loads of path nets were probed on the reduced block (gains of the
       same order as the stronger drives', and a cost at the loads' own
       endpoints) and are not built.
   * - Decap cells for Activ density
     - Front-end fill goes only outside cells. Decap cells in place of filler
       cells are not implemented, because the kit's decap cells break M1.b.
   * - Diode case's own-path check
     - The report's ``path`` of a diode repair is set from the session's
       job, not from what the router did, so the tool would report "own"
       for a net that the router took off its guides. The antenna lane's
       diode case catches that through its own geometry check (95% of the
       former wiring kept), a threshold chosen for the case.

Weaknesses found
================

- The reset-domain check (``make reset-domains``) reads the RTL as yosys
  elaborates it, not the synthesized or routed netlist. It traces only
  bitwise cells and muxes bit by bit, so an adder or comparator counts every
  input as reaching every output, which can only add violations. It does not
  look at clock or select pins, so a cleared register that drives a clock
  mux select is not checked, and it takes the divided clock of entropy's
  mode div as a domain of its own. Reset release timing is left to STA.
- The commit and reset tests cannot show a torn copy or a metastable flop, as
  no RTL simulation can. That a register reset never tears the settings in
  use rests on the three-clock wait before the copy is used and on the reset
  link, as the Resets sections of the block specifications explain, and was
  not checked on a gate netlist with timing.
- After a reset of one side, the other side's commit and hand-over stay idle
  until that side's clock has run a few edges, because the reset link counts
  on both clocks. A commit written meanwhile waits, and STATUS bit 0 reads 1
  until it completes.
- The bench sweeps of commit_reset run ``clk_reg`` at its usual 10 ns and
  resets of at least one ``clk_reg`` cycle. A faster register clock and
  shorter reset pulses were not swept. entropy's commit_reset runs in mode
  func only, and reset_reg no longer runs in mode div in the signoff bench,
  which holds twelve runs.

* The guard's worst-path round undoes only edits on the failing path's own
  nets. A loss that an edit on a neighbouring net causes through coupling
  is found but left as it is; the drop's SRAM hold miss was such a case
  (``runs/imgpipe-drop-fin.md``, the trace), caused by a diode net routed
  away from a data net's side. Diode nets now keep their former routing
  cells and layers, but the router's guides are whole routing cells, so a
  diode net may still change tracks within them, and a jumper's hop moves
  a short piece of wire to the layer above.
* On imgpipe the judge's all-metal slow setup loss grew from 0.024 ns of TNS
  (first release run) to 0.086 ns (second run, ab34cb2), inside the 0.160 ns
  bar. The only tool change between the runs is that diode nets keep their
  former path, and the second run has 401 more second cuts. The worst
  endpoint, ``u_filter.row_sum[0][19]``, loses 32 ps, most of it in the two
  buffers that drive the high-fanout nets ``net9961`` and ``net9959``, which
  are no antenna targets and carry 27 and 13 second cuts. The first run's
  finished block was not kept, so how those nets fared there was not traced.
  Why the guard's view missed most of this loss was traced: its all-metal
  copy left out the router's patches (``runs/guard-judge-agreement.md``).
* A diode net whose former wire holds no routing shape, only cuts, stops
  the routing session and with it the run, where a free reroute would do.
  No diode net of the three full-size blocks is of that kind.
* The unit tests of own-path routing run on the tiny block, whose routing
  cells cover most of it, so they show the session's guides and the diode's
  connection but not that a net keeps its tracks. That was seen only on the
  drop (``net9520``, ``runs/imgpipe-drop-fin.md``, run 3). CI's block lanes
  route no diode either: the antenna block's five nets all take jumpers
  (``runs/ci-reduced.md``, run 13), so own-path sessions at block scale run
  only in the full-size runs.

* The timing script's record of a port check's reference pin relies on
  signoff's ``at_mean_arrival`` helper, which names the register it chose,
  or on a generated clock at a port. An SDC that gives port delays against a
  register's clock pin in another way is timed without that reference.
* The peak memory of a tool run is sampled every 2 s as the sum of the
  proportional set sizes of its process tree (``flow/measure/peak_memory.py``),
  so a process that lives between two samples is missed; the figures of the
  release runs are in their record.
* Clock vias on entropy. Release 2.0's tool doubled 407 of 14,453 clock vias
  at full size, because of the ports-of-clock budget entries of 50b8bd7
  (``runs/clock-vias-trace.md``). Three attempts followed: the charge at
  each check's own clock pins from the net's RC tree (c026a15; 710 clock
  cuts at full size with the tool of bbc4589), the credit of half a made
  cut's gain (2392d90 and 99d91b5; 783 with f421359), and the end of the
  timing screen before the solve with a second offer after the charging
  (83462c8, 85715b7; the release run's figure is in the README), against
  the script's 9,489. In the second attempt 8,141 cuts were refused at the
  worst fast hold endpoint ``g_lane[3].u_lane.buffer_data[2]``, which has
  no hold allowance and whose launch and capture pins each cut on the tree
  above moved a few femtoseconds apart; in the third 8,947 had been
  screened out on R0's budget before the credits. On the reduced block the
  third gives 1,420 against the script's 1,592. A reference picked by
  ``at_mean_arrival`` is charged as its clock's mean and gives up twice the
  pick's offset from the mean, on the assumption that a new pick lies no
  farther from the mean than R0's, which was not checked. The RC tree
  takes each wire's resistance at minimum width scaled by its width and
  scales the wire capacitance to the view's load. The bar counts signal
  vias only.
* The credit gives back half of a made edit's gain as the cost model sees
  it. Measured against the guard's timing of the finished block
  (``flow/measure/credit_factor.py``, the budget's credit ledger against the
  change from R0 at each credited entry), the change implies a factor of
  1.62 (median of 6,366 entries, weighted fit 1.65) on imgpipe and 2.27
  (median of 1,134) on the reduced entropy block, and 0.95 over the only 10
  entries, on the reduced block, whose harm was under a tenth of their gain.
  Where the harm is large its own overcharge (each edit charged against the
  endpoint's worst path) swamps the credit's error, so these fits say that
  the budget as a whole is conservative rather than what the credit alone
  is worth. The half was kept. The guard's timing stands in for the
  judge's, which reports totals only, and edits the guard undid stay in the
  ledger.
* Fill keep-outs narrowed past the budget, and tight keep-outs narrowed
  where a layer would stay short, are not charged, since fill is the last
  edit step and no later step reads the budget; the guard times what they
  add. The fill report now gives the cost model's delay of what each such
  keep-out could let in (``narrowed_past_budget_delay_ns``): on the reduced
  entropy block 169 Metal2 nets, at most 5.1 ps each and 0.169 ns summed;
  the full-size figure is in the release record. The charge of a narrowed
  keep-out counts every spare tile in it, of which fewer may be taken, so it
  is high.
* The earlier full-size entropy R0 has no recorded digest. The rebuilt one
  gives the same script counts, single vias and start figures
  (``runs/release-2.0.md``).
* The flow's own window-density script (``flow/measure/density.py``) finds
  all seven windows of the stock start's Metal2 and Metal3 under 25%, where
  the kit's deck marks three; its window placement differs from the deck's
  and is not resolved. The bars use the deck through signoff.
* The reduced block (CI's) leaves out the colour stage and the statistics,
  and its R0 has no antenna violation. Its die fits in one density window.
  CI repairs real antenna violations on the antenna test block (the reduced
  netlist spread over a tall core, ``runs/imgpipe-antenna-baseline.md``),
  whose five violations all take jumpers. No diode is placed there, no net
  moves and nothing is left unfixable, so those paths are exercised on a
  routed block only by the full-size run. Its one internal violation
  (``pix_reset_n``, ratio 208 against 200) lies close to the limit, and a
  change of the stock routing could remove it, in which case the lane fails
  rather than pass with nothing repaired.
* The development block (the flow's gcd) is built from scratch in every CI
  run and is CI's longest lane (980 s of 1,180 s on a loaded machine, 581 s
  plus 177 s of tests of 758 s in a later run; ``runs/ci-reduced.md``). Routing it on the cells' track grid halved its
  build, but four via-counter spec tests then found too few plantable nets
  and failed, so the block was left as it was.
* The full-size block's stage records were restamped once when the stage
  runner began to chain on the netlist's content, by a script outside the
  repository that first checked every record against the old stamps
  (``runs/imgpipe-reduced-baseline.md``).
* On the finished full-size block the stricter copy of the kit's antenna
  deck (diodes only) still marks one net, ``_06429_``, with 10 gate shapes
  (``runs/imgpipe-full-fin2.md``, ``runs/imgpipe-full-fin3.md``). It is
  one of the 25 nets that only this deck flags on R0; check_antennas, the
  kit's deck and signoff pass it, and the tool, which targets what its
  calculator (in step with check_antennas) finds, leaves it as it is. Why
  the other 24 no longer show on the finished block was not looked into.
* The signoff limits files have no ``[[crossing]]`` entries, and signoff's
  crossings, macros, power and ir checks were not run on imgpipe. Its lvs
  and grid checks run in the judge (``runs/lvs-grid.md``).
* A fill tile on one signal wire only adds metal to that net, so signoff's
  lvs passes it. Signoff's routing check catches such a tile where it is in
  the database. A tile in the GDS alone that touches one net and keeps its
  spacing would pass every check the judge runs; the tool writes only Activ
  and GatPoly fill to the GDS alone.

* entropy's frozen period (9.45 ns) is the shortest of the second sweep at
  which R0 passed slow setup with the flow of that sweep, but the sweep is
  not monotonic: 9.55 ns failed
  by 17 ps between 9.64 ns (+58 ps) and 9.45 ns (+19 ps), and in the first
  sweep, before the byte port's hold padding was fixed, 9.45 ns failed by
  46 ps. A period found this way moves with the flow's noise by about 1%.
* The reduced entropy block has 4,296 synthesized cells, about twice the 2,000
  that the plan gives, because its range coder, counters, queue and FIFO do
  not shrink with the parameters (``doc/entropy.rst``, Size).
* entropy's smoke test holds twelve runs, signoff's limit, so four runs (the
  div workload, the stall-free workload and two second-seed resets) left the
  list for the commit and register-reset tests. The div test is still in the
  bench. The bench cannot see when a symbol enters the coder, so a stream
  whose first symbol is taken while a commit is in flight may show either
  setting. A core reset late in a commit is modelled but not exercised.
* The byte port's hold is left out of the flow's own repair, because the
  flow times the forwarded clock with both corners in one session, and is
  padded by one delay cell an output instead. Signoff judges that hold.
* The stage runner digests itself and, since the netlist drop and the
  entropy hooks, the scripts that a block's config names, so the builds made
  before those changes (imgpipe's among them) are out of date by their stamps
  and rebuild once on the next ``make`` of their block. The entropy blocks'
  full-size build of ``runs/entropy-full-baseline.md`` was made in a copy of
  the checkout and is judged in place, and the drop's routing holds no stamps.
* Fill tiles are rectangles placed in bands, so some free area is lost, and
  distance to kept-out nets is measured on a 2 um grid.
* A master whose LEF origin is not 0,0 stops the export with an error.
* Replay refuses a wiring record that uses a block via R0 lacks, since the
  format has no place for its definition.
* Planted fault F04 and F06 are equivalent by argument (see the fault table).
* The settings have no key for the block size, and nothing checks that a
  block is within the 35,000 cells that the tool is meant for. A larger
  block runs, slower, as the full-size imgpipe does.
* The corners' capacitance spread (1.12 and 0.88) is chosen by the file name
  of the OpenRCX rules, ``IHP_rcx_patterns.rules``. A renamed copy of the
  rules gets no spread and no warning.
* Some faults in the inputs are found only when a late step needs them: a
  macro or filler master without GDS stops the fill step, an unset
  ``$FLOW_HOME`` stops the write step, and a fault in the layer map ends the
  run with status 2 after the output folder was written.
* The default kit rule file lies outside the Python package, so the tool
  must be installed editable (``pip install -e .``) or given ``[block]
  rules``.
* The via report can give "not chosen within the solver's time limit" for a
  candidate of a component that did not time out (2 on the development
  block). The true reason of those candidates was not traced.
* An SDC that only warns is used as it is, and its warnings are not kept in
  the report. An SDC that fails is reported at the line of the tool's timing
  script, not at its own file and line.
* The tool cannot tell which corner a SPEF was extracted for. The nominal
  SPEF given as the slow corner's ran to the end with a slightly different
  result (``runs/user-guide-trial.md``).
* On the development block the fill report's density before fill is higher
  than the kit's deck measures on R0 for Metal1 to Metal4 (Metal2 6.86%
  against 6.15%), while the figures after fill agree
  (``runs/user-guide-trial.md``). The cause was not traced.
* The guard's undo plan ranks edits by the cost model, so a loss that the
  model puts on no edit of an endpoint's listed paths has nothing to undo. In
  one full-size run (fin5 of ``runs/imgpipe-full-via-model.md``) the worst
  slow hold endpoint lost 1.5 ps that way, the guard undid only fill, which
  a miss in the extracted view cannot see, and the run ended with status
  ``timing over``. The budget rule that led there was changed, and the loss
  itself was not traced.
