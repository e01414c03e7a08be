======================
alruba-fin user guide
======================

alruba-fin finishes a block that the flow has placed, routed and extracted.
We call that routed database R0. The tool repairs R0's antenna violations
with jumpers and diodes, gives single vias a second cut where the rules allow
one, and fills every layer up to the kit's density rules. It then extracts
and times the edited block at both corners and in every mode, and takes back
the costliest second cuts and fill until timing is where routing left it.
R0 itself is only read. The tool writes a new database, DEF and GDS, a change
list that rebuilds the same layout from a fresh copy of R0, and a report of
everything it left alone and why.

The tool supports the IHP SG13G2 kit only, and is made for blocks of up to
35,000 cells.

How a block is finished
=======================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - What happens to the block
   * - Snapshot
     - R0 is read in its own ``openroad`` process and checked: every cell
       placed, every signal net routed and closed, and each SPEF of this
       block and its nets.
   * - Reference timing
     - Each mode is timed at the slow and the fast corner on R0's own SPEF,
       with propagated clocks and 5% early and late derates.
   * - Timing recovery
     - Where the planned second cuts and fill would cost more setup slack
       at an endpoint than its share allows, cells on that endpoint's paths
       get the next stronger drive of their family (``sg13g2_nand2_1`` to
       ``sg13g2_nand2_2``), on free filler sites beside them, where R0's
       wiring still reaches every pin of the new cell. Each swap is timed
       in every view first and taken only where it costs no other endpoint
       more than it can spare. The block with the swaps (R1) is then timed,
       and the steps after it plan against R1. Where no endpoint needs
       slack, nothing changes and the step costs only its planning pass.
   * - Antenna repair
     - Each violation gets a jumper or a diode, whichever adds less delay.
       A jumper breaks the wire on the violating layer and hops over the
       break on the layer above, within 20 um along the wire. A diode
       (``sg13g2_antennanp``) takes the sites of filler cells within 15 um
       of the gate, or 40 um where nothing is nearer, and its net is routed
       again along its own former path (its former routing cells and
       layers), so that it mostly keeps its tracks and its neighbours'
       coupling. All repairs are routed in one scratch session,
       and the ones that fail get a second session from a fresh global
       route, with a diode.
   * - Via doubling
     - Single vias on signal and clock nets get a second cut, 0.41 um from
       the first, where the cut, metal, ``ADJACENTCUTS``, array and antenna
       rules all hold together and the endpoints of the net have slack to
       spare. Every via still single after the charging is offered once
       more, since the cuts charged after it may have given slack back.
   * - Fill
     - Each layer that the kit's density deck measures and R0 leaves short
       is filled to its minimum plus one point, block-wide and in every
       800 um window. Fill keeps 2 um away on the same layer and 1 um on
       the layers next to it from clock nets and from nets whose setup
       slack is under 10% of the period, and 4 um and 2 um from the data
       nets on the paths of endpoints within 1% of the period of failing
       (the tight keep-outs). Where a window needs the area, the keep-outs
       of the critical nets are narrowed first, starting with the net that
       keeps the most setup slack after the fill's delay, each only if the
       endpoint budget takes that delay. If the layer is still short, the
       tight keep-outs narrow to 2 um, then the keep-outs the budget
       refused, then the tight ones, and the clock keep-outs last, to 1 um
       and then 0.5 um on the same layer and on the layers next to it; fill
       never lies over or under a clock wire.
   * - Timing guard
     - The edited block is extracted with OpenRCX and timed, once as
       extracted and once with all the wafer's metal (fill as grounded
       metal, and the enclosure metal of vias and the router's patches off
       their wires as net metal). Grounded fill bounds the coupling of the
       wafer's floating fill from above, so the all-metal rows are judged in
       that bound. Second cuts and fill are undone,
       costliest first, and in the last round by the failing endpoints'
       worst paths, until both timings meet the guard's targets, in at
       most three rounds. Every undo is timed, past the run's time limit if
       need be; where the limit leaves time for one more timing only, that
       round's undo takes both plans and is the last. Where R0 keeps more
       setup slack than the guard's share, a setup miss takes off fill only
       until the last round.
   * - Write
     - The final change list is replayed on a fresh copy of R0, which is
       written out as ``6_final.odb``, ``6_final.def`` and ``6_final.gds``.

Nothing is routed after the antenna step, and no cell is moved. A diode only
takes the sites of filler cells, and a stronger drive only its own sites and
those of filler cells beside it; the sites left over get new fillers.
The order of the steps is fixed, and the report gives the run's own figures
that support it.

The guard's targets sit inside the sign-off bars by a margin. The guard's
all-metal copy and the judge's agree on the change from R0 within a tenth of
the setup bar and within 0.5 ps of hold, and the guard keeps these figures as
its margins. Against R0 as the tool extracts it, the worst setup slack and
the setup TNS of every view may drop by at most 1.8% of the period of the
mode's first clock (the 2% bar less a tenth of it), and the worst hold slack
and the hold TNS may not drop. At the end the guard sorts each view three
ways. It passes where it clears the sign-off bar by the margin. It is over
where it misses the bar by more than the margin, and the run exits with 3.
Otherwise it is inside the margin, where the judge could go either way, and
the run exits with 5. A hold view passes where it lost nothing, and is
inside its margin where it lost less than 0.5 ps. Antenna repairs are never
undone.

What it needs
=============

The tool runs where the flow runs. It needs ``openroad`` on the ``PATH``,
Python 3.11 with ``ortools`` and ``klayout``, ``$FLOW_HOME`` set to an
OpenROAD-flow-scripts ``flow`` folder (its ``util/def2stream.py`` writes the
GDS), and the kit under ``$PDK_ROOT``. From the block it needs the following
files.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Notes
   * - Routed database (R0)
     - OpenROAD ``.odb`` after detailed routing, with fillers placed, such
       as the flow's ``6_final.odb``
   * - Technology LEF
     - ``sg13g2_tech.lef`` of the flow's platform
   * - LEF of cells and macros
     - Every master in the block, SRAMs included
   * - GDS of cells and macros
     - Every master in the block, fillers and SRAMs included, because
       density is measured on the cells' own layout
   * - Layer map
     - The platform's KLayout technology file ``sg13g2.lyt``
   * - Liberty, one set per corner
     - Cells and macros at the slow and at the fast corner
   * - SPEF, one per corner
     - R0's parasitics at that corner, as sign-off extracts them
   * - OpenRCX rules
     - The platform's ``IHP_rcx_patterns.rules``, for the guard's own
       extraction
   * - SDC, one or more per mode
     - Every mode in which a net can be critical (a clock mux gives two)
   * - Kit rules
     - ``kit/ihp-sg13g2.toml`` of the tool, used unless the settings name
       another

