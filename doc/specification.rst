Lugworm-LJC specification
=========================

Design
------

Lugworm-LJC removes the sideways jitter that stage vibration puts on each scan line of an e-beam
inspection column. Every line of 2,048 pixels is compared with the two lines before it and with its
die reference line, which gives three measured offsets with a confidence weight each. A solver fits
one shift per line to the measurements of a window of recent lines, and a four-tap cubic resampler
moves the line seven back by its shift before it leaves for the defect compare engine. The block is
one hardened macro, ``lugworm``, on IHP SG13G2 with twelve 512x32 SRAMs, and it takes one line every
512 cycles of its 120 MHz core clock.

Ports, registers, stream rules and the TAP instructions are specified in the interface
specification.

Data flow
---------

A line is 512 beats of four 8-bit pixels. For each pixel line m the block does the following:

1. The pixel stream writes line m into the next ring bank. As each beat is accepted, the ring
   reads the same word of line m-1, line m-2 and reference line m, and the correlator forms the
   sums of absolute differences at lags -4 to +4 against all three.
2. After the last beat the fit unit finds the minimum of each of the three curves and fits a
   parabola for the sub-pixel offset and a weight from its curvature.
3. The solver adds the measurement to its window of the last ``WINDOW`` lines of the frame,
   factors the banded normal equations and back-substitutes down to line m-7, whose shift it
   passes to the resampler.
4. The resampler reads line m-7 from its bank, applies the cubic kernel at the fractional shift
   and sends the corrected line on ``m_cor`` with the shift on every beat. It then releases the
   bank for a new line.

Reference lines arrive on their own stream into two reference banks, one being read while the
other fills. The register file on AXI4-Lite holds the configuration and status, and a JTAG TAP
selects scan and runs the memory BIST.

Units
-----

``WINDOW`` is 12 by default. The cell counts are from unit synthesis with the slow Liberty
(``slow_1p08V_125C``) and plain flops, before scan replacement.

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - role
     - cells (unit synthesis)
   * - top
     - ``lugworm``
     - ports, instances and wires
     - 0
   * - stream inputs
     - ``pixel_input``, ``reference_input``
     - stream slaves, line framing, reference pairing and FIFO, error events, decisions
       prepared in flops
     - 351 and 551
   * - ring
     - ``line_ring``
     - bank rotation, bank ports, read network for the correlator and resampler
     - 1,580
   * - memory banks
     - ``memory_bank`` x12, ``sram_512x32``
     - registered SRAM access, BIST port and compare
     - 134 each, 1,608 in all
   * - correlator
     - ``correlator``
     - 108 absolute differences a cycle, 27 sums
     - 12,666
   * - fit
     - ``subpixel_fit``
     - minimum search with the neighbour sums kept beside the running minimum, parabola fit with
       one divider for all curves, weight
     - 1,561
   * - solver
     - ``solver``, ``solver_window``, ``solver_multiplier``, ``pivot_reciprocal``
     - window store, matrix build, LDL^T factorization, back substitution
     - 12,948 at ``WINDOW`` = 16
   * - resampler
     - ``resampler``
     - coefficients from one 8x15 multiplier, registered copy of the line's table,
       distributed-arithmetic filter in two stages, output stream with a skid register
     - 11,242
   * - registers
     - ``register_file``
     - AXI4-Lite slave, configuration, status and counters
     - 690
   * - test
     - ``jtag_tap``, ``mbist_controller``, ``test_control``
     - TAP, March C- sequencer, test mode and reset bypass
     - 237 and 318 (``test_control`` not counted alone)
   * - wrappers
     - ``clock_gate``, ``sync_cell``, ``reset_sync``
     - kit clock gate and synchronizers
     - not counted alone

The solver was synthesized at ``WINDOW`` = 16. The correlator, fit, solver and resampler counts are
from unit synthesis after the pipeline changes for the clock tree's timing (Timing closure). The unit
counts add up to 43,752 cells.

Size
~~~~

The requirements plan about 32,000 cells. The block is above that, and its planned size is now
the measured one:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - whole block, plain flops
     - 40,134 cells
     - Yosys ``synth -flatten`` of the whole block
   * - placed, after scan replacement and repair
     - 54,566 instances, of which 6,304 buffers and 6,999 scan flops
     - run 01, Trial placement of the full block (``WINDOW`` = 16)
   * - placed after the RTL timing changes
     - 54,519 instances, of which 6,918 scan flops
     - run 04, Placement after the RTL timing changes (``WINDOW`` = 12)

The excess comes from three places:

- The kit has no adder cell, so every adder and subtractor is built from gates.
- The correlator forms 108 absolute differences and 27 running sums in every cycle to keep one
  beat a cycle, which takes 12,666 cells.
- The solver's datapath (multiplier, reciprocal, build and substitution adders) is set by the pivot
  loop and the number formats, and does not shrink with the window. Each window line adds only
  about 60 cells, so ``WINDOW`` = 12 saves about 240 cells against 16 and 480 against 20.

Every window from 12 to 20 therefore leaves the block above 32,000 cells, and 12 is the nearest
to the plan. The model gives the same accuracy at 12, 16 and 20 (Reference model and test vectors,
Estimator accuracy), so we set ``WINDOW`` to 12. No logic was added or removed to reach a size.

Pipeline and schedules
----------------------

The line time is 512 core cycles, one beat a cycle. Cycle numbers below count from the handshake
of a line's first pixel beat.

Measurement
~~~~~~~~~~~

The sums of line m are ready 8 cycles after its last beat's handshake, at cycle 519. The beat
register takes 1 cycle, the ring's read alignment 4 and the correlator's own stages 3. The fit takes
22 cycles for each valid curve, and 67 cycles at most for a line (from its sequence, bounded at 100
cycles by its unit bench). It keeps the three neighbour sums beside the running minimum as it scans,
so the curvature add does not follow a nine-way select. The measurement therefore reaches the
solver at cycle 586, early in line time m+1.

Solve
~~~~~

Each pivot of the factorization takes a slot of 17 cycles, against the limit of 20. The last
cycle of the slot registers the clamped pivot, so the clamp and the reciprocal's normalization
fall in separate cycles. A solve runs from the measurement's arrival until the shift of line m-7
has been passed on.

