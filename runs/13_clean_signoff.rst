Clean rebuild and full sign-off
===============================

The flow of run 12 built from an empty build folder at 13b699e, eight
threads, nothing reused, and the full sign-off of its final database with
``--record`` on eight cores. The stages of ``make signoff`` were run one
target at a time so that each could be timed. The own checks ran beside the
sign-off run, with the views built before it. Two flow variants of run 14
shared the machine on four threads during the clock tree and the global
route, and a full flow of run 14 on eight threads during the detailed
route, so the flow's wall times are upper bounds.

The sign-off ran at 194d920, whose flow inputs equal 13b699e's except for
the comments on the ``tck`` bounds in ``constraints/lugworm_clocks.sdc``.

Repeat of run 12
----------------

Runs 10 to 12 reused synthesis, floorplan and placement from earlier runs.
The rebuild from nothing gives the same block. Global routing had no
overflow at 28.51% usage, the routed stage read the same slack before and
after its repair, the clock report gives the same arrivals and the routed
picture is byte for byte that of run 12.

.. code-block:: text

   Routed, before repair
   worst slack max -0.52
   worst slack min -0.16
   Routed, after repair
   worst slack max 0.06
   worst slack min 0.05
   Routed, after upsizing
   worst slack max 0.06
   worst slack min 0.05

Wall time
---------

=====================================  ==========
stage                                  seconds
=====================================  ==========
synthesis                              56
floorplan                              22
placement                              216
clock tree                             306
global and detailed route, repair      3,477
finish and GDS                         255
views (``make views``)                 357
clock check                            72
scan shift simulation, final           66
reset check, final                     13
IR drop, three loads                   862
floorplan check, final                 29
exception coverage                     350
sign-off run                           14,633
=====================================  ==========

The flow took 72 minutes to GDS and the sign-off run 243 minutes, most
of it the kit's DRC deck, so a release run from a clean checkout needs about
five hours.

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  bench        17 of 17 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  crossings    17 of 17 items passed, 174 s
   PASS  placement    3 of 3 items passed, 324 s
   PASS  antenna      1 of 1 items passed, 341 s
   PASS  grid         7 of 7 items passed, 420 s
   PASS  power        5 of 5 items passed, 445 s
   PASS  parasitics   3 of 3 items passed, 488 s
   PASS  electrical   46 of 46 items passed, 489 s
   PASS  macros       7 of 7 items passed, 492 s
   PASS  slack        99 of 99 items passed, 494 s
   PASS  corners      21 of 21 items passed, 494 s
   PASS  ir           2 of 2 items passed, 653 s
   PASS  routing      6 of 6 items passed, 810 s
   PASS  gatesim      24 of 24 items passed, 815 s
   PASS  lvs          10 of 10 items passed, 929 s
   PASS  exceptions   3 of 3 items passed, 938 s
   PASS  constrained  40 of 40 items passed, 938 s
   PASS  clocks       55 of 55 items passed, 938 s
   PASS  sdc          54 of 54 items passed, 939 s
   PASS  rtl          6 of 6 items passed, 1120 s
   PASS  mutants      2 of 2 items passed, 1243 s
   PASS  drc          3 of 3 items passed, 14622 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lugworm: 30 passed; not applicable: frozen, levels, faults, record

The run took 14,633 s at -j 8 and wrote ``runs/signoff.csv``, whose 16
figures came out equal to run 12's, so the file is unchanged.

Worst paths
-----------

