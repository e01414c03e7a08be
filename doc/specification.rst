=========================
alruba-fin specification
=========================

alruba-fin finishes a routed IHP SG13G2 block of up to 35,000 cells. It reads
the database that detailed routing and extraction left (we call it R0), repairs
antenna violations, doubles single vias, places density fill, and keeps
sign-off timing in both modes and at both corners where routing left it. It
writes the finished block, a change list that replays on a fresh copy of R0,
and a report.

The tool is written in Python and Tcl. The core (rules, via choice, antenna
model, fill, timing cost) runs in an ordinary Python 3.11 interpreter with
OR-Tools. Everything that touches the database runs inside ``openroad -python``
or ``openroad`` Tcl, in separate processes, and talks to the core through the
files described here. All coordinates in these files are integer database
units (1,000 per micron on SG13G2) unless a key ends in ``_um``.

Normal operation
================

``alruba-fin run CONFIG`` runs these steps in this order:

1. Snapshot. The routed database is exported to a snapshot folder and its
   fingerprint is taken. Every input is checked first (see `Errors`_).
2. Reference timing. The four views (two modes, slow and fast corner) are
   timed on R0 with its own SPEF. This is the reference for the guard.
   Beside it R0 is timed with the guard's own extraction, plain and, where
   the guard is among the steps, in the all-metal copy (step 7). The steps
   plan against the planning views: the
   reference with R0's all-metal timing merged in, endpoint by endpoint and
   net by net, the worse slack of the two (the reference alone where R0 was
   not timed in the all-metal copy; an all-metal timing that lacks a view of
   the reference stops the run). R0 can fail setup in the
   all-metal view where its plain extraction passes, and an endpoint under
   zero there adds every picosecond it loses to the view's TNS, whatever its
   plain slack. The run keeps one endpoint budget on the planning views
   (see `Budget`_), and antenna repair, via doubling and fill charge it in
   turn, so that no step spends what an earlier one has spent.
3. Timing recovery. Where R0 leaves too little setup slack for the edits,
   cells on the paths that the edits would cost get a stronger drive before
   any via or fill decision (see `Timing recovery`_). Where no endpoint
   needs slack, or no swap is taken, the step ends there and the steps plan
   against R0. Otherwise the block with the swaps (R1) is timed in every
   view, and the steps after it plan against R1 while the bars and the
   guard's floors stay R0's.
4. Antenna repair. Violations found by our calculator are repaired with a
   jumper or a diode. All repairs route in one scratch routing session in
   which every other net is held as special wiring. A jumper's wire is
   imposed as planned. A diode net is routed along its own former path: its
   wire is taken off, and the router is guided by the net's former routing
   shapes and, from each new diode's pin to the nearest of those shapes (the
   least sum of the horizontal and vertical gaps between the pin's box and
   the shape, the lower layer on a tie), by one box on every routing layer
   from the lowest up to that shape's layer, 0.5 um beyond both. A net with
   no former routing shape stops the session. The router's guides are whole routing cells, so the
   net stays in its former cells and layers rather than on its exact
   tracks; there it mostly takes its former tracks again, and the nets
   beside it keep their coupling. After the session every
   net's wiring is compared with its state before, every target net and every
   net that moved without being a target is checked again, and target nets
   that still fail get one more small session before the via step: a diode
   net that the router could not route along its own path (unrouted, a
   router marker or an unconnected pin) is routed there from a fresh global
   route with the same diodes; any other failure gets a diode, or one more
   diode for each gate, also from a fresh global route. Nothing routes after
   this step.
5. Via doubling. Single vias on signal and clock nets that are neither
   dont-touch nor fixed get a second cut where the joint choice allows it.
   Each second cut is charged, by the cost model, to the endpoints whose
   worst paths run through its net. A clock net common to an endpoint's
   launch and capture paths costs nothing, except the one where the two
   paths part for different sinks, which is charged its whole delay change
   whichever way it moves. A second cut halves the via's cut resistance, and
   its enclosure metal that lies off the net's wires is charged as
   capacitance by its area. The sign-off extractor (OpenRCX) gives a via
   master's metal no capacitance, but that metal is on the wafer, and the
   guard times it (step 7). A cut whose enclosures lie on the wires speeds
   its net, which helps setup on data and launch nets and is charged to hold
   there, and to setup on the capture side. Each cut is charged as both
   extractions see it, and the larger harm counts: with its enclosure metal,
   and as the plain extraction sees it, where it only speeds its net. A cut
   whose enclosure metal slows its net is thus still charged to hold on data
   and launch nets. A cut on a clock net is charged at each check's own
   clock pins instead (see `Clock cuts`_). The chosen cuts are charged in a
   fixed order, and a refused one falls back to another legal candidate of
   its via. Since a made cut can give gains back (see `Budget`_), every via
   still single is then offered once more, in the same order, with each of
   its candidates that fitted the untouched budget alone (only those enter
   the solver and have their conflicts worked out), conflicts with no chosen
   cut and keeps every rule. A candidate the budget refuses there counts as
   refused for timing. The report counts the vias doubled so
   (``doubled_when_offered_again``).