A window holding fewer than ``WINDOW`` lines, at the start of a frame, waits one pivot slot for
each missing line before it is built. Every solve therefore lasts as long as a full window's, and
shifts leave the solver at the input line rate from a frame's first line on. The solver unit
bench measures the solve, emission included:

.. list-table::
   :header-rows: 1

   * - ``WINDOW``
     - solve (cycles, solver unit bench)
     - ends at cycle
   * - 12
     - 286
     - 872
   * - 16
     - 354
     - 940
   * - 20
     - 422
     - 1,008

The solve of line m thus ends within line time m+1, before line m+1's measurement arrives at its
cycle 586 (cycle 1,098 of line m), so solves never queue.

Bank rotation
~~~~~~~~~~~~~

Banks are taken in the order ``ring0`` to ``ring9`` and back to ``ring0``. A bank is busy from its
line's first beat until the resampler has read its last word. The shift of line k is known after the
measurement of line k+7. The resampler forms the line's taps with one 8x15 multiplier, so its
weight table is ready about 7 cycles after the shift arrives, and it releases the bank 516 cycles
after the shift's handshake (resampler unit bench, line started at once). The bank of line k is
therefore held for these cycles:

.. list-table::
   :header-rows: 1

   * - step
     - ``WINDOW`` = 12
     - 16
     - 20
     - source
   * - first beat of line k to last beat of line k+7
     - 4,095
     - 4,095
     - 4,095
     - 7 x 512 + 511
   * - beat to sums
     - 8
     - 8
     - 8
     - RTL pipeline
   * - fit
     - 67
     - 67
     - 67
     - RTL sequence
   * - solve
     - 286
     - 354
     - 422
     - solver unit bench
   * - shift to bank release
     - 516
     - 516
     - 516
     - resampler unit bench
   * - bank held
     - 4,972
     - 5,040
     - 5,108
     -
   * - margin to cycle 5,120
     - 148
     - 80
     - 12
     -

Line k+10 needs the same bank at cycle 5,120. Over the whole accepted range of ``WINDOW``, 12 to
20, ten banks are therefore enough at the start of every line time: one is being written, eight
wait for their shift, and one is being resampled and is released before the line time ends. A late
release would stall the pixel stream before a line's first beat and cost throughput, never data.

At 12 and 16 the margin also holds if the fit takes its unit bench bound of 100 cycles. At 20 it
rests on the fit's sequence of 67 cycles, since 33 more cycles would leave it 21 short.

Within a line time each ring bank sees at most one access a cycle, because the written bank, the
two read for the correlator and the one being resampled are four different banks. ``line_ring``
asserts this on every cycle (``single_bank_access``).

The reference banks alternate. A reference bank holds its line from the first write until the
correlator has read its word 511, and the next reference line fills the other bank meanwhile. The
first word of a third line waits in the four-word FIFO until the bank is released, and a word is
never written in a cycle in which its bank is read.

Latency
~~~~~~~

A line's last corrected beat leaves 10 cycles after its bank's release, through the two tail slots
and the resampler's registers. The longest latency from the first beat in to the last beat out is
therefore the bank hold plus 10:

.. list-table::
   :header-rows: 1

   * - ``WINDOW``
     - latency bound (cycles)
     - margin to 11 x 512 = 5,632
   * - 12
     - 4,982
     - 650
   * - 16
     - 5,050
     - 582
   * - 20
     - 5,118
     - 514

These bounds are built from unit figures. The bench's workload run checks them on the whole
block:

.. list-table::
   :header-rows: 1

   * - ``WINDOW``
     - cycles a line
     - latency (cycles)
     - source
   * - 12
     - 512
     - 4,974
     - bench run workload
   * - 20
     - 512
     - 5,107
     - bench run workload on a scratch build with ``WINDOW`` = 20 and vectors made with
       ``--window 20``, before the pipeline changes, which add 3 cycles

The run at 20 is not part of the committed bench, which builds at the default of 12.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - range
   * - pixel
     - unsigned, 8 bits
     - 0 to 255
   * - sum S(k)
     - unsigned, 19 bits
     - at most 2,040 x 255 = 520,200
   * - curvature c
     - unsigned, 20 bits
     - below 2 x 520,200
   * - offset, shift
     - signed, 16 bits, 8 fractional bits, in pixels
     - offsets -1,024 to 1,024, applied shifts clamped to -1,024 to 1,024
   * - weight
     - unsigned, 8 bits
     - 0 to 255
   * - LAMBDA (L)
     - unsigned, 16 bits
     - 64 to 65,535
   * - diagonal a
     - unsigned
     - below 2^19
   * - band terms o1, o2
     - signed, 18 bits
     - -65,280 to 0
   * - right side b
     - signed
     - magnitude below 2^30
   * - factors l1, l2
     - signed, 18 bits, 16 fractional bits, saturating
     - -2^17 to 2^17 - 1
   * - forward values z
     - signed, 36 bits, saturating
     -
   * - scaled values y, shifts x
     - signed, 24 bits, saturating
     -
   * - resampler taps
     - signed, Q10
     - sum 1,024

Arithmetic
----------

Every result below is bit exact. The reference model follows the same integers, and the bench
compares each output beat and shift with it. ``>>`` is an arithmetic shift, that is floor
division by a power of two.

Correlator
~~~~~~~~~~

For pixel line P and comparison line Q (curve 0 is the reference line, curve 1 line m-1, curve 2
line m-2)::

   S(k) = sum over i = 4 .. 2043 of |P[i] - Q[i+k]|,   k = -4 .. 4

Only pixel words 1 to 510 contribute, so every lag sums the same 2,040 pixels and no lag reaches
outside the line. Curve 1 is valid only if line m-1 belongs to the same frame, and curve 2 only if
line m-2 does. No ring read is issued for an invalid curve.

Sub-pixel fit
~~~~~~~~~~~~~

For each curve:

- The minimum lag k* is the first smallest S scanning k = -4 to 4, so ties go to the most negative
  lag.
- An invalid curve gives offset 0 and weight 0.
- A minimum at -4 or +4 gives offset 256 k* and weight 0.
- Otherwise, with sm = S(k*-1), s0 = S(k*), sp = S(k*+1)::

     c      = sm + sp - 2 s0
     n      = sm - sp
     f      = floor(128 |n| / c)
     offset = 256 k* + (n < 0 ? -f : f)
     weight = min(255, c >> WEIGHT_SHIFT)

  A curvature of 0 gives offset 256 k* and weight 0. It cannot occur inside the lag range, since
  ties go to the lower lag and so sm > s0.

