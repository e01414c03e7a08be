=======
imgpipe
=======

imgpipe is the first test block of alruba-fin. It is an image pipeline that
filters a stream of RGB pixels with a 5 x 5 window, corrects its colour and
gamma, gathers statistics of each frame, and hands the result to an output
clock through an asynchronous FIFO. Its line buffers are IHP single-port
SRAMs, and its settings and statistics sit on a small register bus. The RTL
is in ``rtl/imgpipe``, the testbench with its reference model in
``tb/imgpipe_tb.sv``, and the constraints in ``constraints``.

Operation
=========

A pixel is taken on ``clk_pix`` when ``pix_valid`` and ``pix_ready`` are both
high. ``pix_sof`` marks the first pixel of a frame and ``pix_eol`` the last
pixel of each line. Every line of a frame has the same length, of at most
``WIDTH`` pixels. Longer lines wrap the column address, and lines of
different length in one frame read stale line-buffer columns.

The pipeline never stalls. The input takes a pixel only when the FIFO has a
free entry for it and for every pixel already in flight, so ``pix_ready``
follows the FIFO's room as the write side sees it. Each pixel comes out of
the FIFO on ``out_valid``, ``out_sof``, ``out_eol`` and ``out_data``, with the
markers of its input pixel, and is held until ``out_ready``.

Line buffers
------------

Each SRAM word holds one pixel column: the current line and the ``TAPS - 1``
lines above it, for every channel, one 8-bit slot for each line and channel.
The lines rotate through the slots, so line *y* always uses slot
*y* mod ``TAPS``. A pixel costs exactly one SRAM access at its column
address, a write-through with the bit mask on the current line's slot. The
other slots read out the older lines in the same cycle, as the kit's model
shows for masked bits in write-through. The full configuration gives each
slot an SRAM of its own, so it only needs the plain write-through of whole
words.

Window filter
-------------

The output for the pixel at column *x* of line *y* is

   f(x, y) = clamp( sum over i, j of C(i, j) * p(x - 4 + j, y - 4 + i) >> shift )

for ``TAPS`` = 5, with *i* and *j* from 0 to 4, pixels outside the frame
(left of column 0 or above line 0) read as zero, an arithmetic right shift by
FILTER_SHIFT, and a clamp to 0 to 255. The window therefore ends at the
current pixel and is delayed by two lines and two columns against a centred
filter. The kernel is symmetric about its middle row and column:
C(i, j) is the coefficient at row min(i, 4 - i) and column min(j, 4 - j) of a
3 x 3 grid of programmable signed coefficients. Pixels that share a
coefficient are added before the multiply, so a channel needs nine
multipliers instead of 25. Blur, sharpen and most edge kernels have this
symmetry.

Colour and gamma
----------------

The colour stage computes, for each output channel *r*,
clamp( sum over *c* of M(r, c) * f(c) >> (``COLOUR_BITS`` - 2) ), with signed
matrix entries. Gamma is a curve of ``GAMMA_SEGMENTS`` equal segments between
``GAMMA_SEGMENTS`` + 1 programmable knots. For a value *v*, the segment is
*v* divided by the segment length *L* (16 for 16 segments), and the result is
K(s) + floor((K(s+1) - K(s)) * (v mod L) / L). The knots need not rise.

Statistics
----------

For every processed pixel (the word that goes into the FIFO, after gamma) the
statistics unit adds each channel to a sum and keeps its minimum and maximum.
It counts frames (start-of-frame markers since the last pixel reset) and the
lines of the current frame. The figures restart with each start of frame.
Every end of line copies them, the pixel included, to a line-end snapshot, and
the newest snapshot is handed to ``clk_reg`` whenever the previous hand-over
has finished. The register copy therefore shows the whole frame soon after its
last line has ended, unless a pixel reset follows, and STATS_FRAME tells which
frame and how many lines it covers. Statistics count every pixel that the
pipeline processes, also those that an output reset drops.

Settings
--------

