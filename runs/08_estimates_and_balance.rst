Estimates at sign-off's corners and clocks balanced on routes
=============================================================

The flow of run 07 with the flow's wire estimates scaled to sign-off's RC
corners, the bank read flops placed at their macro pins, the clocks balanced
again after global routing, and the fit's curve select registered (aa16bf6).
Eight threads for the flow, six for the sign-off run, on a new machine that
rebuilt every stage from the committed files.

Cause and fix
-------------

Run 07 repaired on nominal estimates and read -0.047 ns after global routing,
while sign-off, at 1.12 times the extracted capacitance, read -1.059 ns. The
flow's layer parasitics file now scales the platform's values per corner, and
repair_design keeps 20% of the slew and load limits in hand.

With the sign-off view in the flow, repair after the tree stayed at -0.505 ns
for 1,100 iterations on ``u_fit.sample``. The decode of curve and lag in front
of the 27-way select across the correlator's sums drove buf_1 fanout trees, so
the select is now a one-hot register decoded from the next curve and lag. The
bank read path followed at -0.405 ns: global placement had drawn ring0's read
flops 1.7 mm from the macro towards the read select, and the buffered wire took
2.1 ns. The 384 flops that capture ``A_DOUT`` are now moved in front of their
pins before the chains are stitched.

.. code-block:: text

   Bank read flops moved to their pins: 384
   Scan chains: 16, flops on chains: 7663, lengths 478 to 479
   after the tree    -0.355 ns  28 endpoints  u_solver.weight_total[8]
   Clock means on routes: core_clk 3.024 ns, bus_clk 2.747 ns, macros 2.038 ns
   Clock bus_clk_routed: 2.747 ns before, 3.080 ns after 2 cells, target 3.024 ns
   global route      -0.148 ns   1 endpoint   u_fit.remainder[10], hold met
   Total  1813696  517663  28.54%  0 / 0 / 0
   [INFO DRT-0199]   Number of violations = 0.

The tree is built 0.4 ns short of its insertion delay on placement estimates.
After the first global route the clocks are measured on the routes and brought
to 3.0 ns by delay cells at their roots, with the macro branch 1.0 ns ahead.

=====================================  ===========  ==========
figure                                 run 07       run 08
=====================================  ===========  ==========
setup after the tree, flow (ns)        -0.632       -0.355
setup after global route, flow (ns)    -0.047       -0.148
setup at sign-off (ns)                 -1.059       -0.552
setup endpoints missing at sign-off    276          44
hold at sign-off (ns)                  -0.356       -0.156
slew over the limit, pins              86           13
load over the limit, pins              76           1 to 2
detailed route time                    77 min       32 min
area after routing (mm2)               1.977        1.980
=====================================  ===========  ==========

The flow's figures of run 07 are on nominal estimates and those of run 08 at
sign-off's corners, so the two rows of flow figures do not compare directly.
The detailed route ran on a faster machine with eight threads instead of six.

Clock measurement
-----------------

``scripts/clock_report.tcl`` read the extraction straight from the extractor.
That put ``core_clk`` at 1.947 ns on this database, while sign-off's paths and
an extraction written to SPEF and read back both give 2.607 ns at the slow
corner. The script now goes through SPEF with sign-off's scale for the corner.
Run 07's routed clock figures (1.973 ns for ``core_clk``) came from the same
faulty reading.

.. code-block:: text

   core_clk  slow    7607   2.607   2.454   2.852   0.398   2.633   2.586   2.203   0.404
   bus_clk   slow      63   2.984   2.978   2.990   0.012       -   2.984       -
   FAIL    core_clk_insertion mean 2.607 ns at slow, target 3.00 ns +- 5%
   FAIL    core_bus_balance   core_clk minus bus_clk -0.378 ns at slow, limit 0.10 ns
   PASS    macro_advance      ahead of the registers' mean by slow 0.347 to 0.436
   PASS    hold_area          4197 of 1021745 um2, 0.41%, limit 8%

The global routes estimate ``core_clk`` 0.42 ns later and ``bus_clk`` 0.13 ns
later than the extraction, because the platform's layer resistances are above
the technology's (Metal2 2.5 ohm/um against 0.52). Balanced on the routes, the
two clocks therefore come apart by 0.38 ns once extracted.

Sign-off
--------

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.55226 ns (at least 0), u_resampler.buffer_read[0]$_DFFE_PN0P_/Q to
     u_resampler.pixel[111]$_DFFE_PN0P_/D; 44 of 16461 endpoints miss, by 7.317 ns in all
   fail hold/func/slow_1p08V_125C: -0.15638 ns (at least 0), ring1.address_q[3]$_DFF_PN0_/Q to
     ring1.u_sram.u_macro/A_ADDR[3]; 8 of 16454 endpoints miss, by 0.5856 ns in all
   fail slew/func/slow_1p08V_125C: 13 pins over; worst u_correlator.u_tag_gate.u_cell/GATE 3.112 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _112094_/X 318.6 fF (at most 300)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[2], scan_in[3], scan_in[5], scan_in[7]

The worst setup path runs through buf_1 fanout buffers that drive 140 to
250 fF once routed. The hold misses are at the macros' address pins, where the
macros lead the registers by 0.40 ns instead of 1.0 ns. The scan inputs that the
floorplan had not buffered reach their first flop directly.

What failed or went unchecked
-----------------------------

- Setup, hold, slew, load and the scan port buffers fail, as above.
- The separate ECO session read the routed database back with 520,969
  violations after the router's first pass, mostly Metal2 minimum area and
  shorts, and was stopped. Its repair reached +0.068 ns in its own view.
- The full sign-off run of run 08 finished later: the kit's DRC deck passed
  (3 of 3 items, 11,941 s, the macros as black boxes, density not checked),
  and its verdict was SIGNOFF FAIL with slack and electrical open and the
  record row stale. Its ``--record`` output was not kept, since
  ``runs/signoff.csv`` holds run 09's figures.
