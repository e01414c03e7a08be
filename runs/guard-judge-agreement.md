# The guard's all-metal copy against the judge's

## The difference on imgpipe's release block

Release 2.0's imgpipe run (tool ab34cb2) disagreed with its judge in the all-metal view at the slow corner. The
guard timed R0 with a worst setup slack of +4.9 ps and the finished block with -39.4 ps (TNS -39.4 ps), and
undid nothing. The judge gave -46.3 ps on R0 and -78.6 ps (TNS -132.7 ps) on the finished block. The finished
block was kept (`build/imgpipe-full/fin` of the release run), so both copies were made again from the same two
layouts and timed in signoff's own func sessions, endpoint by endpoint, with a small OpenSTA script that reads
each endpoint's setup and hold slack.

The two copies differ only in the metal they add to signoff's plain extraction. The plain extractions are the
same: the guard's own extraction of R0 gives signoff's worst slow setup slack (0.062791 ns) to the last digit,
and the judge checks that its bare extraction equals signoff's SPEF. In the all-metal copies of R0:

| Copy | Metal drawn off the wires (um2) | Total net capacitance, slow (pF) | R0 slow setup WNS (ns) |
|---|---|---|---|
| plain (signoff) | none | 236.36 | +0.0628 |
| judge (`flow/measure/via_metal.py`) | 4,488 via, 3,446 patch | 249.28 | -0.0463 |
| guard of ab34cb2 | 4,522 via | 243.34 | +0.0049 |
| guard with patches | 7,636 via and patch | 246.64 | -0.0239 |
| guard of 1481b17 | 7,935 via and patch | 249.55 | -0.0479 |

The guard was the copy that drew the wafer wrong, in two ways.

* It left out the router's patches (the RECT steps of a net's wire), which are 43% of the metal that lies off
  the wires. OpenRCX skips them, like the via masters' metal, so only a copy that draws them sees them. On the
  worst endpoint (`u_filter.row_sum[0][19]`) this was 22 of the 51 ps.
* It drew each piece at its full length as paths of the layer's width, as many as fit across, dropped pieces
  thinner than a tenth of the width, and drew every small piece on its own. OpenRCX charges a wire by its
  length at the layer's one width, and a very short segment as if it were about half the width long, so the
  drawn capacitance followed the pieces' shapes rather than their area. With patches alone the guard still
  read 22 ps less than the judge on R0 and about 6 to 26 ps more loss on the change from R0.

The fix (commit 1481b17, `alruba_fin/odb/extract.tcl`) draws the patches, merges pieces under half a square of
the width into the largest piece of their island, and draws each piece as strips along its longer side that
keep its area, starting at the end that touches the net. The judge's scripts were not changed and the tool
imports nothing from them; the tool's Tcl draws the metal by the same rule, written on its own.

## Agreement on the change from R0

Same two layouts, guard of 1481b17 against the judge, change from R0 in the all-metal copy:

| View | Setup WNS change, guard / judge (ps) | Setup TNS change (ps) | Hold WNS change (ps) |
|---|---|---|---|
| func, slow | -32.5 / -32.3 | -92.2 / -86.4 | +121.2 / +121.1 |
| func, fast | -21.5 / -21.8 | 0 / 0 | +52.5 / +52.5 |

At the 8 setup endpoints under 0.3 ns of slack the two changes agree within -0.7 to +1.0 ps, and at the 21 hold
endpoints under 0.1 ns within -0.17 to +0.08 ps (fast) and 0.05 ps (slow). On R0 itself the copies now agree
within 1.8 ps of setup and 0.1 ps of hold at those endpoints. The TNS change differs by 5.8 ps, a third of the
16 ps that is a tenth of imgpipe's setup bar.

These figures were taken by hand on the kept layouts (scripts not committed); the same comparison is now made
by `flow/measure/agreement.py`, which the judge runs at the end of every judged block. Run on the release run's
own guard views (tool ab34cb2) it fails, with the slow setup TNS change at -39.4 ps against the judge's -86.4 ps.

## Full-size blocks, tool 3a0711b

imgpipe and the drop were run again on their kept R0s (release 2.0's builds, whose stamps held) with the tool of
3a0711b, which has the new copy and the margins, and judged in fresh processes (`tests/finish_block.sh` tool part,
then `tests/judge_block.sh`), on a machine loaded by a period sweep and another block's build. The drop's margins
were not set on it; it is the check of the margins.

| Block | Tool exit | Guard rounds | Largest setup difference (part of a tenth of the bar) | Largest hold difference (part of 0.5 ps) | Judge | Run time |
|---|---|---|---|---|---|---|
| imgpipe | 0 | 1, nothing undone | 0.353 (slow setup TNS change -92.6 against -87.0 ps) | 0.346 | 29 of 29, vias 166,496 | 17.3 min |
| drop | 0 | 1, nothing undone | 0.525 (slow setup TNS change -99.1 against -90.7 ps) | 0.170 | 29 of 29, vias 167,951 | 15.9 min |

On both the guard's all-metal slow setup change is the more pessimistic one, by 6 and 8 ps of TNS. The new
entropy block is in `runs/entropy-full-fin.md`.

## Reduced blocks

| Block, run | Tool exit | Largest setup difference (part of a tenth of the bar) | Largest hold difference (ps) | Judge |
|---|---|---|---|---|
| imgpipe reduced, clean checkout of 9e350b2 (tool 1481b17) | 5 | 0.007 | 0.15 | 29 of 29 |
| entropy reduced, the same run | 5 | 1.013 (slow setup TNS change -143.4 against -125.8 ps), missed | 0.16 | 28 of 29 |
| imgpipe reduced, CI run 16 (c026a15) | 0 | 0.012 | 0.13 | 29 of 29 |
| entropy reduced, CI run 16 (c026a15) | 5 | 0.414 | 0.20 | 28 of 29 |

The exit 5 of this run came from the guard's first rule for hold, which counted a hold gain under 0.5 ps as
inside the margin (the worst fast hold slack gained 0.47 ps). From commit fff666f a hold view that lost nothing
passes, so this run would exit 0.
