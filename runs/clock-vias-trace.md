# entropy: why the clock vias stay single since 50b8bd7

The via step charges every chosen second cut against a timing budget before it keeps the cut. Each budget entry
belongs to one check in one view, and its allowance comes from R0's reference timing. Hold gets no share, so an
endpoint may lose only the slack that it has above its view's worst hold slack. Commit 50b8bd7 added one more
entry per clock and check, `ports of CLOCK`. It stands for the port endpoints whose delays the SDC gives against
the clock arrival of one register (signoff's `at_mean_arrival` picks the register nearest the clock's mean
arrival). Its allowance is that of the tightest of those ports, and every net of the clock's tree below the root
is charged there as a launch net, scaled by the net's share of the clock's sinks.

On full-size entropy the tool now doubles 407 of 14,453 single clock vias, against 9,095 for the owner's script
and 9,201 for the tool of fcb8474 (`runs/entropy-full-fin.md`). We traced the fall on the reduced block, where it
shows in the same way, and read the full-size release report for the figures at full size.

## What was run

We made fresh clones of the repository at fcb8474, e1ceba8 (the parent of 50b8bd7), 50b8bd7 and f613109,
each with a build folder of its own. Besides the settings files of the cross runs below, the only change in the
clones was `workers = 4` in `tests/cases/entropy-reduced.toml`, to stay within four cores. `make entropy-reduced`
was run at e1ceba8 and at f613109 side by side, each with the stage runner given 2 cores and 1 per variant, while
other jobs loaded the machine (load 12 to 28 on 15 cores). No file of `rtl/entropy`, `constraints/entropy_*.sdc`,
`flow/ihp`, `flow/entropy*` or `flow/stage.py` changes between fcb8474 and 50b8bd7, so the R0 built at e1ceba8
serves the three older tools. Its DEF digest begins `bf50523340040066`, as recorded for the reduced block before.
The R0 of f613109 has the new entropy RTL and constraints, and its digest begins `d41c69cc4735a7cc`.

| R0 | Single signal vias | Script's second cuts, signal | Single clock vias | Script's second cuts, clock |
|---|---|---|---|---|
| Old (e1ceba8) | 27,972 | 20,553 | 2,239 | 1,424 |
| New (f613109) | 28,575 | 21,013 | 2,380 | 1,535 |

