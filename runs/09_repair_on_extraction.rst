Repair on the extraction after detailed routing
===============================================

The flow of run 08 with the scan inputs buffered and a last repair in the
detailed-route stage, on sign-off's extraction (bdd29a9, with the clock procs
of ae63bdd). Eight threads for the flow, eight for the sign-off run.

Cause and fix
-------------

Run 08 met setup after global route in the flow's view and missed it by
0.552 ns at sign-off, with hold misses at the macros' address pins and the two
clocks 0.38 ns apart once extracted. The global-route estimates do not follow
the extraction closely enough for either. A separate session that reads the
routed database back, as an ECO, saw 520,969 faults after the router's first
pass.

The repair therefore runs in the router's own session, after detailed routing
and antenna repair (``flow/lugworm_detail_route.tcl``):

- extraction, written to SPEF and read back at 1.12 and 0.88 times the
  capacitance for the slow and fast corners
- the clocks balanced on it, with delay added at the roots
- repair_design, then setup and hold repair with 0.05 ns margins, unchanged
  cells locked while the new ones are legalized
- new guides for every net whose pins or cells changed, and an incremental
  detailed route

.. code-block:: text

   Routed, before repair
   worst slack max -0.52
   worst slack min -0.16
   tns max -8.31
   Clock means on routes: core_clk 2.609 ns, bus_clk 2.996 ns, macros 2.210 ns
   Clock core_clk_routed: 2.609 ns before, 3.016 ns after 2 cells, target 3.000 ns
   [INFO RSZ-0038] Inserted 13 buffers in 17 nets.
   [INFO RSZ-0032] Inserted 22 hold buffers.
   Nets routed again after repair: 104
   [INFO DRT-0199]   Number of violations = 0.
   Routed, after repair
   worst slack max 0.04
   worst slack min 0.05

The clock report on the final database:

.. code-block:: text

   core_clk  slow    7607   3.022   2.837   3.242   0.405   3.032   3.014   2.209   0.812
   bus_clk   slow      63   2.995   2.990   3.005   0.015       -   2.995       -
   PASS    core_clk_insertion mean 3.022 ns at slow, target 3.00 ns +- 5%
   PASS    bus_clk_insertion  mean 2.995 ns at slow, target 3.00 ns +- 5%
   PASS    core_bus_balance   core_clk minus bus_clk 0.027 ns at slow, limit 0.10 ns
   PASS    macro_advance      ahead of the registers' mean by slow 0.777 to 0.859
   PASS    hold_area          4458 of 1021798 um2, 0.44%, limit 8%

=====================================  ===========  ==========
figure                                 run 08       run 09
=====================================  ===========  ==========
setup at sign-off, every mode (ns)     -0.552       +0.041
hold at sign-off, every mode (ns)      -0.156       +0.050
``core_clk`` and ``bus_clk``, routed   2.607 and    3.022 and
at the slow corner (ns)                2.984        2.995
slew over the limit, pins              13           2
load over the limit, pins              1 to 2       4
port buffers                           4 missing    met
routing faults at sign-off             0            19,566
detailed route time                    32 min       30 min
=====================================  ===========  ==========

Own checks on the final database: scan shift 33 passed, reset check 15
passed, static IR drop at 1.25 times the heaviest load 1.06% on VDD and
0.99% on VSS for the functional load.

What failed or went unchecked
-----------------------------

- The incremental detailed route reported no violation, yet sign-off's routing
  check found 16,571 Metal2, 2,360 Metal3 and 633 Metal4 minimum-area faults and
  2 spacing faults, on nets that the repair did not touch. The router seems to
  drop its minimum-area patches when it takes the routed wires back after the
  repair, as the separate session of run 08 did with far more faults. Run 08,
  without the repair, had none. A fresh detailed route of this stage's result,
  to restore the patches, stopped at once on DRT-1010 at the macros' pin access
  wires, so no repair of these faults was tried in this run.
- Slew on two BIST address pins of ring7 and load on four nets stay over their
  limits.
- The DRC of the full run had not finished when the figures were committed.
  The figures in ``runs/signoff.csv`` come from the run of every other check
  with ``--record``, whose verdict line reads:

  .. code-block:: text

     SIGNOFF FAIL lugworm (not signed off): 26 passed; failed: record; open: routing, electrical;
       not applicable: frozen, rebuilt, levels, faults; not run: drc

  The record check failed only on its pending row, which the recording made
  stale and which is now removed.
