Smaller clock tree
==================

Attempts to bring the routed block from 54.5% to the 53% utilization that
the outline was sized for (specification, Floorplan and Area). Each was
built from the placed database of run 13 in a flow variant of its own, on
four threads, and judged after the clock tree. Attempt f went on to the
detailed route (e093e14, eight threads), and attempt d after it. None is in the
signed-off layout.

Cause
-----

The routed block of the run 12 flow holds 1.980 mm2 of cells and macros in
its 3.634 mm2 core, 54.5% against the 53% that the outline was sized for.
We read every stage's database of run 13, the same flow rebuilt from
nothing, by cause, with fill left out:

=====================================  ===========  ===========  ===========
cause                                  placed       clock tree   routed
                                       (um2)        (um2)        (um2)
=====================================  ===========  ===========  ===========
clock tree                             0            76,417       76,417
fanout buffers of repair_design        49,089       49,167       49,317
long-wire buffers of repair_design     15,805       15,896       16,438
hold buffers                           0            2,743        4,458
timing repair buffers                  0            296          646
tie cells                              6,162        6,162        6,162
antenna diodes                         0            0            795
port, slew and load buffers, lockup    3,269        3,345        3,367
macros                                 956,639      956,639      956,639
flops and logic, with upsizing         861,624      865,195      865,371
cells and macros                       1,892,588    1,975,860    1,979,610
utilization                            52.1%        54.4%        54.5%
=====================================  ===========  ===========  ===========

The clock tree is the growth. It has 1,861 cells, all but a few of them
``sg13g2_buf_16``: 935 leaves of eight flops each (42,412 um2), 571 buffers
above them (25,901 um2) and 355 dummy loads that balance the clusters
(8,098 um2). Timing repair after the tree resized 95 cells and added 21
buffers, and the repairs after global and detailed routing added under
4,000 um2 between them. The 6,700 fanout buffers come from the kit's fanout
limit of 8 and are at their smallest size.

The tree builder takes the largest buffer of the library for its leaves when
it is given no list. A leaf drives eight flop clock pins and some 250 um of
wire, which a ``sg13g2_buf_4`` (14.5 um2, 3.5 fF input) drives as well as a
``sg13g2_buf_16`` (45.4 um2, 15.9 fF). The limit is the insertion delay of
3.0 ns, which the root delay cells set from the tree's own delay, so a tree
slower than about 2.6 ns on the placement estimate cannot be used. We tried,
each on the placed database of the rebuild and judged after the tree:

=======  ==============================================  =========  ==========  =====  ==========
attempt  change                                          own tree   setup       hold   area after
                                                         (ns)       after tree  bufs   tree (mm2)
=======  ==============================================  =========  ==========  =====  ==========
none     builder's choice, buffer every 200 um            2.391      -0.430      168    1.9759
a        tree ``buf_8``, leaves ``buf_4``, 200 um          3.093      stopped            not read
b        leaves ``buf_4``, 200 um                          2.939      stopped            not read
c        b without dummy loads                             2.935      stopped            not read
d        leaves ``buf_8``, 400 um                          2.284      -0.371      126    1.9511
e        leaves ``buf_4``, 400 um                          2.644      -0.283      277    1.9446
f        e and cells with 0.7 ns of slack sized down       2.644      -0.283      277    1.9396
g        f without dummy loads                             2.652      -0.033      283    1.9348
=======  ==============================================  =========  ==========  =====  ==========

At 200 um the tree of ``buf_4`` leaves is 0.55 ns slower and over the
insertion delay. A buffer every 400 um takes the register tree from 11 levels
to 7, and with ``buf_4`` leaves it is then as fast as the old tree after its
root delay. Attempt e saves 31,300 um2 after the tree. Attempt f adds
``repair_timing -recover_power`` after the repair there, which sized 921
cells down (4,900 um2), but the repair after global routing sized 79 cells
up against 50 in e, and at global route f held 1.9501 mm2 against 1.9509.
Both met setup after the global-route repair (+0.006 and +0.008 ns), so
we took f to GDS from a clean clone of afccc81 (flow of e093e14). Attempt g
was measured while f was routing. It saves another 4,900 um2 after the tree
with better setup there, which is 0.13 points and does not reach 53%.


Routed
------