6. Fill. Every layer that the density deck measures and R0 leaves short is
   filled to its target. Setup-critical nets (setup slack in the planning
   views under a tenth of the period) keep fill 2 um away on their own layer
   and 1 um on the layers above and below. Data nets on the listed setup
   paths of endpoints whose slack in some planning view is under the setup
   share (1% of the period) keep it 4 um away on their own layer and 2 um
   above and below, since every femtofarad on such a path adds to TNS once
   the endpoint fails (the report's ``tight_keep_outs``). Where a window needs the area
   inside those keep-outs, the net that keeps the most setup slack after
   the fill's delay gives up its keep-out first, and only if the run's
   budget takes the delay of all the fill that its keep-out could then hold
   (the coupling capacitance of every spare tile in the keep-out to the
   net's wires within the keep-out's reach of it), in the all-metal
   view alone, since the sign-off extractor does not read fill. A net that
   the budget refuses keeps its keep-out for now, and the next net is tried.
   Tight keep-outs are not tried. A layer still short once every keep-out
   has been tried breaks a foundry rule, so, uncharged and in this order
   until it is filled, the tight keep-outs narrow to the usual 2 um and
   1 um, the refused keep-outs narrow, and the tight ones narrow too, each
   in the same order, and the guard times what they add. The report's
   ``fill`` section counts the refusals and the
   keep-outs narrowed past the budget by layer
   (``keep_outs_refused_by_budget``, ``keep_outs_narrowed_past_budget``).
   A layer left short is reported with its cause and fails the density
   bar.
7. Timing guard. The edited block is extracted and timed in the four views,
   once as extracted and once in a copy that holds all the wafer's metal:
   fill as grounded metal, and the enclosure metal of every via and the
   router's patches, where they lie off their net's wires and pins, drawn
   as wiring of that net. Touching pieces of such metal form an island. A
   piece under half a square of its layer's width gives its area to the
   largest piece of its island (an island of such pieces alone becomes one
   piece over their bounds), and each piece is drawn as strips of the
   layer's width along its longer side, as many as fit across it, each as
   long as keeps the piece's area and starting at the end that touches the
   net. R0 is timed the same two ways, and the guard's targets must hold in
   both. The wafer's fill floats, while the all-metal copy ties it to
   ground, so its coupling there is an upper bound: a fill tile between two
   wires takes the whole coupling to ground instead of passing part of it on
   in series. The all-metal timing rows, the guard's and the judge's, are
   judged in that bound. The first two rounds undo
   edits in the order given by their summed cost. Where a view's worst setup
   slack in R0 less the guard's share is positive, a setup miss there undoes
   fill only in these rounds, since the via step kept its cuts within half of
   the share and fill is not charged. The third round, or an
   earlier one in which the cost model finds nothing to undo, takes the
   failing endpoints' worst timed paths and undoes only the edits on them
   whose removal moves the failing check the right way. For hold these are
   second cuts on data and launch nets and metal on capture clock branches,
   never fill on a data path. For setup they are fill and enclosure metal on
   data and launch nets and second cuts on capture clock branches. For
   either check, a second cut whose enclosure metal slows its net counts by
   the extraction in which the endpoint lost more slack against R0 (the
   plain one on a tie). In the plain one it is a cut, which speeds its net,
   and in the all-metal copy it goes the way the cost model says its net
   moved. Windows
   that lose fill in any round are filled again, away from the nets that
   lost fill and from the failing paths, before the next timing. The block
   is timed once more after the last round. Every undo is timed, past the
   run's time limit if need be, so the guard never writes a layout that it
   has not timed. Where, in one of the first two rounds, the time left once
   the round's misses and edits are worked out is under 2.2 times the
   round's time so far (its scratch database and its timing), the round's
   undo is its last: it takes the cost model's edits and the worst paths'
   together, and the next timing is the final one. The third round's undo
   is always the worst paths' and always the last. An edit step
   reached after the time limit is skipped, but the guard always runs, so no
   edit is written untimed.
8. Write. The final change list is replayed on a fresh copy of R0, and that
   copy is written as database, DEF and GDS. The report is written last.

The order is justified in the report with the run's own figures (vias given up
for antenna headroom, jumpers that took a via site, fill moved out of
keep-outs).

Timing recovery
---------------

