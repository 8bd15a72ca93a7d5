Constraints
===========

Lugworm is timed in five modes, each with its own SDC in ``constraints/``. A mode file sets the two clock
periods, sources ``lugworm_clocks.sdc`` and, in every mode but jtag, ``lugworm_reset_arcs.sdc``, holds its
mode by case analysis and then sources ``lugworm_ports.sdc``. The common files are arranged by clock and by
interface, so a budget or an exception is written once and every mode reads the same text. Sign-off reads the mode files as listed in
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

Every exception but those of the reset arcs (below) bounds a crossing or an asynchronous input to one
``core_clk`` period (8.333 ns, with ``-ignore_clock_latency``) and removes its hold check. No other false path
or multicycle path lies within a clock, which ``scripts/exception_coverage.tcl`` checks (see Endpoints under
the exceptions).

=============================== ================== ===========================================================
exception                       modes with paths   reason
=============================== ================== ===========================================================
``tck`` to ``core_clk``         all                BIST start request into its two-flop synchronizer, and in
                                                   jtag ``test_mode`` into the core flops' reset pins
``core_clk`` to ``tck``         all                BIST done and running into their synchronizers, and fail
                                                   and cycle bits that the synchronized done qualifies
``tck`` to ``bus_clk``          jtag               ``test_mode`` into the bus flops' reset pins
``core_rst_n``, ``bus_rst_n``   all                asynchronous port resets into their reset synchronizers,
                                                   and in test mode into the flops' reset pins
``jtag_trst_n``                 all                asynchronous TAP reset, and into its ``core_clk`` reset
                                                   synchronizer for the reference record's clear
=============================== ================== ===========================================================

Each bound is a ``set_max_delay`` with a ``set_false_path -hold`` beside it. The three resets also get an
input delay of 0 on their own clock, only so that their paths start from a clock and are reported as
checked. No path runs from ``bus_clk`` to ``tck``, so that pair has no exception.

``test_mode`` leaves the TAP with no synchronizer and is declared a static crossing in sign-off, since it
changes only while both port resets are held.

``test_mode`` reaches every clock gate's ``SCE`` through the internal resets, and the ``tck`` bounds cover that
path. Its other path to ``SCE``, through the scan enable gate, is held by ``scan_en`` in jtag, and in every other
mode ``test_mode`` is itself held.

Reset arcs
----------

OpenSTA times no path through a flop's asynchronous reset-to-output arc unless
``sta_preset_clear_arcs_enabled`` is set. ``lugworm_reset_arcs.sdc`` sets it with the exceptions below. The
func, shift, capture and bist modes read it, and so does the routed stage of the flow before its repair and
again before each later round. The earlier stages leave the arcs untimed, because the exceptions name flop pins,
which the flow deletes when it swaps or resizes a flop, and ``write_sdc`` then writes them with empty lists
that the next stage cannot read. Each internal reset falls on its own clock edge (specification, Resets), so a register that it
clears starts a timed path. Between the domains these paths keep the one-period timing of any other path:

- the bus reset through ``config_lambda``, ``config_weight_shift``, ``config_bypass`` and the STATUS clear
  request into ``core_clk``,
- the core reset through STATUS, the counters and the BIST status to ``s_axil_rdata``, and under the
  ``core_clk`` to ``tck`` bound to the TAP's capture.

Inside one domain the same arcs start paths from the reset synchronizer through a cleared register into the
datapath and the macros. We give these two periods, with hold on the launch edge, and the reason holds by
construction:

- ``reset_sync`` is two flops without reset, the second taking the first, so the internal reset equals the port
  two edges earlier and stays low for as many edges as the port, at least four (specification, Resets).
- A register of the domain that takes a value derived from cleared registers at the first edge after the fall
  takes the settled value at the second, which the multicycle path times, and keeps it to the release. A
  register that the same reset clears ignores both edges.
- Macro contents are not used after a core reset, which empties the ring and the reference banks.

