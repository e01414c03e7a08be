# Trial of the user guide on gcd

The trial took the part of a block owner who has never seen alruba-fin and followed only the *alruba-fin user guide* (as committed in 73ea719) on the development block gcd. The block was routed afresh with `tests/cases/dev_gcd/build.sh` into a scratch folder outside the checkout, on two cores of the shared machine (15 min 19 s wall). Every command below was pinned to those two cores with `taskset`. The tool was run at ccb3dbf, with the working-tree change to the timing module that was present at 21:25 UTC. A first run on the tool as it stood before ccb3dbf wrote the same change list and DEF.

## Install and run

The editable install of section *Running it* writes `alruba_fin.egg-info` into the checkout and the command into whichever Python is active. To keep both the checkout and the system Python unchanged, the trial copied the package and the kit rules into its own folder and installed that copy into a venv made with `--system-site-packages` (ortools and klayout came from the system Python). The second route of the guide, `python3 -m alruba_fin` with the checkout on `PYTHONPATH`, was also run from another working folder and worked, with relative paths taken from the settings file's folder as the guide says.

The settings were written from the key tables, with corners named `ss` and `ff`, single paths instead of lists, `rc` and `rules` left at their defaults and only `workers = 2` under `[edit]`. They were accepted as they were.

```
snapshot of gcd: 2317 cells, 587 nets, 2.4 s
reference timing: 7.2 s
antenna: 0 records, 0.0 s
vias: 2220 records, 8.9 s
fill: measured 9 layers in 0.4 s
fill: Activ 162 tiles in 0.1 s
...
guard: 2229 records, 8.8 s
finished gcd in 39.4 s: 2229 change records, outputs in .../fin
```

The run took 40.1 s wall with a largest process of 389,084 kB, close to the guide's 35.8 s and 389,168 kB. Status was `finished`, no step was skipped and `still over` was `none`. Every figure that the guide quotes for gcd came out the same: 2,220 of 3,088 single vias doubled, 97 given up for timing, `M1.b` 2,132 and `Mn.b` 701 among the reasons by direction, and the 668 rows cut from the text report.

## Items left alone