The settings file
=================

A block is described by one TOML file. Relative paths count from the folder
of the settings file, and ``~``, ``$FLOW_HOME``, ``$PDK_ROOT`` and any other
environment variable are expanded. A variable that is not set stops the run.
The SDC files are sourced from the settings file's folder, so relative paths
inside an SDC count from there too.

A key the tool does not know stops the run with exit status 2 and names
the key, so a misspelt ``time_limit_min`` cannot leave the default of 30
minutes in force.

Block
-----

.. list-table:: ``[block]``
   :header-rows: 1
   :widths: 16 18 16 50

   * - Key
     - Type
     - Default
     - Check
   * - ``kit``
     - string
     - required
     - must be ``"ihp-sg13g2"``
   * - ``rules``
     - path
     - the tool's ``kit/ihp-sg13g2.toml``
     - file exists, is for ``ihp-sg13g2``, and gives every rule with its
       name and source
   * - ``database``
     - path
     - required
     - file exists. The snapshot then checks placement, routing and opens.
   * - ``tech_lef``
     - path
     - required
     - file exists
   * - ``cell_lef``
     - path or list of paths
     - required
     - at least one, every file exists
   * - ``cell_gds``
     - path or list of paths
     - required
     - at least one, every file exists
   * - ``layer_map``
     - path
     - required
     - file exists

Corners
-------

There must be exactly one ``[[corner]]`` with role ``slow`` and exactly one
with role ``fast``, with different names.

.. list-table:: ``[[corner]]``
   :header-rows: 1
   :widths: 16 18 16 50

   * - Key
     - Type
     - Default
     - Check
   * - ``name``
     - string
     - required
     - unique among corners. It names the timing views (``func-slow``).
   * - ``role``
     - string
     - required
     - ``slow`` or ``fast``
   * - ``liberty``
     - path or list of paths
     - required
     - at least one, every file exists
   * - ``spef``
     - path
     - required
     - file exists, its ``*DESIGN`` is R0's block, and it names only R0's
       nets and every routed signal net among them
   * - ``rcx_rules``
     - path
     - required
     - file exists
   * - ``rc``
     - string
     - ``max`` at slow, ``min`` at fast
     - must equal the default

The guard scales the extracted capacitance by 1.12 at the slow corner and
0.88 at the fast one, as sign-off does for this kit. The scale is chosen by
the file name ``IHP_rcx_patterns.rules``, so name the platform's file itself
rather than a renamed copy.

Modes
-----

At least one ``[[mode]]`` is needed, each with its own name.

.. list-table:: ``[[mode]]``
   :header-rows: 1
   :widths: 16 18 16 50

   * - Key
     - Type
     - Default
     - Check
   * - ``name``
     - string
     - required
     - unique among modes
   * - ``sdc``
     - path or list of paths
     - required
     - at least one, every file exists, sourced in order
   * - ``vars``
     - table
     - empty
     - each entry is set as a Tcl global and an environment variable
       before the SDC is sourced (``PIX_PERIOD_NS = "6.2"``)

Edit
----

The whole ``[edit]`` table may be left out.

.. list-table:: ``[edit]``
   :header-rows: 1
   :widths: 16 18 16 50

   * - Key
     - Type
     - Default
     - Check
   * - ``dont_touch``
     - list of strings
     - ``[]``
     - glob patterns of net names (``"clk_div*"``) that are never edited,
       on top of the nets that R0 marks dont-touch
   * - ``steps``
     - list of strings
     - all five
     - each of ``recovery``, ``antenna``, ``vias``, ``fill`` and ``guard``
       at most once. They always run in that order, whatever the order of
       the list. ``[]`` passes R0 through unchanged. Leave ``recovery`` out
       to keep every cell's master as R0 has it.
   * - ``time_limit_min``
     - number
     - 30
     - greater than 0
   * - ``workers``
     - whole number
     - 8
     - 1 or more. Processes that screen via candidates and solve them side
       by side, and threads of the fill step.
   * - ``seed``
     - whole number
     - 1
     - 0 or more. Seed of the via solver.

Each group of competing vias is solved with one solver worker and a
deterministic limit, so the change list does not depend on ``workers``.
Note that ``workers`` bounds the timing processes (one per view, as
extracted and with all metal) and the antenna router's threads, and not the
rest of the run. Pin the run to
cores with ``taskset`` where the machine is shared.

Leave ``guard`` out only for experiments. Without it the second cuts and the
fill go into the layout untimed.

Output
------

.. list-table:: ``[output]``
   :header-rows: 1
   :widths: 16 18 16 50

   * - Key
     - Type
     - Default
     - Check
   * - ``folder``
     - path
     - required
     - is new or empty, is not a file, and holds none of the inputs

Example
-------

The settings below finish the flow's ``gcd`` example on the IHP platform,
which we use as the development block. ``tests/cases/dev_gcd/build.sh`` in
the checkout routes it with the flow and writes its outputs under
``$DEV_BLOCK_OUT``, which is ``build/dev-gcd`` of the checkout unless set.
Among them is an ``r0`` folder with the routed database, the flow's final
SDC and the SPEF of each corner, and the settings file sits next to that
folder. ``NUM_CORES`` sets the flow's cores (4 unless set). On two cores the
build took about 15 minutes:

.. code-block:: sh

   DEV_BLOCK_OUT=$HOME/gcd NUM_CORES=2 taskset -c 0,1 /path/to/alruba-fin/tests/cases/dev_gcd/build.sh

.. code-block:: toml

   # alruba-fin settings for gcd, routed by the flow

   [block]
   kit = "ihp-sg13g2"
   database = "r0/6_final.odb"
   tech_lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
   cell_lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
   cell_gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds"]
   layer_map = "$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.lyt"

   [[corner]]
   name = "slow"
   role = "slow"
   liberty = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
   spef = "r0/slow.spef"
   rcx_rules = "$FLOW_HOME/platforms/ihp-sg13g2/IHP_rcx_patterns.rules"
   rc = "max"

   [[corner]]
   name = "fast"
   role = "fast"
   liberty = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
   spef = "r0/fast.spef"
   rcx_rules = "$FLOW_HOME/platforms/ihp-sg13g2/IHP_rcx_patterns.rules"
   rc = "min"

   [[mode]]
   name = "func"
   sdc = ["r0/6_final.sdc"]

   [edit]
   dont_touch = []
   steps = ["antenna", "vias", "fill", "guard"]
   time_limit_min = 30
   workers = 2
   seed = 1

   [output]
   folder = "fin"

