Lugworm-LJC interface
=====================

Lugworm-LJC takes scan lines on one AXI4-Stream, their reference lines on a second and sends the
corrected lines on a third, with each line's shift on the sideband. Configuration and status are
on AXI4-Lite, and test runs through an IEEE 1149.1 TAP and sixteen scan chains. This note gives
everything that can be seen at the ports, so that the block can be verified from its pins. The
arithmetic and schedules are in the specification.

Ports
-----

All ports are active high unless the name ends in ``_n``. Every stream port is sampled and driven
on the rising edge of ``core_clk``, and every AXI4-Lite port on the rising edge of ``bus_clk``.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 120 MHz
   * - ``bus_clk``
     - in
     - 1
     - register clock, half the ``core_clk`` frequency (60 MHz) in mission and equal to it in
       shift, from the same source with every edge on a core edge. No other ratio is supported.
   * - ``core_rst_n``
     - in
     - 1
     - core reset, asynchronous assertion, synchronized inside
   * - ``bus_rst_n``
     - in
     - 1
     - register reset, asynchronous assertion, synchronized inside

Pixel input
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``s_pix_tdata``
     - in
     - 32
     - four pixels, pixel 4j+k of the line in bits 8k+7:8k of beat j
   * - ``s_pix_tvalid``
     - in
     - 1
     -
   * - ``s_pix_tready``
     - out
     - 1
     -
   * - ``s_pix_tlast``
     - in
     - 1
     - expected on beat 511, checked but not used for framing
   * - ``s_pix_tuser``
     - in
     - 6
     - [0] start of frame, read on beat 0 only, [1] end of frame, read on beat 511 only, [5:2]
       frame number, read with the start of frame only

Reference input
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``s_ref_tdata``
     - in
     - 32
     - reference line, packed as the pixels
   * - ``s_ref_tvalid``
     - in
     - 1
     -
   * - ``s_ref_tready``
     - out
     - 1
     -
   * - ``s_ref_tlast``
     - in
     - 1
     - expected on beat 511, checked, and used for framing only after a core reset
   * - ``s_ref_tuser``
     - in
     - 5
     - [0] this is the first reference line of a frame, set on beat 0 only, [4:1] frame number
       of the line, on beat 0 of every line

Corrected output
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``m_cor_tdata``
     - out
     - 32
     - corrected pixels, packed as the input
   * - ``m_cor_tvalid``
     - out
     - 1
     -
   * - ``m_cor_tready``
     - in
     - 1
     -
   * - ``m_cor_tlast``
     - out
     - 1
     - on beat 511 of every line
   * - ``m_cor_tuser``
     - out
     - 18
     - [15:0] applied shift of the line on every beat (signed, 8 fractional bits, pixels),
       [16] start of frame on beat 0 of a frame's first line, [17] end of frame on beat 511 of a
       frame's last line

AXI4-Lite
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``s_axil_awaddr``
     - in
     - 8
     - byte address, bits 1:0 ignored
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     -
   * - ``s_axil_wdata``
     - in
     - 32
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     - byte enables
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     -
   * - ``s_axil_bresp``
     - out
     - 2
     - always OKAY (00)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     -
   * - ``s_axil_araddr``
     - in
     - 8
     - byte address, bits 1:0 ignored
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     -
   * - ``s_axil_rdata``
     - out
     - 32
     -
   * - ``s_axil_rresp``
     - out
     - 2
     - always OKAY (00)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     -

JTAG and scan
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``jtag_tck``
     - in
     - 1
     - test clock, 25 MHz, asynchronous to the other clocks
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 1
     - sampled on the rising ``tck`` edge
   * - ``jtag_tdo``
     - out
     - 1
     - changes on the falling ``tck`` edge
   * - ``jtag_tdo_en``
     - out
     - 1
     - high in Shift-IR and Shift-DR, changes on the falling ``tck`` edge
   * - ``jtag_trst_n``
     - in
     - 1
     - TAP reset, asynchronous
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, effective only while the TAP holds SCAN_MODE
   * - ``scan_in``
     - in
     - 16
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain outputs, low until the chains are stitched after placement

