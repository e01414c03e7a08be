=======
entropy
=======

entropy is the second test block of alruba-fin. It is an adaptive binary
arithmetic coder with several lanes. Each lane turns a stream of symbols into
bins, codes every bin with a probability model that it keeps in flip-flops,
and narrows a range coder's interval. A byte packer shared by the lanes
writes the coded bytes as a framed byte stream into an asynchronous FIFO, and
the output domain sends it on, with its own clock driven out beside the data.
A register bank on its own bus sets the coder up and reads its counters. The
block has no macro, so it is dense logic from edge to edge. The RTL is in
``rtl/entropy``, the testbench with its reference model in
``tb/entropy_tb.sv``, and the constraints in ``constraints``.

Operation
=========

Lane ``l`` takes a symbol on ``clk_core`` when ``sym_valid[l]`` and
``sym_ready[l]`` are both high. A symbol is ``SYMBOL_BITS`` wide, and
``sym_last[l]`` marks the last symbol of a stream. A stream holds one or more
symbols and is coded on its own: its first symbol starts a new coder state
and a fresh set of context models, and its last symbol is followed by a flush
of the coder. The lanes run independently of each other.

Binarizer
---------

A symbol is coded as ``SYMBOL_BITS`` bins, its most significant bit first.
Each bin is coded with the context model of its node in a binary tree. The
node of the first bin is 1, and after a bin *b* the node becomes 2 x node +
*b*. A lane therefore holds 2\ :sup:`SYMBOL_BITS` - 1 context models, at the
nodes 1 to 2\ :sup:`SYMBOL_BITS` - 1.

Context models
--------------

A context model is a probability state *p* of 8 bits, the probability of the
least probable symbol (LPS) in units of 1/512, and the most probable symbol
*mps*, one bit. At the start of every stream all context models of the lane
are set to *p* = INIT_PROB (a value of 0 acts as 1) and *mps* = 0. After a
bin *b* has been coded with a model, the model is updated with the shift *r*
of the RATE register:

- If *b* = *mps*: *p* becomes *p* - (*p* >> *r*).
- Otherwise *q* = *p* + ((512 - *p*) >> *r*). If *q* > 255, *mps* is
  inverted and *p* becomes 511 - *q*, else *p* becomes *q*.

*p* therefore stays between 1 and 255. The models are read through a
multiplexer over all nodes and written back in the cycle in which the bin is
coded.

Range coder
-----------

Each lane has a 25-bit *low* (bit 24 is the carry), a 24-bit *range*, a cache
byte *cache* and a count *pending* of held 0xFF bytes. At the start of a
stream *low* = 0, *range* = 0xFFFFFF, *cache* = 0 and *pending* = 0. A bin
*b* with model (*p*, *mps*) is coded as follows, with all arithmetic on
unsigned integers.

1. *lps* = (*range* >> 8) x *p*.
2. If *b* = *mps*, *range* becomes *range* - *lps*. Otherwise *low* becomes
   *low* + (*range* - *lps*) and *range* becomes *lps*.
3. While *range* < 0x10000, the coder shifts: it calls *shift_low* and
   shifts *range* left by 8 bits.

*shift_low* resolves the carry and sends bytes to the lane's output. Let
*top* be bits 23:16 of *low* and *c* its bit 24.

- If *c* = 1 or *top* is not 0xFF: the coder sends the byte (*cache* + *c*)
  mod 256 and then *pending* bytes of value (0xFF + *c*) mod 256, sets
  *pending* to 0 and *cache* to *top*.
- Otherwise *pending* grows by one.
- In both cases *low* becomes bits 15:0 of *low* shifted left by 8 bits, with
  the carry cleared.

After the last bin of a stream and its shifts, the coder flushes by calling
*shift_low* four times. The first byte of every stream is the initial cache
byte, 0x00, since no carry can reach it. *pending* is 16 bits wide, so a run of more than 65,535
held 0xFF bytes is not supported (it needs a stream of about 2\ :sup:`19`
equal bins coded against their model).

