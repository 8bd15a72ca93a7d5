Minimum-area patches kept through the routed-stage repair
=========================================================

The flow of run 09 with the extraction of the routed stage moved into a
session of its own, and repair_design given the flow's margins and run again
after hold repair (56f0679). Eight threads for the flow, eight for the
sign-off run. Synthesis, floorplan and placement were reused from run 09; the
clock tree stage ran again, with the same result, because a comment in its
procs had changed.

Cause and fix
-------------

Sign-off's routing check found 19,566 faults on run 09, nearly all minimum-area
faults on Metal2 to Metal4 at via stacks, while the router reported none. The
routed database of run 08 held 106,628 patch rectangles in its wiring, and that
of run 09 none. A scratch session on run 08's database showed the cause:

.. code-block:: text

   RECTS loaded 106628
   RECTS extracted 0

``extract_parasitics`` rewrites every routed wire and leaves the patches out.
The routed-stage repair extracted twice in the router's session, once before
the repair and once after the last detailed route, so the database was written
without patches. The extraction now runs on a copy of the database in a
session of its own (``flow/lugworm_extract.tcl``), and the router's session
only reads the SPEF back.

.. code-block:: text

   Routed, before repair
   worst slack max -0.52
   worst slack min -0.16
   [INFO RSZ-0038] Inserted 60 buffers in 69 nets.
   [INFO RSZ-0032] Inserted 22 hold buffers.
   Nets routed again after repair: 209
   [INFO DRT-0199]   Number of violations = 0.
   Routed, after repair
   worst slack max 0.09
   worst slack min 0.05

The final database holds 106,044 patches.

=====================================  ==========  ==========
figure                                 run 09      run 10
=====================================  ==========  ==========
setup at sign-off, every mode (ns)     +0.041      +0.089
hold at sign-off, every mode (ns)      +0.050      +0.049
routing faults at sign-off             19,566      0
slew over the limit, pins              2           1
load over the limit, pins              4           1
patch rectangles, final database       0           106,044
=====================================  ==========  ==========

Own checks on the final database gave the figures of run 09 again: core_clk
3.022 ns and bus_clk 2.995 ns at the slow corner, hold buffers 0.44% of the
cell area, scan shift and reset checks passed, static IR drop 1.06% on VDD
and 0.99% on VSS for the functional load.

What failed or went unchecked
-----------------------------

- Slew on ring7's ``A_BIST_ADDR[3]`` (0.669 ns against the macro's 0.595 ns)
  and load on ``fanout8977/X`` (307.8 fF against 300 fF) stay over their limits
  at the slow corner. repair_design finds both on the extraction and changes
  neither. Run 11 upsizes such drivers.
- The full run's verdict line, with the kit's DRC deck passed on this layout
  (3 of 3 items, 12,774 s, the macros black-boxed and density not checked):

  .. code-block:: text

     SIGNOFF FAIL lugworm (not signed off): 27 passed; failed: routing; open: electrical;
       not applicable: frozen, rebuilt, levels, faults, record

  The routing check failed only on run 09's pending row, which nothing matched
  any more. ``runs/signoff.csv`` keeps run 12's record.