The offsets measure offset0 = -x(m), offset1 = x(m-1) - x(m) and offset2 = x(m-2) - x(m), where x
is a line's shift.

Solver
~~~~~~

The window holds the last N lines of the current frame, N = min(``WINDOW``, lines of the frame so
far), indexed j = 0 (oldest) to N-1 (newest). Entry j holds the weights wr, w1, w2 and offsets dr,
d1, d2 of curves 0, 1 and 2. Pairs reaching outside the window carry no weight in this solve
(w1[0] = w2[0] = w2[1] = 0), and terms with an index outside 0 to N-1 are 0. L is the frame's
LAMBDA.

Build::

   a[j]  = L + 256 (wr[j] + w1[j] + w2[j] + w1[j+1] + w2[j+2])
   o1[j] = -256 w1[j]
   o2[j] = -256 w2[j]
   b[j]  = 256 (-wr[j] dr[j] - w1[j] d1[j] - w2[j] d2[j] + w1[j+1] d1[j+1] + w2[j+2] d2[j+2])

Reciprocal of a pivot p, with s the bit length of p::

   m = (s <= 16) ? p << (16 - s) : p >> (s - 16)
   q = floor(2^31 / m)
   mulrecip(v, p) = (v q) >> (s - 1)
   divrecip(v, p) = (v q) >> (s + 15)

Factorization for j = 0 to N-1::

   l2[j] = sat18(mulrecip(o2[j], D[j-2]))
   e1[j] = o1[j] - ((l2[j] e1[j-1]) >> 16)
   l1[j] = sat18(mulrecip(e1[j], D[j-1]))
   D[j]  = a[j] - ((e1[j] l1[j]) >> 16) - ((o2[j] l2[j]) >> 16)
   if D[j] < L then D[j] = L and the pivot clamp is raised

Forward, diagonal and back substitution::

   z[j] = sat36(b[j] - ((l1[j] z[j-1]) >> 16) - ((l2[j] z[j-2]) >> 16))
   y[j] = sat24(divrecip(z[j], D[j]))
   x[N-1] = y[N-1]
   x[j] = sat24(y[j] - ((l1[j+1] x[j+1]) >> 16) - ((l2[j+2] x[j+2]) >> 16))
          for j = N-2 down to max(0, N-8)

The applied shift of a line is x clamped to -1,024 to 1,024, that is at most 4 pixels.

After each measurement the window is solved, and if N >= 8 the shift of j = N-8 is emitted. At a
frame's last line every line of the window not yet emitted follows, the last one marked end of
frame. A frame of fewer than eight lines emits all its lines then.

Pivot clamp and LAMBDA_MIN
~~~~~~~~~~~~~~~~~~~~~~~~~~

The normal matrix is L times the identity plus a positive semidefinite part, and every exact pivot
is at least L. A line without a pair weight to an earlier line of the window has a pivot equal to
its diagonal, with no rounding. A line with a pair weight w to an earlier line is tied through
256 w to a line held by at least L, so its exact pivot is at least::

   L + 256 w L / (256 w + L)

which is L + 51.2 at w = 1 and L = 64, and grows with L. The model's pivot margin study compared
the fixed-point pivots before the clamp with exact pivots over 3,000 random windows of 20 lines for
each of five weight families, the degenerate window of the design review, R8, included. The worst
pivot error at L = 64 was 29 LSB, against at least 51.2 of exact headroom. The same study at
L = 256 and 4,096 found no larger error and more headroom.

The LAMBDA register stores any written value below 64 as 64, so L >= 64 in every frame. The clamp
therefore cannot be reached from the ports at any legal LAMBDA. At L = 4 the same study found the
degenerate window's last pivot 26 above L against an exact 76, which is why the floor is 64 and not
lower.

The clamp stays in front of the reciprocal as a guard, and ``STATUS.PIVOT_CLAMP`` is a safety flag
that no test can set from the ports. Verification, Not checked here, lists it as untested.

Resampler
~~~~~~~~~

For an applied shift s (0 if the frame has BYPASS set), I = s >> 8 and f = s & 255. The taps
(Keys cubic, a = -0.5) are::

   f2 = f f,  f3 = f2 f
   hm1 = (-f3 + 512 f2 - 65536 f + 2^14) >> 15
   h1  = (-3 f3 + 1024 f2 + 65536 f + 2^14) >> 15
   h2  = (f3 - 256 f2 + 2^14) >> 15
   h0  = 1024 - hm1 - h1 - h2

Output pixel i, with c(k) = min(max(k, 0), 2047) repeating the edge pixels::

   acc    = hm1 P[c(i+I-1)] + h0 P[c(i+I)] + h1 P[c(i+I+1)] + h2 P[c(i+I+2)]
   out[i] = min(max((acc + 512) >> 10, 0), 255)

so out[i] is about P(i + s/256). At f = 0 the taps are (0, 1024, 0, 0) and the line moves by whole
pixels. The RTL forms the same sum from neighbour differences and three weight tables, which is
exact, and computes the taps once per line ahead of the line's first read.

Frames and reference pairing
----------------------------

A frame opens with a pixel line whose first beat has ``s_pix_tuser[0]`` set and closes with a
line whose last beat has ``s_pix_tuser[1]`` set. Every line of a frame leaves on ``m_cor`` in
order. Lines outside a frame are accepted and discarded and use no reference line. A start of
frame inside an open frame ends the old frame at its previous line, which then leaves with the end
of frame mark, and sets ``STATUS.SOF_IN_FRAME``. The window restarts with the first measurement of
the new frame, so the old frame's last solve is never disturbed by it.

Each stored reference line keeps its ``s_ref_tuser[0]`` mark, which the source sets on the first
reference line of a frame, and its frame number, which the source gives on beat 0 of every line.
Both sources number frames modulo 16. A frame's first pixel line pairs with the oldest stored
reference line only if that line is complete and marked with the frame's number. Any other pixel
line of a frame pairs with the oldest stored line, and if that is marked the block sets
``STATUS.REFERENCE_ALIGN`` and uses it anyway.