A lane codes one bin or makes one shift per cycle, and sends at most one byte
per cycle, so a *shift_low* that releases held bytes takes one cycle for each
byte. The lane's input stalls meanwhile.

Byte packer
-----------

Every lane puts its bytes into a queue of ``QUEUE_DEPTH`` bytes. The packer
takes bytes from the queues in frames and writes them into the FIFO, one byte
a cycle. A frame is a header byte followed by 1 to ``FRAME_BYTES`` payload
bytes of one lane.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Header bits
     - Content
   * - 7
     - 1 if the frame holds the last byte of the lane's stream
   * - 6:4
     - Lane number
   * - 3:0
     - Payload length minus 1

A lane is served when its queue holds ``FRAME_BYTES`` bytes, or when its
stream has been flushed and bytes of it remain. The packer serves the lanes
round robin and never interleaves two frames. The order of frames of
different lanes, and the length of each frame, depend on timing and are not
specified. The payloads of one lane's frames, taken in order, are exactly the
bytes that its coder sent.

Output
------

Each byte leaves the FIFO on ``out_valid`` and ``out_data`` and is held until
``out_ready``. ``out_clk`` carries the output domain's clock, and a receiver
samples ``out_valid`` and ``out_data`` on its rising edge. In both modes the
byte port is timed against ``out_clk`` as it leaves the block, for a receiver
with an assumed setup time of 30% of the output clock's period and an assumed
hold time of 0.1 ns. The data therefore change no earlier than 0.1 ns after
the ``out_clk`` edge that launched them, and settle at the pins at least 30%
of a period before the next rising edge. ``out_ready`` is timed against the
output domain's clock inside the block, like the other ports.

Settings
--------

Settings are written to staged registers on ``clk_reg``. Writing 1 to bit 0
of CONTROL commits them: a four-phase handshake copies all staged settings at
once into the active copy on ``clk_core``. The core side takes the staged
settings at the first core edge at which it sees the request, and puts them
in use and acknowledges three core edges later, only if the request is still
there then. STATUS bit 0 is high from the commit until the handshake has
returned, and a commit written while it is high is ignored. The staged
settings must not be written while STATUS bit 0 is high.

A commit may be made while streams are open. Each lane codes a stream with the
settings that were active when the stream's first symbol entered its coder, so
new settings apply from each lane's next stream. A lane holds at most one
symbol that has not yet entered its coder. A stream whose first symbol the
lane takes after STATUS bit 0 has fallen again uses the new settings, and a
stream whose first symbol entered the coder before the commit was written
keeps the old ones to its end.

The counters count on ``clk_core``. The register bank asks for a copy of them
over the same kind of handshake, again and again, so a read returns the
counters as they were a few tens of ``clk_reg`` cycles before. When the lanes
have been idle for 64 ``clk_reg`` cycles, a read returns their exact values.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - Core clock, the main clock
   * - ``rst_core_n``
     - in
     - 1
     - Reset of the core domain, active low
   * - ``sym_valid``, ``sym_ready``
     - in, out
     - ``LANES``, ``LANES``
     - Input handshake of each lane on ``clk_core``, lane ``l`` in bit ``l``
   * - ``sym_last``
     - in
     - ``LANES``
     - Last symbol of a stream
   * - ``sym_data``
     - in
     - ``LANES`` x ``SYMBOL_BITS``
     - Symbols, lane 0 in the lowest bits
   * - ``clk_reg``
     - in
     - 1
     - Register bus clock
   * - ``rst_reg_n``
     - in
     - 1
     - Reset of the register domain, active low
   * - ``reg_valid``, ``reg_ready``
     - in, out
     - 1, 1
     - Request handshake on ``clk_reg``
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 8, 32
     - Write (1) or read (0), word address, write data
   * - ``reg_rvalid``, ``reg_rdata``
     - out
     - 1, 32
     - Read data, one ``clk_reg`` cycle after the read is taken
   * - ``clk_out``
     - in
     - 1
     - Output clock in mode func
   * - ``rst_out_n``
     - in
     - 1
     - Reset of the output domain, active low
   * - ``out_clk_sel``
     - in
     - 1
     - Static mode pin: 0 selects ``clk_out``, 1 selects ``clk_core`` divided by two
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - Output handshake on the output domain's clock
   * - ``out_data``
     - out
     - 8
     - Byte stream
   * - ``out_clk``
     - out
     - 1
     - The output domain's clock, driven out beside ``out_data``