Planning pass. Via doubling and fill are solved on R0 as in steps 5 and 6,
with every edit charged to a budget that refuses none. Each endpoint entry
then has what is left of its allowance (see `Budget`_), negative where the
planned edits overdraw it. A setup entry below zero is a target and its
need is the shortfall. Every other entry has a spare, what is left of it.
The solution itself is not kept: the via and fill steps solve again after
recovery, whole, against R1 or R0.

Candidates. The cells that drive the data nets on a target's listed setup
paths are candidates, the launch registers among them. A candidate takes
the next stronger drive of its family (the master name less its drive
suffix, with the same signal pins), and the one after that. A cell is left
out, and counted by cause in the report, where it is fixed or dont-touch,
has a pin on a dont-touch net, has a pin on a net that antenna repair will
rewire (any net that R0 fails the antenna check on), or has no stronger
drive in the library. Filler cells within the diode reach (15 um) of a
violating gate are reserved for antenna repair, and decap cells are never
taken.

Placement. The stronger cell keeps the row and orientation and covers its
own sites and filler sites that touch it, at its own origin or shifted by
whole sites, nearest first. A placement is taken only where R0's wiring
reaches the new cell as it is: every Via1 cut of a pin's net that lands on
the old pin lies inside a Metal1 shape of the new pin of that name, every
Metal1 piece of that net on the old pin overlaps the new pin, and no R0
wire or via metal of any net on Metal1 or Metal2 comes nearer than the
layer's minimum spacing (0.18 um and 0.21 um) to a shape of the new cell
that belongs to another net or to an obstruction. No net is routed, so a
clock pin never gets new wiring and no R0 via is lost. The freed sites are
filled again with the largest plain fillers that fit, in the row's
orientation. Recovery does not route: a cell whose stronger drive would need
new wiring is counted and timed for the report alone.

Timing. Every candidate is timed in swap sessions, one for each planning
view in each extraction (the reference SPEF and R0's all-metal copy), with
the cell replaced in the timer and the parasitics kept. The session reports
the setup and hold slack of every endpoint that has a budget entry in its
view. A swap's change at an entry is the change of the lesser slack of the
two extractions. A swap is refused where it would take an entry below zero
that was not already there, in either check, so it costs no hold that the
budget would count and no spare that the planned edits need. Its gain is
the sum over the targets of what it adds, up to each need, less what it
takes from any target. Swaps are taken in order of gain per added cell
area, each timed again before it is taken when a swap was taken since its
last timing (the needs and spares move with every taken swap). Taking stops
when no target is left, no swap gains 0.5 ps, the added area would pass 1%
of R0's cell area (the other half of the area bar is left to diodes), or
the choice has used 240 s or 15% of the time left. Then the candidates
that did not fit are timed and taken the same way in the sessions alone,
and what they would have bought is reported, so that the report shows the
ceiling of swaps on the block; none of them is written.

R1 and take-back. The swaps are replayed on a scratch copy of R0, exported
again, extracted and timed in every view as the guard times (R1). A swap is
taken back, together with every swap that shares a net with it, where R1
shows an endpoint on whose listed path one of its nets lies losing hold
against R0 below the hold floor, or losing setup against R0 by more than
the sessions predicted plus 5 ps. R1 is then timed once more. The guard
never undoes a swap.

Budget after recovery. The steps plan against R1, and the budget keeps
R0's bars: the worst slacks, the floor under the share and the hold floor
are R0's, and an endpoint that failed setup in R0 may spend down to its R0
slack, which leaves TNS where R0 had it.

Budget
------

The budget is kept in each planning view for every endpoint within the band
(setup or hold slack under a tenth of the period) and for each check. Setup:
the share is 1% of the period, half the bar. Each endpoint may spend its
slack above a base, the view's worst slack (zero where the worst is
negative or lies above the band), and never beyond the worst slack less the
share. The endpoints within the share of the base may spend a part of the
share as well, split evenly over them. One further up gets no part: it
spends down to the base at most, which moves neither WNS nor TNS. Where the
worst slack less the share is positive no endpoint can fail, and each may
spend half the share in place of its part. An endpoint under zero in the
planning views thus gets its part of the share alone, and the edits can add
no more than the share to TNS. A net near critical that is on no listed path is
held to its own slack. Hold:
an endpoint may spend its slack above the view's worst hold slack (above
zero where that is negative) less the hold margin, so one within the margin
of the worst, or failing, gets none. An edit is charged on each endpoint
whose listed paths run through its net, by its role there, and refused if
any entry would be overdrawn. An edit that is made and that helps an entry
on its worst path, as both extractions see it (the smaller gain of the two),
gives half of that gain back to the entry's allowance. The worst hold
endpoint of a view has no hold allowance of its own, and a clock cut on the
tree above it moves its launch and capture pins by slightly different
amounts, so without the credit every such cut would be refused, however
many cuts helped it. What a step charged stays charged for the steps after
it; an edit that the guard later undoes is not given back.

