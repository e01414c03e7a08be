# imgpipe full size: three tool runs on the change of the via cost model

Once second cuts were charged as the sign-off extractor sees them (`runs/dev-gcd-vias.md`), the tool was run three times on full-size imgpipe R0 to see that the full-size figures do not get worse. Each run used a copy of the tool's code taken at the time, the settings of `tests/cases/imgpipe-full.toml` with absolute paths, and its own output folder. None of the three was judged by signoff; the figures below are the tool's own report (its guard extracts and times the finished block in the four views, as extracted and with fill as grounded metal). The run at 0a97702 (`runs/imgpipe-full-fin3.md`) is the reference, and its guard figures are given the same way.

| Run | Code | Change |
|---|---|---|
| fin3 | 0a97702 | the stub of a second cut charged as wire |
| fin4 | 77408d3 | a second cut charged its lower resistance only |
| fin5 | fin4 and a setup rule | an endpoint may spend only the setup slack above its view's worst, in every view |
| fin6 | 360ff4c | the same rule only in views whose worst setup slack lies in the band |

## Figures (guard, final round; slack in ns)

| Figure | fin3 | fin4 | fin5 | fin6 |
|---|---|---|---|---|
| Signal second cuts (report) | 166,156 | 166,761 | 166,761 | 166,761 |
| Clock second cuts | 8,013 | 8,085 | 7,894 | 8,025 |
| Vias given up for timing | 376 | 240 | 431 | 300 |
| Setup slow, extracted / fill grounded | 0.0957 / 0.0674 | 0.0796 / 0.0512 | 0.0967 / 0.0685 | 0.0967 / 0.0685 |
| Hold slow, extracted | 0.0788 | 0.0784 | 0.0698 | 0.0784 |
| Hold fast, extracted / fill grounded | 0.0132 / 0.0531 | 0.0129 / 0.0526 | 0.0033 / 0.0428 | 0.0129 / 0.0526 |
| Guard | nothing undone | nothing undone | 31 fill rectangles undone, hold slow still over, exit 3 | nothing undone |
| Wall time | 23.7 min | 29.0 min | 27.2 min | 21.2 min |

R0 has setup slow +0.0628, hold slow +0.0714 and hold fast +0.0006 ns.

## fin4: the worst setup endpoint spent its slack

Setup at the slow corner came out 16 ps worse than fin3. The worst endpoint, `u_filter.row_sum[0][19]`, still gained over R0 (+0.0628 to +0.0796 ns), but its capture clock path, the clk_pix_regs tree from `clknet_1_1_1` down to `clknet_leaf_179`, received 74 second cuts that fin3 did not have. A faster capture clock costs setup, and the budget let the endpoint spend its own positive slack of 63 ps. Under the old charge the cuts on its data nets had used that allowance first.

## fin5: the rule applied to every view

With each endpoint held to the slack above its view's worst, setup came back (+0.0967 ns). The fast corner, however, has its worst setup slack at 3.8 ns, and there the rule gave the worst endpoint (`u_fifo.read_data[25]`, pixout) nothing to spend. The capture cuts on the clk_pix tree (`clknet_0_clk_pix`, `clknet_1_0_*`, `clknet_leaf_5`, `delaynet_23`) were refused for it, 33 vias in all. Those cuts had been making the SRAM clock earlier, which gives hold margin to the SRAM data inputs. Without them the worst slow hold endpoint, `u_linebuf.g_ram[7]` `A_DIN[2]`, fell 1.5 ps to +0.0698 ns, under R0's +0.0714 ns. Its listed paths carry no edit that the model charges for that loss, so the guard had nothing to undo but fill, which cannot change the extracted view, and the run ended with status `timing over` and exit status 3. This is the case that the new exit status is for.

## fin6: the rule only where setup is critical

In a view with no endpoint within the band (a tenth of the period) nothing is setup-critical, so the worst endpoint keeps its 1% share of the period as before. The slow corner keeps the new rule. fin6 has fin5's setup and fin4's hold, and it doubles 605 more signal vias than fin3. Hold is 0.3 to 0.5 ps under fin3 in the extracted views and still 7 to 12 ps over R0. The unit tests `test_the_worst_setup_endpoint_spends_only_its_share` and `test_a_view_with_no_endpoint_in_the_band_keeps_a_share_of_the_period` cover both rules.

## Not run or not explained

- signoff, the decks, the via counter and equiv were not run on these outputs. The release run judges the tool at the release commit.
- The 1.5 ps hold loss of fin5 lies on no edit of the endpoint's listed paths. The cause was not traced. The guard's undo plan has no edit to offer for such a loss, and it undoes fill even for a miss in the extracted view, where fill is not seen.
- The machine was loaded by other runs during fin4 and fin5, which explains most of their longer antenna steps (533 s and 405 s, against 266 s in fin6).