A frame that finds another line runs without reference lines. Its lines carry curve 0 as invalid,
so the solve rests on the pairs with the previous lines and on LAMBDA, and the frame sets
``STATUS.REFERENCE_ALIGN``. A line of the frame's own number without the mark, or a line of a later
frame, means that the frame's marked line was lost. A stored marked line behind the frame's number
means that the pixel source skipped frames, and the pixel input drops stored lines up to and
including those of the frame's number. A stored unmarked line of an earlier frame is dropped before
the frame starts. The pixel input decides from the oldest stored line or, with none stored, from the
line that the reference input has begun, so a frame never waits for a line that was lost. The
record of that line keeps its frame number through a core reset, alone or with the bus reset, and
through a BIST run, with its mark cleared, so the rule holds after each of them with nothing stored.
The interface specification, Frame numbers, gives the rule.

A core reset puts the reference input out of step. It discards beats until one with
``s_ref_tuser[0]`` set, which it takes as beat 0 of a marked line, or one with ``s_ref_tlast`` set,
after which the next beat is beat 0 of a line. A BIST run takes no reference beat from its start to
done, so the source keeps its place and the count stays in step. After either, the reference input
discards the rest of the frame that ended, the unmarked lines behind the next pixel frame, and
stores from the first line that can serve that frame or a later one. The pixel input discards lines
until the next start of frame.

The reference input paces itself on the pixel input's next frame, the one waiting on ``s_pix`` or
the one after the last frame started. It takes no beat while it does not know that frame, which is
the case after a core reset until a start of frame is presented, and it stops at beat 0 of a line
three or more frames ahead. The frame number has four bits, sized as follows:

- In steady traffic the banks and the FIFO hold two lines and four beats ahead of the pixel line in
  progress, which with frames of one line reach two frames ahead of the next pixel frame. A pace
  limit of three frames therefore never stops steady traffic.
- A run or core reset loses what the banks and the FIFO hold, but the pace keeps the reference at
  most three frames ahead of the next pixel frame however many runs or core resets follow one
  another, because the record of the line begun last survives both.
- Four bits tell a lead of 0 to 7 frames from a lag of 1 to 8, which leaves a margin of four frames
  for the lead and lets the pixel source skip up to eight frames after a reset.

Per-frame configuration
-----------------------

LAMBDA, WEIGHT_SHIFT and BYPASS are copied into the line tag when the first beat of a frame's first
line is accepted. Every unit uses the copy in its line's tag, and the solver and resampler use the
copy of the frame they are working on, so a frame keeps its configuration to its last output line.
A register write during a frame takes effect from the next frame.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - relation
   * - ``core_clk``
     - ``core_clk``
     - 8.333 ns (120 MHz)
     - main clock
   * - ``bus_clk``
     - ``bus_clk``
     - 16.666 ns (60 MHz)
     - from the same source as ``core_clk``, every bus edge a core edge, timed as synchronous
   * - ``tck``
     - ``jtag_tck``
     - 40 ns (25 MHz)
     - asynchronous to both

Paths between ``core_clk`` and ``bus_clk`` are timed with no synchronizer. Between ``tck`` and the
core there are two crossings, the BIST start request into ``core_clk`` and BIST done and running
into ``tck``, each through a two-flop ``sync_cell``. ``test_mode`` leaves the TAP as a static
signal. The clock trees have an insertion delay of 3.0 ns at the slow corner, to match the
neighbours, and hold buffers must stay under 8% of the cell area.

The register trees are built by level. Leaves hold at most eight sinks, the kit's fanout limit, and
are ``sg13g2_buf_8``, which drives eight clock pins and about 250 um of wire within the slew limit.
A leaf that also drives a clock gate drives the root of the gate's own tree and is
``sg13g2_buf_16``. The builder places a buffer every 400 um and chooses each buffer above the
leaves from ``sg13g2_buf_8`` and ``sg13g2_buf_16`` by the wire it drives. No dummy loads are used,
since the clock check measures the skew that they would remove. Release 1.0 used the builder's
stock tree, all ``sg13g2_buf_16`` with 355 dummy loads (run record 14).

The trees are built by ``flow/lugworm_clock_macros.tcl`` and ``flow/lugworm_clock.tcl``. The
macros' ``A_CLK`` pins get a branch of their own from the ``core_clk`` root, so that they are
clocked ahead of the bank registers that capture ``A_DOUT``, and a chain of delay cells at each
port brings each clock's mean to 3.0 ns. The tree is built 0.4 ns short on placement estimates, and
the chains are lengthened twice more, on the global routes and on the extraction after detailed
routing (``flow/lugworm_clock_procs.tcl``), since the two estimates put ``core_clk`` 0.1 to 0.4 ns
from its extracted arrival (run 08). On the trial placement (run 02, Clock tree) the first trees
gave:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - target
   * - ``core_clk`` mean insertion, slow corner
     - 3.07 ns
     - 3.0 ns
   * - ``bus_clk`` mean insertion, slow corner
     - 3.08 ns
     - 3.0 ns
   * - macros' ``A_CLK`` ahead of the registers' mean
     - 0.32 to 0.39 ns
     -
   * - hold buffers
     - 0.71% of cell area
     - 8%

The routed trees are measured by ``scripts/clock_report.tcl`` (What is measured).

.. list-table::
   :header-rows: 1

   * - mode
     - held by
     - clocks (core, bus, tck)
   * - func
     - TAP not in SCAN_MODE, BIST idle, ``scan_en`` low
     - 120, 60, 25 MHz
   * - shift
     - TAP in SCAN_MODE (``test_mode`` high), ``scan_en`` free
     - 25, 25, 25 MHz
   * - capture
     - ``test_mode`` high, ``scan_en`` low
     - 120, 60, 25 MHz
   * - bist
     - BIST running, ``A_BIST_EN`` high on every macro
     - 120, 60, 25 MHz
   * - jtag
     - ``scan_en`` low, TAP outputs free, so every TAP-driven crossing is timed as it changes
     - 120, 60, 25 MHz

Clock gating
~~~~~~~~~~~~

