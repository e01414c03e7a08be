# Timing recovery on the reduced entropy block

Tool of 53166c0 (recovery added), reduced entropy R0 at 8.67 ns, rebuilt from committed files in this
session's build folder. Two runs of `python3 -m alruba_fin run tests/cases/entropy-reduced.toml`, each read from
its `report.json`, and one run that took every placeable swap whatever its gain, to carry swaps through R1, the
later steps, the guard and the replay.

## What recovery found

| Figure | Value |
|---|---|
| Planning pass (vias and fill, nothing refused) | 23.2 s, 24,133 second cuts, 27,333 edits charged |
| Targets (view and endpoint entries overdrawn) | 14, need 1.406 ns in all |
| Cells driving the targets' path nets | 238 |
| No stronger drive in the library | 141 |
| No free filler sites beside the cell | 73 (drives tried, one or two a cell) |
| Stronger drive would need new wiring | 61 |
| Placed with R0's wiring as it is | 4 cells |
| Placed swaps with a gain of 0.5 ps or more | 0 |
| Cells that did not fit, timed as if they had | 134 timed, 28 with a gain, 9 taken in the timer alone |
| What those 9 would have bought | 0.362 ns of the 1.406 ns, 12 of 14 targets still short |
| Recovery's time | 42.3 s (sessions ready in 3.7 s) |

So on this block the stronger drives that fit buy nothing, and even every cell that lacked room or wiring would
have bought a quarter of the need. The lane paths are carries of two-input gates that the flow's repair already
sized up (`nand2_2`, `nor2_2`, `buf_8`), and the cells without a stronger drive (`xor2_1`, `xnor2_1`,
`a22oi_1`, `o21ai_1`) cannot be sped up by a swap at all.

A probe of the session on the worst endpoint (`low[22]`, plain extraction, func-slow) showed why single swaps
stop at about 13 ps there: after one swap on the worst path, the next path to the same register, 13 ps behind,
sets the slack, and many swaps of different cells ended at the same 0.1636 ns. Weaker drives for the side loads
of the path nets (a `buf_8` to `buf_4`, a `nor2_2` to `nor2_1`) gave the same order of gain and cost the other
endpoints of those loads; they are not built.

## The forced run

With the choice made to take the 4 placeable swaps (`or2_1` to `or2_2`, two `inv_1` to `inv_2` in place, and
`nor2_1` to `nor2_2` shifted one site left), the run went through the reexport, R1 (17.5 s, no take-back),
antenna repair, vias, fill, the guard and the write, and the change list held the 4 swap records first. Signoff
on that finished block passed equiv (5 of 5), lvs (8 of 8), drc with the kit's extra rules (3 of 3), placement
and routing. The forced run's changes were made by a probe script outside the repository and are not kept.