Streams
-------

A transfer takes place at a rising edge of ``core_clk`` at which ``tvalid`` and ``tready`` are
both high. The block counts beats on each input stream from its core reset, and 512 beats make a
line. After a core reset the reference count also restarts at a marked beat or after a last beat
(Reference input, below). Otherwise ``tlast`` does not frame lines. Every accepted beat whose
``tlast`` differs from "this is beat 511" by the block's count sets ``STATUS.PIXEL_LENGTH`` or
``STATUS.REFERENCE_LENGTH``, discarded beats included.

Pixel input
~~~~~~~~~~~

Once a line's first beat has been taken, ``s_pix_tready`` stays high up to beat 511, so a line is
never stalled inside. The block decides on each line at its first beat:

.. list-table::
   :header-rows: 1

   * - first beat
     - ``s_pix_tready`` is high when
     - the line is
   * - ``s_pix_tuser[0]`` = 1
     - the next ring bank is free, the reference lines let the frame start (Frame numbers), and no
       BIST is pending or running
     - the first line of a new frame
   * - ``s_pix_tuser[0]`` = 0, frame open
     - the next ring bank is free, the oldest stored reference line is complete unless the frame
       runs without reference lines, and no BIST is pending or running
     - the next line of the frame
   * - ``s_pix_tuser[0]`` = 0, no frame open
     - no BIST is pending or running
     - discarded, with no reference line and no output

A reference line is complete once its last beat has been taken. Before a first beat,
``s_pix_tready`` is a function of ``s_pix_tuser[0]`` within the cycle, so ``s_pix_tuser`` must be
valid whenever ``s_pix_tvalid`` is high, as AXI4-Stream requires. The frame number changes
``s_pix_tready`` only from the cycle after the start of frame is first presented, because the block
registers it.

The block runs at full rate, one line every 512 cycles, when pixel lines arrive back to back, each
reference line is complete before its pixel line's first beat, and ``m_cor_tready`` stays high. An
idle reference beat that delays reference line m+1 past the end of pixel line m stalls pixel line
m+1 at its first beat.

After a core reset the pixel source must start with beat 0 of the line that it was sending or of a
later line, because the block counts pixel beats from its reset.

Reference input
~~~~~~~~~~~~~~~

The block holds two reference lines in its banks and four more beats in a FIFO, so the reference
source may run up to two lines and four beats ahead of the pixel lines that use them.
``s_ref_tready`` is low when the FIFO is full behind two stored lines, from a BIST start until the
run is done, in reset, and while the pace below holds the reference. In steady traffic the
reference never waits for a bank or for the pace.

Each stored line keeps the ``s_ref_tuser[0]`` mark and the frame number of its beat 0. While the
reference input is aligned, ``s_ref_tuser`` is read on beat 0 only.

The reference input takes beats only while it knows the number of the next pixel frame, and only
while the newest reference line that it has begun is less than three frames ahead of it, modulo
16. The next pixel frame is the one whose start of frame waits on ``s_pix``, or else the one
numbered after the last frame started. After a core reset the block knows neither, so
``s_ref_tready`` stays low until the pixel source presents a start of frame. A line whose beat 0
carries a number three to seven ahead is taken up to that beat, and ``s_ref_tready`` then stays low
until the pixel frames have caught up. In steady traffic the reference leads by two frames at
most, with frames of one line, so the pace holds it only after a BIST run or a core reset.

After a core reset the reference input is out of step with the source. It discards reference beats
with ``s_ref_tready`` high until it takes a beat with ``s_ref_tuser[0]`` set, which it stores as
beat 0 of a marked line, or a beat with ``s_ref_tlast`` set, after which the next beat is beat 0 of
a line. The reference source therefore need not restart at a line boundary after a reset, but an
unmarked line that it begins at the boundary is discarded whole.