Every ``core_clk`` and ``bus_clk`` register bank of eight or more bits that shares one enable is
clocked through ``clock_gate`` (``sg13g2_slgcp_1``), with the enable on ``GATE`` and the internal
scan enable on ``SCE``. A bank under eight bits keeps an enable mux in front of D, because a gate
(30.8 um2) then costs more than the muxes it removes. The TAP's registers on ``tck`` keep the mux
too, since a gate there would put ``scan_en`` on a ``tck`` path bounded to 8.333 ns in shift
(design review, S2).

- Gates sit at the centroid of the flops that they clock (``flow/lugworm_global_place.tcl``), and
  the tree builder builds each gate's subtree from there.
- A gate's clock pin is reached before its flops, so its enable has less of the cycle than a D
  input. The resampler's four stage enables (``buffer_pop``, ``select_take``, ``sum_take``,
  ``multiply_take``) are therefore flops loaded from the next-state values, and the banks behind
  them, ``final_term`` among them, are gated in copies of at most eight flops (design review, S3).
- The pixel input's and the line ring's enables come from the pixel port inputs, which arrive at
  3.3 ns, through two or three gates. They cannot be registered a cycle earlier, so each drives one
  gate beside its flops.
- ``SCE`` takes the internal scan enable or the domain's internal reset, so every gate is also
  open in reset. A flop behind a closed gate would otherwise see no clock edge in reset, and a
  simulation that starts with the reset already low would not apply it (design review, J1).
- In shift every gate is open through ``SCE``. In capture the gates follow their functional
  enables, so capture covers the enable logic.

Flops by unit and clocking, counted by ``scripts/gating_count.tcl`` on the floorplan of run 16
(release 1.0 in brackets, on the placed database of run 15):

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - gated flops
     - flops with an enable mux
     - other flops
   * - ``u_resampler``
     - 100 (0)
     - 1,258 (0)
     - 30 (1,291)
     - 200
   * - ``u_solver``
     - 38 (4)
     - 2,048 (1,224)
     - 35 (859)
     - 248
   * - ``u_correlator``
     - 8 (8)
     - 1,912 (1,912)
     - 0 (0)
     - 4
   * - ``u_fit``
     - 9 (8)
     - 201 (201)
     - 1 (1)
     - 42
   * - ``u_reference``
     - 5 (0)
     - 177 (0)
     - 19 (196)
     - 2
   * - ``u_registers``
     - 7 (0)
     - 126 (0)
     - 7 (133)
     - 35
   * - ``u_pixel``
     - 3 (0)
     - 61 (0)
     - 4 (65)
     - 47
   * - ``u_ring``
     - 1 (0)
     - 34 (0)
     - 10 (44)
     - 448
   * - ``u_bist``
     - 3 (0)
     - 37 (0)
     - 11 (47)
     - 62
   * - ``u_tap``
     - 0 (0)
     - 0 (0)
     - 42 (42)
     - 10
   * - banks, resets and top
     - 0 (0)
     - 0 (0)
     - 12 (12)
     - 602
   * - total
     - 174 (20)
     - 5,854 (3,337)
     - 171 (2,690)
     - 1,700

Resets
------

``core_rst_n`` and ``bus_rst_n`` each enter their domain through ``reset_sync``, two flops
without a reset of their own. The internal reset is asserted and released on the domain's clock
edge, two edges after the port changes. Every other flop but the reference record clears
asynchronously on the internal reset.

The reference record, the frame number of the reference line begun last and its known bit, has no
reset pin. It clears at a ``core_clk`` edge at which both internal resets and the TAP reset are
asserted. ``jtag_trst_n`` reaches ``core_clk`` for this clear alone, through a third ``reset_sync``
(``u_tap_reset``). The power-up reset, all three ports held low together for at least 4 ``bus_clk``
cycles, therefore clears the record, and the port resets keep it, alone or together.

.. list-table::
   :header-rows: 1

   * - port
     - clears
     - minimum length
   * - ``core_rst_n``
     - every ``core_clk`` register but the reference record: ring, datapath, frame state,
       reference alignment, status, counters and BIST state
     - 4 ``core_clk`` cycles with the clock running
   * - ``bus_rst_n``
     - the AXI4-Lite slave and the configuration, which return to their defaults
     - 4 ``bus_clk`` cycles with the clock running
   * - ``jtag_trst_n``
     - the TAP, which goes to Test-Logic-Reset with IDCODE selected and ``test_mode`` low, and
       with both port resets the reference record
     - 1 ``tck`` period, and 4 ``bus_clk`` cycles with both port resets to clear the record

Four cycles cover the two synchronizer edges, one more edge for a port change that lands inside
the first flop's setup and hold window, and one full cycle of internal reset, in which every flop
of the domain, pipeline and handshake state included, clears.

A reset of one domain alone works as follows:

- A core reset empties the ring and every queue, drops the lines in flight and clears STATUS,
  LINE_COUNT, FRAME_COUNT and the BIST status. The configuration registers and the reference
  record keep their values.
- A bus reset restores the configuration defaults and ends any AXI4-Lite transfer. The core goes
  on with the copy that its current frame took, and the defaults apply from the next frame.
- Because each internal reset changes only on its own clock edge, every path between the two
  domains stays a timed path through a reset of either one.

In test mode the port resets reach the flops directly, in place of the synchronized ones.

Memories
--------

All twelve banks are ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (416.64 by 191.34 um) behind
``sram_512x32``, one in each ``memory_bank``. ``A_DLY`` is tied high, the byte masks to all ones,
and ``A_CLK`` and ``A_BIST_CLK`` share the bank clock. ``ring0`` to ``ring9`` form the line ring,
and ``ref0`` and ``ref1`` hold the reference.

A bank read takes three cycles (``BANK_LATENCY`` = 3 in ``lugworm_pkg``). A request presented in
cycle c is registered at the end of c, the macro is clocked at the end of c+1, and its ``A_DOUT`` is
captured in the bank's output register at the end of c+2, so the word is valid in cycle c+3. The
ring adds no cycle on the resampler's path, which takes the word straight from the bank three
cycles after its request. It adds one on the correlator's path, whose words pass one more register
after the bank select, so the ring delays the pixel word by four cycles to meet them.

The macro's read clock-to-output is the tight path, which the bank's output register, to be placed
at the macro's pins, takes in a cycle of its own. The read network then has a whole cycle.

BIST
----

The BIST runs March C- on all twelve macros at once through their BIST ports, one operation a
cycle:

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0