Clock cuts
----------

A second cut on a clock net does not move all of the net's sinks alike. The
via step therefore charges it from the net's RC tree, which is built from
R0's snapshot: a node at every wire point of each layer, wire segments split
where another path of the same layer joins them, at the resistance per um of
each layer's minimum width, and vias at the kit's cut resistance. The tree
is the least-resistance path from the driver's pin to every node, and each
load pin hangs at a node inside its own shapes. All nodes inside one pin are
joined, since the router may reach a pin at several points. The wire
capacitance is scaled so that the net's load equals the view's, less the
pins' Liberty capacitance.

For a cut at a via with downstream capacitance C below it, the loads behind
the via arrive earlier by R/2 times C, R being the via's cut resistance. The
enclosure metal off the wires adds capacitance at the via's lower end, and
it delays every load of the net by the driver's resistance plus the wire
resistance that the load's path shares with the via's, times that
capacitance, plus the driver's slew term of the lumped model. Both get the
late derate. A load that the tree cannot reach takes the lumped model's
figure, and a cut whose via is not on the tree is charged by the lumped
model alone.

Every recorded check carries its launch clock pin, its capture clock pin
and, for every such pin, the loads from the clock source to it as net and
load pin pairs. A load pin of a clock net is a buffer input or a register
clock pin, so a register moves by the change at the load pin of each net on
its chain. A check loses hold slack where the launch arrival falls against
the capture arrival, and setup slack where it rises. A net on both chains up
to the same load pin moves both alike and costs nothing, and a net on one
side only or reaching the two sides through different load pins is charged
the difference. Each of a check's listed paths counts with its own launch
pin, and a path other than the worst costs only what exceeds its lead.

A port check whose delay is given against another pin takes that pin as its
reference. An input delay with a reference pin launches at that pin, which
the timed path does not show, so the timer records the pin of each port and
clock while the SDC is applied. An output delay with a reference pin is
captured at that pin, as the timer's capture clock path shows. An output
timed against a clock generated at a port (a forwarded clock) has no capture
clock path, and is captured at that port. Its chain is the clock path to the
cell that drives the port, and the port's own net. A generated clock defined
at a cell's output, such as a divided clock, takes the chain of the clock
pin that feeds it, through the divider register's clock pin where its input
comes from a register.

Signoff's ``at_mean_arrival`` names the register nearest the clock's mean
arrival, and sign-off picks that register again on the finished block. Once
the edits move the mean, another register is picked, so a reference picked
this way follows the clock's mean arrival rather than R0's register. On the
reduced entropy block, a run that charged R0's register lost 1.6 ps of hold
at the fast corner at a port register, because the new pick arrived 2.1 ps
earlier than R0's register did after the edits. Such a reference is charged
the change of the mean, for which each load of the clock's tree weighs its
change by the share of the clock's registers behind it. The new pick may lie
on the other side of the mean, as far from it as R0's pick at most, so a
check gives up twice R0's offset from its allowance where that step would
cost it slack (an input port's hold where R0's pick is later than the mean,
for example).

The charge is made as both extractions see the cut, and the larger harm
counts. An edit on a clock net given as one delay for the whole net, such as
an antenna repair, moves every load of the net alike.

``alruba-fin replay CHANGES DB --out FOLDER`` applies a change list to a fresh
copy of the block it was made on and writes the same three layout files. It
refuses a database whose fingerprint differs from the change list's header.
``run`` writes its own outputs through the same replay code, so a replay on
another copy of R0 gives the same database.

Inputs
======

The block settings file is TOML. Relative paths count from the folder of the
file; ``$PDK_ROOT``, ``$FLOW_HOME`` and other environment variables are
expanded.