Settings are written to staged registers on ``clk_reg``. Writing 1 to bit 0
of CONTROL commits them: a four-phase handshake copies all staged settings at
once into the active copy on ``clk_pix``. The pixel side copies the staged
settings at the first pixel edge at which it sees the request, and puts the
copy in use and acknowledges three pixel edges later, only if the request is
still up and no register reset has been seen meanwhile. STATUS bit 0 is high
from the commit until the handshake has returned, and a commit written while
it is high is ignored. The staged settings must not be written while STATUS
bit 0 is high, and a commit should be made between frames, with the pipeline
empty, because pixels already in flight see the new settings in their later
stages.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_pix``
     - in
     - 1
     - Pixel clock, the main clock
   * - ``rst_pix_n``
     - in
     - 1
     - Reset of the pixel domain, active low
   * - ``pix_valid``, ``pix_ready``
     - in, out
     - 1, 1
     - Input handshake on ``clk_pix``
   * - ``pix_sof``, ``pix_eol``
     - in
     - 1, 1
     - Start of frame, end of line
   * - ``pix_data``
     - in
     - 8 x ``CHANNELS``
     - Pixel, channel 0 in bits 7:0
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
     - Static mode pin: 0 selects ``clk_out``, 1 selects ``clk_pix`` for the output domain
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - Output handshake on the output domain's clock
   * - ``out_sof``, ``out_eol``, ``out_data``
     - out
     - 1, 1, 8 x ``CHANNELS``
     - Processed pixel and its markers

Registers
=========

Addresses are word addresses. Reads of unlisted addresses return 0, and
writes to them, or to read-only registers, are ignored. Fields are right
aligned, and unused bits read 0. Coefficients and matrix entries read back
as their raw two's complement bits. Settings read back their staged values.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - Address
     - Name
     - Access
     - Content and reset value
   * - 0x00
     - ID
     - R
     - ``TAPS`` in bits 7:0, ``CHANNELS`` in 11:8, ``WIDTH`` in 31:16
   * - 0x01
     - CONTROL
     - W
     - Bit 0 = 1 commits the staged settings; reads 0
   * - 0x02
     - STATUS
     - R
     - Bit 0: commit busy
   * - 0x03
     - FILTER_SHIFT
     - RW
     - Right shift of the filter sum, 4 bits; 0
   * - 0x04
     - STATS_FRAME
     - R
     - Frame number in bits 15:0, lines of that frame in 31:16; 0
   * - 0x08 + c
     - STATS_SUM
     - R
     - Sum of channel c over the frame so far, 32 bits; 0
   * - 0x0C + c
     - STATS_RANGE
     - R
     - Minimum of channel c in bits 7:0, maximum in 15:8; 0
   * - 0x20 + 3r + c
     - COLOUR
     - RW
     - M(r, c), signed, ``COLOUR_BITS`` wide; 1.0 on the diagonal, else 0
   * - 0x40 + 3a + b
     - FILTER_COEF
     - RW
     - Coefficient at row a, column b of the 3 x 3 grid, signed,
       ``COEF_BITS`` wide; 1 at the centre (0x48), else 0
   * - 0x80 + k
     - GAMMA_KNOT
     - RW
     - Knot k, 8 bits; 256 k / ``GAMMA_SEGMENTS``, at most 255

The strides 3 in the table are ``CHANNELS`` and (``TAPS`` + 1) / 2 of the full
configuration. The reduced one has strides of 1 and 2; its matrix and knot
registers are written and read back but drive nothing, and FRAME, SUM and
RANGE read zero. With the reset
values of the settings, each output pixel is the input pixel (``TAPS`` - 1) / 2
lines up and as many columns left, except in the top gamma segment, whose
upper knot is 255 instead of 256.

Clocks and modes
================

