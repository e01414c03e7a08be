# The port buffer that the placer put on out_clk sits on the output domain's
# clock net, and the tree builder skips a clock net that already holds a
# buffer, which left the FIFO's read side on the mux output alone (fanout 30,
# 580 ps slew on the reduced block). The buffer is taken off the net for the
# tree build and hung on a leaf of the new tree afterwards (post_cts.tcl).
set block [ord::get_db_block]
set port [$block findBTerm out_clk]
if { $port eq "NULL" } {
  error "pre_cts: the block has no port out_clk"
}
set ::out_clk_buffer NULL
foreach iterm [[$port getNet] getITerms] {
  if { [$iterm isOutputSignal] } {
    set ::out_clk_buffer [$iterm getInst]
  }
}
if { $::out_clk_buffer eq "NULL" || ![[$::out_clk_buffer getMaster] isCore] } {
  error "pre_cts: out_clk is not driven by a port buffer"
}
foreach iterm [$::out_clk_buffer getITerms] {
  if { [$iterm isInputSignal] } {
    set ::out_clk_root [$iterm getNet]
    $iterm disconnect
    puts "pre_cts: [$::out_clk_buffer getName] taken off [$::out_clk_root getName] for the tree build"
  }
}