Registers
=========

Addresses are word addresses. Reads of unlisted addresses return 0, and
writes to them, or to read-only registers, are ignored. Fields are right
aligned, and unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 62

   * - Address
     - Name
     - Access
     - Content and reset value
   * - 0x00
     - ID
     - R
     - ``LANES`` in bits 3:0, ``SYMBOL_BITS`` in 7:4, ``FRAME_BYTES`` in 15:8
   * - 0x01
     - CONTROL
     - W
     - Bit 0 = 1 commits the staged settings; reads 0
   * - 0x02
     - STATUS
     - R
     - Bit 0: commit busy
   * - 0x03
     - RATE
     - RW
     - Adaptation shift *r*, 3 bits; 4. A value of 0 acts as 1
   * - 0x04
     - INIT_PROB
     - RW
     - Initial *p* of every context model, 8 bits; 255
   * - 0x05
     - BYTES
     - R
     - Bytes written into the FIFO, headers included, 32 bits, wrapping; 0
   * - 0x10 + l
     - SYMBOLS
     - R
     - Symbols taken by lane ``l``, 32 bits, wrapping; 0
   * - 0x20 + l
     - STREAMS
     - R
     - Streams of lane ``l`` whose flush has ended, 16 bits, wrapping; 0

RATE and INIT_PROB read back their staged values.

Clocks and modes
================

There are three clocks. ``clk_core`` runs the lanes, the packer and the
FIFO's write side. ``clk_reg`` runs the register bank. The output domain (the
FIFO's read side and the output port) runs on the output of a kit cell
``sg13g2_mux2_1`` (``u_out_clock_mux``), which takes ``clk_out`` or the
divided core clock by the static pin ``out_clk_sel``. The pin may only change
while ``rst_out_n`` and ``rst_core_n`` are low.

The divider is one flip-flop (``u_divider``) that toggles on every rising
edge of ``clk_core`` while the core domain is out of reset. It is cleared
synchronously: while the core reset is asserted its next state is 0, so its
output never carries a pulse shorter than one core period, and in mode div a
core reset stops the output clock low until the reset has been released.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Mode
     - ``out_clk_sel``
     - Constraints
   * - func
     - 0
     - ``constraints/entropy_func.sdc``: three unrelated clocks
   * - div
     - 1
     - ``constraints/entropy_div.sdc``: the output domain on a clock
       generated from ``clk_core``, divided by two, and the output ports
       timed to it

Each file sets its periods from the environment (``CORE_PERIOD_NS``,
``REG_PERIOD_NS``, ``OUT_PERIOD_NS``). The FIFO crossings are asynchronous in
both modes. Their paths are bounded by ``set_max_delay -ignore_clock_latency``
at the shorter of the two periods, with ``set_false_path -hold``. There is no
multicycle path and no false path inside one clock.

