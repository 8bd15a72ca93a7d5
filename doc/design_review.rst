Design review
=============

The architecture was reviewed against the requirements before design work, by working concrete
cases through it and keeping only faults that a case could show. The table keeps each finding of
the design review (R1 to R11) in our words, and three later cases (A to C) that changed the
architecture and got the same review. Cases D to I were found after the first full pass, in the
runs, the records and the notes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Frame B starts on the cycle after frame A's last beat. A's final solve runs during B's first
       line, but the window was emptied at B's first beat, so A's last eight lines left with
       shift 0.
     - high
     - Window entries carry their frame, and the window restarts when the new frame's first
       measurement is written. Pairs reaching into the old frame get weight 0. The end of frame
       shifts are kept for the drain.
     - bench run frames, frames back to back against the model
   * - R2
     - A reference bank is read for a whole line and written for the next, so it has no spare
       cycle at the turn. With the planned interlock each turn cost two cycles (513 a line), and
       the ring bank freed by the resampler had no margin either.
     - medium
     - Reference FIFO with writes in the bank's free cycles, reads issued at the pixel beat with
       the pixel word delayed, interlock at the last reference beat. Resampling starts as soon as
       the shift is ready.
     - bench run workload, 512 cycles a line at ``WINDOW`` = 12, and bench run stalls. The
       workload run on a scratch build at ``WINDOW`` = 20 also gave 512 cycles a line, with the
       ring bank released 14 cycles before it is needed (specification, Bank rotation). That
       build is not part of the committed bench.
   * - R3
     - The solver's estimate of 8,000 cells was taken by its W-scaled stores alone, leaving
       nothing for a 24 by 24 multiplier of about 2,500 cells.
     - medium
     - Solver re-estimated at 12,000 and the block at about 40,000 cells. ``WINDOW`` is set from
       the first full synthesis and the planned size corrected from it.
     - first full synthesis and run 01 (Trial placement of the full block) done. ``WINDOW`` set
       to 12 and the size corrected (specification, Units).
   * - R4
     - The kit has no SRAM view at -40 C, so the fast corner pairs the cells at -40 C with the
       macro at -55 C.
     - low
     - The pairing is stated in the specification and the integration notes.
     - sign-off timing at the fast corner with that pairing, in every full sign-off run from run
       07, and in run 13
   * - R5
     - With ``bus_rst_n`` asserted alone in mid-frame, configuration flops cleared between clock
       edges feed ``core_clk`` flops, which can take a mix of old and new bits (LAMBDA going from
       0x0100 to 0x0001 seen as 0).
     - high
     - Each internal reset is asserted and released on its own clock edge by its synchronizer.
       The core copies the configuration at each start of frame.
     - bench run resets, each reset alone in mid-traffic and swept over each cycle of a
       configuration write
   * - R6
     - A BIST start at output beat 300, with ``m_cor_tready`` low, dropped ``m_cor_tvalid`` before
       the handshake, left the line without ``tlast`` and changed ``A_BIST_EN`` while banks were
       accessed.
     - medium
     - BIST waits for the input to stop at a line boundary and the resampler to finish the last
       line that it has begun, marked end of frame. Every macro is idle one cycle on each side of
       an ``A_BIST_EN`` change. Input is discarded until the next start of frame.
     - bench run bist_traffic, and ``idle_around_bist_enable`` in ``memory_bank``, seen to fire
       in the BIST unit bench
   * - R7
     - A start of frame with no end of frame before it left up to eight lines of the old frame
       unsolved.
     - medium
     - It ends the old frame at its previous line and sets ``STATUS.SOF_IN_FRAME``.
     - bench runs frames and registers
   * - R8
     - ``WINDOW`` = 16, reference weights 0, pair weights 255, LAMBDA of 1 LSB. Rounding over 16
       pivots can leave the last pivot zero or negative, and the reciprocal fails.
     - medium
     - Each pivot is clamped at LAMBDA before its reciprocal, and LAMBDA is floored at 64 from the
       model's pivot margin (specification, Pivot clamp and LAMBDA_MIN).
     - model limits case and pivot margin study, bench run limits
   * - R9
     - With ``test_mode`` synchronized by two scan flops, a 0011 flush pattern drives it low within
       four shift cycles. The reset mux then selects the synchronized reset, whose flops are also
       shifting, and a 0 clears the core in mid-shift.
     - high
     - ``test_mode`` comes straight from the TAP as a static signal, changed only while both port
       resets are held, with every flop on its path off the chains. The internal scan enable is
       ``scan_en`` gated by ``test_mode``.
     - scan shift simulation through all 16 chains with 0011 and random patterns, passed on the
       placed netlist and on the final netlist of run 13
   * - R10
     - Scan replacement was missing from the area estimate. 7,000 flops growing from 48.99 to
       63.50 um2 put the first outline of 3,660 by 915 um at 56.6% utilization against 53%.
     - high
     - The estimate includes scan flops, the die is about 3,840 by 960 um, and the outline is set
       from the scanned, placed netlist at RTL freeze.
     - floorplan check, utilization 50.5% after placement (run 04)
   * - R11
     - With no adder cell in the kit, 108 absolute differences and 27 sums need about 11,400 cells
       against 9,000 planned, and 16 multipliers of 8 by 10 bits about 6,400 against 4,500 for the
       whole resampler.
     - medium
     - Estimates raised, both units synthesized alone first. The resampler computes its taps
       with one 8x15 multiplier per line and filters by distributed arithmetic in place of 16
       multipliers.
     - unit synthesis of the correlator and resampler (specification, Units)
   * - A
     - After a gap between frames, the correlator of a new frame's first lines read ring banks of
       the earlier frame that the resampler was reading at the same time, two accesses on one
       single-port bank.
     - high
     - No ring read is issued for a pair reaching into an earlier frame. ``line_ring`` asserts one
       access per bank per cycle (``single_bank_access``).
     - bench run frames, gaps of zero to ten line times between frames
   * - B
     - After a core reset or a BIST run the block could not tell which reference line belongs to
       which pixel line, so every later frame was paired with the wrong reference.
     - high
     - ``s_ref_tuser[0]`` marks a frame's first reference line, and both streams carry a frame
       number modulo 16, the reference on every line. A frame's first pixel line pairs only with a
       marked line of its own number, and a frame whose marked line was lost in a reset or a run
       runs without reference lines, decided from the oldest line held or begun, and sets
       REFERENCE_ALIGN. The number of the line begun last survives a BIST run and the port
       resets, alone or together, and only the power-up reset of all three clears it. The
       reference input takes no beat during a BIST run, none after a core reset until
       a start of frame waits, and none past beat 0 of a line three frames ahead of the next pixel
       frame, so repeated runs or core resets cannot carry the numbers into aliasing.
     - bench runs resets, bist_traffic, pace and lost_mark, with the reference stream stopped in
       mid-line across a core reset, frame 1's marked line lost in a core reset, lost in a BIST
       run, or kept through a run, eight runs or resets in a row, a lost mark with no later
       frame or no later line begun in step, after a core reset or both port resets, and nine or
       ten core resets each cutting the first line begun after the previous one
   * - C
     - A frame's last lines, solved and resampled during the next frame, used the registers already
       written for that next frame.
     - medium
     - The configuration is copied into the line tag at the start of frame and every unit uses
       its line's copy.
     - bench run frames, each frame's configuration written during the previous frame

   * - D
     - The routed block held 1.980 mm2 of cells and macros in its 3.634 mm2 core, 54.5% against
       the 53% that the outline was sized for. The clock tree took 76,400 um2, of which 42,400 in
       935 ``sg13g2_buf_16`` leaves that drive eight flops each.
     - medium
     - Leaves of ``sg13g2_buf_4`` with a tree buffer every 400 um, and cells with over 0.7 ns of
       slack sized down after the tree (run record 13, Area). The block still sits above 53% and the
       item stays open in ``signoff/pending``.
     - floorplan check on the final database (``make floorplan_final``) on run 13
   * - E
     - The scan shift simulation replaced the kit's model of ``sg13g2_slgcp_1`` with its own copy,
       for a reason about Liberty that did not hold. The kit's latch model runs under Verilator.
     - low
     - The simulation compiles the kit's clock gate model with its primitives. The flops still
       come from Liberty, because the kit's flop primitives never clock under Verilator 5.046
       (verification notes, Scan shift simulation).
     - scan shift simulation on the final netlist of run 13
   * - F
     - Three notes disagreed with the runs: the DRC figure was given as run 11's, which ended
       without a verdict, the faulted BIST run was said to be unchecked on the netlists although
       gatesim runs it, and the IR drop was said to be open after the mesh was in the flow.
     - low
     - Each note now names the run that gave its figure.
     - run 13's full sign-off, with the kit's DRC deck and gatesim on both netlists
   * - G
     - CI ran every step in turn on four threads whatever the machine, and took up to 27 minutes
       against 20.
     - low
     - ``make -j`` with the bench beside the flow, the placed checks side by side, and the scan
       simulation compiled without optimization (run record CI time).
     - ``.ci/run`` on clean clones with an empty ``HOME``: 26 passed in 582 s at 2c2923f and in
       528 s at 4bcc90a, each beside other runs on the machine
   * - H
     - The comments on the ``tck`` bounds said that ``test_mode`` reaches the clock gates. It reaches
       only the port resets. No mode times ``test_mode`` to the scan enable pins, which is safe
       only because it is a static crossing.
     - low
     - Comments corrected. The exception coverage script counts each exception's endpoints per
       mode and fails on an exception over data in one clock (constraints notes, Endpoints under the exceptions).
       Since J1 ``test_mode`` also reaches every gate's ``SCE`` through the internal resets
       (constraints notes, Exceptions).
     - ``make exceptions`` on the final database of run 13, and its fault cases
   * - I
     - In shift the bank input registers are on the chains and the macros stay clocked, and one
       scan flop drives ``A_BIST_EN`` of all twelve macros. The macros are read and written at
       random and change BIST mode with no idle cycle, so their contents are lost in a scan test.
     - low
     - Not fixed, since the RTL is frozen. The test engineering notes, Memories in scan, say that
       the memories hold nothing after scan and that BIST runs after the scan tests.
     - open
   * - S1
     - The plan's first count of the savings reached 53% only at the top of both its ranges. The
       routed 1.9796 mm2 of release 1.0 must fall to 1.9261 mm2, and the tree had already been
       measured in run 14 at about 28,000 um2 of savings. Tie sharing (780 ties on single macro
       pins) was left out, and the larger leaves at gates were not charged.
     - high
     - The budget counts from measured runs, ties included, and the gated RTL goes through
       synthesis, placement and the new tree as a trial that must reach 1.9205 mm2 after the tree
       and meet setup at its routed stage before the change lands.
     - run 16, area per cause after the tree and after routing; run 17, setup met at the routed
       stage's last extraction
   * - S2
     - A gate on the TAP's 31-bit data register would take the internal scan enable on ``SCE``. In
       shift ``scan_en`` arrives at 16 ns against the 8.333 ns bound from ``core_clk`` to ``tck``,
       a slack near -8 ns on a path that does not exist today.
     - medium
     - Registers on ``tck`` keep the recirculating form.
     - run 16, sign-off slack in shift and the exception coverage table
   * - S3
     - An exemption for enables on the last gate level of a critical path would have left
       ``final_term`` (worst path of run 15, ``skid_valid`` to ``final_term[1083]``, +0.065 ns) on
       its 236 muxes and enable tree.
     - medium
     - ``final_term`` and the other banks on the resampler's advance enable are gated in copies of
       at most eight flops beside their flops, with the enable from a flop.
     - run 16, the worst setup path per mode at the routed stage and at sign-off
   * - J1
     - Each internal reset comes from a synchronizer without a reset. When it starts at 0, the
       reset net has no falling edge in simulation, and a flop behind a closed gate sees no clock
       edge in reset, so it keeps its random start value. With random starts, 9 of 40 workload
       seeds and 7 of 16 register seeds failed (``LINE_COUNT`` read 34cd4f98 for 00000028, and
       ``s_pix_tready`` was high in reset through ``line_active``), where release 1.0 passed.
     - high
     - ``SCE`` of every gate takes the internal scan enable or the domain's internal reset, so
       every gate is open in reset. Two OR cells at the roots of the two test enable trees.
     - the bench from random starts on the RTL (run 16) and gatesim at sign-off
   * - J2
     - The high byte of ``config_lambda`` reloaded its reset value while the slave was not
       accepting, a term that served only a simulation that missed the reset, and missed the low
       byte.
     - low
     - Term removed once J1 opens every gate in reset.
     - bench run registers from random starts (run 16)

Every bench run passes on the current RTL.