A BIST run takes no reference beat, so the source keeps its place and the beat count stays in step
with it. The run clears the banks and the FIFO, and the lines that they held are lost without a
STATUS bit. After the run the reference input discards the rest of the line that it had begun.

After a core reset, alone or with the bus reset, or after a BIST run, the block keeps the frame
number of the line that it began last and counts that line as unmarked, because its marked beat or
the whole line was lost. Only the power-up reset, all three resets together, clears that record
(specification, Resets).

Until it stores a line again after a reset or a run, the reference input discards whole every
unmarked line whose number is behind the next pixel frame, without a STATUS bit. These are the
rest of the frame that the reset or the run ended. It stores the first marked line, and the first
unmarked line of the next pixel frame or a later one.

Frame numbers
~~~~~~~~~~~~~

Both sources number their frames modulo 16, with one number on all of a frame's pixel and
reference lines. The pixel source gives the number in ``s_pix_tuser[5:2]`` with the start of frame,
and the reference source in ``s_ref_tuser[4:1]`` on beat 0 of every line. While a frame's first
beat waits on ``s_pix``, the block looks at the oldest reference line that it holds, or with none
held, the line that it has begun last. It takes d, that line's number less the frame's, modulo 16:

.. list-table::
   :header-rows: 1

   * - d
     - the reference line is
     - outcome
   * - 0, marked
     - the frame's own first line
     - the frame starts once the line is complete, and pairs
   * - 0, unmarked
     - a later line of the frame, whose marked line was lost
     - the frame runs without reference lines, and the block drops its reference lines
   * - 1 to 7
     - ahead, because the frame's reference lines were lost
     - the frame runs without reference lines, and the reference line stays for its own frame
   * - 8 to 15, marked
     - behind, because the pixel source skipped frames
     - once the line is complete, the frame runs without reference lines, and the block drops
       stored reference lines up to and including those of the frame's number
   * - 8 to 15, unmarked
     - an extra line of an earlier frame
     - the line is dropped once complete, and the block looks again

Rows 8 to 15 are for a line that the block holds. When the line begun last is of an earlier frame
and no longer held, the frame waits until the next line begins.

With no line held after a core reset or a BIST run, the line begun last is the one recorded before
it, unmarked. A frame whose marked reference line was taken before the event therefore finds d = 0
unmarked, or a later frame's line, and starts at once without reference lines, whether or not the
reference source has anything left to send.

The block drops a frame's reference lines one a cycle as each becomes complete, until a line of a
later frame is oldest. A frame without reference lines sets ``STATUS.REFERENCE_ALIGN``. Each of
its lines is measured against the two lines before it only, with curve 0 invalid (specification,
Sub-pixel fit), and it leaves like any other frame. The streams pair again from the first frame
whose marked reference line arrives after the loss.

Because of the pace, the reference leads the next pixel frame by three frames at most after any
number of BIST runs or core resets alone, so at most four frames, that frame and the three after it,
run without reference lines. After core resets the pixel source may skip up to eight frames that the
reference source still sends, counted from the last frame that the block started. A frame whose
first line a reset cut counts as skipped. Beyond a lag of eight the numbers alias, and a frame can
pair with another frame's reference lines.

After the power-up reset the block knows no reference line, so the first frame starts only once
the reference input has begun a line in step, and the pace counts from that line. Both sources
then start at the same frame's first line (integration notes, Reset sequencing).

Corrected output
~~~~~~~~~~~~~~~~

Lines leave in the order they entered, 512 beats each. Once ``m_cor_tvalid`` is high, it and
``m_cor_tdata``, ``m_cor_tlast`` and ``m_cor_tuser`` stay unchanged until the beat is taken. The
only exception is a core reset, which drops ``m_cor_tvalid`` when it reaches the core.
``m_cor_tready`` may follow any pattern. Backpressure stalls the resampler, the ring banks then stay
busy, and the pixel input stalls at its next first beat. Each line taken increments LINE_COUNT and
sets LAST_SHIFT, at the edge given in Registers.