Crossings
=========

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Signal
     - From, to
     - Scheme
   * - FIFO write pointer (Gray), write side alive
     - core, out
     - Two-flop synchronizers
   * - FIFO read pointer (Gray), read side alive
     - out, core
     - Two-flop synchronizers
   * - FIFO words
     - core, out
     - Held data, read only behind the synchronized write pointer
   * - Commit request, counter request
     - reg, core
     - Two-flop synchronizers
   * - Commit acknowledge, counter acknowledge
     - core, reg
     - Two-flop synchronizers
   * - Staged settings, counter snapshot
     - reg to core, core to reg
     - Held data, copied when the synchronized request rises
   * - Reset busy flags
     - reg, core and core, reg
     - Two-flop synchronizers (``u_core_link.other_busy_meta``,
       ``u_reg_link.other_busy_meta``)
   * - ``rst_core_n``, ``rst_reg_n``, ``rst_out_n``
     - pin, own domain
     - Reset synchronizers
   * - ``rst_reg_n``, ``rst_core_n``
     - pin, the other side
     - Reset synchronizer in the reset link, then two flops
   * - FIFO clear (``rst_core_n`` and ``rst_out_n`` together)
     - pin, out
     - Reset synchronizer
   * - FIFO clear from ``rst_out_n``
     - pin, core
     - Reset synchronizer (``u_out_reset_core``), then two flops that
       ``rst_core_n`` clears at once

``out_clk_sel`` is static and crosses nothing.

Resets
======

Each domain has its own reset input. It is asserted asynchronously and
released two clock edges after the pin rises, so the clock must run for the
release. A port never takes or sends a transfer while the logic behind it is
in reset: ``sym_ready``, ``reg_ready``, ``reg_rvalid`` and ``out_valid`` are
low from the moment their reset pin falls until after the release.

The FIFO has a clear of its own, held on both sides while either
``rst_core_n`` or ``rst_out_n`` is low, and released on each side through
that side's synchronizer. The clear zeroes both pointers. It also resets the
lanes and the packer, so every open stream is abandoned and the next symbol
of each lane starts a new stream. On the output side the clear is asserted
at once for either pin. On the core side it is asserted at once for
``rst_core_n``, which clears the counters too, but ``rst_out_n`` reaches it
through a synchronizer on ``clk_core``, so the clear starts at the second
core edge after ``rst_out_n`` falls. The lanes, the packer and the write side
therefore never change between core edges under the counters, which keep
counting through an output reset. Until then ``sym_ready`` can stay high, and
the symbols taken meanwhile are counted and abandoned. Each side tells the
other that it is out of the clear through a synchronized alive flag, and
neither port moves data until both sides are out of it: ``sym_ready`` stays
low until the core side has seen the read side alive, and ``out_valid`` until
the read side has seen the write side alive. The write side's alive flag
drops at once for either pin, so the read side cannot leave its clear while
the write side still runs on from before.

The register and core sides learn of each other's resets through a reset
link on each side (``u_reg_link`` and ``u_core_link``). A side sees the other
side's reset through a reset synchronizer and two more flops, so that reset
never clears a register of this side between clock edges. While it sees it,
and until the other side reports that it has dealt with a reset of this side,
the side keeps its commit and counter handshakes idle and clears their
synchronizers. A request or acknowledge from before a reset therefore can
never be taken for a new one, at any ratio of the clocks and for a reset of
any length.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - core
     - Abandons every open stream, clears the FIFO, returns the active
       settings to their reset values and the counters to 0. In mode div it
       also stops the output clock. A commit that the core reset cuts short
       completes after the release with the staged settings, with STATUS bit
       0 high until then, unless the register side had already seen it
       acknowledged, in which case the reset undoes it. The active settings
       are then the staged ones or the reset values, never a mix.
   * - output
     - Drops the byte on the output port, clears the FIFO and abandons every
       open stream. The settings and counters are kept.
   * - register
     - Returns the staged settings and the register copy of the counters to
       their reset values and withdraws a commit request. The lanes go on
       with the active settings, and the copy is refreshed by the next
       counter handshake. A commit that the reset cuts short has either been
       put in use by the core side with the settings staged before the
       reset, or is dropped and leaves the active settings as they were,
       never a mix of the two. The reset ends the commit on the register
       side, so STATUS bit 0 reads 0 from the first cycle after the release.
       A commit written after that is taken as usual, including one in the
       first cycle. Its request waits until the core side has dropped the
       withdrawn one, so STATUS bit 0 can stay high for a few core clocks
       longer than usual.

