# CI on the second reduced configuration

## Run 1: clean checkout of a9980c1, `bash .ci/run`

A clean worktree of commit a9980c1 with `build/` linked to an empty folder, run as `env -i PATH=... HOME=$(mktemp -d) FLOW_HOME PDK_ROOT PDK PYTHON_EXE bash .ci/run`, on the shared machine while a full-size judge was running (load about 25 on 15 cores).

It passed in 19 min 58 s: 19 s of install and 1,180 s of `make ci`, whose three lanes ran side by side:

```
block    reduced block, stock flow      574 s  ok
block    reduced block, alruba-fin      229 s  ok
block    reduced block, judges          225 s  ok
tests    tests without openroad         421 s  ok
tests    smoke bench, both sizes        121 s  ok
tests    planted faults                  95 s  ok
dev      development block              980 s  ok
dev      tests with openroad            200 s  ok
```

The development block's lane was the longest (19.7 min), then the reduced block's (17.1 min). In the earlier clean-checkout runs, with the stages one after the other and the first reduced configuration, CI took 3,064 s.

`flow/scripts/bars.py` on the reduced block: 14 of 19 bar rows met, 5 missed. The missed rows were hold in every view, 1.9 ps worse than R0 (fast corner +0.0879 to +0.0860 ns, slow +0.2837 to +0.2821 ns) with a rerun spread of 0. The vias row was met: 10,719 second cuts against the script's 10,085 (+6.3%).

Cause, read from signoff's hold report of R0 and of the finished block for the worst endpoint (`u_linebuf.p1_data[0]`): no edit touched its data net or its launch leaf, but 17 second cuts on `clknet_3_2__leaf_clk_pix_regs`, the clock net where its launch and capture paths part for different leaf buffers, sped the launch leaf buffer up by 3.9 ps and the capture one by 1.6 ps. The guard's budget charged that net as common to both paths, so free, and its undo found no candidate ("no edit left to undo", one endpoint still over).

Fix (0a97702): the net where the two clock paths part is charged the whole delay change, whichever way it goes, and a hold miss undoes edits on it with those on the capture clock first. Two unit tests reproduce the case and fail on the code before.

## Run 2: the reduced block again, at 0a97702 (not a clean checkout)

`bash tests/finish_block.sh imgpipe-reduced` and `bash tests/judge_block.sh imgpipe-reduced` on the same R0 (not a clean checkout; 5 min 30 s for both): 19 of 19 bar rows met. 10,725 second cuts against 10,085 (+6.3%), 787 on clock nets (827 before); every hold view better than R0 (fast +0.0879 to +0.0882 ns, slow +0.2837 to +0.2840 ns), every setup view within its bar; the tool run took 1.3 min.

## Run 3: clean checkout of 9adfa9b, `bash .ci/run` (failed)

The same way as run 1, with the guard's fix. The block lane passed with 19 of 19 bar rows (`--fail-on-miss` now in force) and the development lane passed, but the tests lane failed: `tests/unit/test_timing_openroad.py::test_one_view` still expected the clock net `ck1`, where its two paths part, to be common. The test was changed to expect the branch role (a512ca4); the whole suite without OpenROAD (435 tests) and with it (67 tests, one expected failure) then passed outside CI.

## Run 4: clean checkout of a512ca4, `bash .ci/run`

Passed in 12 min 57 s (19 s install, 758 s `make ci`), with a full-size tool run's last steps on the machine:

```
block    reduced block, stock flow      332 s  ok
block    reduced block, alruba-fin      124 s  ok
block    reduced block, judges          168 s  ok
tests    tests without openroad         253 s  ok
tests    smoke bench, both sizes         68 s  ok
tests    planted faults                  46 s  ok
dev      development block              581 s  ok
dev      tests with openroad            177 s  ok
```

Bars of the reduced block: 19 of 19 met, the same figures as run 2 (10,725 second cuts, +6.3%; every hold view +0.3 ps against R0), tool run 1.0 min.

## Run 5: clean checkout of 59df70c, `bash .ci/run`

Passed in 13 min 59 s (816 s of `make ci`) on an otherwise idle machine. The development block's lane was the longest (614 s to build it, 201 s of tests), then the reduced block's (310 s, 165 s, 190 s) and the tests' (238 s, 54 s, 56 s). The reduced block met all 19 bar rows with the figures of run 4.

