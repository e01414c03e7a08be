# imgpipe drop: the tool on the drop's R0

The drop's R0 and stock start are those of `runs/imgpipe-drop-build.md` (section "Routed by `make imgpipe-drop`"),
with their start figures recorded there before the tool first ran. The tool ran with `tests/cases/imgpipe-drop.toml`,
imgpipe's settings with the drop's file names, through `tests/finish_block.sh imgpipe-drop` in the release clone,
and was judged by `tests/judge_block.sh imgpipe-drop` in fresh processes. The via bar is 1.05 x 158,393 = 166,313
(the stock start's script count).

## Run 1, tool at e9c0e09: slow hold at an SRAM input

Exit 3 after 23.1 min (snapshot 53 s, reference timing 130 s, antenna 102 s, vias 132 s, fill 47 s, guard 749 s,
write 47 s). The guard's first round found slow setup in the all-metal view under its floor (-0.0452 ns against
-0.0065) and slow hold in the plain extraction 8.3 ps under R0 (0.0874 against 0.0957) at the SRAM input
`u_linebuf.g_ram[1]` `A_DIN[4]`, the endpoint with R0's worst slow hold. Three rounds met the setup floor but left
the hold as it was. The replay gave the same DEF, and the tool's count was 167,477 second cuts (+5.7%, met).

The judge was stopped after its timing part, to free the block for the next run. OpenSTA on signoff's parasitics:

| View | R0 | Finished |
|---|---|---|
| func, slow: setup WNS / hold WNS (ns) | +0.1246 / +0.0957 | +0.1231 / +0.0874 |
| func, fast: setup WNS / hold WNS (ns) | +4.3431 / -0.0181 | +4.3672 / +0.0032 |

So signoff sees the same 8.3 ps, and the hold row misses. The path runs from `clknet_leaf_420_clk_pix_regs`
through `g_ram[10].write_data[4]` and three hold buffers into the SRAM, and the only edits on it were 102 second
cuts on its capture clock (`clk_pix` through the `delaynet` chain to `clknet_leaf_3_clk_pix`). A faster capture
clock should help hold, but the SRAM's setup rose 20 ps as its hold fell 8 ps: its setup and hold times are tables
over its clock's slew, and the sharper edge moved them more than it moved the arrival. The cost model and the
worst-path round took those cuts as helping hold, so nothing undid them.

Fix (883bd0a, review row R15): the timing script marks endpoints at a macro, and their capture clock nets count as
`branch`, charged either way by the budget and taken off either way in the worst-path round.

## Run 2, tool at 883bd0a: worse, and the change withdrawn

Exit 3 after 24.7 min (guard 846 s). The via step left the SRAM's capture clock single, and no record of the
change list names a net of the failing path. Yet the guard's first round found the same endpoint at slow hold
0.0464 ns (R0 0.0957) and fast hold -0.0344 ns (R0 -0.0181), and no round moved it. In the plain extraction of that
round its last data net `net9547` has 33.2 fF against 44.2 fF on R0, `net10670` 101.9 against 94.2, and the
SRAM's clock leaf `clknet_leaf_3_clk_pix` 173.5 against 183.2, although none of them was edited. Why those nets
changed was not traced. Signal vias were 167,476. The run was not judged.

The change was reverted (69a0b55), so the release's tool is that of run 1, and run 1's finished block was judged
in full from a copy of its outputs kept aside (below). Review row R15 stays open.

## Run 1 judged in full

`bash tests/judge_block.sh imgpipe-drop` on run 1's outputs (restored from the copy taken after its replay check,
with its via counts and run time), in fresh processes on an otherwise quiet machine apart from a CI run:

```
vias                                     met     167477 (+5.7% against the higher script count)  (bar: >= 1.05 x 158393 = 166313)
antennas                                 met     kit deck 0 nets, check_antennas 0 nets, 0 listed unfixable
fill                                     met     0  (bar: 0 density violations)
hold func/fast_1p32V_m40C                met     WNS -0.0181 -> 0.0032, TNS -0.0181 -> 0.0000 (spread 0.0000, 0.0000)
hold func/slow_1p08V_125C                MISSED  WNS 0.0957 -> 0.0874, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)
hold pixout/slow_1p08V_125C              MISSED  WNS 0.0957 -> 0.0874, TNS 0.0000 -> 0.0000 (spread 0.0000, 0.0000)
setup func/slow_1p08V_125C, all metal    met     WNS 0.0273 -> -0.0199, TNS 0.0000 -> -0.0309  (bar: WNS and TNS within 0.160 ns of R0)
area                                     met     534497 -> 534704 um2 (+0.04%)  (bar: added cell area under 2%)
run time                                 met     23.3 min  (bar: 30 minutes (aim))
bars: 27 met, 2 missed
```

