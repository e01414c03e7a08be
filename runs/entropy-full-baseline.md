# entropy, full size: core period sweep, routability, R0 and the stock start

## Period sweep and routability at 65%

Before the block was frozen, R0 of the full configuration (4 lanes of 6-bit symbols, 26,857 synthesized cells
without the 8,488 buffers that the floorplan removes, 4,514 flip-flops) was built at four core periods, 3% apart,
from the sources of commit d71a098 and the flow settings of `flow/entropy/config.mk` (65% utilization, place
density 0.70), each on 3 cores of a machine that was also running other jobs. Each R0 was timed by
`signoff run signoff/entropy.toml -D stage=r0 -D core_period=P --only slack,corners,parasitics`.

| Core period (ns) | Flow's worst setup slack after the tree (estimated wires) | Utilization after routing | Detailed-route violations | R0 slow setup slack (signoff) | R0 fast hold slack (signoff) | Routing wall time |
|---|---|---|---|---|---|---|
| 11.00 | 0.00 | 67% | 0 | +0.735 | +0.070 | 70 min |
| 11.33 | 0.01 | 66% | 0 | +0.845 | +0.078 | 69 min |
| 11.67 | 0.02 | 66% | 0 | +0.826 | +0.076 | 67 min |
| 12.02 | 0.06 | 66% | 0 | +0.811 | +0.076 | 67 min |

The stock flow routes the logic-only block at 65% (66 to 67% after the tree and repairs) with no violation left,
so the plan's routability risk did not show. Every R0 passed slow-corner setup, func and div alike, because the
flow's repair works to zero slack on estimated wires and the extracted layout is about 0.8 ns faster. The
synthesized netlists were identical at all four periods (the area script of ABC ignores the clock). The
shortest period tried, 11.0 ns, plus 3% gives the frozen core period of 11.33 ns (commit dac77b7). No
shorter period was tried, so the block is not shown to be at its limit; this is listed in the known issues.

These R0s were built before a fault in the output domain's clock tree was found: the port buffer that the
placer puts on `out_clk` sat on the output domain's clock net, and the tree builder skipped that net
(`CTS-0105 Net "net367" already has clock buffer output368. Skipping...`), leaving the FIFO's read side on
the mux output alone. On the reduced block that gave a fanout of 30 and 580 ps of clock slew, and signoff's
clocks and electrical checks failed on R0. `flow/entropy/pre_cts.tcl` and `post_cts.tcl` now keep the buffer
off the net during the tree build and hang it on a leaf afterwards; on the reduced block signoff's clocks
check then passed 18 of 18 items. The read side's tree does not touch the core clock's paths that set the
period, so the sweep stands, and the frozen R0 was rebuilt with the fix.