Frames
------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - frame of eight lines or more
     - each line leaves once the measurement of the line seven after it is solved, and the last
       seven leave after the frame's last line, the last one with ``m_cor_tuser[17]``
   * - frame of one to seven lines
     - every line leaves after the frame's last line is measured
   * - one line with both marks
     - a frame of one line, sent with both ``m_cor_tuser[16]`` and ``[17]``
   * - start of frame inside an open frame
     - the old frame ends at its previous line, which leaves with the end of frame mark, and
       ``STATUS.SOF_IN_FRAME`` is set. The new frame starts normally and counts in FRAME_COUNT.
   * - line outside a frame
     - accepted and discarded, using no reference line and no bank
   * - frame never closed
     - its last seven lines stay in the block until an end of frame or the next start of frame
   * - ``s_pix_tuser[0]`` off beat 0, ``s_pix_tuser[1]`` off beat 511
     - ignored

Reference pairing
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pixel line
     - oldest stored reference line
     - outcome
   * - first of a frame
     - marked with the frame's number
     - paired
   * - first of a frame
     - any other
     - as in Frame numbers
   * - later line of a frame with reference lines
     - unmarked
     - paired
   * - later line of a frame with reference lines
     - marked
     - paired, and ``STATUS.REFERENCE_ALIGN`` set
   * - later line of a frame without reference lines
     - any
     - no reference line used
   * - outside a frame
     - any
     - no reference line used

Unmarked lines of an earlier frame are dropped one every two cycles while the frame's first beat is
presented. Every dropped line sets ``STATUS.REFERENCE_ALIGN``.

Configuration
~~~~~~~~~~~~~

BYPASS, LAMBDA and WEIGHT_SHIFT are copied when the first beat of a frame's first line is taken,
and the frame keeps that copy to its last output line. A write during a frame applies from the
next frame. With BYPASS set the frame's lines leave unchanged with an applied shift of 0 on
``m_cor_tuser[15:0]``.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset value
     - reset by
     - fields
   * - 0x00
     - ID
     - RO
     - 0x4C57_010C
     -
     - [7:0] ``WINDOW`` (0x0C by default), [15:8] version 1, [31:16] 0x4C57
   * - 0x04
     - CONTROL
     - RW
     - 0x0000_0000
     - ``bus_rst_n``
     - [0] BYPASS, applied shift forced to 0
   * - 0x08
     - LAMBDA
     - RW
     - 0x0000_0100
     - ``bus_rst_n``
     - [15:0] regularization, a value below 0x40 after the byte strobes is stored as 0x40
   * - 0x0C
     - WEIGHT_SHIFT
     - RW
     - 0x0000_0009
     - ``bus_rst_n``
     - [3:0] right shift of the curvature that gives the weight
   * - 0x10
     - STATUS
     - RW1C
     - 0x0000_0000
     - ``core_rst_n``
     - sticky error bits, below
   * - 0x14
     - LINE_COUNT
     - RO
     - 0x0000_0000
     - ``core_rst_n``
     - lines sent on ``m_cor``, 32 bits, wraps
   * - 0x18
     - FRAME_COUNT
     - RO
     - 0x0000_0000
     - ``core_rst_n``
     - frames opened, 32 bits, wraps
   * - 0x1C
     - LAST_SHIFT
     - RO
     - 0x0000_0000
     - ``core_rst_n``
     - applied shift of the last line sent, sign extended to 32 bits
   * - 0x20
     - BIST_STATUS
     - RO
     - 0x0000_0000
     - ``core_rst_n``
     - BIST status word, below

Every other address reads 0 and ignores writes, with an OKAY response. Unused bits read 0.

STATUS, LINE_COUNT, FRAME_COUNT and LAST_SHIFT change one core cycle after the internal event that
sets them, because the events are registered before they reach these registers. Seen from the
ports:

- LINE_COUNT and LAST_SHIFT change at the first core edge after the edge that takes a line's last
  beat on ``m_cor``.
- FRAME_COUNT changes at the second core edge after the edge that takes a frame's first beat.
- SOF_IN_FRAME, PIXEL_LENGTH and REFERENCE_LENGTH are set at the second core edge after the edge
  that takes the beat that causes them, and REFERENCE_ALIGN at the second core edge after the edge
  at which its reference line is dropped or paired, or at which the first beat of a frame without
  reference lines is taken.

.. list-table::
   :header-rows: 1

   * - STATUS bit
     - name
     - set when
   * - 0
     - SOF_IN_FRAME
     - a frame's first line is taken while a frame is open
   * - 1
     - PIXEL_LENGTH
     - a pixel beat is taken with ``s_pix_tlast`` wrong for its count
   * - 2
     - REFERENCE_LENGTH
     - a reference beat is taken with ``s_ref_tlast`` wrong for its count
   * - 3
     - REFERENCE_ALIGN
     - a reference line is dropped, a marked one is paired with a later line, or a frame runs
       without reference lines
   * - 4
     - PIVOT_CLAMP
     - a solve clamped a pivot, which no legal LAMBDA can cause

.. list-table::
   :header-rows: 1

   * - BIST status bits
     - field
   * - 0
     - done, set at the end of a run
   * - 1
     - running
   * - 13:2
     - fail per macro, ``ring0`` to ``ring9`` on bits 2 to 11, ``ref0`` on 12, ``ref1`` on 13, valid
       with done
   * - 29:14
     - core cycles from the synchronized start to done, saturating at 0xFFFF
   * - 31:30
     - 0

A start clears done, fail and the cycle count. A run over good memories sets no fail bit, and its
length is derived in the specification, BIST.

AXI4-Lite rules
~~~~~~~~~~~~~~~

- The slave takes a write's address and data together. ``s_axil_awready`` and ``s_axil_wready``
  are high in the same cycle, when ``s_axil_awvalid`` and ``s_axil_wvalid`` are both high and no
  write response is waiting. An address without its data, or data without its address, waits.
- ``s_axil_bvalid`` rises one cycle after the write is taken and stays high until
  ``s_axil_bready``.
- ``s_axil_arready`` is high while no read response is waiting. ``s_axil_rvalid`` rises one cycle
  after the read is taken, with the data, and stays high until ``s_axil_rready``.
- One write and one read can be in progress at once. No second request of a kind is taken while a
  response of that kind waits.
- ``s_axil_wstrb`` selects the bytes written. CONTROL, WEIGHT_SHIFT and STATUS need byte 0, and
  LAMBDA takes bytes 0 and 1. The floor of 0x40 applies to the merged value.
- Writing 1 to a STATUS bit clears it, and writing 0 leaves it.
- Every read returns the register's value before the edge that takes the read. Core-domain
  registers are read directly, since the two clocks share their edges.

JTAG TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads 0101. Both
registers shift with TDI entering the most significant bit and TDO leaving the least significant
bit first. ``jtag_trst_n`` and Test-Logic-Reset select IDCODE.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - length
     - Capture-DR loads
     - Update-DR
   * - 0001
     - IDCODE
     - identification
     - 32
     - 0x0C57_A0C5
     - nothing
   * - 0010
     - SCAN_MODE
     - bypass
     - 1
     - 0
     - nothing, ``test_mode`` is high while this instruction is current
   * - 0011
     - BIST_CONTROL
     - BIST control
     - 1
     - 0
     - a 1 raises the BIST start request, a 0 does nothing
   * - 0100
     - BIST_STATUS
     - BIST status
     - 32
     - the BIST status word as seen in ``tck``
     - nothing
   * - 1111
     - BYPASS
     - bypass
     - 1
     - 0
     - nothing
   * - any other
     - acts as BYPASS
     - bypass
     - 1
     - 0
     - nothing

