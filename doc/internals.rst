====================
alruba-fin internals
====================

The core is a Python package, ``alruba_fin``, that never imports OpenDB. Work
on the database is done by scripts under ``alruba_fin/odb/``, each run in its
own ``openroad`` process, and the two sides exchange the files of the
specification (snapshot, timing views, change list). This keeps the core
testable on hand-made snapshots and keeps a crash in OpenROAD from taking the
run with it.

Modules
=======

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``geometry``
     - ``Rect`` (integer database units), spacing and overlap helpers, and
       ``GridIndex``, a bucketed spatial index of layer shapes with owners
   * - ``kit``
     - ``load_kit(path) -> Kit``; ``Kit.cut(layer)``, ``Kit.metal(layer)``,
       ``Kit.density(layer)``, ``Kit.fill``, ``Kit.antenna``; values in
       database units where they are lengths
   * - ``snapshot``
     - ``load_snapshot(folder) -> Snapshot`` with ``meta``, ``layers``,
       ``vias``, ``masters``, ``insts``, ``nets`` (``Net`` objects), ``special``,
       ``bterms``, ``fills``, ``blockages``
   * - ``changes``
     - ``write_changes(path, header, records)``, ``read_changes(path)``,
       record constructors and validation
   * - ``rules``
     - ``RuleEngine(kit, snapshot)``: ``check_alone(candidate)`` (one new
       shape against the layout, returns the blocking rule and shape or
       ``None``), ``conflict(a, b)`` (two new shapes), and the set rules as
       constraint descriptions
   * - ``vias``
     - ``single_vias(snapshot, settings)``, ``candidates(via, kit)``,
       ``choose_vias(context) -> StepResult`` (conflict graph, components,
       CP-SAT)
   * - ``recovery``
     - ``recover(context) -> StepResult`` (planning pass, targets, swaps);
       ``Placer(snapshot, kit, reserved)`` (a stronger drive on free fillers
       where R0's wiring reaches the new pins), ``Session`` and ``Sessions``
       (one ``openroad`` process a planning view and extraction, running
       ``odb/swaps.tcl`` from ``odb/timing.tcl``, one command a line on
       stdin), ``Ledger`` and ``choose`` (the lazy choice by gain per area),
       ``take_back(swaps, r0, r1, prediction)``
   * - ``antenna``
     - ``AntennaModel(kit, snapshot)``: ``ratios(net)`` per gate and layer,
       ``violations()``, ``headroom(net)``; ``repair_antennas(context) ->
       StepResult``
   * - ``fill``
     - ``measure_density(gds, layers, kit)``, ``place_fill(context) ->
       StepResult``
   * - ``timing``
     - ``TimingViews`` (loads ``timing/ROUND/*.json``), ``CostModel``
       (delay change of an edit at each corner), ``Budget`` (endpoint
       shares), ``planning_views(context)`` (the reference with R0's
       all-metal timing merged in), ``run_budget(context, model)`` (the
       run's one budget, kept on the context), ``guard(context) ->
       StepResult``
   * - ``report``
     - ``write_report(folder, report)`` (JSON and text)
   * - ``config``
     - ``load_settings(path) -> Settings`` with every input check of the
       specification's Errors section
   * - ``run``, ``cli``
     - The ``run`` and ``replay`` commands

Step interface
==============

Each step is a function ``step(context) -> StepResult``.

``Context`` (``alruba_fin/context.py``) carries ``settings``, ``kit``,
``snapshot`` (the layout as the step sees it), ``reference`` (R0's timing
views), ``records`` (change records accepted so far), ``workdir`` (a scratch
folder of the step), ``openroad`` (a helper that runs a script under
``alruba_fin/odb`` and raises on failure or time-out), and ``deadline``
(``time.monotonic()`` value by which the run must finish).

``StepResult`` carries ``records`` (new change records), ``report`` (the
step's section of the report) and ``seconds``.

Recovery runs before the steps proper, from ``run.recover_timing``. Where it
takes swaps the run replays them on a scratch copy of R0, exports a new
snapshot, times that copy in every view as the guard does (R1), takes back
what R1 shows costing too much, and sets ``context.planning`` to R1 and
``context.floors`` to R0's planning views, which the one budget then reads.
A replay of the same records is done once and its database reused.

After the antenna step the run replays its records on a scratch copy of R0
and exports a new snapshot, so via doubling sees the jumpers and diodes.
After via doubling it does the same again for the fill step.
