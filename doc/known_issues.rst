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
   * - Stock start hold
     - The full-size stock start misses hold at the fast corner by 36 ps on
       two SRAM data pins (``runs/imgpipe-baseline.md``). Its diodes and the
       rerouting after detailed routing come after the flow's last timing
       repair. It is recorded as the stock flow gives it; a larger hold
       margin was not tried.
   * - Antennas on SRAM inputs
     - Nets into SRAM data pins that have no legal jumper within 20 um and
       no free filler site within 15 um are reported unfixable with that
       cause. The full-size count is in the run record.
   * - Stub capacitance
     - OpenRCX, which signoff also extracts with, gives a via's enclosure
       extension no capacitance. The cost model charges second cuts for their
       resistance change as sign-off sees it; the physical capacitance of a
       stub (a fraction of a femtofarad) is reported as stub area but not
       charged.
   * - Fill and the extractor
     - OpenRCX does not read fill shapes, so signoff's timing does not see
       fill coupling. The guard times the block both as extracted and with
       fill as grounded metal, and holds its bars in both. The judge
       (``tests/judge_block.sh``) times R0 and the finished block in
       signoff's sessions on parasitics with fill as grounded metal too, but
       that extraction is made by the tool's own script
       (``alruba_fin/odb/extract.tcl``), so it is not an independent
       judgement of fill coupling. On R0, which has no fill, it gives
       signoff's figures exactly.
   * - Antenna step run time
     - The antenna step took 9 to 11 minutes at full size on the loaded
       machine in the first runs, and 6.5 and 6.1 minutes in the second and
       third (``runs/imgpipe-full-fin2.md``, ``runs/imgpipe-full-fin3.md``),
       against the plan's 6 minutes. Routing time grows with the
       number of target nets, and diodes reroute their whole net because the
       detailed router does not add a new pin to a routed net.

Failing tests
=============

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Test
     - Reason
   * - ``tests/spec/test_spec_run.py::test_via_bar_against_the_script_on_the_same_block``
     - On the development block (the flow's gcd, whose R0 fails setup at the
       slow corner) the tool doubles 1,272 signal vias against the script's
       2,129 (clean-checkout run of make ci at commit 2f57e90), because the endpoint budget of a
       failing block refuses second cuts on its failing paths. The test is
       kept and marked as an expected failure (strict), so CI reports it and
       would flag it once it passes.

Parts not yet built
===================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Status
   * - Decap cells for Activ density
     - Front-end fill goes only outside cells. Decap cells in place of filler
       cells are not implemented, because the kit's decap cells break M1.b.
   * - Second test block
     - The entropy coder of the second release is not written.
   * - Netlist drop
     - The re-run after a netlist drop is not built.

Weaknesses found
================

* The flow's own window-density script (``flow/measure/density.py``) finds
  all seven windows of the stock start's Metal2 and Metal3 under 25%, where
  the kit's deck marks three; its window placement differs from the deck's
  and is not resolved. The bars use the deck through signoff.
* The reduced block (CI's) leaves out the colour stage and the statistics,
  and its R0 has no antenna violation, so in CI the antenna step finds
  nothing to repair; antenna repair is exercised by unit tests and the
  full-size run only. Its die fits in one density window.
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
  crossings, macros, grid, power, ir and lvs checks were not run on imgpipe.
* ``flow/stage.py`` does not include itself in its stage stamps.

* Fill tiles are rectangles placed in bands, so some free area is lost, and
  distance to kept-out nets is measured on a 2 um grid.
* The density command line exits 0 even when it prints a layer under its
  minimum; the fill step and the judges use the figures, not the exit status.
* The tool version in the change-list header is a constant separate from the
  package version.
* A master whose LEF origin is not 0,0 stops the export with an error.
* Replay refuses a wiring record that uses a block via R0 lacks, since the
  format has no place for its definition.
* Planted fault F04 and F06 are equivalent by argument (see the fault table).