After a reset of either FIFO side, the output therefore resumes with the
first frame of new streams, and no byte of an abandoned stream comes out
after the release. The symbols that an abandoned stream took are counted.

Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Parameter
     - Full
     - Reduced
     - Meaning
   * - ``LANES``
     - 4
     - 1
     - Coding lanes, at most 8
   * - ``SYMBOL_BITS``
     - 6
     - 3
     - Bins a symbol, so 2\ :sup:`SYMBOL_BITS` - 1 context models a lane
   * - ``FRAME_BYTES``
     - 8
     - 4
     - Longest payload of a frame, at most 16
   * - ``QUEUE_DEPTH``
     - 16
     - 8
     - Byte queue of a lane, a power of two of at least 2 x ``FRAME_BYTES``
   * - ``FIFO_DEPTH``
     - 16
     - 8
     - Output FIFO entries, a power of two

The full configuration has the top ``entropy`` and the reduced one
``entropy_reduced``, which only sets the parameters. The full sizes were
chosen from the synthesized cell counts below.

Size
====

The cells were counted as for imgpipe, on the netlist of the stock flow's
synthesis (``1_2_yosys.v``, platform ihp-sg13g2, Yosys with the slang front
end, ``ABC_AREA=1``, the full configuration's lanes mapped each alone as
described under Flow). Every instance counts except the ``sg13g2_buf_*``
buffers that ``REMOVE_ABC_BUFFERS`` takes out.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Configuration
     - Cells
     - Buffers
     - Flip-flops
   * - Full
     - 27,643
     - 2,088
     - 4,593
   * - Reduced
     - 4,296
     - 288
     - 723

Most of a full lane is its context models. Each model bit is a flip-flop
with its write enable, and the read multiplexer adds about one more cell a
bit, so a model costs about 40 cells. Three lanes of 8-bit symbols (255
models each) came to 43,877 cells and three lanes of 7-bit symbols to 28,393.
Four lanes of 6-bit symbols put more of the block into the coders'
arithmetic and land near the middle of the range.

The reduced configuration is about twice the 2,000 cells first planned. Its
lane has only seven models, and the rest does not shrink with the
parameters: the 24-bit range coder with its 16 x 8 multiplier, the counters
(held on the core clock, in the snapshot and in the register copy), the
queue and the FIFO.

When the configurations were sized, we timed both netlists in OpenSTA at the
slow corner (1.08 V, 125 C), with ideal clocks, the 5% derate and the
constraints of mode div. The longest core path of the full configuration
took 9.85 ns, from a lane's node register through the model multiplexer, the
multiplier and two adders to bit 24 of *low*. The reduced configuration's took 7.62 ns. With about 25%
added for wires, clock skew and uncertainty, the first estimates of the core
period were 12.5 ns (full) and 9.5 ns (reduced).

Release 2.0 froze the full configuration at 11.33 ns, the shortest of four
periods 3% apart (11.0 to 12.02 ns) plus 3%. Every R0 of that sweep passed
setup at the slow corner with 0.74 to 0.84 ns to spare, since the flow's
repair works on estimated wires and the extracted layout is faster, so that
block was not at its clock limit.

For the third release the byte port, the reset and commit behaviour and the
flow's handling of the byte port took their final form first, and R0 was
routed again at periods from 10.67 ns down, in 3% steps and then 1% steps
(``runs/entropy-full-sweep.md``, ``runs/entropy-reduced-baseline.md``). Each
configuration is frozen at the shortest period at which R0 routes clean and
passes setup at the slow corner in signoff, with no margin added: 9.45 ns for
the full configuration (R0 WNS +0.019 ns in the sweep) and 8.67 ns for the
reduced one (+0.150 ns). The full configuration's flow has changed since its
sweep (Flow). Its R0 now passes slow setup at 9.45 ns in both modes with
+0.148 ns, 1.6% of the period, and TNS 0 (``runs/entropy-r0-repair.md``).
The period was not swept again with that flow.

Flow
====

