Constraints
===========

Lugworm is timed in five modes, each with its own SDC in ``constraints/``. A mode file sets the two clock
periods, sources ``lugworm_clocks.sdc``, holds its mode by case analysis and then sources
``lugworm_ports.sdc``. The common files are arranged by clock and by interface, so a budget or an exception
is written once and every mode reads the same text. Sign-off reads the mode files as listed in
``signoff/lugworm.toml``, and the flow reads ``lugworm_flow.sdc``.

Clocks
------

``core_clk`` and ``bus_clk`` come from one source and every bus edge is a core edge, so the paths between
them are timed as synchronous and carry no exception. ``tck`` is asynchronous to both.

=========== =========== ============ ============ ============== ============
clock       port        period       shift period setup margin   hold margin
=========== =========== ============ ============ ============== ============
core_clk    core_clk    8.333 ns     40 ns        0.25 ns        0.05 ns
bus_clk     bus_clk     16.666 ns    40 ns        0.5 ns         0.05 ns
tck         jtag_tck    40 ns        40 ns        1.2 ns         0.05 ns
=========== =========== ============ ============ ============== ============

The setup uncertainty is 3% of the period, rounded up to 10 ps, and is written as a formula so that the shift
periods get their own. Cells and nets are derated by 5% early and late in every mode.

Modes
-----

======== ========================================================== ============
mode     case analysis                                              clocks (MHz)
======== ========================================================== ============
func     test mode 0, ``scan_en`` 0, ``A_BIST_EN`` 0 on each macro  120, 60, 25
shift    test mode 1, ``scan_en`` free                              25, 25, 25
capture  test mode 1, ``scan_en`` 0                                 120, 60, 25
bist     test mode 0, ``A_BIST_EN`` 1 on each macro                 120, 60, 25
jtag     ``scan_en`` 0, no TAP output held                          120, 60, 25
======== ========================================================== ============

Test mode is held on the output of ``u_test_mode_buffer`` inside ``u_test``. The pattern
``u_test*u_test_mode_buffer/X`` finds that pin in a flat netlist whichever hierarchy separator synthesis
used. In the jtag mode ``test_mode`` and the BIST start are free, so their crossings are timed as the TAP
changes instruction. ``scan_en`` is held low there because it changes only in shift, which the shift mode
times at the tester's rate.

The macro's Liberty has no arc on ``A_BIST_EN``, so the case analysis on it marks the mode without removing
any macro path. Both macro ports stay timed in every mode.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers (``at_mean_arrival``), and the minimum
delay is 0 on every port. Inputs are driven by ``sg13g2_buf_4`` and outputs carry 10 fF.

============================ ======== ============ ==============
interface                    clock    budget       budget in shift
============================ ======== ============ ==============
pixel in, corrected out      core_clk 3.3 ns       15.84 ns
reference in                 core_clk 3.8 ns       18.24 ns
AXI4-Lite                    bus_clk  7.5 ns       18.0 ns
JTAG (TMS, TDI, TDO, TDO_EN) tck      16 ns        16 ns
scan (scan_en, in, out)      core_clk 3.33 ns      16 ns
============================ ======== ============ ==============

The stream and register budgets keep their share of the period in shift (39.6%, 45.6% and 45%), and the scan
budget is 40% of the ``core_clk`` period. TDO and its enable leave falling-edge flops and are sampled outside
on the next rising edge, which leaves 2.8 ns after uncertainty for the flop and the output buffer.

Scan chains start and end on ``core_clk`` and ``bus_clk`` flops, which share every edge, so the scan ports
are timed on ``core_clk``. The ports already stand in the RTL and are matched by ``scan_in*`` and
``scan_out*``. The stitching step connects the chains to these same ports, so one SDC serves the netlist
before and after stitching.

Exceptions
----------

Every exception bounds a crossing or an asynchronous input to one ``core_clk`` period (8.333 ns, with
``-ignore_clock_latency``) and removes its hold check. There is no false path or multicycle path within a
clock.

=============================== ================== ===========================================================
exception                       modes with paths   reason
=============================== ================== ===========================================================
``tck`` to ``core_clk``         all                BIST start request into its two-flop synchronizer, and in
                                                   jtag ``test_mode`` into the core resets and clock gates
``core_clk`` to ``tck``         all                BIST done and running into their synchronizers, and fail
                                                   and cycle bits that the synchronized done qualifies
``tck`` to ``bus_clk``          jtag               ``test_mode`` into the bus reset and bus clock gates
``core_rst_n``, ``bus_rst_n``   all                asynchronous port resets into their reset synchronizers,
                                                   and in test mode into the flops' reset pins
``jtag_trst_n``                 all                asynchronous TAP reset
=============================== ================== ===========================================================

Each bound is a ``set_max_delay`` with a ``set_false_path -hold`` beside it. The three resets also get an
input delay of 0 on their own clock, only so that their paths start from a clock and are reported as
checked. No path runs from ``bus_clk`` to ``tck``, so that pair has no exception.

``test_mode`` leaves the TAP with no synchronizer and is declared a static crossing in sign-off, since it
changes only while both port resets are held.

Flow constraints
----------------

``lugworm_flow.sdc`` has the functional periods and holds nothing, so placement and repair see the shift
paths and the test-mode crossings together. ORFS reads a copy of it from its results folder, so it finds the
common files beside ``SDC_FILE``.

Its one exception gives paths from ``scan_en`` four periods of the capturing clock, for setup, and keeps
their hold check on the launch edge. Sign-off times ``scan_en`` only in the shift mode, at the tester's
40 ns, and holds it in the other modes. At one core period the enable's tree across the block gave the worst
slack after the clock tree (-4.85 ns at clock gates' SCE pins) and held up repair of 9,522 endpoints.

Checks
------

On the synthesized netlist, OpenSTA reads every mode with no unmatched name and ``check_setup`` reports
nothing. ``signoff run signoff/lugworm.toml --early build/lugworm/synth.v`` gives SIGNOFF PARTIAL with lock,
constrained, exceptions and sdc passing in all five modes at the three corners (21 exceptions, all with
paths). The crossing entries of ``signoff/lugworm.toml`` pass on the same netlist. The early run on a placed
and stitched database has not been made yet, and slack, port skew and the clock tree are judged only on the
routed database.
