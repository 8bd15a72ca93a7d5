First detailed route
====================

The first run to reach detailed routing, with the Metal4 and Metal5 core mesh,
the macro clock branch 1.0 ns ahead and the limited repair after global route
(flow of 2c440ef). Its RTL is 324cc5a plus the fit and correlator changes
(cb9e1f2): the solver and fit timing changes, without the resampler's. Six
threads, ``make final``.

Cause and fix
-------------

Run 05 stopped at -0.571 ns during the repair after global routing, which had
spent 25 minutes on its last 0.05 ns. The worst paths after the tree were in
the solver (pivot, reciprocal, forward sum), the fit's divider and the
correlator's pixel operands, where the adds come out near ripple carry. We
split the solver's wide adds into carry-save and carry-select parts, registered
the fit's scan sample and first divide step and the correlator's pair sums.
Repair after global route now stops after 1,500 iterations.

.. code-block:: text

   Clock core_clk: 3.125 ns placed
   Clock core_clk_macros: 2.220 ns placed
   Clock bus_clk: 3.081 ns placed
   after the tree    -0.937 ns  626 endpoints  u_solver.pivot_raw[27]
   global route      -0.114 ns    4 endpoints  u_resampler.multiply_result[28]
   Total  1813696  501836  27.67%  0 / 0 / 0
   [INFO DRT-0199]   Number of violations = 0.

Detailed routing took 85 minutes, 37 of them to reach no violations and the
rest in four rounds of antenna repair (71, 6, 2 and 0 violations).

=====================================  ===========  ==========
figure                                 run 05       run 06
=====================================  ===========  ==========
setup after the tree (ns)              -0.911       -0.937
setup after global route (ns)          -0.571       -0.114
overflow                               0            0
routing usage                          21.7%        27.7%
detailed route violations              not routed   0
=====================================  ===========  ==========

Routing usage rises with the Metal4 and Metal5 straps, which take their
tracks from the global router.

Sign-off of the routed database
-------------------------------

``signoff run`` without the DRC, LVS, bench and mutant groups on the routed
database (``6_final.odb`` of the base variant, no ECO):

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.3169 ns (at least 0),
     ref1.expected_at_output$_DFF_PN0_/Q to ring9.bist_fail$_DFFE_PN0P_/D; 119 of 15687 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 72 pins over; worst ring4.read_data[13]$_DFF_PN0_/Q 412.2 fF (at most 300)
   error run: yosys exited with 1: final.v:189821: ERROR: Cannot add cell `\core_clk_macro_center'
     because a signal with the same name was already created

Placement, macros, grid, routing, antenna, corners, clocks, sdc, constrained
and exceptions passed. Three causes stood out:

- The flow's own timing after global route read -0.114 ns, while sign-off read
  -2.32 ns. The extraction rules are nominal, and sign-off takes 1.12 times
  their capacitance at the slow corner. The worst paths are broadcasts across
  the block: Yosys merges the twelve banks' equal BIST compare registers into
  one flop in ``ref1``, and the ring's write request into one in ``u_pixel``.
- The flow repairs no slew or load after detailed routing, and the long read
  data nets of the banks exceed the 300 fF limit.
- The macro clock branch named each buffer and its output net alike, which no
  netlist reader accepts, so every netlist check stopped.

The ECO stage now reads the extraction scaled to sign-off's corners, repairs
slew and load before setup and hold, and renames such nets. The clock script
names them apart for later builds.

What went unchecked
-------------------

The ORFS finish stage stopped on the GDS merge, which had no layout for the
SRAM, so DRC and LVS did not run on this database. Its ECO was stopped for the
corrected one of run 07.