0 is the all-zero word and 1 the all-ones word, so one pass is 10 x 512 = 5,120 operations.
``mbist_controller`` sits near the middle of the block and sends address, operation and expected
bit to every bank through two register stages. Each bank compares all 32 bits of a read with the
expected word and keeps a sticky fail bit.

The TAP raises a start request on the falling ``tck`` edge in Update-DR of BIST_CONTROL with a 1
shifted in. The request is a level on ``tck``. It is held until the TAP's synchronized copy of the
running bit is set, and it falls on the falling edge in Capture-DR under BIST_CONTROL, in
Test-Logic-Reset and on ``jtag_trst_n`` (interface specification, JTAG TAP). The core synchronizes
the request and starts on its rising edge, while the sequencer is idle. It follows that:

- Every start through the TAP makes a new rising edge, also after a run that the TAP never saw
  running because TCK stopped. The request is then low for three TCK periods at the least, which
  sets the slowest core clock given in the interface specification, JTAG TAP.
- A TAP reset never starts a run. It can only drop a request that the core has not yet taken.
- A request made while the core is in reset is still held when the core leaves reset, and the
  run starts then.
- A request made during a run is ignored.
- A request held past the end of its run starts nothing more, because only a rising edge starts
  a run.

A run then goes through these steps:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - what happens
   * - hold
     - at least 2
     - pixel input finishes its line and takes no new one, the reference input takes no beat, the
       resampler finishes the last line that it has begun, marked end of frame, and starts no new
       one
   * - flush
     - 1
     - one pulse clears the ring, fit, solver and queues
   * - enter
     - 2
     - ``A_BIST_EN`` rises with an idle cycle before the first access
   * - march
     - 5,120
     - March C- on all banks
   * - leave
     - 2
     - ``A_BIST_EN`` falls with an idle cycle after the last access
   * - drain
     - 6
     - the last reads reach the fail bits and return to the sequencer
   * - total from an idle datapath
     - 5,133
     -

The top-level bench (run bist) measures 5,133 cycles from the synchronized start to done, against
the limit of 6,000, and the TAP unit bench gives the same figure. Traffic in flight adds the time
to finish the current input and output lines, which output
backpressure can stretch without bound, so the limit applies to a start on an idle datapath.
Every macro is idle for at least one cycle on each side of an ``A_BIST_EN`` change, as the macro's
datasheet requires, and each ``memory_bank`` asserts it (``idle_around_bist_enable``), because
neither the macro's Liberty nor its model checks it. After done the input waits for a new frame and
a marked reference line. The status word is specified with BIST_STATUS in the interface
specification.

JTAG TAP
--------

``jtag_tap`` is an IEEE 1149.1 TAP on ``tck`` with a 4-bit instruction register and five
instructions (IDCODE, SCAN_MODE, BIST_CONTROL, BIST_STATUS and BYPASS). Their codes and data
registers are tabulated in the interface specification. TDO and its enable leave flops on the
falling ``tck`` edge. The current instruction and ``test_mode`` are falling-edge flops that load
in Update-IR and Test-Logic-Reset, as IEEE 1149.1 has it. ``test_mode`` is set while SCAN_MODE is
the instruction, and it drives ``u_test/u_test_mode_buffer`` with no synchronizer. The BIST start
request is a falling-edge flop on ``tck`` (BIST, above). Fail and cycles of the BIST status load a
``tck`` copy while the TAP's synchronized done is low. The copy holds from its rise, and the TAP
shows it with done only after two more ``tck`` edges still find done set, so no capture mixes the
bits from before and after a core reset or a start.

Scan
----

The block has full scan with clock gating. Flops are replaced by their scan equivalents
(``sg13g2_sdfrbpq_1``) before the grid is built, and ``flow/lugworm_scan_stitch.tcl`` stitches the
chains in placement order after global placement. The clock gates (``sg13g2_slgcp_1``) take the
internal scan enable on their test enable.

Stitching works as follows:

- The flops on ``core_clk`` and ``bus_clk`` are sorted along the long axis and cut into 16 regions
  of equal count, so the chains differ by at most one flop, inside the 2% of the mean that the
  requirements, Targets, allow.
- Within a region the flops of each clock are ordered in a serpentine over bands across the block,
  ``core_clk`` first, so a chain changes clock at most once.