As IEEE 1149.1 has it, the instruction becomes current on the falling ``tck`` edge in Update-IR,
and Update-DR acts on the falling edge in Update-DR. Both take effect even if TCK stops at 0 in
that state. ``test_mode`` rises on the falling edge in the Update-IR that makes SCAN_MODE current.
It falls on the falling edge in the next Update-IR or in Test-Logic-Reset, and on ``jtag_trst_n``.
It may change only while both ``core_rst_n`` and ``bus_rst_n`` are held low.

The BIST status word reaches ``tck`` with done and running through two-flop synchronizers. Fail
and cycles load a ``tck`` copy while the synchronized done is low, and the copy holds from its
rise. The TAP shows done with the copy once two further ``tck`` edges still find the synchronized
done set, up to five ``tck`` cycles after done is set in the core. Until then it reads fail and
cycles as 0, and a synchronized done reads as running. So every capture gives a word that the
core held. A core reset or a start during a scan of BIST_STATUS gives the word from before the
clear, the running word or 0, never a mix of old and cleared bits.

A BIST run through the TAP goes as follows:

1. Load BIST_CONTROL, shift a 1 into its register and pass Update-DR.
2. Load BIST_STATUS and repeat Capture-DR and Shift-DR until bit 0 (done) reads 1.
3. Read bits 13:2 for failing macros and bits 29:14 for the cycle count.

The start request is a level on a falling-edge ``tck`` flop, and it holds its level between the
events below. The core starts a run on the rising edge of its synchronized copy of the request,
while no run is in progress.

.. list-table::
   :header-rows: 1

   * - event
     - request
   * - falling ``tck`` edge in Update-DR, with BIST_CONTROL current and a 1 in its register
     - rises
   * - falling ``tck`` edge in Capture-DR, with BIST_CONTROL current
     - falls
   * - falling ``tck`` edge with the TAP's synchronized running bit set, other than the one on
       which it rises
     - falls
   * - falling ``tck`` edge in Test-Logic-Reset, also when reached with TMS
     - falls
   * - ``jtag_trst_n`` low
     - falls at once

Step 1 thus always makes a new rising edge, even when TCK stopped at 0 through the previous run and
the TAP never saw it running. Such a request stays high after its run until one of the events
above, and a core reset in that time starts another run when the core leaves reset, as for any
held request. A tester therefore ends a BIST session in Test-Logic-Reset. The shortest low is from the falling edge in Capture-DR to the one
in Update-DR, through Shift-DR and Exit1-DR, which is three TCK periods, 120 ns at 25 MHz. The core
sees the rising edge only if the first flop of its synchronizer samples that low at least once,
so the core clock period must be shorter than three TCK periods less the flop's setup and hold
and the difference of the request's rise and fall delays. With TCK at 25 MHz we allow 9 ns for
these, so the core clock must be at least 9 MHz (111 ns), against its 120 MHz.

A start given while the TAP still sees running, during a run or up to three TCK cycles after it
ends, is high for one TCK period only. It is ignored during a run. After the run it starts a run
only if the core samples that high, which a core clock of 120 MHz always does and one below
25 MHz may not. A tester that reads done through the TAP before the next start never meets this
case.

A BIST run starts only from step 1. It ends the current frame, and the
streams start again at the next frame.

Resets at the ports
-------------------