## Run 6: clean checkout of 9149565, `bash .ci/run`

With the judge's grounded-fill views added: passed in 12 min 33 s (735 s of `make ci`; lanes: block 318, 153 and 162 s; tests 238, 60 and 55 s; dev 584 and 151 s). The reduced block met all 27 bar rows, the 8 new ones with fill as grounded metal among them (worst: setup of pixout at the fast corner, 3.1917 to 3.1800 ns against a bar of 0.124 ns).

## Run 7: clean checkout of 360ff4c, `bash .ci/run` (failed)

With the fourth lane (the antenna test block), lvs and grid in the judge and the new via charge, on a machine loaded by the full-size figures runs: 15 min 52 s. The block lane met all 29 bar rows (the 27 before, lvs and grid), the antenna lane repaired all 5 violations, and the development lane passed. The tests lane failed on `tests/spec/test_spec_vias.py::test_setup_critical_l_shaped_via2_is_still_doubled`: every endpoint of its crowded views sat at the view's worst hold slack, so the cut, which now speeds its net, was refused at hold. The spec case was given 0.2 ns of hold slack over the worst, and its overdrawn twin now checks that its refusal is at hold (b462b57).

## Run 8: clean checkout of b462b57, `bash .ci/run`

Passed in 13 min 28 s, beside the full-size release judge:

```
block    reduced block, stock flow      310 s  ok
block    reduced block, alruba-fin      147 s  ok
block    reduced block, judges          212 s  ok
tests    tests without openroad         269 s  ok
tests    smoke bench, both sizes         60 s  ok
tests    planted faults                  60 s  ok
dev      development block              632 s  ok
dev      tests with openroad            164 s  ok
antenna  antenna block, end to end      595 s  ok
```

