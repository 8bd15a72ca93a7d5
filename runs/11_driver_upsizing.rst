Drivers upsized where repair_design leaves a limit broken
=========================================================

The flow of run 10 with an upsizing step after each repair_design call of the
routed stage (14d8e12). Eight threads for the flow, eight for the sign-off
run, which is the full run with the kit's DRC deck and ``--record``.
Synthesis, floorplan, placement and clock tree were reused from run 10.

Cause and fix
-------------

Run 10 kept two pins over their limits at the slow corner. repair_design saw
both on the extraction, reported them as repaired and changed neither:

.. code-block:: text

   ring7.u_sram.u_macro/A_BIST_ADDR[3]     0.60    0.67   -0.07 (VIOLATED)
   fanout8977/X                            0.30    0.31   -0.01 (VIOLATED)

The BIST address pin is driven by a buf_2 at 157 fF, whose own output slew is
already 0.501 ns. The buffer on the second net is a buf_1, whose Liberty load
limit is 300 fF. The routed stage now reads the violators that
``report_check_types`` lists after repair_design and moves each driver to the
next drive strength of its family, for up to three rounds. The resized cells
are legalized and their nets routed again with the rest of the repair.

.. code-block:: text

   Upsizing fanout8511 from sg13g2_buf_2 to sg13g2_buf_4
   Upsizing fanout8459 from sg13g2_buf_2 to sg13g2_buf_4
   Upsizing u_correlator.accumulator_done$_DFF_PN0_ from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   Nets routed again after repair: 218
   Routed, after repair
   worst slack max 0.07
   worst slack min 0.05
   fanout8977/X                            0.30    0.33   -0.03 (VIOLATED)

=====================================  ==========  ==========
figure                                 run 10      run 11
=====================================  ==========  ==========
setup at sign-off, every mode (ns)     +0.089      +0.065
hold at sign-off, every mode (ns)      +0.049      +0.049
slew over the limit, pins              1           0
load over the limit, pins              1           1
routing faults at sign-off             0           0
=====================================  ==========  ==========

What failed or went unchecked
-----------------------------

- ``fanout8977`` is a buffer that the repair adds in this stage, sized on
  estimated wires. Routed, its load is 326.1 fF against 300 fF at sign-off.
  The upsizing runs before the last detailed route and cannot see it.
- The step looked violators up by the name that the report prints, which
  leaves bus brackets unescaped, and so skipped
  ``ref1.bist_address_q[8]$_DFF_PN0_`` (load 0.31 pF) in every round. That
  pin came out under its limit once routed again.
- The pending row for routing was still in place when the sign-off run
  started, so its routing check reports the stale row as a failure although
  it found no fault.
- The full run gave no verdict. Its kit DRC groups had all ended when the
  sign-off process itself was stopped by the kernel for lack of memory
  (8.8 GB resident, while the run 12 deck and a bench build shared the
  machine), so no DRC result is claimed for this layout.