While a domain's internal reset is asserted, its ports take nothing and send nothing.
``s_pix_tready``, ``s_ref_tready`` and ``m_cor_tvalid`` are low in a core reset, and the AXI4-Lite
readies, ``s_axil_bvalid`` and ``s_axil_rvalid`` are low in a bus reset. The internal reset follows
the port two rising edges later, so a transfer can still complete at the first two edges after the
port falls, and from the third edge on the ports take and send nothing. After the port rises, the
readies come up at the third edge and the first transfer is taken at the fourth rising edge of
that domain's clock. The minimum reset lengths are given in the specification, Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - seen at the ports
   * - core
     - lines in flight are lost, including an output line cut without ``m_cor_tlast``. STATUS,
       LINE_COUNT, FRAME_COUNT and BIST_STATUS read 0. Pixel lines are discarded until the next
       start of frame. ``s_ref_tready`` stays low until the pixel source presents that start of
       frame, and the reference input then aligns as in Reference input. The frame number of the
       reference line begun last and the configuration registers keep their values.
   * - bus
     - a write or read in progress is dropped without a response and CONTROL, LAMBDA and
       WEIGHT_SHIFT return to their reset values. The streams carry on, and the frame in progress
       keeps its configuration.
   * - TAP
     - the TAP goes to Test-Logic-Reset with IDCODE current and ``test_mode`` low. A BIST run in
       progress carries on. A TAP reset never starts a run, and it drops a start request that the
       core has not yet taken.
   * - core and bus together
     - as each alone
   * - all three together
     - the power-up reset. As each alone, and the block also clears its record of the reference
       line begun last (Reference input).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI4-Lite write and read of one register taken in the same cycle
     - the read returns the value before the write
   * - STATUS write of 1 and a core event setting the same bit
     - the clear acts at the first core edge after the edge that takes the write. A core event in
       the cycle before the clear acts, or in the same cycle, leaves the bit set, because events
       reach STATUS one core cycle late. An earlier event is cleared. A read taken one bus cycle
       after the write sees the bit cleared unless it was set again.
   * - configuration write taken at the edge that takes a frame's first beat
     - the frame keeps the value before the write
   * - read of LINE_COUNT, FRAME_COUNT or LAST_SHIFT at the edge at which they change
     - the read returns the value before the change
   * - TAP and AXI4-Lite both reading the BIST status
     - the order is free. Both read the same core-domain word, but the TAP sees running up to
       three ``tck`` cycles and done up to five ``tck`` cycles after AXI4-Lite, and reads fail and
       cycles as 0 until it shows done (JTAG TAP). AXI4-Lite sees the cycle count rise during a
       run.
   * - BIST start while a run is in progress
     - ignored
   * - BIST start while the core is in reset
     - the request is held, and the run starts when the core leaves reset
   * - BIST start in mid-traffic
     - a pixel line in progress completes, and no further pixel line is taken until the run ends.
       The last output line that the resampler has begun completes with ``m_cor_tuser[17]`` on its
       last beat, and no later line of that frame leaves. When 13 or fewer beats of the line on
       ``m_cor`` are not yet taken after the core edge at which the BIST cycle count reaches 1,
       that can be the next line of the frame, which then follows whole while the line on
       ``m_cor`` ends without the mark. If the resampler has begun no line, the start marks none.
       The reference input takes no beat until the run is done, and the reference lines that it
       held are lost. The rest of the frame is discarded, and the pixel input then waits for a
       start of frame, and the reference input discards the rest of the frame's reference lines
       (Reference input).
   * - BIST start when an output line's last beat is already on ``m_cor``
     - known race: if that beat is already presented and waiting for ``m_cor_tready`` when the
       start reaches the core, it leaves unchanged, and the frame ends without an end of frame
       mark, unless the resampler had begun the next line, which then follows with the mark
   * - pixel first beat while the next bank is busy or its reference line incomplete
     - ``s_pix_tready`` stays low until both are ready, and the line then runs without a stall
   * - start of frame while the oldest reference line is not the frame's own marked line
     - as in Frame numbers
   * - reference source more than two lines and four beats ahead
     - ``s_ref_tready`` is low until the older stored line has been read
   * - output backpressure
     - the output stalls beat by beat, and the pixel input stalls at its next first beat once
       every ring bank is busy
   * - start of frame inside an open frame
     - the old frame ends at its previous line, as in Frames
   * - pixel lines outside a frame
     - taken and discarded, even while the reference stream waits