The reduced block met 29 of 29 bar rows: 10,719 second cuts against 10,085 (+6.3%), every hold view better than R0 (fast +0.0879 to +0.0883 ns), lvs and grid passing on R0 and the finished block, and both planted fill tiles caught. The antenna block went from 5 violations by check_antennas (4 nets, 40 markers by the kit's deck) to none, with 5 jumpers.

## Run 9: clean checkout of e09c626, `bash .ci/run`

Passed in 15 min 0 s on a machine that was otherwise idle, with 29 of 29 bar rows on the reduced block:

```
block    reduced block, stock flow      378 s  ok
block    reduced block, alruba-fin      164 s  ok
block    reduced block, judges          230 s  ok
tests    tests without openroad         323 s  ok
tests    smoke bench, both sizes         73 s  ok
tests    planted faults                  71 s  ok
dev      development block              731 s  ok
dev      tests with openroad            152 s  ok
antenna  antenna block, end to end      701 s  ok
```

The landing CI of the same commit passed in 891 s.

## Run 10: clean checkout of 48cbbb3, `bash .ci/run`, five lanes

Passed in 37 min 58 s, beside the full-size entropy judge (load 20 to 45 on 15 cores), so the times are not
those of an idle machine. The new entropy lane builds the reduced entropy block from scratch, runs the tool
and judges it; it passed, with its bars printed (22 of 29 met, the misses of `runs/entropy-reduced-fin.md`).
The reduced imgpipe block met 29 of 29 rows with the all-metal rows and the planted via patches caught.

```
block    reduced block, stock flow      676 s  ok
block    reduced block, alruba-fin      323 s  ok
block    reduced block, judges          391 s  ok
entropy  reduced entropy, stock flow   1311 s  ok
entropy  reduced entropy, alruba-fin    550 s  ok
entropy  reduced entropy, judges        396 s  ok
tests    tests without openroad         605 s  ok
tests    smoke bench, both sizes        213 s  ok
tests    planted faults                 142 s  ok
dev      development block             1245 s  ok
dev      tests with openroad            249 s  ok
antenna  antenna block, end to end     1285 s  ok
```

## Run 11: clean checkout of 69d3bce, `bash .ci/run`, five lanes

Passed in 18 min 51 s (install 14 s, lanes 1,117 s), beside six full-size routing jobs (load 30 to 37 on 15
cores). The reduced imgpipe block met 29 of 29 rows. The reduced entropy block met 28 of 29, with the same 21,566
second cuts as run 6 of `runs/entropy-reduced-fin.md`, so the tool gave the same count on a second machine state.

```
block    reduced block, stock flow      564 s  ok
block    reduced block, alruba-fin      139 s  ok
block    reduced block, judges          127 s  ok
entropy  reduced entropy, stock flow    818 s  ok
entropy  reduced entropy, alruba-fin    165 s  ok
entropy  reduced entropy, judges        134 s  ok
tests    tests without openroad         520 s  ok
tests    smoke bench, both sizes        101 s  ok
tests    planted faults                  58 s  ok
dev      development block              747 s  ok
dev      tests with openroad            125 s  ok
antenna  antenna block, end to end      768 s  ok
```

## Run 12: clean checkout of 07a68f2, `bash .ci/run`, five lanes

Passed in 18 min 59 s (install 11 s, lanes 1,125 s), beside the drop's judge (load about 15 to 25 on 15 cores).
The tool's code is that of the release (e9c0e09 in `alruba_fin/`). The reduced imgpipe block met 29 of 29 rows
(10,697 second cuts against 10,085, +6.1%), the reduced entropy block 28 of 29 (21,566, 15 short, as in run 11).

```
block    reduced block, stock flow      522 s  ok
block    reduced block, alruba-fin      153 s  ok
block    reduced block, judges          139 s  ok
entropy  reduced entropy, stock flow    802 s  ok
entropy  reduced entropy, alruba-fin    187 s  ok
entropy  reduced entropy, judges        136 s  ok
tests    tests without openroad         508 s  ok
tests    smoke bench, both sizes         80 s  ok
tests    planted faults                  67 s  ok
dev      development block              746 s  ok
dev      tests with openroad            125 s  ok
antenna  antenna block, end to end      758 s  ok
```

## Run 13: clean checkout of ab34cb2, `bash .ci/run`, five lanes

Passed in 18 min 48 s (install 10 s, lanes 1,118 s) with an empty HOME, beside the second release run's drop tool
run and entropy judge (load up to 48 on 15 cores, CI at nice 10). This is the first CI run with diode nets routed
along their own path. The reduced imgpipe block met 29 of 29 rows (10,697 second cuts against a bar of 10,589), the
reduced entropy block 28 of 29 (21,566, 15 short, as in runs 11 and 12), and the antenna block's 5 nets were
repaired with jumpers, so no diode was routed in CI's block lanes; the own-path sessions run in CI only in
`tests/unit/test_antenna_own_path.py` on the tiny block.

```
block    reduced block, stock flow      463 s  ok
block    reduced block, alruba-fin      164 s  ok
block    reduced block, judges          188 s  ok
entropy  reduced entropy, stock flow    806 s  ok
entropy  reduced entropy, alruba-fin    182 s  ok
entropy  reduced entropy, judges        130 s  ok
tests    tests without openroad         436 s  ok
tests    smoke bench, both sizes         90 s  ok
tests    planted faults                  75 s  ok
dev      development block              739 s  ok
dev      tests with openroad            129 s  ok
antenna  antenna block, end to end      752 s  ok
```

## Run 14: clean checkout of 55f1582, `bash .ci/run`, five lanes

Passed in 13 min 53 s (833 s) with an empty HOME on an otherwise idle machine, with the guide geometry tests in the
tests lane. Same bar figures as run 13: the reduced imgpipe block 29 of 29, the reduced entropy block 28 of 29
(21,566 second cuts, 15 short).

```
block    reduced block, stock flow      279 s  ok
block    reduced block, alruba-fin      129 s  ok
block    reduced block, judges          134 s  ok
entropy  reduced entropy, stock flow    521 s  ok
entropy  reduced entropy, alruba-fin    164 s  ok
entropy  reduced entropy, judges        138 s  ok
tests    tests without openroad         295 s  ok
tests    smoke bench, both sizes         79 s  ok
tests    planted faults                  87 s  ok
dev      development block              486 s  ok
dev      tests with openroad            113 s  ok
antenna  antenna block, end to end      484 s  ok
```

## Run 15: clean checkout of 03dfe6c, `bash .ci/run`, five lanes

Passed in 23 min 5 s with an empty HOME, on a machine that the full-size entropy run and its judge loaded at the
same time. First run with the new RTL and constraints of entropy, the reduced entropy block at 8.67 ns, the
guard's new all-metal copy and margins, the agreement check and the antenna lane's diode case. The reduced
imgpipe block met 29 of 29 rows, the reduced entropy block 28 of 29 (21,948 second cuts, 270 under its bar of
22,218) with its agreement miss printed as listed (slow setup TNS change -143.4 against -125.8 ps, 17.3 ps
allowed). The diode case repaired `reg_wdata[6]` by one diode on its own path, and the planted fault F10 was
caught in the lane (the net kept 85.1% of its former wiring).

```
block    reduced block, stock flow      414 s  ok
block    reduced block, alruba-fin      175 s  ok
block    reduced block, judges          202 s  ok
entropy  reduced entropy, stock flow    793 s  ok
entropy  reduced entropy, alruba-fin    321 s  ok
entropy  reduced entropy, judges        260 s  ok
tests    tests without openroad         401 s  ok
tests    smoke bench, both sizes        107 s  ok
tests    planted faults                 110 s  ok
dev      development block              705 s  ok
dev      tests with openroad            149 s  ok
antenna  antenna block, end to end     1034 s  ok
```

## Run 16: clean checkout of c026a15, `bash .ci/run`, five lanes

Passed in 18 min 51 s with an empty HOME, with the clock cuts charged at each check's clock pins; the machine
still ran other jobs part of the time. The reduced imgpipe block met 29 of 29 rows with 10,719 signal and 847
clock second cuts (the script's 10,085 and 838), exit 0, and the copies' changes within 0.012 of the setup
tolerance and 0.26 of the hold one. The reduced entropy block met 28 of 29 with 22,050 signal second cuts (168
under its bar) and 1,195 clock cuts (the script's 1,592); the tool exited 5 (a view inside its margin) where the
judge met every timing row, and the copies' changes came within 0.41 and 0.40 of the tolerances.

```
block    reduced block, stock flow      340 s  ok
block    reduced block, alruba-fin      167 s  ok
block    reduced block, judges          160 s  ok
entropy  reduced entropy, stock flow    640 s  ok
entropy  reduced entropy, alruba-fin    322 s  ok
entropy  reduced entropy, judges        159 s  ok
tests    tests without openroad         342 s  ok
tests    smoke bench, both sizes        103 s  ok
tests    planted faults                  96 s  ok
dev      development block              578 s  ok
dev      tests with openroad            139 s  ok
antenna  antenna block, end to end      916 s  ok
```

## Run 17: clean checkout of 99d91b5, `bash .ci/run`, five lanes

Passed in 38 min 26 s (2,306 s) with an empty HOME, on a machine loaded by the release rebuild of three
full-size blocks, a full-size tool run and its judge (load 30 to 42 on 15 cores), so the time says little about
an idle machine; every stage took 1.3 to 2 times its time in run 16. The tool was that of the planning views, the
run's one budget, the charged and tight fill keep-outs and the credit. The reduced imgpipe block met 29 of 29 rows
(10,719 second cuts against a bar of 10,589; 847 clock cuts against the script's 838). The reduced entropy block
met 28 of 29, the vias 254 short (21,964 against 22,218; 1,213 clock cuts against 1,592), exit 0, and the copies'
changes agreed. `make entropy-reduced-fin` no longer allows exit 3.

```
block    reduced block, stock flow      696 s  ok
block    reduced block, alruba-fin      362 s  ok
block    reduced block, judges          425 s  ok
entropy  reduced entropy, stock flow   1480 s  ok
entropy  reduced entropy, alruba-fin    384 s  ok
entropy  reduced entropy, judges        434 s  ok
tests    tests without openroad         671 s  ok
tests    smoke bench, both sizes        237 s  ok
tests    planted faults                 170 s  ok
dev      development block             1325 s  ok
dev      tests with openroad            229 s  ok
antenna  antenna block, end to end     1801 s  ok
```

The tool of 85715b7 (timing no longer screened before the solve) was run on both reduced blocks outside CI, in a
clone with their stages rebuilt from committed files: imgpipe 29 of 29 (10,725 second cuts, 858 clock cuts,
1.4 min), entropy 28 of 29 (21,984, 234 short; 1,420 clock cuts; 5.6 min on the loaded machine), both exit 0 with
every judged timing row met.

## Run 18: clean checkout of ddce775, `bash .ci/run`, five lanes

Passed in 18 min 40 s (1,120 s) with an empty HOME, with the release's tool (`alruba_fin/` as at 85715b7), while
the drop's full-size tool run and then its judge shared the machine. The reduced imgpipe block met 29 of 29 rows
(10,725 second cuts against 10,589; 858 clock cuts against the script's 838; the copies' changes within 0.03 of
the setup tolerance and 0.08 of hold). The reduced entropy block met 28 of 29, the vias 234 short (21,984
against 22,218; 1,420 clock cuts against 1,592), exit 0 in 3.3 min, the copies within 0.38 and 0.28.

```
block    reduced block, stock flow      439 s  ok
block    reduced block, alruba-fin      141 s  ok
block    reduced block, judges          138 s  ok
entropy  reduced entropy, stock flow    697 s  ok
entropy  reduced entropy, alruba-fin    255 s  ok
entropy  reduced entropy, judges        159 s  ok
tests    tests without openroad         436 s  ok
tests    smoke bench, both sizes         92 s  ok
tests    planted faults                  82 s  ok
dev      development block              637 s  ok
dev      tests with openroad            111 s  ok
antenna  antenna block, end to end      907 s  ok
```

## Run 19: clean checkout of 4726aa3, `bash .ci/run`, five lanes

Passed in 13 min 33 s (813 s) with an empty HOME on an idle machine, with the release's tool; the reduced blocks'
figures were those of run 18.

## Run 20: clean checkout of 5ca886e, `bash .ci/run`, five lanes

Failed after 20 min 8 s: every lane passed but the tests lane, where `test_tool_version_has_one_source` still
expected version 3.0.0 after the bump to 4.0.0. The test was brought to 4.0.0 (01cbe02). The machine was loaded
by the full-size drop judge and entropy's tool run.

## Run 21: clean checkout of 01cbe02, `bash .ci/run`, five lanes

Passed in 21 min 50 s with an empty HOME, with the release 4.0 tool (timing recovery, the enclosure charges
measured again), on a machine loaded by the full-size entropy run and its judge. The stub cases of the make
targets (`tests/finish_exit_case.sh`, `tests/full_run_case.sh`) passed first. The reduced imgpipe block met 29 of
29 rows (10,725 second cuts against 10,589; 857 clock cuts against 838; copies within 0.03 and 0.10 of the
tolerances). The reduced entropy block ran recovery: 14 targets needing 1.467 ns, 4 cells placeable, no swap
(the cells that did not fit would have bought 0.370 ns); it met 28 of 29 rows, the vias 235 short (21,983 against
22,218; 1,398 clock cuts against 1,592), exit 0 in 5.5 min, copies within 0.38 and 0.31.

```
block    reduced block, alruba-fin      198 s  ok
block    reduced block, judges          172 s  ok
entropy  reduced entropy, stock flow    651 s  ok
entropy  reduced entropy, alruba-fin    406 s  ok
entropy  reduced entropy, judges        232 s  ok
tests    tests without openroad         367 s  ok
tests    smoke bench, both sizes        125 s  ok
tests    planted faults                 140 s  ok
dev      development block              586 s  ok
dev      tests with openroad            156 s  ok
antenna  antenna block, end to end      940 s  ok
```

## Run 22: clean checkout of 4e78aa9, `bash .ci/run`, five lanes (failed)

The first CI run on the repaired block RTL (the reset links, entropy's synchronous core-side clear), with an
empty HOME, on a machine loaded by the full-size imgpipe and entropy rebuilds (load about 12 on 15 cores). It took
37 min 28 s and failed in two lanes.

- Block lane: the judge's planted via patches were let through. The reduced imgpipe's worst setup paths at
  6.2 ns are now SRAM outputs straight into registers (slack about 0.21 ns), one net each, and 500 um patches on
  that one net took 0.063 ns off the all-metal slow WNS (0.2053 to 0.1426 ns), under the row's 0.124 ns. Fix
  (1f7607f): the patches go on the worst path with at least three nets that have a via above Metal1. On this
  run's finished block that is a path of slack 3.55 ns, 102 patches on 7 nets, and the all-metal slow WNS fell
  to -35.3 ns, so the row misses as it must. Every other judge row of the lane ran; its bars were not printed,
  since the judge stopped at the planted-fault check.
- Tests lane: the planted-fault runner's rows F01 and F09 failed because their checks timed out on the clean
  copy (`tests/unit/test_cli_run.py` and `tests/unit/test_replay_odb.py`, 150 s each, with the other checks and
  the rebuilds beside them). Run alone on the same loaded machine, both files passed in 77 s. This was not
  changed; the next run shows whether it holds on a quieter machine.

The reduced entropy block met 29 of 29 rows (22,359 second cuts against 22,317; 1,618 clock cuts against
1,592; all-metal slow setup WNS 0.0261 to -0.0469 ns, TNS 0 to -0.1109 ns against a bar of 0.173 ns; 4.9 min),
and the antenna and development lanes passed. The new reset-domain stage took 13 s, and the smoke benches,
now with the commit_reset tests, 534 s.

```
block    reduced block, stock flow      912 s  ok
block    reduced block, alruba-fin      375 s  ok
block    reduced block, judges          388 s  FAILED
entropy  reduced entropy, stock flow   1633 s  ok
entropy  reduced entropy, alruba-fin    373 s  ok
entropy  reduced entropy, judges        242 s  ok
tests    tests without openroad         859 s  ok
tests    reset domains                   13 s  ok
tests    smoke bench, both sizes        534 s  ok
tests    planted faults                 183 s  FAILED
dev      development block             1156 s  ok
dev      tests with openroad            501 s  ok
antenna  antenna block, end to end     1904 s  ok
```

## Run 23: clean checkout of 63e1970, `bash .ci/run`, five lanes

Passed in 18 min 47 s (03:58:38 to 04:17:25) with an empty HOME, on an otherwise idle machine, with the repaired
block RTL and the planted via patches of 1f7607f. The planted via patches were caught by the all-metal view
(`setup func/fast_1p32V_m40C, all metal: WNS 3.5760 -> -6.1433`), and both planted fill tiles by routing and
lvs. The fault rows F01 and F09 that timed out in run 22 ran in time. The reduced imgpipe block met 29 of 29 rows
(11,057 second cuts against a bar of 11,022; 942 clock cuts against 937; 2.2 min), and the reduced entropy block
29 of 29 (22,359 against 22,317; 1,618 clock cuts against 1,592; 4.3 min).

```
block    reduced block, stock flow      383 s  ok
block    reduced block, alruba-fin      180 s  ok
block    reduced block, judges          122 s  ok
entropy  reduced entropy, stock flow    596 s  ok
entropy  reduced entropy, alruba-fin    337 s  ok
entropy  reduced entropy, judges        174 s  ok
tests    tests without openroad         379 s  ok
tests    reset domains                    5 s  ok
tests    smoke bench, both sizes        217 s  ok
tests    planted faults                  69 s  ok
dev      development block              514 s  ok
dev      tests with openroad            160 s  ok
antenna  antenna block, end to end      852 s  ok
```

## Run 24: clean checkout of 77111df, `bash .ci/run`, five lanes

Passed in 17 min 9 s (08:05:13 to 08:22:22) with an empty HOME, beside the full-size entropy judge of
`runs/entropy-r0-repair.md`. The checkout holds entropy's lane-wise mapping and post-tree hook for the full
configuration, the reduced block's own copy of the hook as it was frozen, and the hook's new unit test. The
planted via patches were caught by the all-metal view (`WNS 3.5760 -> -6.1433`), both planted fill tiles by
routing and lvs. The reduced imgpipe block met 29 of 29 rows (11,057 second cuts against 11,022; 942 clock
cuts against 937; 2.1 min), and the reduced entropy block 29 of 29 (22,359 against 22,317; 1,618 clock cuts
against 1,592), the same counts as in run 23, as its build is unchanged.

```
block    reduced block, stock flow      375 s  ok
block    reduced block, alruba-fin      176 s  ok
block    reduced block, judges          111 s  ok
entropy  reduced entropy, stock flow    614 s  ok
entropy  reduced entropy, alruba-fin    261 s  ok
entropy  reduced entropy, judges        131 s  ok
tests    tests without openroad         365 s  ok
tests    reset domains                    5 s  ok
tests    smoke bench, both sizes        217 s  ok
tests    planted faults                  60 s  ok
dev      development block              504 s  ok
dev      tests with openroad            142 s  ok
antenna  antenna block, end to end      782 s  ok
```