The worst setup and hold path of each mode at the slow and the fast corner,
from sign-off's reports (``build/signoff/lugworm/timing/MODE/CORNER``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - slack (ns)
     - startpoint
     - endpoint
   * - func
     - slow
     - setup
     - +0.0650
     - ``u_resampler.skid_valid$_DFF_PN0_``
     - ``u_resampler.final_term[1083]$_DFFE_PN0P_``
   * - func
     - slow
     - hold
     - +0.1867
     - ``u_ring.pipeline_tag[103]$_DFF_PN0_``
     - ``u_correlator.sums_tag[21]$_DFF_PN0_``
   * - func
     - fast
     - setup
     - +0.8608
     - ``s_axil_wvalid (input)``
     - ``s_axil_wready (output)``
   * - func
     - fast
     - hold
     - +0.0488
     - ``u_solver.u_scaled.history[14]$_DFF_PN0_``
     - ``u_solver.u_multiplier.carry_vector[15]$_DFF_PN0_``
   * - shift
     - slow
     - setup
     - +0.2325
     - ``core_rst_n (input)``
     - ``u_pixel.beat_count[3]$_DFFE_PN0P_``
   * - shift
     - slow
     - hold
     - +0.1867
     - ``u_ring.pipeline_tag[103]$_DFF_PN0_``
     - ``u_correlator.sums_tag[21]$_DFF_PN0_``
   * - shift
     - fast
     - setup
     - +2.4933
     - ``s_axil_wvalid (input)``
     - ``s_axil_wready (output)``
   * - shift
     - fast
     - hold
     - +0.0488
     - ``u_solver.u_scaled.history[14]$_DFF_PN0_``
     - ``u_solver.u_multiplier.carry_vector[15]$_DFF_PN0_``
   * - capture
     - slow
     - setup
     - +0.0650
     - ``u_resampler.skid_valid$_DFF_PN0_``
     - ``u_resampler.final_term[1083]$_DFFE_PN0P_``
   * - capture
     - slow
     - hold
     - +0.1867
     - ``u_ring.pipeline_tag[103]$_DFF_PN0_``
     - ``u_correlator.sums_tag[21]$_DFF_PN0_``
   * - capture
     - fast
     - setup
     - +0.8608
     - ``s_axil_wvalid (input)``
     - ``s_axil_wready (output)``
   * - capture
     - fast
     - hold
     - +0.0488
     - ``u_solver.u_scaled.history[14]$_DFF_PN0_``
     - ``u_solver.u_multiplier.carry_vector[15]$_DFF_PN0_``
   * - bist
     - slow
     - setup
     - +0.0650
     - ``u_resampler.skid_valid$_DFF_PN0_``
     - ``u_resampler.final_term[1083]$_DFFE_PN0P_``
   * - bist
     - slow
     - hold
     - +0.1867
     - ``u_ring.pipeline_tag[103]$_DFF_PN0_``
     - ``u_correlator.sums_tag[21]$_DFF_PN0_``
   * - bist
     - fast
     - setup
     - +0.8608
     - ``s_axil_wvalid (input)``
     - ``s_axil_wready (output)``
   * - bist
     - fast
     - hold
     - +0.0488
     - ``u_solver.u_scaled.history[14]$_DFF_PN0_``
     - ``u_solver.u_multiplier.carry_vector[15]$_DFF_PN0_``
   * - jtag
     - slow
     - setup
     - +0.0650
     - ``u_resampler.skid_valid$_DFF_PN0_``
     - ``u_resampler.final_term[1083]$_DFFE_PN0P_``
   * - jtag
     - slow
     - hold
     - +0.1867
     - ``u_ring.pipeline_tag[103]$_DFF_PN0_``
     - ``u_correlator.sums_tag[21]$_DFF_PN0_``
   * - jtag
     - fast
     - setup
     - +0.8608
     - ``s_axil_wvalid (input)``
     - ``s_axil_wready (output)``
   * - jtag
     - fast
     - hold
     - +0.0488
     - ``u_solver.u_scaled.history[14]$_DFF_PN0_``
     - ``u_solver.u_multiplier.carry_vector[15]$_DFF_PN0_``

Capture, bist and jtag give the func figures, and shift the same hold
paths. Shift's slow setup is the port reset's bound. The worst setup path
at the slow corner in func, and the worst hold path at the fast corner:

.. code-block:: text

   Startpoint: u_resampler.skid_valid$_DFF_PN0_
   Endpoint: u_resampler.final_term[1083]$_DFFE_PN0P_
   Path Group: core_clk
        8   41.2917    0.0382    0.1328    3.1555 ^ clkbuf_leaf_423_core_clk_regs/X (sg13g2_buf_16)
        7  172.0447    0.4677    0.6837    3.8402 v u_resampler.skid_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
        7   38.6178    0.2090    0.3982    4.2384 v fanout6914/X (sg13g2_buf_1)
                                           0.0650   slack (MET)

   Startpoint: u_solver.u_scaled.history[14]$_DFF_PN0_
   Endpoint: u_solver.u_multiplier.carry_vector[15]$_DFF_PN0_
   Path Group: core_clk
        1   20.2156    0.0609    0.1468    1.0874 ^ u_solver.u_scaled.u_gate.u_cell/GCLK (sg13g2_slgcp_1)
        2   12.1948    0.0376    0.1374    1.4150 v u_solver.u_scaled.history[14]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                                           0.0488   slack (MET)

Own checks
----------

On the final database and netlist:

=====================================  =====================================
check                                  result
=====================================  =====================================
clock insertion, slow                  ``core_clk`` 3.022 ns, ``bus_clk`` 2.995 ns
clock insertion, typical               ``core_clk`` 1.954 ns, ``bus_clk`` 1.887 ns
clock insertion, fast                  ``core_clk`` 1.357 ns, ``bus_clk`` 1.286 ns
register skew, slow, typical, fast     ``core_clk`` 0.391, 0.251, 0.174 ns
                                       ``bus_clk`` 0.015, 0.014, 0.014 ns
macros ahead of the registers          0.777 to 0.858 ns at slow
hold buffers                           4,458 um2, 0.44% of the cell area
scan shift, all 16 chains              33 passed, kit's clock gate model
four-state reset check                 15 passed
IR, functional, 151.8 mW               1.06% VDD, 0.99% VSS
IR, concurrent BIST, 114.6 mW          0.55% VDD, 0.52% VSS
IR, shift at 50% toggle, 38.3 mW       0.20% VDD, 0.19% VSS
floorplan check                        14 passed, utilization failed (54.5%)
exception coverage                     62,174 of 129,112 endpoints excepted, none over data in one clock
views and their fault cases            passed, equal to the committed views
=====================================  =====================================

The IR figures are at 1.25 times each load against 2% per rail.

What failed or went unchecked
-----------------------------

- Utilization after routing is 54.5% (1.0230 mm2 of cells and 0.9566 mm2
  of macros in a 3.634 mm2 core) against 53%. Run record 14 gives the
  causes and three attempts. The item is open in ``signoff/pending`` under
  the floorplan check's own key.
- The shift load of the IR check counts no macro access, although the
  macros are accessed at random in shift.
- The macros are black boxes to the DRC deck and density is not checked.
