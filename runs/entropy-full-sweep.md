# entropy, full size: the period sweep of the third release

Release 2.0's block (11.33 ns, `runs/entropy-full-baseline.md`) was not at its clock limit: every R0 of its sweep
passed slow setup with 0.74 to 0.84 ns to spare. Before the new sweep the sources and constraints took their final
form (commit f613109): `out_valid` and `out_data` are timed against the forwarded clock at `out_clk` in both modes
(receiver setup 30% of the output period, hold 0.1 ns, both assumed), a commit that a register reset cuts short is
never used half, and a commit made while a stream is open applies from each lane's next stream.

Each sweep runs `flow/sweep.py entropy-full` in a clone of the named commit: R0 of every period side by side, 3 cores
each, on a machine that was also running other jobs, each R0 then timed by `signoff run signoff/entropy.toml -D
build=... -D core_period=P --only slack,corners,parasitics,placement,routing`. TNS comes from
`flow/measure/tns.tcl` on signoff's slow sessions. The flow's slack is its own worst setup slack after the clock
tree, on estimated wires.

## First sweep (f613109): the byte port's hold padding

| Core period (ns) | Flow's setup slack | Router violations | Utilization (signoff) | R0 slow setup WNS / TNS, div (ns) | func (ns) | R0 fast hold WNS (ns) | Flow time |
|---|---|---|---|---|---|---|---|
| 10.67 | -0.01 | 0 | 67.6% | +0.714 / 0 | +0.358 / 0 | +0.079 | 33 min |
| 10.35 | +0.01 | 0 | 68.0% | +0.575 / 0 | +0.290 / 0 | +0.071 | 35 min |
| 10.04 | -0.00 | 0 | 68.8% | +0.400 / 0 | -0.728 / -2.385 | +0.077 | 40 min |
| 9.74 | -0.01 | 0 | 69.2% | +0.050 / 0 | +0.050 / 0 | +0.072 | 39 min |
| 9.45 | -0.04 | 0 | 70.0% | -0.046 / -0.077 | -0.046 / -0.077 | +0.090 | 40 min |

At 10.04 ns func setup failed at the byte port: the path from `u_fifo.read_data[7]` to `out_data[7]` held nine
`sg13g2_dlygate4sd3_1` cells, 6.6 ns of delay, which the flow's hold repair had put there. The flow repairs with
both corners in one session, where the forwarded clock takes the slow corner's latency at the fast one, so it saw
hold misses of several nanoseconds at the port that signoff, one corner at a time, does not see. Commits 0da4f75
and 23cde3e leave the byte port's hold out of the flow's repair and pad each byte output with one delay cell
ahead of its port buffer (`flow/entropy/post_cts.tcl`); signoff judges that hold. On the reduced block at 8.67 ns
the byte port's fast hold then passes with more than 0.10 ns.

## Second sweep (23cde3e): the final flow

| Core period (ns) | Flow's setup slack | Router violations | Utilization (signoff) | R0 slow setup WNS / TNS, func and div (ns) | R0 fast hold WNS (ns) | Flow time |
|---|---|---|---|---|---|---|
| 10.04 | -0.00 | 0 | 68.7% | +0.503 / 0 | +0.078 | 48 min |
| 9.74 | -0.01 | 0 | 69.1% | +0.032 / 0 | +0.071 | 44 min |
| 9.64 | -0.04 | 0 | 69.5% | +0.058 / 0 | +0.079 | 51 min |
| 9.55 | -0.14 | 0 | 69.6% | -0.017 / -0.017 | +0.080 | 46 min |
| 9.45 | -0.04 | 0 | 69.9% | +0.019 / 0 | +0.102 | 46 min |

Every period routes clean at about 65% placement utilization (about 69% of the core after the tree and repairs,
by signoff's figure). The flow's own estimate stays near zero down to 9.45 ns, because its repair works to zero
slack on estimated wires, while R0's extracted slack falls from +0.50 ns at 10.04 ns to around zero below 9.74 ns.
The sweep is not monotonic near the end: 9.55 ns fails by 17 ps between 9.64 ns (+58 ps) and 9.45 ns (+19 ps),
and 9.45 ns failed by 46 ps in the first sweep, so the limit moves with the flow's noise by about 1%.

## Below 9.45 ns (23cde3e)

The 1% steps under the second sweep's shortest passing period, swept the same way:

| Core period (ns) | Flow's setup slack | Router violations | Utilization (signoff) | R0 slow setup WNS / TNS, func and div (ns) | R0 fast hold WNS (ns) | Flow time |
|---|---|---|---|---|---|---|
| 9.36 | -0.13 | 0 | 70.1% | -0.132 / -0.531 | +0.082 | 57 min |
| 9.26 | -0.43 | 0 | 70.5% | -0.275 / -2.242 | +0.089 | 65 min |
| 9.17 | -0.39 | 0 | 70.5% | -0.386 / -5.086 | +0.077 | 70 min |

Each routes clean and fails slow setup, and the loss grows with each step, so the block's limit lies at 9.45 ns.

## Frozen

The block was frozen at 9.45 ns (commit 7a40b69), the shortest period at which R0 routes clean and passes slow
setup, with no margin added. R0's slow setup WNS there is +0.019 ns, 0.2% of the period. The frozen R0, rebuilt
from the committed configuration with the same 3 cores a stage, is byte-identical to the sweep's R0 at 9.45 ns
(DEF sha256 8ea26a59...); its start records are in `runs/entropy-full-baseline.md`.