A block with SRAMs lists each macro's LEF and GDS after the standard cells,
and its Liberty at each corner, from the kit's ``sg13g2_sram`` library:

.. code-block:: toml

   cell_lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
               "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"]
   cell_gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
               "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds"]

   # in the slow [[corner]]
   liberty = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
              "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"]

A second mode, such as the output clock taken through a clock mux, is one
more ``[[mode]]`` with its own SDC. ``tests/cases/imgpipe-full.toml`` is a
complete example with 15 SRAMs and two modes.

Running it
==========

The tool runs from its checkout, because the default kit rules file
``kit/ihp-sg13g2.toml`` lies beside the package and not inside it. We
install it editable into a venv of its own. The venv is made with
``--system-site-packages`` so that it takes ``ortools`` and ``klayout`` from
the system Python:

.. code-block:: sh

   python3 -m venv --system-site-packages ~/venvs/alruba-fin
   . ~/venvs/alruba-fin/bin/activate
   cd /path/to/alruba-fin && pip install -e .

Note that ``pip install -e .`` writes an ``alruba_fin.egg-info`` folder into
the checkout (git ignores it) and installs the ``alruba-fin`` command into
whichever Python is active, which outside a venv is the user's own. The
package can also run straight from the checkout, with nothing installed:

.. code-block:: sh

   PYTHONPATH=/path/to/alruba-fin python3 -m alruba_fin run gcd.toml

A run is started with the settings file:

.. code-block:: sh

   alruba-fin run gcd.toml

The tool prints a line when the snapshot, the reference timing and each step
end, and a last line with the total. The fill step prints one line after it
has measured the layers and one for each layer that it fills, before its own
total. The guard's count is the whole change list after its undoing. On gcd:

.. code-block:: text

   snapshot of gcd: 2317 cells, 587 nets, 2.2 s
   reference timing: 4.1 s
   antenna: 0 records, 0.0 s
   vias: 2220 records, 7.6 s
   fill: measured 9 layers in 0.5 s
   fill: Activ 162 tiles in 0.1 s
   fill: GatPoly 58 tiles in 0.1 s
   fill: Metal1 267 tiles in 0.4 s
   fill: Metal2 445 tiles in 0.2 s
   fill: Metal3 415 tiles in 0.1 s
   fill: Metal4 422 tiles in 0.1 s
   fill: Metal5 434 tiles in 0.1 s
   fill: TopMetal1 25 tiles in 0.0 s
   fill: TopMetal2 25 tiles in 0.0 s
   fill: 9 records, 1.7 s
   guard: 2229 records, 6.9 s
   finished gcd in 33.6 s: 2229 change records, outputs in .../gcd/fin

These lines go to standard output, and an error's last line goes to
standard error. A run that ends with status 3 prints one more line after
the last (see *Exit status and errors*).

``time_limit_min`` is checked before each step. An edit step that has not
started by then is skipped, but the guard always runs, so the layout never
holds untimed edits. The guard starts no further round when the time left
is under 1.2 times its last round. A step that has started runs to its end,
so a run can overrun its limit. A skipped step prints ``STEP: skipped, run
time limit reached`` (``vias: skipped, run time limit reached``) in place of
its line and is marked in the report's ``Steps`` section. Run again with a
larger limit to get the skipped edits.

Outputs
-------

.. list-table:: Output folder
   :header-rows: 1
   :widths: 35 65

   * - File
     - Content
   * - ``6_final.odb``, ``6_final.def``
     - The finished block. Metal fill is held as database fill shapes.
   * - ``6_final.gds``
     - The finished block with the cells' layout merged, and the Activ and
       GatPoly fill, which is in the GDS alone
   * - ``changes.jsonl``
     - The change list, one JSON record a line after a header that names
       the block and R0's fingerprint (format in the specification, section
       *Change list*)
   * - ``report.txt``, ``report.json``
     - The report, the same content as text and as JSON
   * - ``snapshot/``
     - The snapshot of R0 that the steps read
   * - ``timing/``
     - One JSON file a view: ``reference/`` (R0 on its SPEF), ``r0/`` (R0
       on the tool's extraction), ``r0-metal/`` (R0 with all the wafer's
       metal), and ``roundN/`` and ``roundN-metal/`` for each guard round
   * - ``logs/``
     - Numbered logs of the export, replay and GDS-writing processes. The
       logs of the timing, extraction and routing processes stay in a
       scratch folder that is removed at the end of the run.

Take the GDS from this folder for DRC and tape-out. A GDS streamed again
from ``6_final.odb`` by another script would lose the Activ and GatPoly fill.

Replaying a change list
-----------------------

.. code-block:: sh

   alruba-fin replay fin/changes.jsonl r0/6_final.odb --out replay --config gcd.toml

``replay`` applies the change list to the database given and writes
``6_final.odb``, ``6_final.def``, ``6_final.gds`` and ``logs/`` into the
output folder, which must be new or empty. It refuses a database whose block
name, units or fingerprint differ from the list's header, and it checks
every record against the database before it changes anything. The run
writes its own outputs through the same code, so a replay on another copy
of R0 gives the same DEF and database byte for byte (``cmp fin/6_final.def
replay/6_final.def``). The GDS differs from the run's only in its date
records (``BGNLIB`` and ``BGNSTR``), which hold the time it was written. On
gcd the replay took 7.3 s.

``--config`` names the settings file, from which replay takes the LEF, GDS
and layer map. Without it, replay uses every LEF and GDS of
``$FLOW_HOME/platforms/ihp-sg13g2``, which lacks some of the kit's SRAMs
(``RM_IHPSG13_1P_256x8`` among them). Give ``--config`` for a block with
macros. Every file that the settings name must exist, but the settings'
output folder is not checked.

After a netlist drop
--------------------

A netlist drop (a late change of the logic, patched into the block's
database after clock tree synthesis and routed again by the flow) gives a
new R0. Every cell and wire that the new routing touched is different, and
the router has rerouted nets far from the change, so the old change list
no longer describes the block.

- Never replay the old change list on the new R0. ``replay`` refuses it:
  the new database's fingerprint differs from the list's header, and the
  replay stops with an error that names both fingerprints, and the database
  is not changed.
- Run the tool again on the new R0, with the same settings file save the
  file names (the new ``6_final.odb``, its SDC and SPEF, and the new
  synthesis netlist for the logic check).
- Make a new no-edit rerun for the hold spread, and count the
  coordinate-order script again on the new R0 and on the new stock start,
  since the via bar is relative to those counts.