The stream and AXI4-Lite outputs keep one period with their port budgets, so that from the first edge at
which the internal reset is asserted the ports take and send nothing (interface, Resets at the ports). A more
specific multicycle path of one period restores it for these outputs. ``scan_out`` keeps two periods. It
carries the chains' last flops, which nothing samples in mission, and the tester holds both port resets
through scan. ``s_pix_tready`` and ``s_ref_tready`` have large cones of cleared registers behind them, and the
core reset reaches some of those late (-3.96 ns at ``s_pix_tready`` over one period on run 19, through the
BIST state). Both readies therefore end in a gate with ``ports_closed``, the inverse of ``reset_out_n``, which
rises on the edge at which ``reset_out_n`` falls. From that edge the gate holds the readies low whatever the
reset arcs behind it do, and a reset arc changes nothing at the release, so the paths through the reset arcs
into these two ports are false for setup. The path from ``reset_out_n`` through the gate is ordinary data in
one period. ``make reset_arcs`` reports each group's worst slack, with the readies' gate path apart, and fails
on a negative slack.

Two kinds of reset path are cut after the reset arc:

- A port reset that clears flops directly changes their outputs at no clock edge, so nothing after the arc
  can be timed. That is ``jtag_trst_n`` always, and ``core_rst_n`` and ``bus_rst_n`` in test mode. Their bounds
  to the reset pins stay.
- ``test_mode`` switches the internal resets between port and synchronizer only while both port resets are
  held, so both sides of the switch are low and a change clears no flop. The jtag mode, where ``test_mode``
  is free, leaves the arcs untimed for this reason, and the routed stage, where it is free too, cuts the
  paths behind ``test_mode``. The func, bist and capture modes time the arcs of both domains.

``scripts/exception_coverage.tcl`` counts the data endpoints in one clock under the reset-arc multicycle paths
as "data after reset" and does not take them as findings. An exception through a reset pin and a data pin
together still is one (``tests/cases/exception_faults/reset_and_data.sdc``).

Endpoints under the exceptions
------------------------------

Run 19's sign-off reports 227,544 excepted endpoints out of 131,411 timed ones over the five modes. We count
them per exception, per mode and per kind of endpoint with ``make exceptions``, which runs
``scripts/exception_coverage.tcl`` on ``build/lugworm/final.odb``. The script reads each mode's files from
``signoff/lugworm.toml`` in an OpenROAD process of its own, from the project's root with
``clock_tree_built`` set, as sign-off reads them, and with the slow corner's Liberty. Which paths exist does
not depend on the corner or the parasitics, so no SPEF is read. An exception covers an endpoint when a path
that it matches ends there:

- A max or min delay or a multicycle path covers the endpoints of the paths that it constrains, as read.
- A false path or clock group removes its paths, so it is lifted and covers the endpoints of the paths
  that its ``-from``, ``-through`` and ``-to`` match on its side (hold here), constrained or not. Every path
  exception is then put back, and the timed endpoints must count the same as before.
- A false path whose pins make more than a million combinations is counted in a second process, which
  reads the mode's files without that one command. OpenSTA lifts an exception by splitting it into one
  exception per combination, and for the readies' reset-arc false path (2 x 7,784 x 7,784 x 2) that ran out
  of memory.
- A case analysis is lifted alone, with the other constants kept, and covers the endpoints of the
  constrained paths through its pins.

The kind of an endpoint follows from its pin and cell, in this order:

==================== ==========================================================================================
kind                 endpoint
==================== ==========================================================================================
reset                ``RESET_B`` or ``SET_B`` of a flop or latch
clock-gate enable    ``GATE`` or ``SCE`` of a clock gate (``sg13g2_slgcp_1``)
synchronizer input   ``D`` of the ``first_stage`` flop of a ``sync_cell`` or ``reset_sync``
scan enable          ``SCE`` of a scan flop
held input           input of a combinational cell whose arcs case analysis cuts, where a path ends unchecked
data between clocks  any other pin or output port, on a path launched and captured on different clocks
data after reset     the same on a path in one clock that a reset-arc exception starts (Reset arcs)
data in one clock    the same on a path launched and captured on one clock
==================== ==========================================================================================

Data in one clock under a path exception in func or bist is a finding, and the script then fails. The table
below is the script's ``exception_coverage.rst``, copied unchanged, from its run on the final database of run 21.
Exceptions that cover the same endpoints in every mode share a row, and so do the modes in which an exception
covers the same counts.

