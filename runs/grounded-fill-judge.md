# Grounded-fill judge taken off the tool's code

Signoff extracts with OpenRCX, which ignores fill shapes, so the judge times R0 and the finished block again with their fill as grounded metal. Until this change that judge imported the tool's corner settings and ran the tool's own extraction script on the fill held in the tool's database. A fault in the tool's fill handling, such as fill left out or written on the wrong layer, would then have passed the tool's timing guard and the judge alike.

## Method

`flow/measure/grounded_fill.py` keeps its command line and its output (one entry per signoff view in `measure/STAGE-grounded-fill.json`), and imports nothing from the tool. For each stage it calls `flow/measure/fill_to_wiring.py`, which works as follows:

1. It reads the metal fill from the product, the stage's `6_final.gds`, flattened with klayout. The fill layers come from the kit's layer properties (`Metal1.filler` to `TopMetal2.filler`, datatype 22 on GDS layers 8, 10, 30, 50, 67, 126 and 134). A test checks that the kit's LEF/DEF layer map streams database fill onto the same pairs. Front-end fill (Activ, GatPoly) is not metal and is left out.
2. It loads the stage's `6_final.odb` in OpenROAD without writing it back (`fill_to_wiring.tcl`), deletes the database's own fill, and adds every GDS fill rectangle as special wiring of the ground net (VSS).
3. It extracts with OpenRCX, the kit's `IHP_rcx_patterns.rules` and the cut resistances of signoff's own extraction script for that layout. It fails if signoff extracts with a rules file that differs from the kit's.
4. It writes one SPEF per signoff corner with the `*C_UNIT` and `*DIVIDER` lines of signoff's SPEF for that corner, because that is how signoff applies its spread (capacitance x1.12 at the slow corner and x0.88 at the fast corner).

The judge then runs each of signoff's slow and fast timing sessions of the stage through `flow/measure/tns.tcl` on those SPEFs, two at a time. On a stage without fill it requires each SPEF to equal signoff's apart from the date line, so R0 gives signoff's plain figures by construction. A warning of the timer on the SPEF fails the judge too, because a net that the session's database lacks shows up only as a warning. It also writes the fill counts of the GDS and the database by layer into `fill.json` beside the SPEFs, and prints a line when they differ.

## Full-size comparison

The finished full-size block is the tool's run at commit 0a97702. R0 is the baseline run's. The judge's scripts were uncommitted work at the time of this run. It ran in a build folder of its own, with read-only links to those inputs and signoff's sessions. The finished block's five session scripts named a worktree that no longer exists, so copies of them were pointed at an extract of `constraints/` at 0a97702, which is identical to the current one. Nothing else in them was changed.

```
JUDGE_CORES=2 python3 flow/measure/grounded_fill.py BUILD tests/cases/imgpipe-full.toml r0 fin

grounded fill r0: fill as grounded wiring: 0 shapes {}
grounded fill fin: fill as grounded wiring: 122216 shapes {'Metal1': 7684, 'Metal2': 36906, 'Metal3': 29470, 'Metal4': 22740, 'Metal5': 19239, 'TopMetal1': 3095, 'TopMetal2': 3082}
```

The GDS holds exactly the fill that the tool's change list records, layer by layer, and so does the database. Both stages took 3 min 24 s. The extraction with fill gives 259.196 pF of net capacitance at the slow corner, against 234.945 pF in signoff's SPEF, and the old judge's SPEF gives the same total to the last digit.

The table lists setup and hold in ns. "New" is this judge, "old" is the judge that used the tool's script, and the guard column is the tool's own grounded-fill timing from its report (final round).

| View | Figure | R0 new | R0 old | R0 signoff | Finished new | Finished old | Finished guard |
| --- | --- | --- | --- | --- | --- | --- | --- |
| func, slow | setup WNS | 0.0628 | 0.0628 | 0.0628 | 0.0674 | 0.0674 | 0.067421 |
| func, slow | hold WNS | 0.0714 | 0.0714 | 0.0714 | 0.1767 | 0.1767 | 0.176660 |
| func, fast | setup WNS | 4.3398 | 4.3398 | 4.3398 | 4.3352 | 4.3352 | 4.335197 |
| func, fast | hold WNS | 0.0006 | 0.0006 | 0.0006 | 0.0531 | 0.0531 | 0.053107 |
| pixout, slow | setup WNS | 0.0628 | 0.0628 | 0.0628 | 0.0674 | 0.0674 | 0.067421 |
| pixout, slow | hold WNS | 0.0714 | 0.0714 | 0.0714 | 0.1767 | 0.1767 | 0.176660 |
| pixout, fast | setup WNS | 3.8369 | 3.8369 | 3.8369 | 3.8026 | 3.8026 | 3.802595 |
| pixout, fast | hold WNS | 0.0006 | 0.0006 | 0.0006 | 0.0531 | 0.0531 | 0.053107 |

