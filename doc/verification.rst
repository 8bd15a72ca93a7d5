Verification
============

The top-level testbench ``tb/lugworm_tb.sv`` drives ``lugworm`` through its ports only. We wrote
it from the specification, not from the RTL. It plays the reference model's vectors in
``tests/cases/`` (workload, frames, limits, smoke) into the pixel and reference streams. Every
output beat is checked against the model: ``m_cor_tdata``, ``m_cor_tlast`` and all 18 bits of
``m_cor_tuser``. Registers go through AXI4-Lite and the TAP through its five pins. The bench uses
no DPI, writes no files, overrides no parameter and does not look inside ``dut``.

The bench holds its own wrapper of the SRAM macro, ``RM_IHPSG13_1P_512x32_c2_bm_bist``, around
the kit's behavioural core, in place of the kit's wrapper. With no fault armed it is the kit's
model with ``FUNCTIONAL`` defined. When the bist run arms it, the wrapper in ``ring0`` adds an
idempotent coupling fault to its array: a rise of bit 17 in word 100 sets bit 17 of word 355. The
wrapper finds ``ring0`` by its own instance path, which holds ``.ring0.`` in the RTL and in the
flattened RTL that the mutant runs simulate. The sign-off bench rules allow no reference into
``dut`` and at most twelve runs, so the fault lives in the model and its BIST is part of the bist
run.

Clocks and timing
-----------------

The bench takes its clock periods from ``design.json``. The core period can be changed with
``+period_ns``, and the bus clock is derived from it.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - how the bench makes it
   * - ``core_clk``
     - 8.333 ns
     - free running
   * - ``bus_clk``
     - 16.666 ns
     - toggles on every core rising edge, so every bus edge is a core edge
   * - ``jtag_tck``
     - 40 ns
     - free running with a 3.1 ns offset, asynchronous to the others

Inputs change 1 ns after the rising edge of their clock, and outputs are sampled at the core
falling edge before the edge that takes them. TMS and TDI change after the falling TCK edge, and
TDO is read at the rising edge.

Runs
----