.. list-table::
   :header-rows: 1

   * - exception
     - lines
     - modes
     - reset
     - clock gate enable
     - synchronizer input
     - scan enable
     - held input
     - data between clocks
     - data after reset
     - data in one clock
     - total
   * - max delay from tck to core_clk, hold false path from tck to core_clk
     - lugworm_clocks.sdc:30, lugworm_clocks.sdc:33
     - func, shift, capture, bist
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
   * - max delay from tck to core_clk, hold false path from tck to core_clk
     - lugworm_clocks.sdc:30, lugworm_clocks.sdc:33
     - jtag
     - 7636
     - 171
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 7808
   * - max delay from core_clk to tck, hold false path from core_clk to tck
     - lugworm_clocks.sdc:39, lugworm_clocks.sdc:42
     - func, shift, capture, bist, jtag
     - 0
     - 0
     - 2
     - 0
     - 0
     - 28
     - 0
     - 0
     - 30
   * - max delay from tck to bus_clk, hold false path from tck to bus_clk
     - lugworm_clocks.sdc:46, lugworm_clocks.sdc:49
     - func, shift, capture, bist
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - max delay from tck to bus_clk, hold false path from tck to bus_clk
     - lugworm_clocks.sdc:46, lugworm_clocks.sdc:49
     - jtag
     - 61
     - 3
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 64
   * - setup multicycle path from u_core_reset.reset_out_n$_DFF_P_, u_core_reset.reset_out_n$_DFF_P__804 through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/RESET_B through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/Q to core_clk
     - lugworm_reset_arcs.sdc:12
     - func, bist
     - 0
     - 171
     - 0
     - 0
     - 0
     - 0
     - 15800
     - 0
     - 15971
   * - setup multicycle path from u_core_reset.reset_out_n$_DFF_P_, u_core_reset.reset_out_n$_DFF_P__804 through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/RESET_B through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/Q to core_clk
     - lugworm_reset_arcs.sdc:12
     - shift, capture
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - hold multicycle path from u_core_reset.reset_out_n$_DFF_P_, u_core_reset.reset_out_n$_DFF_P__804 through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/RESET_B through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/Q to core_clk
     - lugworm_reset_arcs.sdc:15
     - func, bist
     - 0
     - 171
     - 0
     - 0
     - 0
     - 0
     - 15802
     - 0
     - 15973
   * - hold multicycle path from u_core_reset.reset_out_n$_DFF_P_, u_core_reset.reset_out_n$_DFF_P__804 through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/RESET_B through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/Q to core_clk
     - lugworm_reset_arcs.sdc:15
     - shift, capture
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - setup multicycle path from u_core_reset.reset_out_n$_DFF_P_, u_core_reset.reset_out_n$_DFF_P__804 through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/RESET_B through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/Q to 95 pins such as s_pix_tready
     - lugworm_reset_arcs.sdc:22
     - func, bist
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 52
     - 0
     - 52
   * - setup multicycle path from u_core_reset.reset_out_n$_DFF_P_, u_core_reset.reset_out_n$_DFF_P__804 through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/RESET_B through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/Q to 95 pins such as s_pix_tready
     - lugworm_reset_arcs.sdc:22
     - shift, capture
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - setup false path from u_core_reset.reset_out_n$_DFF_P_, u_core_reset.reset_out_n$_DFF_P__804 through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/RESET_B through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/Q to s_pix_tready, s_ref_tready
     - lugworm_reset_arcs.sdc:28
     - func, bist
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 2
     - 0
     - 2
   * - setup false path from u_core_reset.reset_out_n$_DFF_P_, u_core_reset.reset_out_n$_DFF_P__804 through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/RESET_B through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/Q to s_pix_tready, s_ref_tready
     - lugworm_reset_arcs.sdc:28
     - shift, capture
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - setup multicycle path from u_bus_reset.reset_out_n$_DFF_P_, u_bus_reset.reset_out_n$_DFF_P__802 through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/RESET_B through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/Q to bus_clk, hold multicycle path from u_bus_reset.reset_out_n$_DFF_P_, u_bus_reset.reset_out_n$_DFF_P__802 through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/RESET_B through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/Q to bus_clk
     - lugworm_reset_arcs.sdc:31, lugworm_reset_arcs.sdc:34
     - func, bist
     - 0
     - 3
     - 0
     - 0
     - 0
     - 0
     - 141
     - 0
     - 144
   * - setup multicycle path from u_bus_reset.reset_out_n$_DFF_P_, u_bus_reset.reset_out_n$_DFF_P__802 through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/RESET_B through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/Q to bus_clk, hold multicycle path from u_bus_reset.reset_out_n$_DFF_P_, u_bus_reset.reset_out_n$_DFF_P__802 through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/RESET_B through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/Q to bus_clk
     - lugworm_reset_arcs.sdc:31, lugworm_reset_arcs.sdc:34
     - shift, capture
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - setup multicycle path from u_bus_reset.reset_out_n$_DFF_P_, u_bus_reset.reset_out_n$_DFF_P__802 through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/RESET_B through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/Q to 95 pins such as s_pix_tready
     - lugworm_reset_arcs.sdc:37
     - func, bist
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 37
     - 0
     - 37
   * - setup multicycle path from u_bus_reset.reset_out_n$_DFF_P_, u_bus_reset.reset_out_n$_DFF_P__802 through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/RESET_B through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/Q to 95 pins such as s_pix_tready
     - lugworm_reset_arcs.sdc:37
     - shift, capture
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - false path from 3 pins such as core_rst_n through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/Q
     - lugworm_reset_arcs.sdc:43
     - func, bist
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0
     - 82
     - 0
     - 84
   * - false path from 3 pins such as core_rst_n through 7784 pins such as ref0.address_q[0]$_DFF_PN0_/Q
     - lugworm_reset_arcs.sdc:43
     - shift, capture
     - 0
     - 174
     - 3
     - 0
     - 167
     - 115
     - 15965
     - 0
     - 16424
   * - case 0 on u_test.u_test_mode_buffer/X
     - lugworm_func.sdc:9
     - func
     - 7697
     - 348
     - 2
     - 0
     - 0
     - 15986
     - 0
     - 28
     - 24061
   * - case 0 on scan_en
     - lugworm_func.sdc:12
     - func
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - case 0 on 12 pins such as ref0.u_sram.u_macro/A_BIST_EN
     - lugworm_func.sdc:15
     - func
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - max delay from core_rst_n
     - lugworm_ports.sdc:65
     - func, bist
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0
     - 0
     - 0
     - 2
   * - max delay from core_rst_n
     - lugworm_ports.sdc:65
     - shift, capture, jtag
     - 7636
     - 171
     - 1
     - 0
     - 1
     - 0
     - 0
     - 0
     - 7809
   * - hold false path from core_rst_n
     - lugworm_ports.sdc:68
     - func, bist
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
   * - hold false path from core_rst_n
     - lugworm_ports.sdc:68
     - shift, capture, jtag
     - 7636
     - 171
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 7808
   * - max delay from bus_rst_n
     - lugworm_ports.sdc:71
     - func, bist
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0
     - 0
     - 0
     - 2
   * - max delay from bus_rst_n
     - lugworm_ports.sdc:71
     - shift, capture, jtag
     - 61
     - 3
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 65
   * - hold false path from bus_rst_n
     - lugworm_ports.sdc:74
     - func, bist
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
   * - hold false path from bus_rst_n
     - lugworm_ports.sdc:74
     - shift, capture, jtag
     - 61
     - 3
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 65
   * - max delay from jtag_trst_n, hold false path from jtag_trst_n
     - lugworm_ports.sdc:77, lugworm_ports.sdc:80
     - func, shift, capture, bist, jtag
     - 82
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 82
   * - case 1 on u_test.u_test_mode_buffer/X
     - lugworm_shift.sdc:10
     - shift
     - 7697
     - 348
     - 2
     - 7695
     - 0
     - 15986
     - 0
     - 28
     - 31756
   * - case 1 on u_test.u_test_mode_buffer/X
     - lugworm_capture.sdc:9
     - capture
     - 7697
     - 348
     - 2
     - 0
     - 0
     - 15986
     - 0
     - 28
     - 24061
   * - case 0 on scan_en
     - lugworm_capture.sdc:12
     - capture
     - 0
     - 174
     - 0
     - 7695
     - 0
     - 0
     - 0
     - 0
     - 7869
   * - case 0 on u_test.u_test_mode_buffer/X
     - lugworm_bist.sdc:9
     - bist
     - 7697
     - 348
     - 2
     - 7695
     - 0
     - 15986
     - 0
     - 28
     - 31756
   * - case 1 on 12 pins such as ref0.u_sram.u_macro/A_BIST_EN
     - lugworm_bist.sdc:12
     - bist
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - case 0 on scan_en
     - lugworm_jtag.sdc:9
     - jtag
     - 0
     - 174
     - 0
     - 7695
     - 0
     - 0
     - 0
     - 0
     - 7869