- Compare the new run's report with the old one's: antenna nets repaired
  and left, second cuts and vias given up for timing, fill per layer and the
  guard's rounds. A large change in any of them, on a drop of a few hundred
  cells, says that the routing changed more than the logic did, which is
  worth knowing before sign-off.
- Judge the finished block against the new R0, never against the old one,
  in every row that the old run was judged in.

Exit status and errors
----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Status
     - Last line
     - Meaning
   * - 0
     - ``finished BLOCK in N s: ...`` or ``replayed N records ...``
     - The outputs are written and the guard met its bars. Read the report
       before using them, since a step skipped at the time limit also ends
       with 0.
   * - 1
     - ``alruba-fin: failed: ...``
     - A step or an ``openroad`` or KLayout process failed or timed out.
       No layout is written. A failure after the input checks leaves the
       report (status ``failed``), the snapshot, the timing, the logs and
       the ``work`` folder with the logs that the message names in the
       output folder, which must be emptied before the next run. A process
       that fails during the input checks leaves its log in the temporary
       folder that the message names.
   * - 1
     - ``alruba-fin: crashed: TYPE: ...``
     - A fault in the tool, with its traceback above
   * - 1
     - ``alruba-fin: interrupted``
     - Stopped with Ctrl-C
   * - 2
     - ``alruba-fin: error: ...``
     - Bad or unsupported input. The line names the file and the fault.
       The checks of the settings, the database and the SPEF come before
       anything is written.
   * - 5
     - ``the guard ended ... inside its margin of the bar ...``
     - The outputs are written. A view ended within the margin of its
       sign-off bar, where the guard's copy cannot tell whether sign-off
       passes it. The report's ``timing`` section lists the views under
       ``inside_margin``. Judge the layout with sign-off before using it.
   * - 3
     - ``the guard left ... over the bar ...``
     - The outputs are written, but the guard could not bring every view
       back within its bar. The report's ``timing`` section lists the views
       ``still over``. Do not use the layout as it is: undo edits by hand
       from the change list, or rerun with the steps that cost the most
       left out.
   * - 4
     - ``N density windows are under their minimum after the guard's refill ...``
     - The outputs are written, and no view is over its bar or inside its
       margin, but windows that lost fill to the guard's undo could not be filled
       again. The report's ``timing`` section lists them under ``density
       after refill``. The layout fails the density rules as it is.

A run that ends over a bar exits with 3 even where it also leaves a view
inside its margin or a window short, and a view inside its margin takes
5 before a short window's 4.

Our own test blocks are finished and judged by make targets (``make
full-imgpipe``, ``make full-entropy`` and ``make full-drop`` at full size).
A run that ends with 3, 4 or 5 has written its outputs, so the target still
replays the change list on a fresh copy of R0, counts the vias and runs the
judge, which prints all its rows. The target then fails with the tool's
status (make ends with ``Error 3`` for a 3), even where the judge met every
bar. When the judge fails as well,
the tool's status is the one reported, and the last line before make's
own names both. Any other status, or a 3, 4 or 5 without every output,
stops the target at once with that status, before the judge. The reduced
blocks in CI differ only in status 5, which they leave to the judge.

These messages come from runs on gcd with one fault each (folders
shortened):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - Message (after ``alruba-fin: error:``)
   * - Other kit
     - ``.../gcd.toml: kit 'sky130hd' is not supported, only ihp-sg13g2``
   * - No fast corner
     - ``.../gcd.toml: no fast corner``
   * - Wrong RC at a corner
     - ``.../gcd.toml: corner fast: rc 'max' at the fast corner, expected 'min'``
   * - Missing Liberty file
     - ``.../lib/sg13g2_stdcell_fast.lib: corner fast: liberty file not found
       (named in .../gcd.toml)``
   * - Misspelt variable (``$FLOW_HOMEX``)
     - ``.../gcd.toml: [block] tech_lef: environment variable FLOW_HOMEX is
       not set``
   * - Unknown step
     - ``.../gcd.toml: [edit] steps must be a subset of antenna, vias, fill,
       guard``
   * - TOML syntax
     - ``.../gcd.toml: not TOML (Invalid value (at line 36, column 8))``
   * - SPEF of another block
     - ``.../other.spef: SPEF is of design other, the database holds gcd``
   * - SPEF without a routed net
     - ``.../short.spef: routed net _000_ has no parasitics in the SPEF``
   * - Output folder in use
     - ``.../fin: output folder is not empty``
   * - Output folder around an input
     - ``.../gcd: output folder holds the input .../gcd/r0/6_final.odb``
   * - Replay on another database
     - ``changes.jsonl: made on a database with fingerprint sha256:d9ca...,
       6_final.odb has sha256:f7b1...``
   * - Replay record that does not fit
     - ``nonet.jsonl:4: via record does not apply: net no_such_net is not in
       the database``

A database with unplaced cells, or with an unrouted or open signal net, is
refused the same way, with the first such cell or net named.

Some faults are only found later and end with status 1:

* An SDC with an error (a misspelt command) stops the reference timing
  (``timing.tcl (timing-func-slow) failed with status 1, see
  .../work/timing/reference/timing-func-slow.log``). The log stays in the
  output folder's ``work`` folder. It is quicker to try a new SDC in
  ``openroad`` or OpenSTA on R0 first.
* A file that is not an OpenDB database makes ``openroad`` abort
  (``export.py failed with status -6``). The log that the message names stays
  in the temporary folder, so check the ``database`` path first.
* A master without GDS in ``cell_gds`` stops the fill step
  (``fill: master sg13g2_fill_2 is in none of the cell GDS files``).
* ``$FLOW_HOME`` not set, or set without ``util/def2stream.py``, stops the
  write step at the end of the run.

A layer map without a ``<lef-files>`` entry or a layer map file beside it is
also found only at the write step, and ends with status 2 after the output
folder has been written.

Two faults are not found at all, and the run ends with status 0 and a
different result:

* An SDC that only warns is used as it is. With ``set_input_delay 0.1
  -clock no_such_clock [all_inputs]`` added to gcd's SDC, OpenSTA warned
  about the clock, the slow view's worst hold slack in the report's
  ``reference`` moved from 0.381 to 0.491 ns, and the change list grew from
  2,229 to 2,245 records. The warnings are not kept, because the timing
  logs are removed with the scratch folder. Compare the report's
  ``reference`` timing with the flow's own final timing of R0 whenever the
  SDC is new or changed.
* The tool cannot tell which corner a SPEF was extracted for, since it
  checks only the design and the nets. The nominal SPEF given as gcd's slow
  one ran to the end with 2,230 records instead of 2,229, and the slow
  view's worst setup slack in ``reference`` was -0.589 ns instead of
  -0.640 ns. Check each corner's ``spef`` path, and the same comparison with
  the flow's own timing shows such a swap.