Attempt f routed with no global-route overflow (28.43% usage, against 28.51%
in run 13), and then missed setup on the extraction:

.. code-block:: text

   Routed, before repair
   worst slack max -1.30
   worst slack min -0.01
   tns max -22.83
   _122251_/B                              2.51    3.18   -0.67 (VIOLATED)
   ring4.read_data[25]$_DFF_PN0_/Q         2.51    3.12   -0.61 (VIOLATED)
   Nets routed again: 858
   Routed, after repair
   worst slack max -0.23
   worst slack min 0.05
   tns max -0.43

=====================================  ==========  ==========
figure                                 run 13      attempt f
=====================================  ==========  ==========
area after global route (mm2)          1.9783      1.9501
setup after global-route repair (ns)   +0.002      +0.006
setup before routed repair (ns)        -0.52       -1.30
setup after routed repair (ns)         +0.06       -0.23
setup after the last upsizing (ns)     +0.06       -0.17
area after routing (mm2)               1.9796      1.9531
=====================================  ==========  ==========

The cause is the skew of ``core_clk``. With ``buf_4`` leaves the registers'
arrivals at the slow corner spread from 2.696 to 3.237 ns, against 2.838 to
3.229 ns in run 13, and the gated branches arrive 0.164 ns ahead of the free
ones, outside the clock check's 0.10 ns (``scripts/clock_report.tcl`` on the
routed database). A leaf that drives a clock gate also drives the root buffer
of the gate's own tree, 0.145 pF on a ``buf_4``, with 0.24 ns of slew. Hold
repair then delays the port inputs for the late registers, and the early
ones miss setup. The worst path after the last upsizing, on the final
extraction at the slow corner in func:

.. code-block:: text

   Startpoint: s_ref_tuser (input port clocked by core_clk)
   Endpoint: u_reference.event_reference_length$_DFF_PN0_
        1    0.059    0.386    0.977    8.181 ^ hold9824/X (sg13g2_dlygate4sd3_1)
        6    0.034    0.077    0.167   11.277 ^ clkbuf_leaf_124_core_clk_regs/X (sg13g2_buf_4)
                                       -0.163   slack (VIOLATED)

The routed block holds 1.9531 mm2, 53.7%, with 11,496 um2 of hold buffers
(1.15% of the cell area, against 0.44% in run 13).

Attempt d keeps ``buf_8`` leaves, so a leaf that drives a gate's tree stays
fast, and we routed it too (same flow variant, six threads, started while
run 13's sign-off ran). Its skew is lower than run 13's, every clock check
passes, and setup comes within 0.03 ns:

.. code-block:: text

   Routed, before repair
   worst slack max -0.62
   worst slack min -0.16
   Routed, after upsizing
   worst slack max -0.03
   worst slack min 0.05
   tns max -0.09
   core_clk  slow    7607   3.007   2.822   3.154   0.332   3.010   3.005   2.226   0.781
   PASS    core_clk_gating    gated minus free 0.005 ns at slow, limit 0.10 ns
   PASS    hold_area          5209 of 998911 um2, 0.52%, limit 8%

=====================================  ==========  ==========  ==========
figure, routed                         run 13      attempt f   attempt d
=====================================  ==========  ==========  ==========
cells and macros (mm2)                 1.9796      1.9531      1.9566
utilization                            54.5%       53.7%       53.8%
``core_clk`` skew at slow (ns)         0.391       0.541       0.332
setup after the last upsizing (ns)     +0.06       -0.17       -0.03
=====================================  ==========  ==========  ==========

Attempt d is the nearest to a usable layout. It still misses setup by
0.03 ns on the routed stage's own figures and sits 0.8 points over 53%, so
it was not signed off.

What failed or went unchecked
-----------------------------

- Attempt f misses setup by 0.17 ns after the last upsizing, so it was not
  signed off and the flow is back on the builder's tree. The sign-off run is
  run 13 on the old tree, at 54.5%.
- Attempts a to c were stopped once the tree's own delay was read. Their
  area after the tree was not read.
- Attempts e and g were not routed. Their clock skew and hold after
  routing were not read.
- Attempt d was routed but not signed off. Its setup of -0.03 ns is the
  routed stage's figure, not sign-off's.
- The utilization after routing stays above 53% and is open in
  ``signoff/pending`` under the floorplan check's own key.