The same run gives:

- No path exception covers data in one clock in func or bist, so the script passes. The 28 endpoints of that
  kind under the ``test_mode`` constants are ``D`` pins of the TAP's ``status_copy``, on paths from
  ``test_mode`` through the reset bypass mux and the BIST status registers' reset arcs.
- The 28 data endpoints between clocks under the ``core_clk`` to ``tck`` bound are the ``D`` pins of the same
  ``status_copy``, which follows the BIST fail and cycle bits while the synchronized done is low.
- In func and bist the reset-arc multicycle paths cover 15,800 data endpoints after the core reset and 141 after
  the bus reset, and the 171 and 3 clock gate enables that the internal resets reach. The one-period paths cover
  52 outputs after the core reset and 37 after the bus reset, and the readies' false path covers its two ports.
- The held inputs in func and bist are the reset bypass mux's inputs from ``core_rst_n`` and ``bus_rst_n``,
  which ``test_mode`` 0 cuts off, and the input of the ``test_mode`` buffer behind ``jtag_trst_n``. In shift
  and capture the script also counts antenna diodes as held inputs (134 of the 135 under the port resets'
  false path), since a diode's pin ends a path unchecked.
- ``scan_en`` 0 in func covers nothing, because ``test_mode`` 0 already holds the scan enable gate. The
  ``A_BIST_EN`` constants cover nothing either, since the macro has no arc on that pin.