Reading the report
==================

``report.txt`` has one section for each key of ``report.json``. Tables in
the text are cut at 200 rows (``... 668 more rows in report.json``), so use
the JSON for the full lists of what was left alone. Points and rectangles in
the antenna and via lists are in database units (1,000 per micron), and fill
windows are in microns. The keys of ``report.json`` are written with
underscores (``left_alone``, ``still_over``), and ``report.txt`` prints the
same names with spaces (``left alone``, ``still over``), which the tables
below use.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Section
     - Content
   * - ``inputs``
     - Block, R0's fingerprint, the files used, steps, dont-touch patterns
       and time limit
   * - ``order``
     - The steps in order, the figures that back the order (jumpers that
       took a via site, vias given up for antenna headroom, fill area left
       in keep-outs) and the reasons
   * - ``steps``
     - Each step's wall time in seconds, records written, and ``skipped``
       where the time limit was reached
   * - ``recovery``, ``antenna``, ``vias``, ``fill``, ``timing``
     - One section a step, below
   * - ``result``
     - Records by kind, the fingerprint of the finished block, and the cuts
       of each cut layer in the written database
   * - ``status``
     - ``finished``, ``timing over`` (exit status 3), ``density over`` (4),
       ``inside margin`` (5) or ``failed``

First check that ``status`` is ``finished``, that no step is ``skipped``,
and that ``timing`` shows ``still over`` as ``none``. Then look at what each
step left alone.

Timing recovery
---------------

Recovery changes the block's netlist in one way only: a cell keeps its
name, its connections and its function, and takes a stronger drive of the
same family, which may sit a few sites to the left or right on what were
filler cells. The change list holds each swap as a ``swap`` record, and a
replay on R0 gives the same block. No net is routed for a swap, so every R0
via stays where it was.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Key
     - Meaning
   * - ``planning pass``
     - Its time, the second cuts it placed and the edits it charged. The
       via and fill steps ran once with no timing refusals, to see what
       they would cost.
   * - ``targets``, ``need ns``
     - Endpoint entries (view and pin) that the planned edits overdraw, and
       by how much. ``need ns total`` sums them.
   * - ``path cells``, ``path cells by outcome``
     - Cells that drive the targets' path nets, and what became of them:
       placed, no stronger drive in the library, no free filler sites,
       would need new wiring, or left out for a dont-touch net or a net that
       antenna repair will rewire. ``no stronger drive`` repeats that count.
   * - ``candidates``, ``timed``, ``refused by spare``, ``no gain``
     - Placed swaps, how many were timed, how many would overdraw an entry
       (by check), and how many gained less than 0.5 ps.
   * - ``swaps``, ``taken``, ``area um2``
     - The swaps made, with the shift in um, the added area and the gain at
       the targets, and their area against ``area cap um2`` (1% of R0's
       cell area).
   * - ``bought ns``, ``targets left``, ``need left ns total``
     - Slack bought at each target, and what is still short.
   * - ``if unplaced cells fitted``
     - The same choice made among the cells that did not fit, in the timer
       alone: what stronger drives could buy on this block if they had room
       and wiring. Nothing of it is written.
   * - ``taken back``, ``take back causes``, ``r1``
     - Swaps that R1 showed costing hold, or setup beyond the prediction,
       with the endpoints that showed it, and R1's totals by view.
   * - ``nets rewired``, ``r0 vias lost to rewiring``
     - Zero, since recovery routes nothing.

After a run with swaps, check that the equivalence check passes on the
finished netlist, that the area row counts the swaps with the diodes, and
that signoff's drc and lvs pass around the swapped cells; the report's
``swaps`` list gives their names. A swap never moves another cell, so the
placement check should show nothing new.

Antenna repair
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Meaning
   * - ``checked nets``
     - Nets whose ratios were computed
   * - ``violations before``, ``violations after``
     - Nets and gate pins over a ratio, each listed with net, gate, layer,
       ratio and limit. ``after`` is what the repaired wires give.
   * - ``repairs``
     - Per gate: method (``jumper`` or ``diode``), layer and ratio before
       and after, the routing session, ``path`` (``planned`` for a jumper;
       ``own`` for a diode net that the router routed along its former path, ``free`` for
       one routed from a fresh global route), the delay added at each corner
       (``cost_ns``) and ``over_budget`` when that delay exceeds the
       endpoints' share (the repair is made anyway)
   * - ``unfixable``
     - Each violation left alone, with its cause
   * - ``sessions``
     - Each routing session: targets, jumpers, diodes, diode nets routed
       along their own path, router markers and the nets the router moved
   * - ``moved nets``, ``moved recheck``
     - Nets that the scratch router moved without being targets. Only the
       targets' new wiring is written, so these nets keep R0's wiring.
   * - ``jumpers on via sites``
     - Jumpers whose new cut lies within a second-cut pitch of an existing
       cut, where it may have taken a second cut's site

Our calculator agrees with OpenROAD's ``check_antennas`` figure for figure.
A net in ``unfixable`` still breaks the antenna rule in the finished block.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Cause
     - What the owner can do
   * - ``dont-touch net``, ``special net``, ``FIXED wiring``, ``COVER wiring``
     - The tool may not edit the net. Repair it in the flow, or release it.
   * - ``no legal jumper for GATE on LAYER within 20.0 um; no free filler
       sites within 40.0 um``
     - No room for a jumper near the gate and no filler sites for a diode.
       Place a diode in the flow, or leave filler space near the pin (SRAM
       inputs behind a halo are the usual case).
   * - ``the wire has junctions, pins or a non-default rule``,
       ``GATE breaks the cut ratio on LAYER``, ``LAYER is the lowest metal``,
       ``no routing layer above LAYER for a jumper``,
       ``GATE has no via into LAYER``, ``no straight wire of GATE on LAYER
       to break``
     - A jumper cannot be made on this wire, and the second half of the
       cause says why a diode could not be placed either
   * - ``first try: ...; then diode: ...`` with ``the router left the net
       unrouted``, ``router check: ...``, ``the router left PIN
       unconnected`` or ``GATE still at R on LAYER (limit L)``
     - Both routing sessions failed on this net. Repair it by hand or in
       the flow's own antenna repair before R0 is handed over.