There was nothing to pick in two of the three lists. R0 has no antenna violation (0 before, 0 after, and OpenROAD's `check_antennas` agrees), and the fill report has `short none` and `over maximum none`. Its `windows 0` is not explained in the guide. The die is 150 um wide, so no 800 um window fits.

Two vias were read against section *Via doubling*. The Via1 of `_245_` at (28350, 69840) is stopped by `M1.b` against pins of `_017_` to the east and south, by `V1.b` against a cut of `_244_` to the west, and by `Mn.b` with `lost_to` naming the Via2 of `_244_` at (27720, 70560) to the north. The guide says that the site is taken by R0's own layout or was won by another via, so the owner leaves it alone. The Via2 of `net68` at (19320, 39840) is refused in all four directions for `timing`, by hold at `ctrl.state.out\[2\]$_DFF_P_/D` in `func-ss`, with a harm of 0.059 ps and `left_ns` 0. The guide's remedy is "more slack on them", yet the worst hold slack of that view is +0.38 ns. The guide describes only the 1% setup share, and it does not say that a negative `delay_ns` is a speed-up that costs hold, nor what the pairs in `left_ns` hold. On gcd, 53 of the 97 timing refusals are hold refusals of this kind.

## Replay

`alruba-fin replay fin/changes.jsonl fresh/6_final.odb --out replay --config gcd.toml` on a fresh copy of R0 replayed 2,229 records in 4.7 s (388,700 kB). The DEF and the database were identical to the run's (`cmp`). The GDS differed in 208 bytes, all of them in the date records, and KLayout's layout compare found the two identical. Replay without `--config` gave the same DEF. Replay on the finished database and on a list with an unknown net were refused with the guide's messages.

## Judging the result

gcd has no sign-off configuration of its own, so the trial used the checks that section *Judging the result* gives besides `signoff`. Because the DEF of the final run equals that of the first, the checks were run once.

| Check | R0 | Finished block |
|---|---|---|
| Kit antenna deck, markers | 0 | 0 |
| `check_antennas`, net violations | 0 | 0 |
| Density deck (`run_drc.py --density_only`) | fails `M1.j`, `M2.j`, `M3.j`, `M4.j`, `M5.j`, `TM1.c`, `TM2.c`, `AFil.g`, `GFil.g` | passed |
| Metal2 density, deck | 6.15% | 36.11% |
| Activ density, deck | 19.16% | 36.12% |
| Vias (`count_vias.py`) | | `signal_single=2952 signal_doubled=2182 clock_single=136 clock_doubled=38` |
| Tool's timing, `func-ss` setup worst | -0.6396 ns | -0.6423 ns |
| Tool's timing, `func-ss` setup TNS | -19.75 ns | -19.66 ns |
| Tool's timing, hold worst (`func-ff`, `func-ss`) | 0.2004, 0.3809 ns | 0.2004, 0.3809 ns |

The density and via results match the guide word for word. Outside the guide, the trial also ran the kit's full DRC (`run_drc.py --no_density`) on both layouts, and it passed on each in about 172 s. The timing rows are the tool's own figures. No independent timing of the finished block was run, because the guide gives no timing check for a block without a sign-off configuration. For the same reason the rerun with `steps = []` could only be checked for its pass-through (R0's fingerprint, a DEF identical to the flow's own, 8.4 s) and not for the spread of sign-off hold.

The fill report's `before` densities disagree with the deck on R0 for Metal1 to Metal4 (Metal2 0.06862 against 6.15%, Metal1 0.1766 against 17.45%). The `after` figures agree with the deck to the second decimal.

## Faults tried

Each fault was one change to the working settings. All of them ended with the exit status that the guide gives and, where the error table has a row, with its message.

| Fault | Exit | Last line (after `alruba-fin:`) |
|---|---|---|
| Database path misspelt | 2 | `error: .../r0/6_final.od: [block] database file not found (named in .../m-dbpath.toml)` |
| `time_limit_mins` in `[edit]` | 2 | `error: ...: unknown key 'time_limit_mins' in [edit]; the keys there are dont_touch, seed, steps, time_limit_min, workers` |
| `[[corners]]` | 2 | `error: ...: unknown key 'corners' in the top level; ...` |
| Output folder `fin` of an earlier run | 2 | `error: .../fin: output folder is not empty` |
| Output folder is the settings file | 2 | `error: .../gcd.toml: output folder is a file` |
| Output folder `.` | 2 | `error: ...: output folder holds the input .../m-folderdot.toml` |
| No fast corner | 2 | `error: ...: no fast corner` |
| `rc = "max"` at the fast corner | 2 | `error: ...: corner ff: rc 'max' at the fast corner, expected 'min'` |
| `$FLOW_HOMEX`, wrong kit, wrong step, TOML syntax, missing Liberty | 2 | as in the guide's table |
| DEF given as the database | 1 | `failed: export.py failed with status -6, see /tmp/alruba-fin-.../logs/01_export.log` |
| SDC with a misspelt command | 1 | `failed: timing.tcl (timing-func-ss) failed with status 1, see .../work/timing/reference/timing-func-ss.log` |
| `time_limit_min = 0.05` | 0 | `finished gcd in 16.3 s: 0 change records, ...`, with antenna, vias and fill marked skipped |
| SDC with `set_input_delay -clock no_such_clock` | 0 | `finished gcd in 33.3 s: 2245 change records, ...` |
| Nominal SPEF given as the slow one | 0 | `finished gcd in 38.6 s: 2230 change records, ...` |

The last two are the dangerous ones. OpenSTA only warns about the unknown clock, the reference hold of `func-ss` moved from 0.3809 to 0.4908 ns and the change list changed, and the warning was lost with the scratch folder. The wrong SPEF cannot be told from the right one by the tool. Exit status 3 (guard over its bar) was not provoked.

## Where the guide failed the user

1. *Running it* gives `pip install -e .` with no word on where it installs. It writes an `egg-info` folder into the checkout and the command into the active Python, so a venv (`python3 -m venv --system-site-packages`) or the `PYTHONPATH` route should be shown first.
2. *Example* names `tests/cases/dev_gcd/build.sh` without saying where the `r0` folder is written (`DEV_BLOCK_OUT`), how many cores it takes (`NUM_CORES`) or how long it runs (15 min on two cores).
3. *Running it* promises one line a step, but the fill step prints eleven (one for the measurement and one for each of the nine layers before its total).
4. *Reading the report* names fields with spaces (`left alone`, `still over`), while the keys of `report.json` have underscores (`left_alone`). Several fields have no row: `cut density`, `cut density rules`, `components joint`, `timing model` and `no entry overdrawn` under vias, and `source`, `margin`, `windows` and `moved out of keep outs` under fill.
5. The `timing` row of *Via doubling* covers only the 1% setup share. It should say how hold refusals are budgeted, that a negative `delay_ns` is a speed-up that costs hold, what the two values in `left_ns` are, and that the remedy for a hold refusal is not more slack.
6. *Judging the result* gives the antenna deck with a relative `-rd report=fin-antenna.lyrdb`. The deck writes that report next to the input GDS, into the output folder and into R0's own folder, and not where the command was run. The paths should be absolute, as `flow/measure/antenna_deck.sh` makes them.
7. The `check_antennas` and via-count commands name `flow/measure/antennas.tcl` and `flow/scripts/count_vias.py` relative to the checkout, next to `fin/` and `r0/` relative to the block. From the block's folder `openroad` stops with `[ERROR STA-0340] cannot open 'flow/measure/antennas.tcl'`.
8. *Judging the result* points to "the block's own signoff configuration" but says neither where `signoff` comes from nor how such a configuration is written. A block without one gets no timing check of the finished layout and no full DRC, and the hold-spread rerun cannot be judged.
9. The SDC advice under *Exit status and errors* covers only an SDC that fails. It should also say that an SDC that sources with warnings is used as it stands, that its warnings are not kept, and that the report's `reference` timing should be compared with the flow's own final timing.
10. *Replaying a change list* should say that the GDS of a replay differs from the run's in its date records only.

## Not checked

Exit status 3 was not provoked, and no block with antenna violations, SRAMs or a second mode was tried. The finished block's timing was not judged by any tool other than alruba-fin itself. The difference between the fill report's `before` densities and the density deck was not traced.