.. list-table:: Block settings
   :header-rows: 1

   * - Key
     - Meaning
   * - ``[block] kit``
     - Must be ``ihp-sg13g2``. Any other kit is refused.
   * - ``[block] rules``
     - Kit rule file (default ``kit/ihp-sg13g2.toml`` of the tool).
   * - ``[block] database``
     - The routed database (R0). It is only read.
   * - ``[block] tech_lef``, ``cell_lef``
     - LEF files used for GDS writing and the scratch routing session.
   * - ``[block] cell_gds``
     - GDS of the cells and macros, merged into the written GDS and measured
       for density.
   * - ``[block] layer_map``
     - KLayout technology file (``.lyt``) with its layer map, as the flow uses.
   * - ``[[corner]]``
     - ``name``, ``role`` (``slow`` or ``fast``), ``liberty`` (list), ``spef``
       (R0's parasitics at this corner), ``rcx_rules`` and ``rc``
       (``max`` at slow, ``min`` at fast). Exactly one slow and one fast corner.
   * - ``[[mode]]``
     - ``name``, ``sdc`` (list), ``vars`` (environment for the SDC). At least
       one mode.
   * - ``[edit] dont_touch``
     - Glob patterns of net names that are never edited. Nets with wire type
       ``FIXED`` or ``COVER`` and special nets are never edited either.
   * - ``[edit] steps``
     - Subset of ``antenna``, ``vias``, ``fill``, ``guard``. An empty list
       passes R0 through the tool unchanged; the no-edit rerun spread is
       measured this way.
   * - ``[edit] time_limit_min``
     - Wall-time limit of the run (default 30).
   * - ``[edit] workers``, ``seed``
     - Processes that screen candidates and solve CP-SAT components side by
       side, and the solver seed (defaults 8 and 1). Each component is solved
       with one CP-SAT worker and a deterministic limit, so the change list
       depends on neither.
   * - ``[output] folder``
     - Output folder. It must not exist or must be empty, and it must not hold
       any input.

Outputs
=======

.. list-table:: Output folder
   :header-rows: 1

   * - File
     - Content
   * - ``6_final.odb``, ``6_final.def``, ``6_final.gds``
     - The finished block (replay of ``changes.jsonl`` on a fresh copy of R0)
   * - ``changes.jsonl``
     - The final change list
   * - ``report.json``, ``report.txt``
     - The report
   * - ``snapshot/``
     - The snapshot of R0
   * - ``timing/``
     - Per-view timing of R0 and of each guard round
   * - ``logs/``
     - Tool logs

Snapshot
========

The exporter (``alruba_fin/odb/export.py``, run by ``openroad -python``)
writes a folder. JSON files hold one object; ``.jsonl`` files hold one object
per line, sorted by name, so that two exports of the same database are equal
byte for byte. A rectangle is ``[x1, y1, x2, y2]`` with ``x1 < x2`` and
``y1 < y2``; a layer shape is ``[layer, x1, y1, x2, y2]``.

.. list-table:: Snapshot files
   :header-rows: 1

   * - File
     - Content
   * - ``meta.json``
     - ``format`` (``alruba-fin-snapshot``), ``version`` (1), ``block``,
       ``fingerprint``, ``dbu_per_micron``, ``die``, ``core``, ``site``
       (name, width, height), ``rows`` (name, origin, orientation, site
       count, site, spacing), ``layers`` (name, type
       ``ROUTING``/``CUT``/``MASTERSLICE``, routing level, direction
       ``H``/``V``, pitch, width) and ``rules`` (the width of each
       non-default rule on each routing layer)
   * - ``vias.json``
     - Every via definition used by a signal net, by name: ``kind``
       (``tech`` or ``block``), ``cut_layer``, ``bottom``, ``top``, ``cuts``
       (number of cut shapes) and ``shapes`` (layer shapes relative to the
       via origin)
   * - ``masters.json``
     - Every master by name: ``class`` (LEF class), ``width``, ``height``,
       ``filler`` (a ``CORE SPACER`` or a flow fill cell), ``sites``, and
       ``pins`` by name with ``direction``, ``use``, ``shapes`` (relative,
       unrotated), ``gate_area_um2`` and ``diff_area_um2`` per layer from the
       LEF antenna data
   * - ``insts.jsonl``
     - ``name``, ``master``, ``origin``, ``orient``, ``status``, ``bbox``,
       ``dont_touch``, ``pins`` (pin name to absolute layer shapes) and
       ``obstructions`` (absolute layer shapes, macros and cells alike)
   * - ``nets.jsonl``
     - ``name``, ``type`` (``SIGNAL``, ``CLOCK``, ``POWER``, ``GROUND``,
       ``RESET``, ``ANALOG``, ``TIEOFF``, ``SCAN``), ``special``,
       ``dont_touch``, ``wire_type``, ``terms`` (``[inst, pin]`` or
       ``["PIN", name]``), ``wire`` (the wire as operations, below),
       ``shapes`` (absolute layer shapes of every wire segment and via) and
       ``vias`` (each via of the wire: ``op`` index of its via operation,
       ``name``, ``x``, ``y``, ``cut_layer``, ``cuts``)
   * - ``special.jsonl``
     - Supply and other special wiring: ``net`` and absolute ``shapes``
   * - ``bterms.jsonl``
     - Block pins: ``name``, ``net``, ``shapes``
   * - ``fills.jsonl``
     - Existing fill shapes, ``[layer, x1, y1, x2, y2]`` a line
   * - ``blockages.jsonl``
     - Routing and placement blockages

Wire operations
---------------

A net's wire is the operation stream of OpenDB's wire decoder, one JSON array
per operation, in order. The first element names the operation; the rest are
its arguments. Junction numbers refer to the point index that the encoder
returns, which equals the decoder's index when the stream is re-encoded in the
same order.

.. list-table:: Wire operations
   :header-rows: 1

   * - Operation
     - Arguments
   * - ``PATH``
     - layer, wire type
   * - ``JUNCTION``
     - junction number, layer, wire type
   * - ``SHORT``
     - junction number, layer, wire type
   * - ``VWIRE``
     - junction number, layer, wire type
   * - ``POINT``
     - x, y
   * - ``POINT_EXT``
     - x, y, extension
   * - ``VIA``
     - block via name
   * - ``TECH_VIA``
     - tech via name
   * - ``RECT``
     - dx1, dy1, dx2, dy2 (patch relative to the last point)
   * - ``ITERM``
     - instance, pin
   * - ``BTERM``
     - pin name
   * - ``RULE``
     - non-default rule name

Fingerprint
-----------

The fingerprint is ``sha256:`` and the hex digest of a canonical text: the
block name, the die area, one line per instance (name, master, origin,
orientation, status) in name order, and one line per net (name, type, the
wire operations as JSON) in name order, then one line per fill shape. It is
computed by the same function in the exporter and in ``replay``.

Timing views
------------

``alruba_fin/odb/timing.tcl`` times one view (a mode at a corner) in its own
``openroad`` process: both Liberty sets are not loaded together, clocks are
propagated, cells and nets get 5% early and late derates, and parasitics come
from the SPEF given (R0) or from OpenRCX with the corner's rules and RC
(edited block). It writes ``timing/ROUND/VIEW.json``:

.. list-table:: Timing view file
   :header-rows: 1

   * - Key
     - Content
   * - ``view``, ``mode``, ``corner``
     - Names
   * - ``period_ns``
     - Period of the first clock
   * - ``setup_wns_ns``, ``setup_tns_ns``, ``hold_wns_ns``, ``hold_tns_ns``
     - Worst and total negative slack (0 when met); ``setup_worst_ns`` and
       ``hold_worst_ns`` carry the signed worst slack
   * - ``nets``
     - Net name to ``[setup_slack_ns, hold_slack_ns, cap_ff, driver_pin]``;
       a clock net carries the worst launch and capture slack of its sinks
   * - ``setup_limit_ns``, ``hold_limit_ns``, ``band_ns``
     - The guard's limits for this view and the band of zero slack in which
       endpoints get a share of the budget
   * - ``endpoints``
     - ``[pin, setup_slack_ns, hold_slack_ns, paths]`` for every endpoint
       within the band. ``paths`` holds, for ``setup`` and ``hold``, the data,
       launch and capture nets of the endpoint's five worst paths and each
       net's ``gap`` (its lead over the worst path), and ``worst``, the nets
       of the single worst path in order with their roles (``launch``,
       ``data``, ``capture``), which the guard's worst-path round reads.
       ``launch_pins`` maps the launch clock pin of each listed path to its
       path's lead over the worst (ns), ``capture_pin`` is the worst path's
       capture clock pin, and ``reference_pin`` the pin a port delay is given
       against (``null`` for other checks)
   * - ``clock_pins``
     - Clock pin to its chain from the clock source, ``[net, instance,
       pin]`` for each load on the way (``[net, "PIN", port]`` at a port),
       for every pin that a check names
   * - ``mean_references``
     - Register clock pin picked by ``at_mean_arrival`` to its ``clock``,
       its ``offset_ns`` from the clock's mean arrival, and ``loads``,
       ``[net, instance, pin, share]`` for every load of the clock's tree
       with the share of the clock's registers behind it

Kit rule file
=============

``kit/ihp-sg13g2.toml`` holds every rule that the core checks. Each rule is a
table with ``value`` (microns or a ratio), ``rule`` (the rule's name in the
kit's design rules, such as ``V2.b``) and ``source`` (the document and
section, or the technology LEF statement, that it comes from). The file has
these groups:

.. list-table:: Kit rule groups
   :header-rows: 1

   * - Group
     - Rules
   * - ``[cut.LAYER]``
     - ``width``, ``space``, ``adjacent_space`` with ``adjacent_cuts`` and
       ``adjacent_within`` (the LEF ``ADJACENTCUTS`` rule), ``array_space``
       (Vn.b1), ``enclosure_below``, ``enclosure_above``, ``endcap``
       (Vn.c1), ``resistance_ohm``, ``pitch`` (cut width plus space)
   * - ``[metal.LAYER]``
     - ``direction``, ``width``, ``min_area_um2``, ``min_step``, the
       spacing table (``spacing_widths``, ``spacing_prl``, ``spacing``)
   * - ``[antenna]``
     - cumulative metal area ratio, cut area ratio, the diode allowance
       (piecewise-linear), the diode cell and its size in sites, the jumper
       margin
   * - ``[density.LAYER]``
     - ``window_um``, ``step_um``, ``window_min``, ``window_max``,
       ``block_min``, ``block_max`` (fractions), as the kit's density deck
       checks them
   * - ``[fill.metal]``, ``[fill.topmetal]``
     - Fill tile rules: width and length bounds, space between tiles, space
       to other metal

Rules are classed by how many new shapes it takes to break them. A rule of
one new shape against the layout filters candidates, a rule of two new shapes
is a conflict edge, and a rule that needs three or more shapes (the
``ADJACENTCUTS`` rule, the array rule, a net's antenna headroom, a window's
density) is a linear constraint.

Change list
===========

``changes.jsonl`` is JSON Lines. The first line is the header; every other
line is one change, applied in file order.

.. list-table:: Header
   :header-rows: 1

   * - Key
     - Content
   * - ``record``
     - ``header``
   * - ``format``, ``version``
     - ``alruba-fin-changes``, 1
   * - ``block``, ``fingerprint``
     - Block name and fingerprint of the database the list was made on
   * - ``kit``, ``dbu_per_micron``, ``tool``
     - ``ihp-sg13g2``, 1000, tool version

.. list-table:: Change records
   :header-rows: 1

   * - ``record``
     - Keys and effect
   * - ``diode``
     - ``inst``, ``master``, ``origin``, ``orient``, ``net``, ``pin``,
       ``replaces`` (filler instances removed) and ``fillers`` (filler
       instances added in the sites left over, each with ``inst``,
       ``master``, ``origin``, ``orient``). No other cell moves.
   * - ``swap``
     - ``inst``, ``old_master``, ``master`` (a stronger drive of the same
       family with the same signal pins), ``old_origin``, ``origin``,
       ``orient`` (the cell's own), ``replaces`` (filler instances removed)
       and ``fillers`` (filler instances added in the freed sites). The new
       cell and fillers tile the old cell's sites and the removed fillers'
       exactly. The cell keeps every connection.
   * - ``wiring``
     - ``net``, ``reason`` (``jumper``, ``diode`` or ``swap``), ``wire`` (the
       net's new wire operations, which replace its wire whole)
   * - ``via``
     - ``net``, ``at`` (via origin), ``old`` (via name), ``direction``
       (``E``, ``W``, ``N``, ``S``), ``new`` (a block via: ``name``,
       ``cut_layer``, ``bottom``, ``top`` and relative ``shapes`` with both
       cuts and the extended enclosures). The via operation at ``at`` in the
       net's wire is pointed at the new via; the wire is otherwise unchanged.
   * - ``fill``
     - ``layer`` and ``rects``; written as fill shapes in the database
   * - ``gds_fill``
     - ``layer`` and ``rects``; front-end fill written into the GDS alone

Replay checks each record against the database before it changes anything: a
via record whose via is missing, a diode over a non-filler cell, a wiring
record for a dont-touch net, or a swap of a dont-touch, fixed or already
swapped cell, to a master of another family or other signal pins, or one
that leaves a freed site empty or covers a cell that is not a filler, stops
the replay with an error (exit 2) and nothing is written.

Report
======

``report.json`` holds the figures and ``report.txt`` shows the same in text.

.. list-table:: Report sections
   :header-rows: 1

   * - Key
     - Content
   * - ``inputs``
     - Block, fingerprint, settings file, modes and corners
   * - ``order``
     - The step order and the figures that support it
   * - ``steps``
     - Each step's name and wall time in seconds
   * - ``recovery``
     - The planning pass (its time, second cuts and edits charged), the
       targets with their need (ns), the target-path cells by outcome
       (placed, no stronger drive, no free filler sites, would need new
       wiring, excluded with the cause), the fillers reserved for diodes,
       the candidates timed, refused by a spare and without gain, the swaps
       taken (cell, masters, shift, added area, gain) and their area, the
       slack bought at each target and the need left, the nets rewired and
       R0 vias lost to rewiring (zero while recovery does not route), what
       the cells that did not fit would have bought, the swaps taken back
       with the cause, and R1's totals by view. Where no endpoint is a
       target the section says so and holds the planning pass alone.
   * - ``antenna``
     - Violations before and after, repairs (net, gate, method, ratio
       before and after), moved nets that were not targets and their
       re-check, and each violation left alone with its cause
   * - ``vias``
     - Single vias on editable signal and clock nets, candidates, doubled
       vias, vias given up for timing (counted by the view, check and role
       of the first budget entry that refused them, and the clock vias by
       view, check and endpoint), the vias doubled on the second offer,
       the vias given up for antenna headroom, the clock nets
       charged from their RC tree, CP-SAT
       components (count, largest, timed out with gap), and each single via
       left alone with its reason for each direction (the rule and the other
       shape, the via that won the site, the headroom or slack, the
       dont-touch flag). A timing refusal names up to three budget entries
       that the cut would overdraw, each with its view, check, endpoint,
       the net's role on that endpoint's path, the harm and what was left.
       A clock cut's entry has the role ``clock pins`` and names the net's
       load pins behind which the check's launch and capture clock pins sit,
       with the shift of each.
   * - ``fill``
     - For each layer the block density before and after, its target, and
       each window still short with the cause; the keep-outs (clock,
       critical and tight nets), the keep-outs that the budget refused and
       those narrowed past it, by layer, with the cost model's delay of the
       fill that those narrowed past it could let in (all their spare tiles;
       measured, not charged)
   * - ``timing``
     - For each view, setup and hold WNS and TNS of R0 and of the finished
       block, the guard's rounds and what each undid, the TNS change by
       kind of edit, and the budget's credit ledger (view, check, endpoint,
       the harm charged and the gain credited, before the credit's factor)

Errors
======

Bad or unsupported input stops the tool before anything is written, with one
line that names the file and the fault, and exit status 2:

* another kit than ``ihp-sg13g2``, or a kit rule file that lacks a rule;
* a missing corner, mode, Liberty, SDC or SPEF file, or two corners of one
  role;
* a database with unplaced cells, unrouted or open signal nets;
* a SPEF whose design name or net names do not match the database;
* an output folder that is not empty or that holds an input;
* for ``replay``, a change list whose fingerprint, block or format differs
  from the database and format given, or a record that does not apply.

An unknown key in the settings is refused the same way, since a misspelt key
would otherwise leave its default in force.

A crash or a time-out inside a step stops the run with exit status 1 and
writes no layout. The work folder and its logs stay in the output folder for
diagnosis. A run whose guard ends with a view still over its bar writes its
outputs, sets the report's status to ``timing over`` and exits with status 3.
A run whose guard ends with a view inside the margin of its bar, where the
judge could go either way, writes its outputs, sets the status to ``inside
margin``, lists the views under ``inside_margin`` in the report's timing
section and exits with status 5.
A run whose timing passes but whose guard could not fill again every density
window that lost fill writes its outputs, sets the status to ``density over``
and exits with status 4.

Bars
====

The bars are the requirements' and are judged by other tools, on the
finished block, in fresh processes.

.. list-table:: Bars
   :header-rows: 1

   * - Bar
     - Value
     - Judged by
   * - Vias
     - second cuts on R0's single vias of signal nets at least 1.05 times the
       coordinate-order script's count on the same block
     - ``flow/scripts/count_vias.py`` on both written databases
   * - Antennas
     - zero violations, apart from a few listed as unfixable with cause
     - the kit's KLayout antenna deck, signoff's antenna check
   * - Fill
     - zero density violations in any window or block-wide
     - signoff's decks with the kit's density rules
   * - Timing
     - setup WNS and TNS within 2% of the period of R0, hold no worse than
       R0 beyond the spread of a rerun with no edits, in both modes at both
       corners
     - signoff's timing
   * - Area
     - added cell area under 2%, legal placement, logic equal
     - signoff's placement and equiv
   * - Run time
     - 30 minutes a block (aim)
     - wall time of ``alruba-fin run``

The guard's copies and the judge's are measured against each other on the
change from R0 in every view (``flow/measure/agreement.py``, run by the
judge). The setup changes must agree within a tenth of the setup bar (0.2%
of the period) and the hold changes within 0.5 ps. The guard keeps these
figures as its margins. Its setup target in each view is the bar less the
margin (WNS and TNS within 1.8% of the period of R0), and its hold target is
R0 itself. A setup view that clears the judge's bar by its margin passes,
and so does a hold view that lost nothing against R0. A view that misses
its bar by more than the margin is ``over`` (status 3). Any other view,
a setup view within the margin either side of its bar or a hold view that
lost less than 0.5 ps, is ``inside`` the margin (status 5). A hold view
that gained less than the margin could in principle read a loss in the
judge's copy. The copies differ only in how they draw the via and patch
metal, and on the test blocks their hold changes agreed within 0.25 ps at
every endpoint near the worst, so such a view is taken as passed. An
endpoint within the hold margin of its
view's worst hold slack in R0, or failing hold in R0, gets no hold budget in
the via step. The via step plans its cuts within a budget of 1% of the
period and leaves the rest of the bar for fill.