There are three clocks. ``clk_pix`` runs the input, line buffers, filter,
colour, gamma, statistics and the FIFO's write side. ``clk_reg`` runs the
register bank. The output domain (the FIFO's read side and the output port)
runs on the output of a kit cell ``sg13g2_mux2_1`` (``u_out_clock_mux``),
which takes ``clk_out`` or ``clk_pix`` by the static pin ``out_clk_sel``. The
pin may only change while ``rst_out_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Mode
     - ``out_clk_sel``
     - Constraints
   * - func
     - 0
     - ``constraints/imgpipe_func.sdc``: three unrelated clocks
   * - pixout
     - 1
     - ``constraints/imgpipe_pixout.sdc``: the output domain on ``clk_pix``,
       so the FIFO is timed as ordinary single-cycle paths

Each file sets its periods from the environment (``PIX_PERIOD_NS``,
``REG_PERIOD_NS``, ``OUT_PERIOD_NS``), with defaults of 8, 10 and 9 ns. Port
delays count from the mean clock arrival at the registers, as 30% of the
period for the maximum and 0 for the minimum. Every crossing below is bounded
by ``set_max_delay -ignore_clock_latency`` at the shorter of its two periods,
with ``set_false_path -hold``. There is no multicycle path and no false path
inside one clock. In mode func the mux's ``A1`` arc is disabled, because the
timer keeps it live under the constant select.

The default pixel period of 8 ns was estimated at the slow corner
(1.08 V, 125 C). The SRAM's clock-to-output of 5.03 ns plus a register's setup
set a floor near 5.5 ns, and synthesized, unplaced logic timed with ideal
clocks had its longest pixel path at 6.8 ns (the filter's row sum of three
11 x 7-bit products). Wires, clock skew, the 5% derate and 0.2 ns of
uncertainty take up the rest. The flow sets the final period from the routed
result.

Crossings
=========

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Signal
     - From, to
     - Scheme
   * - FIFO write pointer (Gray), write clear flag
     - pix, out
     - Two-flop synchronizers (``u_fifo.u_write_pointer_sync``,
       ``u_fifo.u_write_state_sync``)
   * - FIFO read pointer (Gray), read clear and request flags
     - out, pix
     - Two-flop synchronizers (``u_fifo.u_read_pointer_sync``,
       ``u_fifo.u_read_state_sync``)
   * - FIFO words
     - pix, out
     - Held data, read only behind the synchronized write pointer
   * - Commit request, statistics acknowledge
     - reg, pix
     - Two-flop synchronizers (``u_commit_sync``, ``u_stats.u_acknowledge_sync``)
   * - Commit acknowledge, statistics request
     - pix, reg
     - Two-flop synchronizer (``u_regs.u_handshake_sync``)
   * - Staged settings
     - reg, pix
     - Held data, copied into ``config_taken`` when the synchronized commit
       request rises, and used three pixel edges later only if the request
       is still up and no register reset has been seen
   * - Statistics snapshot
     - pix, reg
     - Held data, copied when the synchronized statistics request rises
   * - Reset busy flags
     - reg, pix and pix, reg
     - Two-flop synchronizers (``u_pix_link.other_busy_meta``,
       ``u_reg_link.other_busy_meta``)
   * - ``rst_pix_n``, ``rst_reg_n``, ``rst_out_n``
     - pin, own domain
     - Reset synchronizers (``u_pix_reset``, ``u_reg_reset``, ``u_out_reset``)
   * - ``rst_reg_n``, ``rst_pix_n``
     - pin, the other side
     - Reset synchronizer in the reset link (``u_pix_link.u_other_reset``,
       ``u_reg_link.u_other_reset``), then two flops

``out_clk_sel`` is static and crosses nothing.

The reduced configuration has no statistics, so it lacks the statistics
acknowledge, request and snapshot crossings; its SDCs
(``constraints/imgpipe_reduced_func.sdc`` and
``constraints/imgpipe_reduced_pixout.sdc``, written by
``flow/scripts/reduced_top.py``) leave out their constraints and default to
the reduced block's pixel period of 6.2 ns.

Resets
======

Each domain has its own reset input. It is asserted asynchronously and
released two clock edges after the pin rises, so the clock must run for the
release. A port never takes a transfer while the logic behind it is in
reset: ``pix_ready``, ``reg_ready``, ``reg_rvalid`` and ``out_valid`` are low
from the moment their reset pin falls until after the release.

A pixel reset drops every pixel in the pipeline, returns the active settings
to their reset values and the frame counter to 0, and treats the next pixel
as the start of a frame. It also clears the FIFO, as below. The staged
settings on ``clk_reg`` are kept, so a new commit restores them. A commit
that the pixel reset cuts short completes after the release with the staged
settings, with STATUS bit 0 high until then, unless the register side had
already seen it acknowledged, in which case the reset undoes it. The active
settings are then the staged ones or the reset values, never a mix. The register
copy of the statistics is kept too, but a line-end snapshot that has not yet
been handed over is dropped, and the copy can then show an earlier line of
the last frame until the next line end.

A register reset returns the staged settings and the register copy of the
statistics to their reset values. The pixel stream goes on with the active
settings, and the statistics copy is refreshed at the next end of line. A
commit that the reset cuts short has either been put in use with the
settings staged before the reset, or is dropped and leaves the active
settings as they were, never a mix of the two. The reset ends the commit on
the register side, so STATUS bit 0 reads 0 from the first cycle after the
release. A commit written after that is taken as usual, including one in the
first cycle. Its request waits until the pixel side has dropped the withdrawn
one, so STATUS bit 0 can stay high for a few pixel clocks longer than usual.

The register and pixel sides learn of each other's resets through a reset
link on each side (``u_reg_link`` and ``u_pix_link``). A side sees the other
side's reset through a reset synchronizer and two more flops, so that reset
never clears a register of this side between clock edges. While it sees it,
and until the other side reports that it has dealt with a reset of this side,
the side keeps its commit and statistics handshakes idle and clears their
synchronizers. A request or acknowledge from before a reset therefore can
never be taken for a new one, at any ratio of the clocks and for a reset of
any length. Each side reports through a busy flag that is set at once when
the other side's reset pin falls and is cleared once the hold has cleared its
handshakes.

An output reset drops the word in the output register and clears the FIFO.

The FIFO is cleared as a whole by a reset of either side. The side in reset
raises its clear flag (the read side also a request flag), and the other side
follows through the synchronizers. Each side zeroes its pointer only while it
knows the other side is clearing, and ignores the other side's synchronized
pointer meanwhile. The pointers have no asynchronous reset, so the other
side never sees a pointer jump. The write side leaves the clear state when the
read side is clearing, its request has been seen, and no pixel is left in
flight. ``pix_ready`` stays low until then. The read side leaves it once the
write side has left. So after a reset of either side both pointers start at
zero together, and the output resumes with a contiguous run of the pixel
stream. After a pixel reset a few words from before the reset may still come
out first (those already past the read side's clear), and after an output
reset the pixels taken before the write side left its clear state are lost.

Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Parameter
     - Full
     - Reduced
     - Meaning
   * - ``WIDTH``
     - 256
     - 256
     - Longest line, and the SRAM depth
   * - ``CHANNELS``
     - 3
     - 1
     - Colour channels of 8 bits
   * - ``TAPS``
     - 5
     - 3
     - Window size, odd
   * - ``COEF_BITS``
     - 7
     - 2
     - Width of a filter coefficient
   * - ``COLOUR_BITS``
     - 8
     - 3
     - Width of a matrix entry (two integer bits)
   * - ``GAMMA_SEGMENTS``
     - 16
     - 2
     - Segments of the gamma curve, a power of two
   * - ``RAM_BITS``
     - 8
     - 32
     - SRAM word width; a column of ``TAPS`` x ``CHANNELS`` x 8 bits is split
       over as many SRAMs as it needs
   * - ``FIFO_DEPTH``
     - 16
     - 4
     - Output FIFO entries, a power of two

The full configuration (top ``imgpipe``) has 15 SRAMs
``RM_IHPSG13_1P_256x8_c3_bm_bist``, one for each line slot and channel. The
reduced configuration (top ``imgpipe_reduced``) has one
``RM_IHPSG13_1P_256x32_c2_bm_bist``, of which 24 bits are used. Its top level
is imgpipe's, written from ``rtl/imgpipe/imgpipe.sv`` by
``flow/scripts/reduced_top.py`` (a flow test fails where the two differ), with
the parameters above and two units left out: the colour and gamma stage, so
that filtered pixels go to the FIFO unchanged, and the statistics, whose
registers (FRAME, SUM and RANGE) then read zero. The matrix and knot
registers stay, and are written and read back, but drive nothing. Every other
unit is the same RTL as in the full configuration. A_DLY is tied high as the macro's datasheet requires, and the BIST port
is tied off.

The antenna test block of CI is the reduced configuration's netlist placed
differently (``flow/imgpipe_antenna/config.mk``): 30% utilization on a core
1.25 times as tall as it is wide, a place density of 0.40, and every pin on
the two long edges. Its ports then reach their input buffers over a few
hundred microns, so its R0 breaks antenna rules that the reduced block's R0
keeps (``runs/imgpipe-antenna-baseline.md``).

At equal clock rates in mode func a pixel spends 12 ``clk_pix`` cycles in
the pipeline, and the write side learns of a read about 6 cycles after the
write. The input therefore takes about 16 pixels in 18 cycles in the full
configuration when the output never stalls (the testbench's run without
stalls measured 768 pixels in 938 cycles, with the output clock 12% slower).
In mode pixout both sides of the FIFO take the same clock edges. The round
trip is then a cycle longer, and the input takes 16 pixels in 19 cycles.

Size
====

The cells were counted on the netlist of the stock flow's synthesis
(OpenROAD-flow-scripts, platform ihp-sg13g2, Yosys with the slang front end,
``ABC_AREA=1``, otherwise default settings), as every instance in
``1_2_yosys.v`` except the SRAMs and the ``sg13g2_buf_*`` buffers that
``REMOVE_ABC_BUFFERS`` takes out.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16

   * - Configuration
     - Cells
     - Buffers
     - Flip-flops
     - SRAMs
   * - Full
     - 32,654
     - 8,981
     - 3,441
     - 15
   * - Reduced
     - 2,100
     - 115
     - 418
     - 1

A synthesis that keeps the hierarchy puts a little over half of the full
configuration in the filter (17,200 cells) and 6,400 in the colour and gamma
stage. With every unit at its smallest useful size, the reduced
configuration came to 5,090 cells, its register bank, FIFO and statistics
alone to about 2,200; leaving out the colour stage and the statistics brings
it to 2,100.

Drop revision
=============

The drop revision is a late change of the statistics unit, kept beside the
frozen RTL so that the frozen block can still be rebuilt. Its files are
``rtl/imgpipe_drop/imgpipe_stats.sv`` and ``rtl/imgpipe_drop/imgpipe.sv``,
and ``designs/imgpipe_drop.json`` lists the whole revision. The top only
passes ``TAPS`` to the statistics unit.

In the drop revision the minimum in STATS_RANGE leaves out the border of the
frame, which is the first ``TAPS`` - 1 lines and the first ``TAPS`` - 1 pixels
of every line (four and four in the full configuration). The window of a
border pixel reaches above or left of the frame and reads black there. With a
smoothing kernel, and with the reset settings, those pixels come out darker
than the picture, so the frozen revision reported a minimum near 0 for almost
every frame. An exposure loop that reads the range then sees a dark frame
that is not there. A kernel without negative coefficients can only lower a
border pixel, so the change is kept to the minimum. The maximum, the sums and
STATS_FRAME still cover every pixel, and the pixel output does not change.

A user sees the minimum of the inner pixels. For a frame of 96 x 8 pixels it
is taken over columns 4 to 95 of lines 4 to 7. A frame with no inner pixel
(four lines or fewer, or lines of four pixels or fewer) keeps the minimum's
start value of 255 (0xff). The unit counts the column of each pixel up to
``TAPS`` - 1 in three new flip-flops (``u_stats.column``) and takes the line
from the count that STATS_FRAME already keeps.

The drop is built as an engineering change on imgpipe's clock tree database
(``make imgpipe-drop``), and ``runs/imgpipe-drop-build.md`` records the run.

Verification
============

``tb/imgpipe_tb.sv`` drives the design through its ports and compares every
output pixel, its markers, and the statistics read over the register bus with
a reference model in the testbench (in the reduced configuration the model has
no colour stage, and the statistics registers must read zero). The model
computes each output pixel from the frame so far when its input pixel is
taken. The same testbench serves both configurations: the define
``IMGPIPE_REDUCED`` selects the reduced top and its parameters, and
``IMGPIPE_DROP`` the drop revision's minimum. ``clk_pix`` runs at the period
given by ``+period_ns``, and ``clk_reg`` and ``clk_out`` drift by up to 3%
around 10 and 9 ns. Both sides stall at random unless ``+stall=0``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Test
     - Content
   * - workload
     - Four frames with reset settings and two sets of random settings,
       including one of full width; statistics checked after each frame.
       It prints the cycles of the full-width frame as ``FIGURE cycles``.
   * - registers
     - Reset values, write and read-back of every setting, unmapped and
       read-only addresses, STATUS during a commit and a commit while busy
   * - reset_pix
     - Pixel reset in the middle of a frame while a pixel is offered; the
       next frame's first pixel is offered from the first cycle after the
       release and is processed with the reset settings
   * - reset_reg
     - Register reset during a stream of STATUS reads and a running frame; a
       read of ID is offered from the first cycle after the release
   * - commit_reset
     - Register resets at points across a commit's handshake, of one to three
       ``clk_reg`` cycles and one longer than the handshake, at each
       ``clk_pix`` period of ``+pix_periods`` (8 to 89 ns in the bench). The
       next frame must use the earlier or the committed settings, and a commit
       written as soon as STATUS reads 0 must be in use for the frame after it
   * - commit_reset_pix
     - The same with a pixel reset. The frame after it uses the committed
       settings or the reset values
   * - reset_out
     - Output reset in the middle of a frame with ``out_ready`` high from the
       last reset cycle on; the output must continue as a contiguous run of
       the expected stream, and the statistics are unchanged
   * - pixout
     - The workload with ``out_clk_sel`` high

After a reset the model accepts, as the specification allows, a prefix of the
words that were queued (pixel reset) or any contiguous continuation of the
stream (output reset). Every port is checked to stay shut while its domain is
in reset.
