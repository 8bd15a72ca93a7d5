Lugworm-LJC integration
=======================

Lugworm-LJC is one hard block, ``lugworm``, of 3,840 by 960 um on IHP SG13G2. It sits between the
acquisition front end to its north and the defect compare engine to its south, takes its clocks,
resets, registers and test access from the west, and draws its supply from five taps per rail off
the chip's TopMetal2 straps. Signals and the block's own grid use Metal1 to TopMetal1, so TopMetal2
is free over the whole block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - mission
     - scan shift
     - relation
   * - ``core_clk``
     - 120 MHz
     - 25 MHz from the tester
     - main clock
   * - ``bus_clk``
     - 60 MHz
     - 25 MHz from the tester
     - same source as ``core_clk``, every rising edge on a ``core_clk`` rising edge
   * - ``jtag_tck``
     - 25 MHz
     - 25 MHz
     - asynchronous to both

The block times every path between ``core_clk`` and ``bus_clk`` as synchronous, with no
synchronizer, so the chip must deliver both clocks from one source with their edges aligned at
the block's pins. Inside, both trees are built to the insertion delay of the neighbours
(specification, Clocks and modes), so the chip should balance these pins like any other leaf of its
tree. On the trial placement the mean insertion at the slow corner is 3.07 ns for ``core_clk`` and
3.08 ns for ``bus_clk`` (run 02, Clock tree). The two are balanced at the slow corner only, and at
the fast corner ``bus_clk`` arrives 0.37 ns early inside the block. ``jtag_tck`` needs no relation
to either clock.

Reset sequencing
----------------

Each port reset must be held for its minimum length in the specification, Resets. For
``core_rst_n`` and ``bus_rst_n`` their clock must run meanwhile, and ``jtag_trst_n`` needs no
clock. At power-up we expect all three held low together with the clocks running, and released in
any order. Each reset may also be used alone in mission, and the interface specification, Resets
at the ports, says when the ports take their first transfer.

The neighbours should share ``core_rst_n``, or at least follow these rules after a core reset:

- The pixel source starts again at beat 0 of a line. The block counts pixel beats from its reset.
- The reference source may keep its place. The block takes the next beat marked with
  ``s_ref_tuser[0]`` as beat 0 of a line, wherever the source's line was cut.
- The compare engine discards a line cut short without ``m_cor_tlast``, since a core reset ends the
  output at once.

Scan is entered with both ``core_rst_n`` and ``bus_rst_n`` held low. The tester then loads
SCAN_MODE through the TAP, after which the port resets reach the flops directly and the tester
controls them through shift and capture. It leaves scan by loading another instruction, or with
``jtag_trst_n``, while both port resets are still low, and releases them after that. ``test_mode``
has no synchronizer, so it must never change while either port reset is high.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - where
     - layer
   * - north
     - ``s_pix_*``, ``s_ref_*`` (73 pins)
     - x = 1,850 to 1,990 um, above the macro channel
     - Metal2
   * - south
     - ``m_cor_*`` (53 pins)
     - x = 1,850 to 1,990 um, below the macro channel
     - Metal2
   * - west
     - clocks, resets, ``s_axil_*``, ``jtag_*``, ``scan_*`` (141 pins)
     - full edge, 20 um clear of the corners
     - Metal3

Pins are at least 0.96 um apart. The port budgets, and the two paths that run from an input port
to an output port within a cycle, are given in the specification, Budgets. The pixel and reference
inputs decide from flops, so about 1.2 ns of logic follows each of their input ports. Every input
is timed as driven by ``sg13g2_buf_4`` and every output with a 10 fF load.

Supply taps
-----------

The chip feeds each rail at five points along the long axis, at 0.1, 0.3, 0.5, 0.7 and 0.9 of the
length. Each point lands on a pair of the block's TopMetal1 straps, which run the full height, so
the chip's TopMetal2 strap may cross at any y.

.. list-table::
   :header-rows: 1

   * - tap
     - x of the tap (um)
     - TopMetal1 pair (um)
   * - 1
     - 384
     - 374 to 394
   * - 2
     - 1,152
     - 1,142 to 1,162
   * - 3
     - 1,920
     - 1,910 to 1,930
   * - 4
     - 2,688
     - 2,678 to 2,698
   * - 5
     - 3,456
     - 3,446 to 3,466

Each pair is one VDD and one VSS strap of 8 um with 4 um between them. The block's IR budget
(specification, Budgets) counts from these taps. The chip's own drop up to the taps adds to it, so
the chip's budget for its grid must leave the block its share. The sign-off configuration feeds
each rail on its strap of every pair at mid-height (y = 480 um).

Between the taps the current runs in a mesh of Metal4 and Metal5 straps over the standard cells
(specification, Power grid), which the flow builds with the rest of the grid. The mesh moves no
tap. We solve the block's own drop with ``scripts/ir_drop.py`` on the final database
(``make ir_final``), at 1.25 times each load and against 2% per rail. The figures are those of
run 12 (6eef36c):

.. list-table::
   :header-rows: 1

   * - load
     - VDD
     - VSS
   * - functional
     - 1.06%
     - 0.99%
   * - BIST
     - not recorded
     - not recorded
   * - shift at 50% flop toggle
     - not recorded
     - not recorded

The functional run is the heaviest of the three loads, at 141 mW against 67 mW for BIST and
37 mW for shift. These powers are estimates from the placed database of run 03, and the record of
run 12 keeps the drop of the functional load alone. Before the mesh, with the Metal1 rails alone,
the drop at the functional load was 14.1% on VDD and 15.3% on VSS (run 03).

Corners and views
-----------------

The block is timed at the slow corner (``slow_1p08V_125C``) and, for hold, also at the fast corner.
The kit has no SRAM view at -40 C, so at the fast corner the macros' ``fast_1p32V_m55C`` view is
paired with the cells' ``fast_1p32V_m40C`` (the design review, R4). A chip-level analysis at the
fast corner should use the same pairing for the block.

The hand-off views are the GDS, LEF, a Liberty timing model, the final netlist, SPEF and the SDC
of each mode (func, shift, capture, bist, jtag). The flow has reached placement (run 04, Placement
after the RTL timing changes), with a worst setup slack of -0.38 ns at the slow corner, and a clock
tree has been built on the earlier trial placement (run 02). The Makefile builds the routed database and GDS through its ``final``
target, and it has no target for the LEF, Liberty, SPEF or SDC views yet. None of these views
exists yet.

Test engineering
----------------

Test engineering receives:

- The chain map, a table with one row per flop: chain, position from ``scan_in``, instance, clock,
  the lockup latch that follows it and the register it holds. Chain i runs from ``scan_in[i]`` to
  ``scan_out[i]``. The map is written when the chains are stitched after global placement. On the
  placed netlist of run 04 it held 16 chains of 428 to 429 flops with one lockup latch, where
  chain 0 passes from ``core_clk`` to ``bus_clk``. The map for hand-off comes from the final netlist, which does
  not exist yet.
- The TAP instruction table, data registers and IDCODE, in the interface specification, JTAG TAP.
- The BIST procedure, in the same section. One run tests all twelve macros at once, and the fail
  bits name the failing macro. A run from an idle datapath takes 5,133 core cycles (bench run
  bist). ``jtag_trst_n`` never starts a run.

Shift runs at 25 MHz on ``core_clk`` and ``bus_clk``. The scan ports are timed at 40% of the shift
period outside the block. ``scan_en`` has no effect unless the TAP holds SCAN_MODE.