27 of 29 rows are met: vias +5.7%, all 121 antenna nets repaired, 0 density markers, no new drc, routing, lvs and
grid as R0, every setup row in both views, the fast and typical hold rows (R0's one fast hold violation is gone),
area, placement, equiv and run time. The two misses are one endpoint, the SRAM input above, in modes func and
pixout at the slow corner. The misses have had two attempts (run 2 above, and the guard's own worst-path round,
which found nothing on the path to undo); the third is run 3 below.

Replay refusal: `bash tests/drop_replay_refusal.sh` refused the change list of imgpipe's release run on the drop's
R0 with exit 2 and the fingerprint error, wrote nothing and left the database's digest unchanged
(`runs/release-2.0.md`).

## Cause of the miss, traced

We compared R0, run 1 and run 2 net by net. The finished DEFs were read into per-net wiring and second-cut via
names were folded back to their single-cut names. The wiring of 123 nets still differed from R0 in run 1: the 121
antenna targets and the two supply nets (diodes and their fillers). Of those, only one had a segment on the same
layer within 0.6 um of a segment of the failing path's last net: `net9520`, an antenna target repaired with two
diodes. In R0 its 191 um of Metal3 at
y = 658.98 um lies on the track next to `net9547`'s 154 um of Metal3 at y = 659.40 um, the last data net into
`A_DIN[4]`. The diode repair destroyed `net9520`'s wire and routed it again from a fresh global route, which took
it to Metal4 at x = 830 um, far from `net9547`. The jumper planner had found no legal jumper for it
("no legal jumper for place9519/A on Metal4 within 20.0 um"), so a diode was the only repair.

The path was then timed in OpenROAD at the slow corner, func mode, on an OpenRCX extraction of each finished
database made with signoff's rule file and cut resistances (no corner scaling, so the figures sit below signoff's
but compare among themselves). Rising data at `A_DIN[4]`:

| Block | `net9547` total cap (fF) | `A_DIN[4]` slew (ns) | data arrival (ns) | `A_CLK` arrival (ns) | SRAM hold time (ns) | slack (ns) |
|---|---|---|---|---|---|---|
| R0 | 39.8 | 0.1858 | 2.5277 | 1.8298 | 0.5840 | 0.0640 |
| run 1 | 29.9 | 0.1461 | 2.5130 | 1.7915 | 0.6180 | 0.0535 |
| run 2 | 29.9 | 0.1461 | 2.5130 | 1.8288 | 0.6193 | 0.0149 |

`net9547` lost a quarter of its capacitance with its neighbour. Its data arrived 15 ps earlier, and the sharper
slew raised the SRAM's hold time by 34 ps, since its hold table rises steeply as the data edge sharpens. In run 1
the 102 second cuts on the SRAM's clock brought `A_CLK` 38 ps earlier, which made up most of that: those cuts
helped hold, as the cost model said. Run 2 left that clock single and lost the whole 49 ps, which is why the change
of run 2 (capture clocks at macros counted as `branch`) was the wrong fix. The earlier note in run 1 (the sharper
clock edge moving the SRAM's hold time) does not stand: the clock slew at `A_CLK` moved by 10 ps and the hold time
followed the data slew.

Neither the cost model nor the guard's worst-path round could see the cause, since the edit lay on another net.
The guard found the loss but had no edit on the path to undo.

## Run 3, tool at 837d791: met

Fix (837d791, review row R15): a diode net is routed along its own former path. Its wire is still taken off, but
the router's guides are its former routing shapes and one box from each diode's pin to the nearest of them, in
place of a fresh global route; a net that the router cannot route there gets a free reroute with the same diodes in
the second session. Before the change was written, a trial copy of the session script (guides along the former shapes, and a box
from each diode to the nearest shape on Metal1 to Metal3 only) routed `net9520` alone with its two diodes on the
drop's R0. It gave back its Metal3 at y = 658.98 um from x = 580.80 to 771.84 um, with short Metal2 stubs to the
diodes, where the free reroute of the same session left that track. In run 3 itself the session's result shows the
same Metal3 segment on `net9520`.

`FINISH_PART=tool FINISH_ALLOW_OVER=1 bash tests/finish_block.sh imgpipe-drop` in the release clone, on an idle
machine: exit 0 after 929 s (snapshot 44 s, reference timing 129 s, antenna 85 s, vias 116 s, fill 40 s, guard
370 s, write 38 s). All 121 antenna nets were repaired in one session, 35 of them with diodes on their own path and
no router marker. The guard's first round found the all-metal slow setup under its floor (-0.0245 ns against
-0.0065) and undid 398 fill tiles, after which every view met. Slow hold in the guard's extracted view is 0.1358 ns
against R0's 0.0957, and fast hold 0.0199 against -0.0181. The replay gave the same DEF, and the tool's count was
167,950 second cuts (+6.0%, bar 166,313). Timed as above, `net9547` has its R0 capacitance again (39.8 fF) and
its R0 data arrival (2.5277 ns), `A_CLK` is 38 ps earlier as in run 1, and the slack is 0.1029 ns against R0's
0.0640.

Run 3 was not judged by itself: the release was run again with the tool of ab34cb2, whose `alruba_fin/` differs from
837d791 only in the report's `path` field of diode repairs, and its judged figures are in `runs/release-2.0.md`.
