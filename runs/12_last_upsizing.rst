Last upsizing on the final extraction
=====================================

The flow of run 11 with one more upsizing round after the last detailed
route, and the violator lookup fixed for names with bus brackets (6eef36c).
Eight threads for the flow. Synthesis, floorplan, placement and clock tree
were reused from run 11. Sign-off ran in two parts: every check but DRC with
``--record`` (eight cores), and the kit's DRC deck alone (two cores).

Cause and fix
-------------

In run 11 the only pin over a limit was ``fanout8977/X`` at 326.1 fF against
300 fF. The buffer is one that the routed-stage repair inserts, and its size
is chosen on estimated wires before the net is routed. The routed stage now
takes the repair's connections as a snapshot once more after the last
extraction, upsizes the drivers that are still over a limit, and routes the
changed nets again with their own extraction. The round is skipped when
nothing is over.

.. code-block:: text

   Upsizing ref1.bist_address_q\[8\]$_DFF_PN0_ from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   Nets routed again: 223
   Routed, after repair
   worst slack max 0.06
   worst slack min 0.05
   fanout8977/X                            0.30    0.33   -0.03 (VIOLATED)
   Upsizing fanout8977 from sg13g2_buf_1 to sg13g2_buf_2
   Nets routed again: 2
   Routed, after upsizing
   worst slack max 0.06
   worst slack min 0.05

The last round costs about 12 minutes, most of it the router's pin access
and the extraction, and the routed stage took 42 minutes in all.

=====================================  ==========  ==========
figure                                 run 11      run 12
=====================================  ==========  ==========
setup at sign-off, every mode (ns)     +0.065      +0.065
hold at sign-off, every mode (ns)      +0.049      +0.049
slew over the limit, pins              0           0
load over the limit, pins              1           0
routing faults at sign-off             0           0
=====================================  ==========  ==========

Sign-off without DRC (``runs/signoff.csv`` is this run's record):

.. code-block:: text

   SIGNOFF FAIL lugworm (not signed off): 27 passed; failed: electrical;
     not applicable: frozen, rebuilt, levels, faults, record; not run: drc

The electrical check failed only on the pending row of run 11, which nothing
matched any more. With the row removed, the electrical check alone passed on
the same database.

Own checks on the final database: core_clk 3.022 ns and bus_clk 2.995 ns at
the slow corner, macros 0.78 to 0.86 ns ahead, hold buffers 0.44% of the cell
area, scan shift 33 passed, reset check 15 passed, static IR drop 1.06% on VDD
and 0.99% on VSS for the functional load.

What failed or went unchecked
-----------------------------

- The kit's DRC deck on this run's GDS did not finish, so run 12 has no DRC
  result. Run 11's full sign-off gave none either. The DRC figure of the
  project is run 10's full sign-off (56f0679), in which the deck passed with
  3 of 3 items in 12,774 s, the macros black-boxed and density not checked.
  Run 10's layout differs from this one by the drivers that runs 11 and 12
  upsized and the wires routed again around them.
