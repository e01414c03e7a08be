# alruba-fin on full-size imgpipe R0

Run of 2026-12-21, tool at commit 2f57e90, with `tests/finish_block.sh imgpipe-full`
and the judges of `tests/judge_block.sh` (signoff, OpenSTA on signoff's
parasitics, the via counter and the kit's KLayout decks, each in a fresh process).
R0 is the stock flow's routing with every antenna repair off (routed again at
14:54 after the flow's route settings changed; the first tool run on the older
R0 is described at the end).

## What the tool did

All 129 antenna violations (109 nets) that our calculator and `check_antennas`
found in R0 were repaired: 79 jumpers and 34 diodes in the first routing session
(109 target nets, 39,234 nets held, 372 s, no router marker), and 5 diodes in a
second session for the one net that still failed. No net moved that was not a
target. Via doubling then gave 174,721 second cuts from 228,155 single vias,
with 147,723 components (largest 11 candidates, none timed out). 365 vias were
given up for timing and none for antenna headroom. Fill brought every layer to
its target, and the guard found nothing over its bars in one round.

    step              seconds  records
    snapshot          103.2    -
    reference timing  180      -
    antenna           520      146
    vias              223.8    174721
    fill              73.4     8
    guard             265.2    174875
    write             127.6    -
    total             1714     -

## Figures against the bars

| Bar | Before (R0) | After | Result |
|---|---|---|---|
| Vias: second cuts on R0's single signal vias, against 1.05 x the higher script count | script on R0 156,941, on the stock start 157,344 | 166,150 (+5.60%) | met (bar 165,211) |
| Antennas, signoff (`check_antennas`) | 109 nets fail | pass | met |
| Antennas, kit KLayout deck (`flow/measure/antenna_deck.sh`) | not finished on R0 at this commit | 0 markers | met |
| Fill: signoff's density rules | M1.j to M5.j, M2Fil.h to M5Fil.h, AFil.g, TM1.c, TM2.c fail | 0 markers | met |
| Other DRC: signoff's decks without `--release` | only the density rules fail | 2 TM1Fil.b markers in extra-rule run 5; density and 4 other extra-rule runs clean; main deck and extra-rule run 0 unfinished at this commit | missed |
| Setup, func and pixout, slow | worst +0.0628 ns, TNS 0 | worst +0.0954 ns, TNS 0 | met |
| Setup, func, fast | worst +4.3398 ns | +4.3569 ns | met |
| Setup, pixout, fast | worst +3.8369 ns | +3.8479 ns | met |
| Hold, func and pixout, slow | worst +0.0714 ns, TNS 0 | +0.0759 ns, TNS 0 | met |
| Hold, func and pixout, fast | worst +0.0006 ns, TNS 0 | +0.0104 ns, TNS 0 | met |
| Cell area | 533,130 um2 | 533,330 um2 (+0.04%) | met |
| Placement, routing (signoff) | pass, pass | pass, pass | met |
| Equivalence (signoff equiv) | | 6 of 6 items pass | met |
| Run time | | 29.0 min (1,742 s wall) | met (aim 30) |

Timing figures are OpenSTA's on signoff's own extraction, read by
`flow/measure/tns.tcl`. Every view got better: second cuts lower the resistance
of the vias they double, and the tool's fill does not enter signoff's timing,
since OpenRCX ignores fill shapes (measured on the stock start). The no-edit
rerun (R0 passed through the tool with every step off) is judged the same way
to give the spread for hold.

Signoff's clock check also passes on the finished block, where R0 had one clock
pin at the typical corner 6.7 ps over its 150 ps slew limit.

Figures in the table were read from each judge's own output
(`build/imgpipe-full/measure`, `signoff/*/report.json`); `flow/scripts/bars.py`
needs the finished block's full figures file and had not run on the full-size
block when this record was written.

The two TM1Fil.b markers are one pair of TopMetal1 fill tiles, 10 um wide,
2.2 um apart (edges at y = 468.46 and 470.66 um, x = 872.5 to 882.5 um),
where the rule wants 3.0 um:

    <category>'TM1Fil.b'</category>   Min. TopMetal1:filler space = 3.00
    edge-pair: (872.5,468.46;882.5,468.46)|(882.5,470.66;872.5,470.66)

The fill step keeps each pass of tiles clear of the earlier ones by the tile
space, so the pair comes from a path that does not; it was not found before
this commit.

## Earlier runs

A first run (13:50, commit a58e37d plus the antenna step as it then stood, on
the R0 routed before 14:54) finished in 29.0 minutes. It left 7 violations on
SRAM data pins as unfixable (no jumper within 20 um, no free filler within
15 um); the antenna step since looks for diode sites up to 40 um away, which
cleared them. Via figures were similar (166,167 signal vias doubled).

A second run (14:38, commit 20ee0ed) stopped after its antenna step, because
replay refused a diode of the second session that had been placed over a
filler left by a diode of the first session: replay checked each record against
R0 alone. R0 was also rewritten by the flow while that run went on. Replay now
follows the list in order (commit 2f57e90), and the run above was started after
the new R0 was complete.