Via doubling
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Meaning
   * - ``single vias``
     - Single vias on editable signal and clock nets
   * - ``left alone on locked nets``
     - Single vias on dont-touch, ``FIXED`` or ``COVER`` wiring, by reason
   * - ``candidates``, ``candidates legal alone``, ``upper bound``
     - Second-cut candidates (four directions, with pad variants), those
       that break no rule against R0, and the vias that have at least one
   * - ``doubled``, ``doubled signal``, ``doubled clock``
     - Vias that got a second cut
   * - ``timing model``
     - ``used`` when the candidates were costed against R0's reference
       timing, as in every run with the via step, and otherwise ``not
       used`` with the reason. Without it no candidate is refused for
       timing.
   * - ``given up for timing``, ``given up for timing by``
     - Vias with at least one candidate refused for timing, counted by the
       view, check and path role of the first endpoint that refused it
       (``func-slow setup capture``). ``no entry overdrawn`` counts vias
       whose only timing refusal is among a direction's ``variants``, which
       name no endpoint.
   * - ``clock given up for timing by``
     - The clock vias among them, counted by the view, check and endpoint
       pin that refused them first
   * - ``clock trees``
     - Clock nets charged from their RC tree, load pins that their wire
       does not reach, and cuts whose via lay off the tree (both charged by
       the lumped model)
   * - ``given up for antenna headroom``
     - The other vias with a direction refused because a second cut would
       push a gate over its ratio
   * - ``conflict edges``, ``adjacent cut rules``, ``array rules``,
       ``antenna rules``
     - Rules between two candidates, and rules of three or more cuts
   * - ``cut density rules``, ``cut density``
     - Cut density rules given to the solver (0), and why there are none
       (the kit has no window rule for cut density)
   * - ``components``
     - Groups of vias solved together: ``count``, ``largest``, ``joint``
       (groups of two or more vias), and any that hit the solver's limit
       (``timed out`` with the gap to the bound)
   * - ``stub um2``, ``on track by layer``
     - Area of the enclosure metal that second cuts add beside the wires,
       and per layer the second cuts that lie on the wire's track and those
       that need such a stub
   * - ``left alone``
     - Each single via not doubled, with a reason for each direction

In ``left alone`` a via has either one ``reason`` (a locked net, or a via
shape that cannot be doubled) or ``reasons`` for E, W, N and S. Each entry
names the first rule that stopped the best candidate of that direction, and
``variants`` counts the other candidates of that direction by rule. In the
gcd run 2,220 of 3,088 single vias were doubled and 97 were given up for
timing. The reasons by direction were mostly ``M1.b`` (2,132) and ``Mn.b``
(701).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - ``rule``
     - Meaning and what the owner can do
   * - A metal or cut rule (``M1.b``, ``Mn.b``, ``V1.b``, ``Vn.b``)
     - The new cut or its pad comes too close to the shape in ``other``
       (its kind, layer, rectangle and net). The site is taken by R0's own
       layout, and nothing can be done short of rerouting.
   * - The same, with ``lost_to``
     - Another via (named in ``lost_to``) won the site, because both cannot
       have it
   * - ``Via1 ADJACENTCUTS``, ``Via2 ADJACENTCUTS``, ...
     - The cut would have three or more neighbours within 0.311 um, closer
       than the 0.29 um that such a cut needs
   * - ``V1.b1``, ``Vn.b1``
     - The cut would complete an array of more than 3 rows and 3 columns
       closer than 0.29 um
   * - ``antenna headroom``
     - The cut would push the gate in ``term`` over its ratio
       (``headroom`` and ``cost`` are the ratio left and the ratio the cut
       adds)
   * - ``timing``
     - The cut's delay change (``delay_ns`` per view) would overdraw the
       budget of an endpoint in ``refused_by``, as described below
   * - ``none``
     - Nothing blocked the candidate, but the solver did not choose it

A second cut halves the via's resistance, and its enclosure metal that lies
off the net's wires adds capacitance. OpenRCX, which sign-off extracts with,
gives that metal no capacitance, so in sign-off's plain extraction the cut
only speeds its net up, while the copy with all the wafer's metal also sees
the enclosure. ``delay_ns`` therefore holds two figures per view, plain and
all metal, and the cut is charged the larger harm of the two. A faster data
net costs its endpoints hold slack. For a cut on a clock net each figure is
a pair, the least and the largest shift over the net's loads.

A cut on a clock net is charged at the clock pins of each check, from the
net's RC tree. The halved cut speeds up only the loads behind the via, by
half the cut resistance times the capacitance below it, so a cut next to one
register's clock pin moves that register alone and by very little. The
enclosure metal slows every load of the net a little, most where its path
shares the most wire with the via's. Each check records its launch and
capture clock pins and the loads from the clock source to each. The check
pays for an earlier launch or a later capture in hold slack, and for the
opposite in setup slack. A net that both sides reach through the same load
moves both alike and costs nothing.

A port whose delay the SDC gives against a register's clock pin is launched
(input) or captured (output) at that pin. Where the SDC picks the register
with signoff's ``at_mean_arrival``, sign-off picks it again on the finished
block, so the cut is charged what it does to the clock's mean arrival, and
the port keeps twice R0's pick's offset from the mean in reserve. An output
timed against a forwarded clock, a clock generated at an output port, is
captured at that port, so a cut on the port's clock path moves every such
output. The section Clock cuts of the specification gives the model in
full.

Each endpoint gets a budget in each view from R0's planning views: the
reference timing with R0's all-metal timing merged in, the worse slack of
the two for each endpoint, since a block near its clock limit can fail
setup in the all-metal view where its plain extraction passes. The run
keeps one budget, and antenna repair, every second cut that the solver
chooses and every narrowed fill keep-out are charged against it in turn.
A made edit that helps an endpoint's worst path in both extractions gives
half of the smaller gain back to that endpoint.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Check
     - What an endpoint may lose
   * - setup
     - In a view whose worst setup slack is under a tenth of the period
       (the band), the setup slack it has above the view's worst setup slack
       (above zero where the worst is negative). Where the worst less 1% of
       the period is still positive, no endpoint can fail and TNS cannot
       move, so every endpoint may spend half of the 1% on top, and the
       other half is left for fill. Otherwise the endpoints within 1% of
       that base share the 1% evenly on top, and those further up get no
       share, so the edits can add at most 1% of the period to TNS. In a
       view with no endpoint in the band, such as a fast corner, its own
       setup slack. No endpoint may end up more than 1% of the period below
       the view's worst setup slack.
   * - hold
     - The hold slack it has above the view's worst hold slack (above zero
       where the worst is negative) less the 0.5 ps hold margin, and no
       share. An endpoint within the margin of the view's worst hold slack
       gets nothing. An endpoint at the
       view's worst hold slack can lose none.

A near-critical net that lies on no endpoint's listed path is held to its
own slack, and shows in ``refused_by`` as ``net NAME``.