- The 7,636 core and 61 bus reset pins together with the 82 TAP ones are the 7,779 ``RESET_B`` pins that
  func times.

Against sign-off's figures for the same database (``runs/signoff.csv`` as recorded at 7ce259a, run 21):

============================================= ========= ==========
figure, over the five modes                   sign-off  script
============================================= ========= ==========
timed endpoints                               131,547   131,547
excepted endpoints, path exceptions           228,114   161,787
endpoints under case analysis                 not given 127,372
============================================= ========= ==========

The timed endpoints agree in total. The script counts 24,771, 32,465, 24,770, 24,771 and 24,770 in func,
shift, capture, bist and jtag, and sign-off gives no count per mode. Both count every path exception in every
mode, so a bound and its hold false path count twice. Before the reset arcs the excepted counts differed by
four held inputs (run 12: 62,178 and 62,174). With the reset-arc exceptions sign-off counts 66,327 more than the
script, and we have not found which endpoints make the difference.

``make exception_faults`` runs the script on five faulty configurations in ``tests/cases/exception_faults``
on the placed database, and each ends with exit status 1 (placed database of run 21):

=================== =========================================================================================
fault               line printed
=================== =========================================================================================
missing file        ``FAIL mode bist: constraints/lugworm_mission.sdc is missing``
unclassified line   ``FAIL mode func: ...unclassified_line.sdc:4: cannot classify 'set_disable_timing ...'``
one clock           ``FINDING func tests/cases/exception_faults/one_clock.sdc:4 u_fit.sample[18]$_DFF_PN0_/D
                    core_clk``, one of 19, then ``FAIL exception coverage``
reset and data      ``FINDING func tests/cases/exception_faults/reset_and_data.sdc:4
                    u_fit.sample[18]$_DFF_PN0_/D core_clk``
large false path    ``FINDING func tests/cases/exception_faults/large_false_path.sdc:5
                    u_fit.sample[18]$_DFF_PN0_/D core_clk``, counted in a read without the false path
=================== =========================================================================================

The count leaves out:

- ``lugworm_flow.sdc``, which is not a sign-off mode, so the flow's multicycle path on ``scan_en`` is not
  counted.
- Edges. ``-rise`` and ``-fall`` options are counted for both, and where two multicycle paths overlap, an
  endpoint counts under both.
- The lines of the sign-off command's Tcl file for ``at_mean_arrival``, which is sourced but not read. Any
  exception that it set would still be traced and counted.
- ``set_disable_timing``, for which the script has no rule and fails.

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
paths). The crossing entries of ``signoff/lugworm.toml`` pass on the same netlist. On the placed and stitched
database of 13b699e, ``signoff run signoff/lugworm.toml --early build/lugworm/placed.odb`` gives SIGNOFF
PARTIAL with exceptions (3 of 3 items), constrained (40 of 40) and sdc (54 of 54) passing, and the figures
``timed_endpoints=1.2911e+05 exceptions=21 excepted_endpoints=62178``. Slack, port skew and the clock tree are
judged only on the routed database.