The twelve runs share one Verilator build, and each must end with ``BENCH PASS``. Each run has
a watchdog, and every wait for traffic has its own limit, so a run stops with ``BENCH FAIL``
and the state of both streams if the expected traffic does not finish in time.

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it checks
     - design review case
   * - ``+test=workload +case=workload``
     - 40 lines at full rate with ``m_cor_tready`` high. Prints ``FIGURE line_cycles`` (the larger
       of the mean input and output line periods in steady state) and ``FIGURE latency_cycles``
       (longest time from a line's first input beat to its last output beat). Both are checked
       against 512 and 5632 cycles. This run also gives the activity for power.
     - no lost cycle at the reference and ring turns
   * - ``+test=stalls +case=workload +seed=1``, ``+seed=2``
     - the same data with 25% idle beats on both inputs and 35% of cycles without
       ``m_cor_tready``
     -
   * - ``+test=frames +case=frames``
     - seven frames back to back, with gaps of 0 to 10 line times, a filler line outside any frame
       in two of the gaps, a frame without end of frame, frames of 1, 3 and 5 lines, and each
       frame's configuration written right after the previous frame starts. Ends with STATUS
       against ``status.hex`` and the counters. Then one frame whose pixels start four line times
       late, so the reference fills both banks and the FIFO, with ``s_ref_tuser[0]`` also set on
       beat 4 of every later reference line. That beat waits with ``s_ref_tready`` low, and its
       mark must be ignored.
     - start of frame while the old frame's last solve runs, start of frame in an open frame
   * - ``+test=limits +case=limits``
     - flat frame, shifts at and past the lag limit, the degenerate pivot case at LAMBDA 64 and
       WEIGHT_SHIFT 0. STATUS must equal ``status.hex``.
     - pivot bound in rounded arithmetic
   * - ``+test=pivots +case=pivots``
     - one low-contrast frame of 40 lines against a flat reference at LAMBDA 64 and WEIGHT_SHIFT
       14, checked beat by beat like the limits run. Its pivots fall to 116, below 256, where the
       low bits of the solver's scaled product reach the shift.
     - pivot bound in rounded arithmetic
   * - ``+test=registers``
     - reset values, unmapped addresses, field widths, address bits 1:0, byte strobes, the LAMBDA
       floor on the merged value, read-only writes, a write and a read of one register taken in
       the same cycle, AW before W, held B and R responses. Then three smoke frames with a wrong
       ``s_pix_tlast``, a missing ``s_ref_tlast``, an unmarked extra reference line and a
       missing end of frame, while LINE_COUNT, FRAME_COUNT and LAST_SHIFT are read. Ends with
       the write-one-to-clear sequence on STATUS.
     - start of frame in an open frame
   * - ``+test=resets +seed=1``, ``+seed=2``
     - each reset alone in mid-traffic, an access in the first cycle after each reset, the
       minimum lengths alone and together, and the resets swept over each cycle of a LAMBDA write
       made as a one-line frame starts. A smoke frame follows each disturbance. After a core reset
       the bench waits for the pixel side only, since the reference source waits for the next
       start of frame, and a one-line frame whose start a reset cut is dropped from both sources.
       Then the realign frames (six of six lines) with a core reset in the last line of frame 0,
       once the reference source has passed frame 1's marked beat, and again in line 2 with the
       pixel source skipping frames 1 and 2 afterwards. The reference source keeps its place. The
       first frame after the reset or the skip must leave bit for bit as
       ``realign_no_reference``, every later frame as ``realign``, and STATUS must read
       REFERENCE_ALIGN, with REFERENCE_LENGTH from the cut line. Seed 1 then runs the lost mark
       and the pace cases below after core resets with the pixel source holding back after a
       frame, and the three kept record cases. Seed 2 runs the pace case with the pixel source
       idle from a reset and presenting its first start of frame, the pace at line ends, and the
       three kept record cases with both port resets.
     - reset of one domain alone, B
   * - ``+test=bist``
     - BIST started and read through the TAP only. Prints ``FIGURE bist_cycles``, checks done, no
       fail and 5120 to 5999 cycles, compares BIST_STATUS on AXI4-Lite, checks that a second
       start clears done, then a smoke frame. Then a BIST with the coupling fault in ``ring0``,
       which must read done, the fail bit of ``ring0`` alone and the 5133 cycles of a run from an
       idle datapath, also on AXI4-Lite. A last BIST without the fault must pass, so a start
       clears the fail bits. A start with TCK stopped at 0 through its run must be followed by a
       start that runs, and a start with TCK stopped at 0 in Update-DR must run. A core reset at
       every second core cycle from 0 to 24 into a scan of BIST_STATUS must give the passed word
       or 0 on the TAP. Then, after a core reset, the pace cases below with BIST runs and the
       pixel source idle or presenting.
     -
   * - ``+test=bist_traffic``
     - BIST started through the TAP while an output line is stalled by ``m_cor_tready`` near
       beat 200, so that line is the last that the resampler has begun. It must finish with end
       of frame on its last beat, no later line of the frame may appear, no pixel line may start
       while BIST is pending or running, and a smoke frame after BIST must match, with STATUS 0.
       Then the realign frames at full rate with a BIST start in the last line of frame 0, after
       frame 1's marked reference beat, and in one of lines 1 to 4, before it, while both sources
       go on as their readies allow. After the first, frame 1 must leave as
       ``realign_no_reference`` and STATUS read REFERENCE_ALIGN. After the second, every frame
       from 1 on must leave as ``realign``. STATUS must read 0 unless a reference line of frame 0
       was stored after the run, which the bench predicts from the lines that it saw taken. Then
       the lost mark case and the pace case below with BIST runs and the pixel source holding
       back after a frame, and one realign frame whose start of frame waits for its own marked
       line, which must pair.
     - BIST started in mid-traffic, B
   * - ``+test=tap``
     - Capture-IR value 0101, IR length 4, IDCODE after TRST and after five TMS ones, IDCODE length
       32, BYPASS and every unused code as a one-bit register, BIST_CONTROL and SCAN_MODE as one
       bit, TRST in mid-scan. Update-DR with TDI held at 1 in IDCODE, BYPASS, an unused code and
       BIST_STATUS must start nothing, so BIST_STATUS still reads 0 on the TAP and on AXI4-Lite.
       A smoke frame runs in SCAN_MODE with ``scan_en`` low and both resets released, and must
       leave as in mission mode. With TCK stopped at 0 in Update-IR of SCAN_MODE, a fall of
       ``core_rst_n`` must drop ``s_pix_tready`` without a clock edge.
     -

Every run passes on the RTL at the current commit, with the default ``WINDOW`` of 12 and the
vectors of ``make model``. The figures are:

.. list-table::
   :header-rows: 1

   * - run
     - figure
     - value
     - checked against
   * - workload
     - ``line_cycles``
     - 512
     - 512
   * - workload
     - ``latency_cycles``
     - 4974
     - 5632
   * - bist
     - ``bist_cycles``
     - 5133
     - 5120 to 5999

``signoff run signoff/lugworm.toml --only bench`` passes with 17 of 17 items, and the figures
above come out unchanged. Coverage on the same runs is 98.6% of lines (1,908 of 1,936) and 97.2% of
branches (766 of 788) against 90% each (CI on a clean clone of 282091d).

We also ran the workload on a scratch build with ``WINDOW`` = 20 and vectors made by
``model/generate_cases.py --window 20``, before the pipeline changes for the clock tree's timing.
It printed ``line_cycles`` 512 and ``latency_cycles`` 5107. The changes add 3 cycles, which leaves
5110 against the specification's bound of 5,118 at that window, but the run was not repeated. This
build is not part of the committed bench.

Cases of reference pairing
--------------------------

The resets, bist and bist_traffic runs share these cases:

* Lost mark. Three realign frames, with a BIST start or a core reset of six cycles in frame 1's
  last line after frame 2's marked reference beat was taken. The reference source has nothing
  after frame 2. Frame 2 must leave as ``realign_no_reference`` within the traffic limit, and
  STATUS must read REFERENCE_ALIGN.
* Pace. Twelve realign frames queued in both sources through eight BIST runs through the TAP, or
  eight core resets of minimum length, with the reference source free to stream between them.
  The pixel source holds back after one frame, holds back from a reset, or presents its first
  start of frame throughout. Afterwards a frame whose marked reference beat was taken before the
  last event must leave as ``realign_no_reference``, every later frame as ``realign``, at most
  four frames may run without reference lines, and STATUS must read what the lines seen taken
  predict.
* Kept record. Frames 0 to 2 of one or two lines, with a core reset of six cycles after frame 2's
  marked reference line was taken and no reference line begun in step after it before frame 2's
  first pixel beat. With frames of one line the reset falls in frame 1's pixel line past beat
  100 with frame 2's marked line about 100 beats in, and the source sends the rest of that line,
  or both sources stop after frame 1's pixel line and frame 2's whole reference line and nothing
  follows. With frames of two lines both sources stop after frame 1's pixel lines and frame 2's
  whole marked line, and the source sends line 1 from its beat 0 after the reset. Frame 2 must
  leave without reference lines within 40 line times, with STATUS reading REFERENCE_ALIGN, and
  REFERENCE_LENGTH from a cut line. Seed 2 runs the same three cases with both port resets in
  place of the core reset, low together for 8 to 12 core cycles and released in either order up to
  3 core cycles apart.
* Pace at line ends. Sixteen frames of one line, or eight of two lines, queued twice in both
  sources, with the pixel source presenting its first start of frame throughout. The first of
  nine (one line) or ten (two lines) core resets of minimum length falls with frame 0's marked
  line taken up to beat 200, and each later one right after the edge at which the reference
  source's next last beat is taken, so that it cuts the first line that the block begins after
  the previous reset. Then the pace case's checks apply.

Checks in every run
-------------------

Some checks are not tied to one test and run all the time:

* ``m_cor_tvalid`` is not dropped and data, ``tlast`` and ``tuser`` stay stable until ``m_cor_tready``.
* An output line with no expected line fails, so a discarded line that comes out is caught.
* ``s_pix_tready`` stays high from beat 0 of a line to beat 511.
* While ``s_pix_tvalid`` is low before a line, ``s_pix_tuser`` shows a start of frame of one of
  the seven frames before that line's, which the block must not act on.
* At every core edge from the third after ``core_rst_n`` falls to the second after it rises,
  counted from the port, ``s_pix_tready``, ``s_ref_tready`` and ``m_cor_tvalid`` must be low.
  The bench models the bus reset synchronizer, and while the model's internal reset is asserted
  no AXI4-Lite ready may be high and no valid may leave. This covers the edge that releases the
  reset too. A zero-delay simulation cannot show a late reset tree, so the timing of these
  ports is checked by ``make reset_arcs`` (constraints notes, Reset arcs).
* AW and W are taken in the same cycle, ``bvalid`` and ``rvalid`` follow one cycle after, responses are
  held until taken, ``bresp`` and ``rresp`` are OKAY, and no new request is taken while a response
  waits.
* The bench models the TAP state machine, and ``jtag_tdo_en`` must be high exactly in Shift-IR and
  Shift-DR.

Front end around resets and BIST
--------------------------------

The block counts pixel beats from its reset, so a pixel line that a core reset cuts cannot be
finished. We take the front end to share ``core_rst_n``. It drops the pixel line it is working on
and goes on with the next line of the frame. The reference source keeps its place and sends the
rest of its line once the next start of frame waits, and the block must take the next marked beat,
or the beat after the next last beat, as beat 0 of a line. The rest of the frame is discarded, and
only the next frame is expected. One reset case holds the reference in mid-line while the pixel
stream waits between lines, which tests reference realignment alone. Beat 0 of every reference
line carries its frame's number, and a filler reference line carries the previous frame's.

After BIST the front end also sends the rest of the interrupted frame, which must be discarded.

Gate simulation
---------------

In a full sign-off run the ``gatesim`` check runs all twelve bench runs of ``design.json``, from
``+test=workload`` to ``+test=tap``, on two netlists:

* the synthesized netlist of ``files.synth``, ``build/lugworm/synth.v``
* the final netlist, which the check writes from ``files.odb``, ``build/lugworm/final.odb``

Each run starts once from each of three random states and once from all ones. The bist run is
among them, with its BIST on the coupling fault in ``ring0``, so every full sign-off run checks
the faulted BIST on both netlists. In run 12 ``gatesim`` was one of the 27 checks that passed.

With the register banks clock-gated, a random start showed a case that release 1.0 did not have.
Each internal reset comes from a synchronizer without a reset, and when its flops start at 0 the
reset net has no falling edge in simulation, so only a flop that sees a clock edge takes its reset.
A flop behind a closed gate kept its random value. We ran the RTL bench's workload and registers
runs with ``+verilator+rand+reset+2`` before the fix, workload with seeds 1 to 40 and registers with
seeds 9 to 24: 9 of 40 workload seeds and 7 of 16 register seeds failed, for example ``LINE_COUNT reads 34cd4f98, expected 00000028``. Every
gate now opens in reset (specification, Clock gating), and the same runs pass for seeds 11, 12,
15, 17, 18, 19, 23, 27, 31, 33, 36 and 40, the failing ones among them. These runs are by hand
on the bench binary. The sign-off's ``gatesim`` repeats the case on both netlists.

``signoff/lugworm.toml`` names the macro in a ``[[macro]]`` entry without a model, so ``gatesim``
takes the kit's model. The check's build command (``gatesim/synth/build.log.cmd`` in the sign-off
output) compiles the flattened netlist, the kit's behavioural core
``RM_IHPSG13_1P_core_behavioral_bm_bist.v`` with ``FUNCTIONAL`` defined, the RTL and the bench. No
other macro file is compiled, so the module ``RM_IHPSG13_1P_512x32_c2_bm_bist`` is the bench's
own wrapper, as in the RTL runs. The flattened netlist names the macro
``\u_ring0.u_sram.u_macro``, which holds ``ring0.``, so the fault lands in that bank alone.

We ran the check alone with ``signoff run signoff/lugworm.toml --only gatesim`` and repeated its
bist run with the check's own build command on a scratch copy of the bench in which the fault is
assigned to a bank that does not exist (``BANK`` = ``"ring99"``). That run must fail, because no
macro reports the fault.

.. list-table::
   :header-rows: 1

   * - netlist
     - ``gatesim``
     - bist run with the fault in no bank
   * - synthesized, run 13 (13b699e)
     - 12 of 12 runs pass from seed1, seed2, seed3 and ones
     - fails with one error
   * - final, run 13 (13b699e)
     - 12 of 12 runs pass from seed1, seed2, seed3 and ones
     - fails with one error

The failing run on the final netlist prints::

   ERROR 237943.1 ns cycle 28551: BIST with a fault in ring0: BIST status 05034001 (done 1, fail 000000000000, 5133 cycles), expected 05034005 (fail 000000000001, 5133 cycles)
   BENCH FAIL bist: 1 errors

The check took 284 s for both netlists with four cores.

Unit benches
------------

Each unit bench compares its unit with the model or with fixed expectations. Each script also runs
its bench on broken inputs or expectations, which must fail, and in ``tap_tb``, ``mbist_tb`` and
``register_tb`` every check is broken in turn.

.. list-table::
   :header-rows: 1

   * - bench
     - script
     - what it checks
     - figure
   * - ``correlator_tb``, ``subpixel_fit_tb``
     - ``tests/unit/run_correlator.sh``
     - sums, pair validity, tags and latency against the model, offsets and weights of the fit
     -
   * - ``solver_tb``
     - ``tests/unit/run_solver.sh``
     - shifts against the model at ``WINDOW`` 12, 16 and 20, with and without stalls
     - ``solve_cycles`` 284, 352, 420
   * - ``resampler_tb``
     - ``tests/unit/run_resampler.sh``
     - output beats and ``tuser`` against the model, edge repeat
     - ``release_cycles`` 516
   * - ``tap_tb``, ``mbist_tb``, ``register_tb``
     - ``tests/unit/run_test_units.sh``
     - TAP, BIST, reset synchronizers, test mode, clock gates, registers
     - ``bist_cycles`` 5133 (``tap_tb``)

The TAP and BIST benches check the start request:

.. list-table::
   :header-rows: 1

   * - check
     - bench
     - what it checks
   * - ``bist_request_acknowledged``
     - ``tap_tb``
     - the TAP drops its request once its synchronized running bit is set
   * - ``trst_starts_nothing``
     - ``tap_tb``
     - a TAP reset after a run starts no further run
   * - ``held_request_starts_once``
     - ``mbist_tb``
     - a request held past the end of its run starts exactly one run
   * - ``request_through_reset``
     - ``mbist_tb``
     - a request raised while the core is in reset starts one run when the core leaves reset
   * - ``request_acknowledged``
     - ``mbist_tb``
     - the request of that run is dropped once running is seen
   * - ``start_request_at_update_dr_falling_edge``, ``bist_runs_with_tck_stopped_in_update_dr``
     - ``tap_tb``
     - the request rises on the falling edge in Update-DR and starts a run with TCK stopped there
   * - ``test_mode_at_update_ir_falling_edge``
     - ``tap_tb``
     - SCAN_MODE is current from the falling edge in Update-IR
   * - ``second_start_after_unseen_run``, ``start_request_low_three_tck``
     - ``tap_tb``
     - after a run with TCK stopped, the next start drops the request for three TCK periods and
       runs
   * - ``capture_dr_drops_start_request``, ``tms_reset_clears_start_request``,
       ``tms_reset_request_starts_nothing``
     - ``tap_tb``
     - Capture-DR under BIST_CONTROL and Test-Logic-Reset reached with TMS drop a request held
       through a core reset, and the dropped request starts nothing
   * - ``status_capture_across_core_reset``, ``status_capture_across_core_reset_at_done``,
       ``status_capture_across_start``
     - ``tap_tb``
     - a core reset during a scan of BIST_STATUS, also just after done rises, and a start during
       such a scan give the old word, the running word or 0, never a mix

``mbist_tb`` also checks that ``idle_around_bist_enable`` fires on a bank request next to an
``A_BIST_EN`` change.

Scan shift simulation
---------------------

``scripts/scan_shift_sim.sh`` simulates a stitched netlist with Verilator, using the chain map
from the stitching. It enters SCAN_MODE through the TAP and shifts a 0011 pattern and a random
pattern through all 16 chains, and it reads the instruction capture. That makes 33 checks. With
``--break`` it swaps the scan inputs of two flops in the middle of chains 3 and 12, and both
chains must fail.

Cell functions come from the kit's typical Liberty, because the kit's Verilog models of flops are
edge-triggered UDPs that never clock under Verilator 5.046 (a ``sg13g2_dfrbpq_1`` alone keeps Q at
0 through rising clock edges with D high). Liberty gives the clock gate ``sg13g2_slgcp_1`` no
function, so the script takes that cell's model from the kit's ``sg13g2_stdcell.v``. Its latch UDP
works under Verilator, and the path delays of its specify block are ignored.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
     - with ``--break``
   * - final, run 13 (13b699e)
     - 33 passed in 202 s
     - not run
   * - placed, written from the placed database of run 13 (13b699e)
     - 33 passed in 126 s
     - 29 passed, 4 failed (chains 3 and 12)

On that placed netlist a scratch copy of the kit's clock-gate model with the test enable left out
of the latch input fails 26 of the 33 checks, so the shift relies on the model's ``SCE`` path.

Reset check
-----------

``scripts/reset_xcheck.sh`` runs a short four-state Icarus simulation (``tests/reset/reset_tb.sv``)
in which no control output may be unknown after reset. Flops and memories start as X. We hold
``core_rst_n``, ``bus_rst_n`` and ``jtag_trst_n`` low for 16 core cycles with every input driven
to a known value and ``scan_en`` low, release them, and check these outputs in each of 200 core
cycles while the block is idle and STATUS is read once:

* the stream readies and valids, ``m_cor_tlast`` and ``m_cor_tuser``
* the AXI4-Lite readies, valids and responses
* ``jtag_tdo_en`` and ``scan_out``

Data outputs count only while their valid is high. Netlists use the kit's cell and SRAM models,
with 100 ps added on flop outputs in a run-time copy of the cell models, because the models have
no delay and a flop behind a clock gate would otherwise capture data launched on the same edge.
Icarus does not accept our RTL, so ``--rtl`` simulates the RTL as elaborated by yosys-slang
without optimization. ``--break`` removes the reset from the FIFO count flops that
``s_ref_tready`` is decoded from, and must fail on ``s_ref_tready``.

.. list-table::
   :header-rows: 1

   * - input
     - result
     - with ``--break``
   * - RTL
     - 15 passed, 0 failed
     - 14 passed, 1 failed (``s_ref_tready``)
   * - synthesized netlist
     - 15 passed, 0 failed
     - 14 passed, 1 failed (``s_ref_tready``)
   * - placed netlist of the earlier stitching
     - 14 passed, 1 failed: ``scan_out`` bits 4, 6 and 10
     - 13 passed, 2 failed
   * - final netlist, run 13
     - 15 passed, 0 failed
     - not run

Three chains of that stitching ended on bank read registers, which load the macro output in every
cycle. The output stays X until the macro is first read, so ``scan_out`` was unknown in mission
mode while the block was idle. The stitching now ends no chain on a register fed straight from a
macro output. While idle the run never enables ``jtag_tdo`` and never raises ``m_cor_tvalid``,
and it does not cover each domain's reset alone. CI runs it on the placed netlist
(``make reset_placed``) and ``make signoff`` on the final one (``make reset_final``).

IR drop for the three loads
---------------------------

``scripts/ir_drop.py`` (``make ir_drop``) computes the power of the functional run, concurrent
BIST and shift at the slow corner, and solves the static drop of VDD and VSS from the taps in
``[power]`` of ``signoff/lugworm.toml`` at 1.25 times each power. The functional activity comes
from the bench's workload run on the RTL (``tb/lugworm_activity.sv`` records it), over the window
in which every unit is busy. Each rail and load must stay within the sign-off drop limit, and
every tap must lie on a strap of its net. The check fails on a limit of 0.1% and on taps moved off
their straps. Its first run is recorded in run record 03, Static IR drop on the placed database.

How to run
----------

.. code-block:: sh

   tb/run_bench.sh            # build once, every run, summary in build/bench/summary.txt
   tb/run_bench.sh resets     # only runs whose plusargs contain the word
   SKIP_BUILD=1 tb/run_bench.sh
   signoff run signoff/lugworm.toml --only lock,design,bench

The script compiles the kit's behavioural SRAM core with ``FUNCTIONAL`` defined, the bench's
wrapper of the macro and the kit's standard-cell models, and logs each run in ``build/bench/``.
All runs together take a few seconds of simulation.

Mutants
-------

``signoff run signoff/lugworm.toml --only mutants`` draws 30 mutants over all modules and 20 more
in control logic. A mutant is caught when a run of this bench fails or hangs. The draw follows each
expression's text, so the pipeline changes of the resampler, solver, fit and correlator drew new
mutants there.

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - first draw
     - with the first checks
     - after the pipeline changes and the pivots case
     - with the mission-mode ``scan_en`` check (run 07)
     - with the coupling fault in ``ring0``
     - clock-gated banks
     - with the extra bench
     - frame numbers and TAP repairs
   * - all modules
     - 26 of 30
     - 21
     - 23
     - 24
     - 25
     - 27
     - 27
     - 27
     - 26
   * - control logic
     - 14 of 20
     - 13
     - 14
     - 15
     - 15
     - 15
     - 12
     - 13
     - 13

Five checks were added for survivors:

* Update-DR with a 1 outside BIST_CONTROL (``tap``) catches a start request that ignores the
  instruction.
* The smoke frame in SCAN_MODE with ``scan_en`` low (``tap``) catches an inverted ``scan_en`` at
  the scan enable gate, which holds every clock gate open and shifts the solver's history on each
  cycle.
* The stray mark behind a full reference FIFO (``frames``) catches a marked beat that is stored
  while ``s_ref_tready`` is low.
* The smoke frame in mission mode with ``scan_en`` high (``tap``) catches ``test_mode`` stuck at 1
  at the scan enable gate, a survivor of the third draw. A scratch copy of the RTL with that
  mutant fails the run with four errors, and the draw of run 07 catches it.
* The BIST with a coupling fault in ``ring0`` (``bist``) catches a bank fail flag that is cleared
  in every cycle (``memory_bank.sv:51``, ``ring0.bist_clear_q`` stuck at 1). The aggressor word
  lies below its victim, so March C- finds the fault only in the ascending r0, w1 of element 1,
  and the check also catches element 1 run with the descending addresses of element 3
  (``mbist_controller.sv:102``). Both were survivors of the draw of run 07, and the draw at this
  commit catches both in the bist run.

On a scratch copy of the RTL with ``bist_clear_q`` held at 1 in every bank, the bist run fails with
one error::

   ERROR 237943.1 ns cycle 28551: BIST with a fault in ring0: BIST status 05034001 (done 1, fail 000000000000, 5133 cycles), expected 05034005 (fail 000000000001, 5133 cycles)
   BENCH FAIL bist: 1 errors

A scratch copy with element 1 counting down fails with the same two lines.

The pivots case was added for the two ``scaled_lower`` survivors of the solver. On scratch copies of
the solver with ``scaled_lower`` never loaded, or loaded one cycle early or late, the pivots run
fails (9, 6 and 9 wrong lines) and the other runs pass. The third draw no longer holds those two
mutants, because the solver's timing changes moved the expressions they came from.

Both draws passed their bars, with 27 of 30 over all modules and 15 of 20 in control logic, before
the register banks were clock-gated. The draw of run 08, with the fit's registered curve select,
gave the same counts and the same survivors. The gated RTL leaves 12 of 20 control mutants caught.

The extra bench (``tests/extra/lugworm_extra_tb.sv``, an ``[[extra_bench]]`` in
``signoff/lugworm.toml``) adds one run, ``two_line_frame``. It sends one frame of two lines with
the output always ready and checks that the first corrected beat leaves 828 cycles after the second
line's first beat, as measured on this RTL. It catches ``frame_lines[0]`` stuck at 1
(``pixel_input.sv:178``). That mutant gives the second line a pair with the line two back, which
the solver never weighs, but the fit scans a third curve for it, so the frame's solve and its
output start 11 cycles late. On a scratch copy of the RTL with the mutant the run fails with one
error::

   ERROR 24473.8 ns cycle 2937: first corrected beat 839 cycles after the second line's first beat, expected 828
   BENCH FAIL two_line_frame: 1 errors

With the extra bench the draw of the gated RTL caught 27 of 30 over all modules and 13 of 20 in
control logic, one short of the control bar. The frame numbers on the streams and the TAP repairs
changed the text of ``pixel_input``, ``reference_input`` and ``jtag_tap`` and so the draw over all
modules. ``make ci`` on a clean clone of 4dee63d gave 26 of 30 over all modules and again 13 of 20 in
control logic with both benches, 12 with the top-level bench alone. One survivor is new, in the TAP.

The pairing repair changed ``pixel_input`` and ``reference_input`` again. In the first draw after it,
``s_pix_tvalid`` stuck at 1 where the pixel input registers a waiting start of frame
(``pixel_input.sv:133``) survived, and the draw over all modules read 25 of 30, under its bar. The
bench now shows a start of frame of an earlier frame on ``s_pix_tuser`` while ``s_pix_tvalid`` is
low, and the bist_traffic run ends with a frame whose start of frame waits for its own marked
line. The mutant then starts that frame without reference lines, and the run fails. ``make bench``
on 04309b2 gave 26 of 30 over all modules and 13 of 20 in control logic with both benches, 12 with
the top-level bench alone, with the same control survivors as before.

A mutant run on a more loaded machine, beside run 18's flow, counted two of the control survivors
below (``pixel_input.sv:233`` and ``memory_bank.sv:37``, ``ring6.request_q`` stuck at 1) as hung,
which the check takes as caught, and read 14 of 20. A hang there is the load and not the mutant,
so we take the lower count. The survivors below change nothing that the ports can
show, and we left the design as it is. Every row is an argument from reading the RTL. The only
simulation behind it is that each mutant passes every run of both benches. Five of them
(``jtag_tap.sv:202``, ``pixel_input.sv:233``, ``solver.sv:620``, ``solver.sv:970`` and
``pivot_reciprocal.sv:101``) are equivalent, but their proofs did not finish in time.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port test catches it
   * - ``jtag_tap.sv:202``, ``tap_state[2]`` stuck at 0 in ``tap_state == CAPTURE_DR``
     - The compare also matches Exit2-DR, so the mutant drops the start request there too. The
       request rises only in Update-DR, and every way from Update-DR to Exit2-DR passes Capture-DR
       of the same scan, which drops it already. The mutant is equivalent.
   * - ``sram_512x32.sv:18``, ``ring5.address_q[3]`` inverted at ``A_ADDR``
     - Every functional access to the bank moves by the same 8 rows, so each line reads back what
       was written. BIST drives its own address pins.
   * - ``memory_bank.sv:37``, ``ring6.request_q`` stuck at 1
     - The macro is enabled in every cycle. A write still needs ``write_q``, which only comes with a
       request, so the extra accesses are reads. The read network takes a bank's word only in the
       cycle that follows a real read by the bank latency, so the extra reads are discarded. In BIST
       mode the macro takes its BIST pins.
   * - ``memory_bank.sv:37``, ``ring0.request_q`` never reset
     - It differs only from a reset's assertion to the next clock edge, where ``write_q`` is
       cleared, so at most an unused read takes place.
   * - ``solver_history.sv:23``, the scaled history never reset
     - Each solve pushes ``count`` + 2 values, one in every pivot slot, before the back substitution
       reads entries 0 to ``count`` - 1, so no entry from before the reset is read.
   * - ``clock_gate.sv:9``, core clock inverted at the ``CLK`` pin of the gate of
       ``u_resampler.buffer_entry[0]``
     - The entry loads on the falling edge instead of the next rising one. Its data and enable come
       from rising-edge flops and hold through the cycle, so the entry holds the same value at every
       rising edge where it is read.
   * - ``pixel_input.sv:233``, ``frame_lines[0]`` stuck at 0 in ``frame_lines + 2'd1``
     - The count runs 0, 1, 1 instead of 0, 1, 2. Only ``frame_lines != 0`` is used outside the
       count, so the mutant is equivalent.
   * - ``resampler.sv:395``, ``table_ready`` not cleared at line start
     - The next line's coefficients begin at the latest in its start cycle and take six cycles, so
       its table is written before the line's first output word passes the bank read latency and
       the buffer to the select stage. The stale ready flag is never used.
   * - ``solver.sv:620``, ``scaled_upper_low_enable`` open in every FACTOR cycle
     - The extra load in cycle 7 adds the product issued in cycle 3, which is zero. Later loads
       are overwritten in cycle 5 of the next slot before ``scaled_shifted`` reads the register in
       cycle 8.
   * - ``solver.sv:970``, ``emit_close`` inverted during ``flush``
     - Flush returns the solver to IDLE, and every way into EMIT writes ``emit_close`` first.
   * - ``pivot_reciprocal.sv:101``, ``mantissa_triple`` loaded in every busy cycle
     - ``mantissa`` loads only with ``start``, so every extra load writes the same triple.

Not checked here
----------------

* Idle macros around each change of ``A_BIST_EN``. It can only be seen inside the block.
* A BIST start with 13 or fewer beats of the line on ``m_cor`` not yet taken after the edge at
  which the BIST cycle count reaches 1, or with no output line begun (interface specification,
  Where requests meet). The bench starts BIST only on a line stalled near beat 200.
* A STATUS bit set and cleared in the same cycle. The set cycle cannot be placed from the
  ports, so either order gives the same register value.
* A reset landing exactly between two bits of a configuration copy. This is a timing property,
  and static timing covers it through the reset arcs (constraints notes, Reset arcs).
* ``STATUS.PIVOT_CLAMP``. No test sets it, because the clamp cannot be reached from the ports at
  any legal LAMBDA. The model's worst pivot error is 29 LSB against at least 51.2 of headroom at
  LAMBDA 64 (specification, Pivot clamp and LAMBDA_MIN). The bit is a safety flag, and the limits
  run checks only that it stays clear.
* ``WINDOW`` other than 12 in the committed bench. The line rate and latency at 20 rest on the
  scratch run above, and 16 is covered only by the bank hold in the specification, Bank rotation.