Each clone ran `FINISH_PART=start bash tests/finish_block.sh entropy-reduced` where it built its R0, then
`FINISH_PART=tool FINISH_ALLOW_OVER=1 bash tests/finish_block.sh entropy-reduced` on its own R0. At fcb8474 the
script has no `FINISH_ALLOW_OVER` and stops at the tool's exit 3, so its vias were counted afterwards with the
same `flow/scripts/count_vias.py`. To separate the tool from the block, every older tool also ran on the new R0
(`python3 -m alruba_fin run` with a settings file that points at that R0 and at f613109's SDC files), and
f613109's tool ran on the old R0 with the old SDC files. The refusals were tallied from each run's `report.json`
(`vias.left_alone`, first entry of `refused_by` for each clock via left single for timing).

## Result per commit

Doubled clock vias are `count_vias` on the written database, in a fresh process. The report's `doubled_clock` is
the via step's figure, before the guard took stubs off.

| Tool | R0 | Exit | Clock vias doubled | Report's `doubled_clock` | Clock vias given up for timing | Refused first by a `ports of` entry | Signal vias doubled |
|---|---|---|---|---|---|---|---|
| fcb8474 | old | 3 | 1,318 | 1,345 | 148 | 0 | 21,501 |
| e1ceba8 | old | 3 | 1,318 | 1,345 | 148 | 0 | 21,538 |
| 50b8bd7 | old | 0 | 15 | 19 | 1,475 | 1,206 | 21,566 |
| f613109 | old | 0 | 15 | 19 | 1,475 | 1,206 | 21,566 |
| fcb8474 | new | 4 | 1,410 | 1,437 | 175 | 0 | 21,630 |
| e1ceba8 | new | 0 | 1,410 | 1,437 | 175 | 0 | 21,773 |
| 50b8bd7 | new | 0 | 900 | 900 | 712 | 506 | 21,935 |
| f613109 | new | 0 | 900 | 900 | 712 | 506 | 22,020 |

On either R0 the clock figures change at 50b8bd7 alone among the four tools, so 50b8bd7 is the cause. f613109 gives
50b8bd7's clock figures on both R0s, so nothing since has changed the choice of clock cuts. The block decides how
deep the fall goes: 1,318 to 15 on the old R0, but 1,410 to 900 on the new one. fcb8474's exit 4 on the new R0 is
a density window left short after the guard's refill. We did not trace it. fcb8474 predates the narrowed clock
keep-outs of 264b5b2, which may be the reason.

## Who refused the clock cuts

Old R0, 50b8bd7 and f613109 (the same figures for both):

| View | Check | Entry | Clock vias refused first there |
|---|---|---|---|
| div-fast | hold | ports of clk_core | 959 |
| div-slow | hold | ports of clk_reg | 204 |
| div-slow | hold | endpoints, launch role (`reg_rdata[0]`, `commit_request/D`, `reg_rdata[26]`) | 81 |
| func-slow | hold | ports of clk_out | 43 |
| div-fast | hold | endpoints, launch role (`buffer_data[0]/D`, others) | 29 |
| func-slow | setup | endpoints, capture role (`low[23]/D`) | 27 |
| | | branch nets of several endpoints | 62 |
| | | no entry named (not traced) | 60 |
| | | other | 10 |

Of these 1,475 refusals, 1,302 were at an entry with nothing left, and the median charge was 0.004 ps. At e1ceba8
on the same R0, the 148 refusals were at the endpoints whose recorded paths hold the net (50 at div-slow hold on
`reg_rdata[0]` and `reg_rdata[26]` as launch nets, 38 on branch nets at div-slow hold, 31 at func-slow setup as
capture nets, and 29 others).

New R0, 50b8bd7 and f613109 (again the same figures):

| View | Check | Entry | Clock vias refused first there |
|---|---|---|---|
| div-fast | hold | ports of clk_core | 427 |
| func-slow | setup | endpoints, capture role (`low[23]/D`, `counters[63]/D`) | 70 |
| func-fast | hold | ports of clk_out | 40 |
| div-fast | hold | ports of clk_reg | 39 |
| func-slow | hold | `stream_init_prob[5]/D`, launch role | 33 |
| | | branch nets and other endpoints | 79 |
| | | no entry named (not traced) | 24 |

## Full-size release block

The release report of the full-size entropy block (tool ab34cb2, old RTL, read only) gives the same picture at
full size. Of its 14,046 clock vias left single, 9,101 were given up for timing:

| View | Check | Entry | Clock vias refused first there |
|---|---|---|---|
| div-fast | hold | ports of clk_core | 8,292 |
| div-fast | hold | ports of clk_reg | 166 |
| func-slow | hold | ports of clk_out | 54 |
| | | no entry named (not traced) | 328 |
| func-slow | setup | `low[22]/D` and `low[24]/D`, capture role | 149 |
| | | other endpoints and branch nets | 112 |

In div-fast the view's worst hold slack is 0.081522 ns at `g_lane[3].u_lane.buffer_data[0]/D`, which is one of the
151 hold ports of clk_core. That entry therefore starts at zero. Every one of the 8,292 refusals there met an
allowance of exactly 0, and the charges were tiny: under 0.5 fs for more than half of them, 5 fs at the 90th
percentile and 91 fs at most. A typical leaf cut is charged −0.175 ps on its own net, and a leaf holds about 1/570
of clk_core's sinks. The clk_reg entry started with 14.5 ps (tightest port `config_staged[3]/D` at 0.096052 ns),
which the first clock cuts on that tree used up.

On imgpipe the ports entries start with 104 to 423 ps, because the worst hold endpoints there are SRAM data pins,
and only 269 clock vias were given up for timing. The ports entry is not what limits imgpipe's 8,013.

## Mechanism

A clock cut is refused in `ViaChoice.solve` (`alruba_fin/vias.py`), whose charge loop calls `TimingCost.charge`,
then `Budget.try_charge` and `_ViewBudget.fits` (`alruba_fin/timing.py`). A candidate fits only where every entry
it touches has at least its harm left. The falling-back candidates of the same via are charged the same way and
fail the same way.

1. `_ViewBudget.__init__` makes one `ports of CLOCK` entry per clock and check. Its allowance is the least
   allowance of that clock's port endpoints. For hold this is the port's slack less the view's worst hold slack,
   so it is zero when a port of that clock has its view's worst hold slack.
2. Every tree net with a share of the sinks between 0 and 0.999 is put on that entry as a launch net, with its
   share as weight (`mean_weights` in `alruba_fin/odb/timing.tcl`, written as `mean_arrival`).
3. 50b8bd7 also charges each cut as both extractions see it (`Budget.cost_both`, `Extractions`). In the plain
   extraction a second cut only lowers the net's resistance, so its delay is always negative, and the hold harm on
   a launch net is always positive, however small. Before 50b8bd7 a cut whose enclosure metal slowed its net cost
   no hold on a launch net at all.
4. With an allowance of zero and a positive harm, `fits` fails for every cut on the tree below the root.

Whether a port has its view's worst hold slack depends on the block. The port delays are given as `-min 0.0`
against a register's arrival, and the path from a data port to its first register is short, so these ports sit
near the bottom of the hold list. On the old reduced R0, div-fast's worst hold endpoint is `buffer_last/D` (port
`sym_last`, clk_core), div-slow's is `commit_request/D` (a port of clk_reg), and both func views have their worst
at `read_valid/D` (a port of clk_out). Each of those entries starts at 0. On the new R0, div-fast's worst is
`stream_init_prob[5]/D`, a register path, and the clk_core, clk_reg and clk_div port entries start with 7.5, 11.5
and 13.4 ps. Only func-fast's clk_out entry starts at 0, since `read_valid/D` is its view's worst. Most of the 900
clock cuts of the new R0 fitted before those few picoseconds were spent, and the 466 refusals at the div-fast
ports entries came once they were.