Both configurations go through the same stock flow as imgpipe (no macro
placement, 65% utilization, a place density of 0.70), with one change at the
clock tree. The placer puts a port buffer on ``out_clk``, which sits on the
output domain's clock net behind the mux, and the tree builder skips a clock
net that already holds a buffer. Without a fix the FIFO's read side hung on
the mux output alone (fanout 30 and 580 ps of slew on the reduced block, so
signoff's clocks and electrical checks failed). ``flow/entropy/pre_cts.tcl``
therefore takes the port buffer off the net for the tree build, and
``flow/entropy/post_cts.tcl`` hangs it on the leaf of the new tree that
clocks the most read-side registers, so ``out_clk`` leaves with about the
insertion delay of the data it goes with.

The full configuration, which runs at its clock limit, has three more
settings for its lanes' coder paths.

* Each lane is mapped by ABC as a module of its own and flattened afterwards
  under the names that a flat synthesis gives (``flow/entropy/synth.tcl``).
  Mapped with the whole block, the four lanes came out as four different
  netlists, and any change elsewhere remapped them (the reset links cost
  lane 0's worst coder path 0.37 ns at synthesis).
* The die is given as a 927.745 um square, the size that 65% utilization gave
  the whole-block netlist. That netlist held about 8,500 of ABC's buffers,
  which placement takes out, while the lane-wise one holds about 2,100, so
  65% of its area would give a core 12% smaller and 78% utilization after
  placement.
* After the tree, the setup repair works to 0.15 ns of slack on estimated
  wires, since routing took up to 0.16 ns from a lane's worst path where the
  repair had left it at zero. The repair can also string a chain of
  ``rebuffer`` cells on one net and then leave the paths through it failing
  (27 cells and 3 ns on lane 0). Rows of four or more such buffers are
  taken out and the repair runs once more.

The reduced configuration is built as it was frozen, mapped flat at 65%
utilization and with the post-tree steps that it had then
(``flow/entropy_reduced/post_cts.tcl``).

Verification
============

``tb/entropy_tb.sv`` drives the design through its ports and checks the byte
stream against a reference model in the testbench. The model codes every
symbol by the rules above at the clock edge on which its lane takes it, with
the settings in force when the first symbol of its stream was taken, and keeps
for each lane the bytes that its coder has sent and the output has not yet
shown. The testbench parses the output into frames. A header must name an
existing lane and a length of 1 to ``FRAME_BYTES``, and bit 7 must be set on
exactly those frames whose last payload byte is the last byte of a stream.
Each payload byte must equal the next expected byte of its lane. A decoder,
written apart from the model from the same rules, decodes every stream that
the model ends and must return the symbols that were taken, using every byte
of the stream. The counters are read over the register bus once the lanes have
been idle for 80 ``clk_reg`` cycles. The same testbench serves both
configurations: the define ``ENTROPY_REDUCED`` selects the reduced top and its
parameters.

``clk_core`` runs at the period given by ``+period_ns``, and ``clk_reg`` and
``clk_out`` drift by up to 3% around 10 and 9 ns (``+reg_ns`` and ``+out_ns``
move them). Both sides stall at random unless ``+stall=0``. A stream holds 1
to 80 symbols (about one stream in seven holds a single symbol), and one draw
in five adds a run of 4 to 60 equal symbols instead of one symbol.
``+mode=div`` holds ``out_clk_sel`` high for the whole run, and ``+test`` and
``+seed`` pick the test and its random draw. A mismatch prints
``BENCH FAIL`` and ends the run with ``$fatal``, and a watchdog of 400,000
core cycles fails a run that hangs.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Test
     - Content
   * - workload
     - Streams with the reset settings, a batch with runs of up to 200 equal
       symbols, and two batches with random RATE and INIT_PROB, drawn so
       that 0 and values near 1 come often. The first two streams of every
       lane hold 24 bytes in a row. The model builds them by choosing each
       bin so that the coder's interval keeps the carry point
       2\ :sup:`24` inside it. At the end one stream crosses the point (the
       held bytes come out as 0x00 after a carry) and the other stays below
       it (they come out as 0xFF). During the last batch SYMBOLS is read
       again and again, and it must never exceed the symbols taken, never
       fall, and change at least once in 100 reads. The counters are checked
       twice while idle. The test prints the cycles of one batch of four
       streams a lane as ``FIGURE cycles``.
   * - registers
     - Reset values of every register, write and read-back of RATE and
       INIT_PROB with their unused bits set, writes to unmapped and read-only
       addresses, and streams that show that staged settings, and a CONTROL
       write without bit 0, change nothing. Two commits are written back to
       back and STATUS must read 1 after them, then 0 for eight reads once
       the handshake has returned. RATE and INIT_PROB of 0 and then every
       RATE from 1 to 7 are committed, each followed by streams, and the
       counters are checked.
   * - reset_core
     - A core reset while streams are open and bytes wait behind an output
       that stalls 90% of the time, with a symbol offered on every lane and
       ``out_ready`` high throughout. Every lane must take a symbol within 40
       core cycles of the release, and the streams that follow are coded with
       the reset settings. Staged settings read back unchanged, and the
       counters count from the reset. A second core reset follows with the
       lanes idle.
   * - reset_reg
     - A register reset within a cycle of a STATUS read being taken, in a
       run of reads and with the same traffic, and a read of ID offered from
       the first cycle after the release. RATE and INIT_PROB read their reset
       values, the lanes keep their active settings, the counters read
       exactly after the traffic, and a commit then activates the reset
       values. A second register reset follows with the lanes idle.
   * - reset_out
     - An output reset with the same traffic and ``out_ready`` high
       throughout. The settings are kept and SYMBOLS stays exact. A second
       output reset follows with the lanes idle.
   * - commit_open
     - Streams of 30 to 80 symbols on every lane. Once every lane's stream
       has taken two symbols and has at least eight to go, new random
       settings are committed, four times, and every stream open at the
       commit must end with the old settings. Then come commits whose
       handshake meets the first symbol of a stream. In round *r*, lane *l*
       is asked for a stream *r* x ``LANES`` + *l* core cycles after the
       CONTROL write, for 12 offsets in all. Each such stream may show
       either setting whole, and at least one must tell the two apart.
   * - reset_commit
     - A register reset at three points of a commit: in the ``clk_reg``
       cycle in which the CONTROL write is taken, three cycles later, and
       once six core periods have passed while STATUS still reads 1. Each
       point runs twice, once with a STATUS read and once with a commit
       offered from the first cycle after the release, and a register reset
       without a commit follows. The offered commit must be taken, and STATUS
       must read 1 after it until it has been put in use. With a STATUS read
       offered instead, STATUS must read 0 on every read after the release.
       RATE and INIT_PROB read their reset values, the next streams show the
       settings that the rule below allows, and a commit written after
       STATUS falls applies to the streams after it. Last comes a core reset
       while a commit's request is up. STATUS reads 1 during it, and the
       streams after the release show the staged settings.
   * - commit_reset
     - A commit of B over active settings A, cut short by a register reset
       and, in a second sweep, by a core reset, at ``clk_core`` periods of
       the block's own, 24, 40, 60, 100 and 137.776 ns. The reset lasts one
       to three ``clk_reg`` cycles or a long time, and falls at 12 points
       spread over the handshake. STATUS is polled to 0, and then either C
       is committed at once, or one stream a lane must show A or B (B or the
       reset values after a core reset) before C is committed. The streams
       after C must show C. Each stream is drawn so that the 16 codings of
       A, B, C, the reset values and their mixes all differ, so its bytes
       name the settings it was coded with. The test runs in mode func
       only.
   * - div
     - The workload with ``+mode=div``

The reset tests other than reset_reg and the commit tests other than
commit_reset also run with ``+mode=div``. After each reset the reset tests run
more streams, commit new settings and check the counters again. The signoff
bench holds at most twelve runs, so the ``div`` test, the workload with
``+stall=0`` and reset_reg in mode div are left out of it, and commit_open
runs with ``+stall=0`` in mode func instead.

The model follows a commit from the ``clk_reg`` edge at which the port takes
the CONTROL write until a STATUS read returns 0. A commit written in between
must be ignored, and one written after a register reset is taken. The
testbench cannot see when a symbol enters a coder. A stream whose first
symbol is taken while a commit is in flight is therefore coded twice, with
the old settings and with the committed ones, and so is a stream whose first
symbol is the last one its lane took before the write. The output of such a
stream must follow one of the two codings from its first byte to its last,
and the testbench prints which one it saw. A stream whose first symbol is
taken after the STATUS read that returned 0 must show the new settings, and a
lane never goes back to the old settings after a stream that showed the new
ones in the same commit. The testbench relies on a lane holding at most one
symbol that has not yet entered its coder.

A register reset in the middle of a commit is judged by the time from the
CONTROL write to the reset. The core side puts a commit in use three core
edges after it first sees the request through its two-flop synchronizer, and
only if the request is still there. A commit withdrawn less than three core
periods after the write is therefore never used, and the model keeps the old
settings. One withdrawn more than four core periods after the write is always
used, and the model takes the new settings. In between, the next streams may
show either, but all of them must show the same. A commit written soon after
a register reset waits for the reset link, so a later reset that cuts it
leaves either setting possible. A core reset less than five
core periods after the write comes before the core side can have acknowledged,
so the request is still up at the release and the model expects the commit to
complete with the staged settings.

A core or output reset clears the model when its pin falls, and an output
reset again after the second core edge, when the lanes' clear lands. Every open
stream is closed, every lane's expected bytes are dropped, and the frame
parser waits for a header. The next symbol that a lane takes starts a new
stream, so the output after the release must begin with a header and the
first byte of a new stream, and a byte of an older stream fails the run. A
core reset also sets the model's active settings to RATE 4 and INIT_PROB 255
and its counts to 0. A register reset sets the model's staged settings to
their reset values and ends a commit in flight by the rule above.

SYMBOLS must always read exactly. STREAMS and BYTES must read exactly unless
an output reset has come since the last core reset. STREAMS must then lie
between the number of streams whose last frame came out and the number whose
last symbol was taken, because a flush can end just before the clear.
BYTES must lie between the bytes that came out and that figure plus
``FIFO_DEPTH`` + 2 for each output reset, because the FIFO held bytes that
were counted and then cleared.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port or signal
     - Check
   * - ``sym_ready``
     - Low at every edge of ``clk_core`` while ``rst_core_n`` is low, or from
       the third edge on after ``rst_out_n`` fell, and 1 ps after
       ``rst_core_n`` falls
   * - ``out_valid``
     - Low while ``rst_core_n`` or ``rst_out_n`` is low, at every edge of
       ``clk_core`` and of ``out_clk``, and 1 ps after either pin falls
   * - ``reg_ready``, ``reg_rvalid``
     - Low 1 ps after every edge of ``clk_reg`` at which ``rst_reg_n`` was
       already low, and 1 ps after it falls
   * - ``reg_rvalid``
     - High at a ``clk_reg`` edge exactly when a read was taken at the edge
       before and the register reset has not fallen since
   * - ``out_clk``, mode func
     - Equal to ``clk_out`` 1 ps after each of its edges
   * - ``out_clk``, mode div
     - Every high and low phase lasts one core period, except the low phase
       that spans a core reset. From the first core edge of a core reset
       until ``rst_core_n`` rises, ``out_clk`` stays low.
   * - Control outputs
     - Never unknown once the reset pins have fallen at the start

The testbench does not check the order of frames of different lanes or the
length of a frame below ``FRAME_BYTES``, which the specification leaves
free. During traffic it bounds SYMBOLS only from above and checks no
other counter. For a stream whose first symbol is taken during a commit it
accepts either setting, although the specification fixes the choice by the
time the symbol enters the coder. Apart from the two built streams of the
workload, random streams seldom hold more than a few bytes in a row.