- A lockup latch (``sg13g2_dllrq_1``, clocked on the previous flop's clock) is placed wherever a
  chain changes clock or its next flop is more than 400 um away.
- Chain i runs from ``scan_in[i]`` to ``scan_out[i]``.

Some flops stay off the chains, with their scan inputs tied low:

- the TAP's flops and every flop on ``tck``, because they hold the mode,
- the two reset synchronizers,
- the first and second stage of every ``sync_cell``, whose first stage must see only its
  foreign input,
- every flop on the ``test_mode`` path to ``u_test/u_scan_enable_gate``.

The internal scan enable is ``scan_en`` gated by ``test_mode`` in ``u_test/u_scan_enable_gate``, so
only the TAP can select scan, and pattern bits never reach the mode (the design review, R9).
``test_mode`` changes only while both port resets are asserted. The stitching writes a chain map
with each flop's chain, position, clock and lockup latch.

The stitching gave:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - chains
     - 16, of 478 to 479 flops, within one flop of each other
     - run 13
   * - lockup latches
     - 1, where chain 0 passes from ``core_clk`` to ``bus_clk``
     - run 13
   * - flops off the chains
     - 58 (the TAP, the synchronizers and the ``test_mode`` flop)
     - an earlier placed netlist, chains of 433 and 434 flops

The scan shift simulation (``scripts/scan_shift_sim.sh``) passes with 33 checks on the placed and
the final netlists of run 13, and it fails on a netlist with a broken chain.
``scan_out`` is tied low in the RTL and ``scan_in`` is unread until stitching.

Floorplan
---------

The die is 3,840 by 960 um (4:1), with the core from (4.8, 3.78) to (3835.2, 952.56) um, that is
3,830.4 by 948.78 um or 3.634 mm2. The outline is set for 53% utilization and is fixed at RTL
freeze from the scanned and placed netlist. Signals route on Metal2 to TopMetal1.

Macro rows
~~~~~~~~~~

The banks stand in two rows of six along the long edges, flush with the core, with their pins
facing the logic between the rows:

.. list-table::
   :header-rows: 1

   * - row
     - y (um)
     - orientation
     - west of the channel
     - east of the channel
   * - north
     - 761.22 to 952.56
     - R0, pins on the bottom edge
     - ``ring0``, ``ring1``, ``ref0``
     - ``ref1``, ``ring2``, ``ring3``
   * - south
     - 3.78 to 195.12
     - MX, pins on the top edge
     - ``ring4``, ``ring5``, ``ring6``
     - ``ring7``, ``ring8``, ``ring9``

Banks of a group stand 20 um apart, and the two groups leave a 150 um channel at the middle of the
length (x = 1,845.0 to 1,995.0 um). The rows run from x = 555.08 to 3,284.92 um, so about 550 um at
each end is free of macros over the full height. The reference banks stand beside the north channel,
next to the reference pins. The gaps and the channel within the macro rows are placement blockages,
since they carry only wires. The band between the rows is 566.1 um high and holds the logic. The
architecture, Floorplan, puts the correlator and fit below the north channel, the resampler above
the south channel, the solver beside them, and the clock entry, reset synchronizers, TAP, register
file and scan pins at the west end. The flow sets no regions for them yet.

Pins
~~~~

The pixel and reference pins are on the north edge and the corrected output on the south edge,
each within the 140 um at the middle of the length, across the channel. Clocks, resets, AXI4-Lite,
JTAG and scan pins are on the west edge, where the clock enters.

Power grid
~~~~~~~~~~

- Metal1 rails of 0.44 um follow the cell rows.
- TopMetal1 straps run north to south, 8 um wide, in VDD and VSS pairs 4 um apart. The supply taps
  are five per rail at 0.1, 0.3, 0.5, 0.7 and 0.9 of the length, 768 um apart, and the pair pitch is
  a fifth of that, 153.6 um. The first pair starts at x = 66.8 um, so each tap lands on the middle
  of a pair. The integration notes list the taps and their pairs.
- Over each bank, Metal5 straps of 10 um per rail, VDD and VSS 2 um apart and repeated every
  40 um, cross the macro's Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` low and high on the
  macro, ``VSS!`` over its full height). They connect down to the pins and up to the TopMetal1
  straps. TopMetal1 runs north to south in this kit, so these straps carry current east and west
  along each row.
- Over the cells, Metal4 straps of 2 um per rail repeat every 38.4 um and Metal5 straps of 10 um per
  rail every 48 um. They join the Metal1 rails to the TopMetal1 straps. With the rails alone, the
  current between two taps ran only in Metal1 and the static drop reached 14% (run 03).

Budgets
-------

SRAM read path
~~~~~~~~~~~~~~

The macro's slow Liberty gives 6.38 to 6.69 ns from ``A_CLK`` to ``A_DOUT`` over its slew and load
table, about 6.44 ns for a 0.2 ns clock slew and one flop of load. With the 5% late derate that is
6.77 ns. Against the period less setup uncertainty, 8.333 - 0.25 = 8.083 ns, about 1.3 ns remains
for the output register's setup, its wire and the skew between the macro's clock pin and the
register. The architecture, Memories and BIST, feeds the macro's clock from an earlier point of the
tree than the bank's registers, which helps this path and the macro's input hold of up to about 0.85
ns at the slow corner. At 0.4 ns ahead the read path still missed by 0.17 ns after the tree (run 05),
because the bank registers sit up to 1 mm from the macro pins, while the macros' inputs had 4 ns to
spare. The macro branch therefore runs 1.0 ns ahead of the registers' mean. Global placement still drew
the registers that capture ``A_DOUT`` towards the read select, 1.7 mm from bank ring0 (run 08), so the
flow now moves these 384 flops in front of their pins before the chains are stitched.
Every other path has a full cycle.

Timing closure
~~~~~~~~~~~~~~

After the first clock tree the worst paths were adds that the kit's cells build near ripple carry,
and enables with large fanout. We changed the RTL before the first detailed route:

- solver: the multiplier's rows reduced in carry-save form with a carry-select final add, the wide
  pivot, forward and back sums split into carry-select halves, the shift amounts and build selects
  registered. A solve takes 2 cycles more.
- fit: the scan sample and the first divide step registered, and the curve select held as a one-hot
  register decoded from the next curve and lag (run 08), because the decode in front of the 27-way
  select across the correlator's sums set the worst path at sign-off (-1.059 ns, run 07).
- correlator: pair sums registered, the accumulator split into two halves, a copy of the pixel word
  for each curve.
- resampler: the distributed-arithmetic sum over two stages, the coefficient multiplier over two
  cycles, the BIST flush kept off the data registers, every stage enable built from registered bits.
  A line leaves 1 cycle later.

Setup after the tree went from -0.911 ns (run 05) to -0.632 ns (run 07) at the same repair, and after
global route from -0.571 to -0.047 ns. Those figures were on nominal wire estimates. From run 08 the
flow estimates wires at sign-off's corners, 1.12 times the nominal capacitance at the slow corner and
0.88 at the fast one, and repair after routing runs on the extraction itself.
The extraction runs on a copy of the database in a session of its own, since it rewrites the routed
wires without the router's minimum-area patches (run 10). Drivers that repair_design leaves over a
slew or load limit move to the next drive strength, before the last detailed route and once more on
its extraction (runs 11 and 12).

Port budgets
~~~~~~~~~~~~

Each budget is the external delay allowed outside the block, counted from the mean clock arrival
at the port registers, and the same share of the period holds in shift.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input and output delay
     - left inside for a register path
   * - pixel in, corrected out
     - ``core_clk``
     - 3.3 ns
     - 4.78 ns
   * - reference in
     - ``core_clk``
     - 3.8 ns
     - 4.28 ns
   * - AXI4-Lite
     - ``bus_clk``
     - 7.5 ns
     - 8.67 ns
   * - JTAG (TMS, TDI in, TDO out)
     - ``tck``
     - 16 ns
     - 22.8 ns
   * - scan
     - shift clock
     - 40% of the period
     -

Two paths run from input port to output port in the same cycle and get the period less both
budgets and the uncertainty:

- ``s_pix_tuser[0]`` to ``s_pix_tready`` before a line's first beat, 8.333 - 0.25 - 3.3 - 3.3 =
  1.48 ns.