## What the clock cuts do to hold

To see what the entry protects, we replayed only the clock via records of e1ceba8's run onto each R0 (1,318 on the
old R0 and 1,410 on the new one, through `python3 -m alruba_fin replay`). We then timed R0 and that copy in the
four views with the tool's own extraction, the guard's plain view. An OpenSTA session with the mode's SDC on each
copy listed every register's clock arrival, the mean, and the register that `at_mean_arrival` chose.

| R0 | View | Worst hold, R0 (ns) | Worst hold, clock cuts only (ns) | Endpoint after |
|---|---|---|---|---|
| old | div-fast | 0.098718 | 0.098641 | `buffer_data[0]/D` (port of clk_core) |
| old | div-slow | 0.332853 | 0.332024 | `commit_request/D` (port of clk_reg) |
| old | func-fast | 0.088474 | 0.088319 | `read_valid/D` (port of clk_out) |
| old | func-slow | 0.304938 | 0.304956 | `read_valid/D` |
| new | div-fast | 0.094849 | 0.097884 | `stream_init_prob[5]/D` |
| new | div-slow | 0.303383 | 0.306042 | `stream_init_prob[5]/D` |
| new | func-fast | 0.091596 | 0.092688 | `read_valid/D` |
| new | func-slow | 0.303383 | 0.306042 | `stream_init_prob[5]/D` |

On the old R0 the clock cuts alone miss the guard's hold bar by 0.08, 0.83 and 0.16 ps in three views, always at a
port. On the new R0 every view's worst hold gets better. So the ports do need a charge, but not the one they get.

At the fast corner on the old R0, the cuts move clk_core's mean arrival by −7.55 ps. The registers move by −10.7
to −3.5 ps (median −7.8), and the launch, now at `memory[6][0]` in place of `releasing`, came 7.55 ps earlier. A
port's hold slack follows the reference register's shift less its capture register's shift, and the two largely
cancel. Over the 97 port endpoints of div-fast the mean change was +0.03 ps (+0.06 ps on the new R0). The loss
comes from the skew between the two registers:

| Port endpoint (old R0, fast corner) | Reference shift (ps) | Capture register shift (ps) | Difference (ps) | Measured hold change (ps) |
|---|---|---|---|---|
| `buffer_data[0]/D` (clk_core) | −7.55 | −3.48 | −4.07 | −3.52 |
| `buffer_last/D` (clk_core) | −7.55 | −8.77 | +1.22 | +2.05 |
| `commit_request/D` (clk_reg, div-slow) | −0.87 | 0.00 | −0.87 | −0.83 |
| `read_valid/D` (clk_out, func-fast) | −0.48 | −0.28 | −0.20 | −0.16 |

The budget's charge differs from this in three ways:

* It charges the launch side alone. The capture register of a port sits in the same tree and mostly moves with the
  mean. `buffer_last/D`, whose zero allowance refused 959 cuts, actually gained 2 ps.
