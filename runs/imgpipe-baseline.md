# imgpipe start figures: R0 and the stock start

Full-size imgpipe, sources and flow settings as committed in 03db680, routed by
`make imgpipe-full` (the stock flow, ihp-sg13g2, slow and fast corners, pixel
period 8 ns). R0 and the stock start are two routing runs from one clock-tree
database; R0 has every antenna repair off, the stock start keeps the flow's
repairs and its density fill. The R0 used by the tool was written at 14:54 on
2026-12-21, after the route settings were last changed.

## Block

| Figure | R0 |
|---|---|
| Die | 1,134.6 x 1,134.6 um (4 density windows) |
| Placed cells (no fill) | 39,421, of which 15 SRAMs (263,203 um2) |
| Cell area | 533,132 um2 |
| Utilisation | 66.1% |
| Wire length | 1,382,969 um |
| Vias on signal nets | 227,920, all single |
| Router violations | 0 |

Synthesis counts 32,654 cells with buffers excluded (`doc/imgpipe.rst`). The
pixel period of 8 ns leaves R0 at +0.063 ns of setup slack at the slow corner.

## Timing of R0 (signoff, OpenSTA on signoff's parasitics)

| View | Setup worst | Setup TNS | Hold worst | Hold TNS |
|---|---|---|---|---|
| func, slow | +0.0628 | 0 | +0.0714 | 0 |
| func, fast | +4.3398 | 0 | +0.0006 | 0 |
| pixout, slow | +0.0628 | 0 | +0.0714 | 0 |
| pixout, fast | +3.8369 | 0 | +0.0006 | 0 |

The no-edit rerun (R0 through alruba-fin with every step off) gave the same
figures in every view, so the spread of a rerun is 0.

Signoff on R0 (`--only timing,placement,routing,antenna`): placement, routing,
slack, electrical and the rest pass; antenna fails (109 nets), and clocks fails
on one clock pin whose slew at the typical corner is 156.7 ps against 150.

    FAIL  antenna      0 of 1 items passed, 63 s
            fail nets: 109 nets break an antenna rule: _00066_ on Metal4 at
            u_colour.out_data[0]$_DFF_P_/D (ratio 232.77, at most 200.00), ...
    FAIL  clocks       15 of 16 items passed, 446 s
            fail slew/func/typ_1p20V_25C: 156.69 ps (at most 150), u_filter.group[1][32]$_DFF_P_/CLK

## The measurements the plan rests on

1. OpenRCX does not read fill shapes. On the stock start of a small stand-in
   block routed by the same flow (8,014 fill shapes) the extracted capacitance
   was 3.2191 pF with and without its fill; with the fill turned into grounded
   wiring it was 3.4646 pF (+7.6%), and slow setup TNS went from -57.74 to
   -58.56 ns.
2. Antenna violations of R0: `check_antennas` and our calculator agree on every
   figure, 129 violations at 115 gate pins on 109 nets. The kit's KLayout deck
   on R0 was still running when this record was written.
3. Density of R0 (block-wide, and the worst of the four windows where the deck
   has window rules), in percent:

   | Layer | Block | Worst window | Block minimum |
   |---|---|---|---|
   | Metal1 | 27.8 | 28.0 | 35 |
   | Metal2 | 14.6 | 14.9 | 35 |
   | Metal3 | 16.5 | 17.0 | 35 |
   | Metal4 | 13.5 | 14.3 | 35 |
   | Metal5 | 9.8 | 10.7 | 35 |
   | TopMetal1 | 7.3 | | 25 |
   | TopMetal2 | 7.4 | | 25 |
   | Activ | 31.4 | 31.6 | 35 |
   | GatPoly | 17.0 | | 15 |

   Signoff's density rules on R0 fail M1.j to M5.j, M2Fil.h to M5Fil.h, AFil.g,
   TM1.c and TM2.c; every other rule of the main and extra decks passes.
4. One scratch routing session on full-size R0 that routed 5 target nets with
   the other 39,194 nets held as special wiring took 57.7 s (detailed routing
   33.9 s of it).
5. Single vias on signal and clock nets in R0: 227,920 (215,813 on signal and
   12,107 on clock nets).

## Coordinate-order script

The owner's script (`flow/scripts/coordinate_vias.py`) gave a second cut to
156,941 of R0's single signal vias, and to 157,344 of the stock start's. The
higher one, 157,344, is the via bar's base, so the bar is 165,211.

## Not run

The stock start's signoff figures (timing, antenna, drc) were not gathered for
the full-size block in this session; only the coordinate-order script ran on
it. The stricter copy of the antenna deck was not run at full size.