- ``s_axil_awvalid`` and ``s_axil_wvalid`` to ``s_axil_awready`` and ``s_axil_wready``,
  16.666 - 0.5 - 7.5 - 7.5 = 1.17 ns.

The pixel and reference inputs prepare their decisions in flops, so about 1.2 ns of logic follows
each input port. ``s_pix_tuser[0]`` only selects between two prepared values of ``s_pix_tready``,
and the frame numbers on ``s_pix_tuser[5:2]`` and ``s_ref_tuser[4:1]`` reach flops only.

TDO leaves on the falling edge and is sampled outside on the next rising edge, which leaves
20 - 16 - 1.2 = 2.8 ns for the flop and the output buffer.

Area
~~~~

At 53% of the 3.634 mm2 core, cells and macros may cover 1.926 mm2 after routing. The twelve macros
take 12 x 79,720 um2 = 0.957 mm2, which leaves 0.969 mm2 for standard cells after the clock tree and
repair. Scan replacement adds 14.51 um2 a flop (63.50 against 48.99 um2).

.. list-table::
   :header-rows: 1

   * - figure
     - area (mm2)
     - source
   * - correlator, plain flops
     - 0.196
     - unit synthesis
   * - standard cells, scan flops, after placement repair
     - 0.814
     - run 04, 1.771 less the macros
   * - standard cells and macros
     - 1.771
     - run 04
   * - standard cells, after placement
     - 0.936
     - run 13, 1.893 less the macros
   * - standard cells and macros, after routing
     - 1.980
     - run 13

The placed cells of run 04 leave 0.969 - 0.814 = 0.155 mm2, 19% of their area, for the clock tree
and the repair after it, which is the growth that the architecture, Budgets, allows. Since then the
stitching, the fanout buffers that the kit's limit of 8 needs and the long-wire buffers have come
into placement. In release 1.0 (runs 13 and 15) the placed cells took 0.936 mm2, the clock tree
0.076 mm2 and the repairs after it 0.011 mm2, so the routed block filled 54.5% against 53%.

Release 1.1 recovers the area at its causes, each measured on the same stage of run 15 and run 16
by ``scripts/area_causes.tcl``:

- Register-bank clock gating removes the enable muxes and their enable trees. Flops and logic
  fall by 41,700 um2 and the fanout buffers by 5,300 um2 after placement, for 4,750 um2 of new
  gates.
- The tree by level (Clocks and modes) holds 56,700 um2 after the tree, against 78,700 um2 with
  the dummy loads in run 15, while it clocks 174 gates instead of 20.
- Shared ties on the macro pins take 1,292 um2 against 6,162 um2.

Run record 16 gives the table by cause at each stage.

IR drop
~~~~~~~

Static drop is held to 2% per rail, 21.6 mV of the 1.08 V slow corner, at 1.25 times the heaviest
of three loads: the sustained functional workload, concurrent BIST and shift at 50% flop toggle.
The drop counts from the five taps, and the chip's own drop up to the taps adds to it. The
architecture, Budgets, expects BIST to be the heaviest load, with the macros alone drawing about
43 mA a rail (54 mA with the factor of 1.25). That is an estimate from the macro's Liberty energy
per access. On the placed database the functional run is the heaviest load instead (141 mW, an
estimate from RTL activity), and BIST draws 67 mW. The drop there is 14.1% on VDD and 15.3% on VSS,
because the grid carries current between the taps only in its Metal1 rails (run 03).

The fix is the core mesh of Metal4 straps at a 38.4 um pitch and Metal5 straps at 48 um over the
standard cells (Power grid), which ``flow/lugworm_grid.tcl`` builds. The drop on the final database
is given under What is measured and, with its run, in the integration notes, Supply taps.

What is measured
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - unit cells
     - as in Units
     - unit synthesis
   * - whole-block cells, plain flops
     - 40,134 before the pipeline changes
     - Yosys ``synth -flatten``
   * - synthesized logic cells, flops, ABC buffers
     - 47,848, 7,721, 51,699
     - flow synthesis, run 09
   * - placed instances, buffers, scan flops
     - 54,566, 6,304, 6,999
     - run 01 (``WINDOW`` = 16)
   * - placed instances, scan flops
     - 54,519, 6,918
     - run 04 (``WINDOW`` = 12)
   * - utilization after placement
     - 50.5%
     - floorplan check, run 04
   * - floorplan check
     - 15 of 15 items pass
     - run 04
   * - worst setup slack after placement repair, slow corner, ``func``
     - -0.38 ns, seven endpoints in the resampler and correlator adder trees
     - run 04
   * - solve at ``WINDOW`` 12, 16, 20
     - 286, 354, 422 cycles
     - solver unit bench
   * - shift to bank release
     - 516 cycles
     - resampler unit bench
   * - cycles per line, latency at ``WINDOW`` = 12
     - 512, 4,974 cycles
     - bench run workload
   * - cycles per line, latency at ``WINDOW`` = 20
     - 512, 5,107 cycles
     - bench run workload on a scratch build before the pipeline changes, not part of the
       committed bench
   * - BIST from start to done
     - 5,133 cycles
     - bench run bist
   * - worst pivot error at L = 64
     - 29 LSB
     - model
   * - chains, lockup latches
     - 16 of 478 to 479 flops, 1
     - stitching, run 13
   * - scan shift simulation
     - 33 checks pass
     - ``scripts/scan_shift_sim.sh`` on the final netlist, run 13
   * - clock insertion at the slow corner, ``core_clk`` and ``bus_clk``
     - 3.022 and 2.995 ns routed, at sign-off's capacitance
     - run 13, ``scripts/clock_report.tcl``
   * - macros' ``A_CLK`` ahead of the registers' mean
     - 0.78 to 0.86 ns routed
     - run 13
   * - hold buffers
     - 0.44% of cell area
     - run 13
   * - static IR drop at 1.25 times the functional load, the heaviest
     - 1.06% VDD, 0.99% VSS
     - run 13, final database
   * - utilization after routing
     - 54.5% (1.980 mm2 of cells and macros in a 3.634 mm2 core)
     - run 13, floorplan check on the final database
   * - routed timing at sign-off
     - setup +0.065 ns and hold +0.049 ns, met in every mode at every corner, no slew or load
       over its limit
     - run 12