* It charges the mean, not the named reference register. The reference can also change with the edits, as it did
  here at every corner, and no charge models that.
* The cost model charges each cut its net's whole load, ΔR·C/2, and moves every sink of the net by that amount,
  wherever the via sits. For the same cuts at the fast corner the weighted sum comes to −16.6 ps on clk_core's
  mean and −9.4 ps on clk_reg's, against −7.5 and −1.6 ps measured. On the new R0 it comes to −13.5 and −17.5 ps,
  against −3.9 and −6.1 ps.

## Sketch: a clock cut charged from its net's RC tree

A second cut at node k of a net halves that via's resistance (ΔR = −R_cut/2). By Elmore, every sink s behind the
via arrives earlier by ΔR·C_down(k), where C_down(k) is the capacitance below the via, and sinks that are not
behind it do not move. The enclosure metal adds ΔC at node k, and it delays every sink s of the net by (R_drive +
R_shared(s, k))·ΔC plus the driver's slew term. R_shared is the resistance common to the paths from the driver to
s and to k. The sinks of a clock net are buffer inputs and register clock pins, so a change moves all the
registers below a sink by that sink's delay. A cut near one register's clock pin then moves that register alone,
by about R_cut/2 times its pin capacitance.

Each check has a launch pin and a capture pin on the clock side. A port path timed against a register takes that
register's clock pin, the reference, as its launch pin. The check's hold slack changes by Δa(launch) + Δdata −
Δa(capture), and its setup slack by the opposite. The common path drops out by itself, so on clock nets the
`branch` and `common` roles and the share weights are no longer needed. For a port timed against the mean, the
charge is taken at the named reference pin. A change of pick is covered by keeping the shift of the mean within
the gap between the chosen register's offset and the next register's, or by charging the worst of the few
registers that could be picked.

What would change in `alruba_fin`:

* `alruba_fin/odb/timing.tcl`: for each recorded path, the launch clock pin (from the path) and the capture clock
  pin (from `target_clk_path`), and for a port path the reference pin that `::clock_arrival::chosen` names. For
  every such pin, its chain from the clock source as pairs of net and load pin, which `clock_path_to` can return
  in place of net names alone. For each clock with a reference, the mean arrival per corner and the few registers
  nearest it with their arrivals. `sinks_below`, `tree_nets` and `mean_weights` would go.
* `alruba_fin/timing.py`: `Endpoint` and `View.load` read the pins and chains. A new RC tree class builds each
  clock net's tree from the snapshot's wires and vias (`wire_rects`, `WIRE_OHM_PER_UM`, `WIRE_CAP_FF_PER_UM`, the
  kit's cut resistances) and gives the delay at each load pin for a cut at (x, y, cut layer). `CostModel.delay`
  and `second_cut_delay` return delays per load pin for clock nets, and `Budget.cost_both` and `Extractions` carry
  them. `_ViewBudget.__init__`, `_costs`, `fits`, `refusals`, `charge` and `headroom` charge a check the
  difference of its pins' arrivals, in place of `_harm` by role and `_scaled` by share, and the `ports of CLOCK`
  entries go. `_stub_gain` in the guard's worst-path round would take the same per-pin sign.
* `alruba_fin/vias.py`: `TimingCost.delays` passes the via's location and cut layer, and `TimingCost.detail`
  reports the pins that refused a cut with their shifts.

Data nets can keep today's scalar charge. The per-pin form is needed only on clock nets, which keeps the cost of
building trees to the clock network (about 900 tree nets at full size).

## Not run or not checked

* No run was judged by `tests/judge_block.sh` (signoff's parasitics and its bars). The tool's exit codes and the
  isolation timing use the tool's own extraction, which is the guard's plain view.
* The isolation replays e1ceba8's clock cuts only. The clock cuts that f613109 keeps on the new R0 (900) were not
  isolated.
* The 60 (old R0), 24 (new R0) and 328 (full size) clock vias that the report gives up for timing with no
  overdrawn entry named were not traced.
* The OpenSTA session for the clock arrivals is our own script (it sources the mode's SDC and mirrors the derates
  of `alruba_fin/odb/timing.tcl`). Its worst hold matched the tool's own R0 timing in all four views on both R0s,
  and its arrivals were not checked in any other way.
* No full-size run was made. The full-size figures come from the release's report alone, and the new entropy RTL
  has not been run at full size.
* The RC tree charge is a sketch. Nothing of it was implemented or measured.