Each entry of ``refused_by`` (at most three, most overdrawn first) gives the
view, the check, the endpoint, the net's role on its path (``data``,
``launch``, ``capture`` or ``branch``), ``harm_ns`` (the slack the cut would
take) and ``left_ns`` (what that endpoint has left once the chosen cuts are
charged). A clock cut has the role ``clock pins``. Its entry also names the
net's loads that the check's launch and capture clock pins sit behind
(``launch_load``, ``capture_load``, ``null`` where the net is not on that
side, ``mean arrival`` with the count of loads for a reference that follows
its clock's mean) and how far each moves (``launch_shift_ns``, ``capture_shift_ns``,
plain and all metal). The ``left_ns`` of the candidate itself holds two
figures per view: the least that any of the net's endpoints has left for
the net getting slower, and for it getting faster. A figure is ``null``
where no endpoint loses slack that way. A second cut only makes a net
faster, so the second figure is what it can spend.

On gcd, 53 of the 97 vias given up for timing were refused for hold, 33 of
them at an endpoint with its view's worst hold slack and 20 at one with only
0.15 ps above it. The Via2 of ``net68`` at (19320, 39840), for example, would
take 0.059 ps from ``ctrl.state.out\[2\]$_DFF_P_/D`` at the slow corner,
where that endpoint has the worst hold slack (+0.38 ns), so its ``left_ns``
is ``[null, 0.0]``. More slack does not help such a refusal, because the cut
would lower the view's worst hold slack itself. Leave these vias alone.
The other 42 were refused for setup on capture-side and ``branch`` clock
nets. Their endpoints miss setup in R0, so each may spend only its share,
0.64 ps (1% of 2.8 ns over 44 endpoints). A setup refusal, unlike these hold
refusals, goes away once the endpoint has setup slack to spare.

Fill
----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Meaning
   * - ``source``
     - What was measured, which is the snapshot's wiring with the cells'
       own GDS, measured the way the kit's density deck measures it
   * - ``margin``
     - 0.01. Each target is the rule's minimum plus this margin.
   * - ``windows``
     - The 800 um windows measured, stepped by 400 um. It is 0 when the die
       is narrower or lower than one window (gcd is 150 um wide), and then
       only the block-wide minimum applies.
   * - ``layers``
     - Per layer: block density before and after, the target, the block
       and window minimum, worst window before and after, tiles, fill area,
       ``keep out area left um2`` (free area inside keep-outs that stayed
       empty), nets whose keep-out was narrowed, and ``clock narrowed um``,
       the last step to which the clock keep-outs were narrowed (none when
       they stayed whole)
   * - ``short``
     - Each window (or the whole block) still under its target: layer,
       window in microns, density, target, the rule's limit, ``violation``
       (under the rule's own minimum, not just under the target) and cause
   * - ``over maximum``
     - Windows over a maximum density in R0. Fill never adds to them.
   * - ``keep outs``
     - Clock and setup-critical nets kept clear, the distances (2 um
       on the same layer, 1 um on the layers next to it), and the steps of
       the clock keep-outs' narrowing (``clock narrowing um``, same layer
       and next layers)
   * - ``moved out of keep outs``
     - Free area inside keep-outs left unfilled, summed over the layers
       (the sum of ``keep out area left um2``)

A ``short`` entry with ``violation`` set to ``yes`` lies under the rule's
own minimum, so expect the kit's density deck to report it.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Cause
     - What the owner can do
   * - ``no free area left beside metal, macros and blockages``
     - The window is full of R0's own shapes. Only the floorplan can help,
       by moving or shrinking a routing blockage or a macro's halo.
   * - ``clock net keep-outs, narrowed to 0.5 um on the layer and never
       over or under a clock wire``
     - Only the area within 0.5 um of clock wires is left. Leave the window
       as it is, or route the clock on other layers.
   * - ``window maximum reached in the bins with free area``
     - The free area left lies where more fill would go over a maximum,
       so nothing more can be done by fill
   * - ``front-end fill may not go over cells, and the area outside them is
       full``
     - Activ or GatPoly short under cells. The tool does not place decap
       cells, so this needs the floorplan's utilization lowered.
   * - ``the block's own metal, which fill cannot take away`` (under
       ``over maximum``)
     - R0's own wiring is too dense, which routing must fix

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Meaning
   * - ``reference``
     - Each view of R0 on its own SPEF: setup and hold WNS and TNS (0 when
       met) and the signed worst slack
   * - ``views``
     - For each view, ``reference``, ``baseline`` (R0 on the tool's own
       extraction, against which the guard judges) and ``final``
   * - ``rounds``
     - Each guard round: the views as extracted and with all metal, the
       misses, how the undo was chosen (``undo by``: cost model or worst
       paths), what was undone, the refill of windows that lost fill, and
       why it stopped. A worst-path round lists its failing endpoints with
       the nets of their worst paths and each undone edit with its reason
   * - ``worst path round``
     - The round that undid by worst paths, if any
   * - ``density after refill``
     - Windows still under their minimum after the last refill; a run that
       leaves any ends with exit status 4
   * - ``undone``
     - Second cuts and fill taken back, by kind
   * - ``still over``
     - Views that miss the guard's bars after the last round. ``none`` is
       the normal result.
   * - ``tns change by kind``
     - Measured TNS change per view, split by the cost model among second
       cuts, stubs and fill
   * - ``fill seen by extractor``
     - ``no``: OpenRCX ignores fill, which is why the guard also times the
       all-metal copy
   * - ``cost model fallbacks``
     - Nets whose driver had no Liberty arc, costed as a unit buffer

If ``still over`` lists a view, the guard ran out of rounds or time with
edits still costing too much. The finished block is written all the same.
Judge it with sign-off before use, or run again with ``steps`` without
``fill`` or ``vias`` to see which costs the slack.

What it never does
==================

* It edits no net that R0 marks dont-touch, that matches a ``dont_touch``
  pattern, that is special (supply) wiring, or whose wiring is ``FIXED`` or
  ``COVER``. Vias on a ``FIXED`` or ``COVER`` path of an editable net are
  left alone too.
* It routes nothing after the antenna step. Second cuts change a via in
  place, and fill is added as shapes.
* It moves no cell, and adds cells only as diodes and fillers in the sites
  of removed fillers. It adds no buffer and resizes nothing.
* It works on IHP SG13G2 only. Another kit, or a kit rule file for another
  kit, is refused.
* It does not count cells. Blocks larger than 35,000 cells are not refused,
  but the tool has been run only up to the full-size test block (32,654
  cells and 15 SRAMs).
* It refuses a master whose LEF origin is not 0,0, and it places no decap
  cells for Activ density.