Setup and hold TNS are 0 in every view and column. The gap between the new judge and the old one is 0 in all 16 figures of each stage, and the gap to the guard is below the judge's 0.1 ps rounding. `bars.py --folder` on this build folder gives the same eight grounded-fill rows as the run at 0a97702, all met. On the reduced block the new and old judges also agree in every figure.

## Seen to fail

Three copies of the finished full-size block were judged, each with an edited copy of its GDS and everything else linked. The edits were made by scratch scripts outside the repository.

| Copy | GDS edit | Setup WNS, slow (func and pixout) | Hold WNS, slow / fast | bars.py |
| --- | --- | --- | --- | --- |
| Finished block | none | 0.0674 | 0.1767 / 0.0531 | 8 of 8 grounded rows met |
| Tiles beside the worst path | 292 tiles added | -0.9821 (TNS -5.4404) | 0.1776 / 0.0531 | setup slow func and pixout MISSED |
| Fill on the wrong layer | Metal2 and Metal3 fill swapped, Metal4 and Metal5 too | 0.1869 | -0.0792 / -0.0493 | hold in all four views MISSED |
| Fill dropped | every metal fill layer cleared | 0.0957 | 0.0788 / 0.0132 | all met |

The worst setup path of the finished block (slow corner, func) ends at `u_filter.row_sum[0][19]` and runs through 37 data nets. A fill tile 1 um wide was laid on each side of every wire segment of those nets, on the segment's own layer, at that layer's minimum spacing (0.21 um on Metal2 to Metal5), and was cut back to the same spacing from every other shape of that layer. The tiles added 225 fF to those nets (515.4 to 740.6 fF at the slow corner), and `bars.py` reported:

```
setup func/slow_1p08V_125C, fill grounded    MISSED  WNS 0.0628 -> -0.9821, TNS 0.0000 -> -5.4404  (bar: WNS and TNS within 0.160 ns of R0)
setup pixout/slow_1p08V_125C, fill grounded  MISSED  WNS 0.0628 -> -0.9821, TNS 0.0000 -> -5.4404  (bar: WNS and TNS within 0.160 ns of R0)
```

The worst setup paths of the reduced block run from an SRAM output through a single short net, and no tile beside that net could cost the 124 ps bar, so the tiles were tried on the full-size block only.

With its fill dropped, the finished block gives signoff's plain figures exactly, so timing never misses a row for missing fill. The density bar is the one that catches that case. The judge still names it: on the reduced copy with its fill dropped it printed `fill in the database differs from the GDS: 12103 shapes`. Fill moved to the wrong layer changes setup and hold alike, and costs hold in every view. On the reduced block both edits changed the figures too, by a few picoseconds (setup of pixout at the fast corner 3.1800 ns as finished, 3.1903 with fill dropped and 3.1810 with fill moved).

A copy that paired the full-size database and GDS with the reduced block's sessions was refused:

```
grounded_fill: fin func/fast_1p32V_m40C: 2254 warnings on the grounded-fill SPEF, first: [WARNING STA-1650] .../fast_1p32V_m40C.spef line 116051, net _00000_ not found.
```

The flow tests in `flow/test_grounded_fill.py` were each seen to fail on a planted fault in a copy of the scripts. The planted faults were: no GDS check, no check of the session's files, no settings check, the top metals left out of the fill layers, the drawing datatype read as fill, fill read from the top cell only, SPEF warnings ignored, and an import of the tool.

## Not run

- The typical corner is not timed with fill grounded, as before. The judge takes signoff's slow and fast sessions only.
- The judge ran from the command line only, not through `tests/judge_block.sh` or CI. `make test-fast` names `flow/test_flow.py` alone and does not yet run `flow/test_grounded_fill.py`.
- Fill on datatype 22 inside a cell's or macro's own GDS would be timed as well. These blocks have none, as the GDS count equals the change list's.
- The tiles of the planted copy were not checked against the kit's DRC deck.
- The three edited copies were judged before the SPEF-warning check and the database fill count were added to the scripts. Their timing logs hold no warning.
- The reduced block's build folder does not record the commit of the tool that finished it.