* Replay refuses a record for a dont-touch or special net, a diode over a
  cell that is not a filler, and a wiring record that uses a block via that
  R0 lacks.
* It does not re-judge the block. Its own timing and density figures guide
  the edits, and sign-off judges the result.

Run time and memory
===================

On the full-size test block (imgpipe, 32,654 cells and 15 SRAMs), the
release run (run record *imgpipe full size, release 1.0*, commit b462b57,
``workers = 8``, on an otherwise quiet machine) took 984 s wall, 16.4
minutes. On a machine loaded by other jobs the same block took 21 to 29
minutes, most of the difference in the antenna step.

.. list-table::
   :header-rows: 1

   * - Step
     - Snapshot
     - Reference timing
     - Antenna
     - Vias
     - Fill
     - Guard
     - Write
   * - Seconds
     - 73
     - 75
     - 259
     - 159
     - 48
     - 128
     - 62

We measured memory on the development block and on the reduced test block,
each pinned to two cores with ``taskset`` and ``workers = 2``. ``/usr/bin/time
-v`` gives the largest resident set of any single process of the run. Since
the timing runs several ``openroad`` processes at once, we also summed the
resident set of the whole process tree, sampled from ``/proc`` every 0.5 s.

.. list-table::
   :header-rows: 1

   * - Block
     - Instances
     - Wall time
     - Largest process
     - Whole run, sampled
   * - gcd (development block)
     - 2,317
     - 35.8 s
     - 389,168 kB
     - 671,940 kB
   * - imgpipe reduced
     - 6,718
     - 128.8 s
     - 615,560 kB
     - 1,656,628 kB

At full size, ``/usr/bin/time -v`` gave a largest process of 7.2 GB
(7,199,452 kB) for a run at the release's code (fin6 of the run record
*imgpipe full size: three tool runs on the change of the via cost model*).
The whole process tree was not sampled there, and the timing runs up to
eight ``openroad`` processes beside the largest one. The replay of gcd's change list took 7.3 s with a largest process of 389,112 kB.

Judging the result
==================

The tool's figures guide its edits, but the block is judged by other tools
in fresh processes, on ``6_final.odb`` and ``6_final.gds`` of the output
folder against R0.

With sign-off
-------------

``signoff`` is the sign-off tool installed on the machine. ``signoff
help`` describes its configuration, and ``signoff help block`` that of a
digital block. A block needs a signoff configuration of its own, which names
its limits, design, modes, macros and the layouts to judge, and is run from
the root of the project that holds it.
``signoff/imgpipe_reduced.toml`` in the tool's checkout is an example. In
it, ``-D stage=r0`` or ``-D stage=fin`` picks the layout that the
``[files]`` entries point at. We judge our own test blocks this way
(``tests/judge_block.sh`` and ``flow/figures.py``).

.. code-block:: sh

   signoff run signoff/BLOCK.toml -D stage=fin --only timing,placement,routing,antenna --out build/signoff/fin-layout -j 4
   signoff run signoff/BLOCK.toml -D stage=fin --only drc --out build/signoff/fin-drc -j 4
   signoff run signoff/BLOCK.toml -D stage=fin --only equiv --out build/signoff/fin-equiv -j 4

The ``drc`` run includes the kit's density deck when the configuration sets
``density = true`` under ``[decks]``. A run with ``--only`` ends with
``SIGNOFF PARTIAL`` and exit 0, and a failed check exits 1, so read each
check's ``status`` in the run's ``report.json`` rather than the exit
status. Run the same on R0 (``-D stage=r0``) and compare, since a rule that
R0 already breaks is not the tool's.

For hold, the spread of a rerun matters. Run the tool once more with
``steps = []`` and another output folder. That run passes R0 through
unchanged, and its sign-off timing against R0's shows how far two timings of
the same layout differ. Note that sign-off extracts with OpenRCX, which
leaves fill and via metal out, so its timing does not see them. The guard's
``all metal`` view is the tool's own figure for both.

Without sign-off
----------------

A block without a signoff configuration, such as gcd, can only be judged
in part. Its timing is then the tool's own, in the report's ``timing``
section, where ``still over`` must be ``none`` and each view's ``final`` can
be compared with its ``baseline``. No independent timing of the finished block
is made, and the hold spread of a rerun cannot be judged. The layout is
judged with the kit's KLayout decks, OpenROAD's antenna check and the via
count below.

The commands are run from the block's folder, which holds ``r0/`` and
``fin/``, with ``ALRUBA_FIN`` set to the tool's checkout. The antenna deck is
run the way ``$ALRUBA_FIN/flow/measure/antenna_deck.sh`` does it, and the
density rules and the full DRC with the kit's ``run_drc.py``:

.. code-block:: sh

   decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
   klayout -b -r $decks/rule_decks/antenna.drc -rd input=$PWD/fin/6_final.gds -rd topcell=gcd \
       -rd report=$PWD/fin-antenna.lyrdb -rd log=$PWD/fin-antenna.log
   python3 $decks/run_drc.py --path fin/6_final.gds --topcell gcd --density_only \
       --density_thr 2 --run_dir density-fin
   python3 $decks/run_drc.py --path fin/6_final.gds --topcell gcd --no_density --run_dir drc-fin

Give the antenna deck absolute paths. It writes a relative ``report`` next
to the input GDS, which is in the output folder or in R0's own folder, and
not in the current folder. The full DRC leaves density out
(``--no_density``) because the run before it covers density, and without
that option the density part starts a thread for every core of the machine.

On gcd the antenna deck gave no marker on the finished GDS. The density run
on R0 reported ``M1.j``, ``M2.j``, ``M3.j``, ``M4.j``, ``M5.j``, ``TM1.c``,
``TM2.c``, ``AFil.g`` and ``GFil.g``, and on the finished block it passed
(``KLayout DRC Check Passed``). The full DRC passed on R0 and on the
finished block, in about 3 minutes each. ``run_drc.py`` needs a Python with
the ``klayout`` module.

Two more checks take seconds. OpenROAD's ``check_antennas`` must find no
violation on the finished database, and the via counter compares it with R0
and prints one line. On gcd:

.. code-block:: sh

   ODB=fin/6_final.odb REPORT=fin-antennas.rpt openroad -no_init -exit $ALRUBA_FIN/flow/measure/antennas.tcl
   # [INFO ANT-0002] Found 0 net violations.
   openroad -python -exit -no_init -no_splash $ALRUBA_FIN/flow/scripts/count_vias.py r0/6_final.odb fin/6_final.odb
   # count_vias signal_single=2952 signal_doubled=2182 clock_single=136 clock_doubled=38
