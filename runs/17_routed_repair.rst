Routed repair in rounds
=======================

Run 16 built the clock-gated RTL, the tree by level and the shared ties to
52.7% after routing, but its routed stage read +0.064 ns on its own
extraction and -0.61 ns on the extraction after the incremental route.
Run 17 keeps the RTL, the tree and every stage up to detailed routing, and
changes only the repair in the detailed-route stage
(``flow/lugworm_detail_route.tcl``).

Run 17 is ``make -j4 --output-sync=target signoff NUM_CORES=8`` in a clean
clone of the branch ``gated`` with an empty build folder. It started at
20:34 (UTC) from 66319f5, and the routed-stage change, 6777bd6, was
committed before the stage began. Synthesis, placement and the tree
gave the same databases as run 16, byte for byte. The global-route
database differs in its bytes, and the routed stage read the same slack
as run 16 before its repair.

Cause
-----

Run 16's log shows that the repair had no estimates for the nets that it
made:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0038] Inserted 49 buffers in 56 nets.
       final |  0 |  24 |  0 |  0 |  9 | +0.0% |  0.064 | -233.3 |  0.0 |  0 | u_fit.sample\[8\]$_DFF_PN0_/D

The session read the extraction through SPEF and never called
``estimate_parasitics``, so every net that the repair added or changed was
costed by the library's wire-load model. The fanout buffers that it added
came out as ``sg13g2_buf_1`` on 100 to 166 fF of routed wire. Run 16's
record put the miss on nets that the route lengthened. That was wrong:
the wires were as long as the placement implied, and the repair never saw
them.

A probe on run 16's routed database confirmed both halves. With the
extraction read over placement estimates, the extraction wins on every
net that it covers (-0.61 ns before and after), and a repair on it
resized five cells and removed one buffer. After 24 nets were routed
again, the next extraction read +0.05 ns setup and +0.05 ns hold.

Fix
---

- Placement estimates are set before each extraction is read, so the nets
  that the repair touches are costed by their placement and not by the
  wire-load model.
- The repair runs in up to three rounds. Each round repairs on the last
  extraction, routes the changed nets again and extracts once more. A
  round ends the loop when setup, hold, slew and load are all met.

Result
------

.. code-block:: text

   Routed, before repair
   worst slack max -0.83
   worst slack min -0.07
   tns max -8.91
   Nets routed again: 174
   Routed, after repair round 1
   worst slack max -0.24
   worst slack min 0.05
   tns max -0.55
   Nets routed again: 29
   Routed, after repair round 2
   worst slack max -0.00
   worst slack min 0.05
   tns max -0.00
   Nets routed again: 2
   Routed, after repair round 3
   worst slack max 0.05
   worst slack min 0.05
   tns max 0.00

==================================  ===========  ===========
routed stage                        run 16       run 17
==================================  ===========  ===========
setup on the last extraction (ns)   -0.61        +0.05
TNS (ns)                            -16.28       0
hold (ns)                           +0.05        +0.05
nets routed again                   191, 2       174, 29, 2
cells and macros (um2)              1,914,551    1,915,286
utilization                         52.7%        52.7%
routed stage (h:min)                1:59         2:37
==================================  ===========  ===========

Placement estimates are pessimistic on long nets in this block (-1.16 ns
on run 16's database against -0.61 ns extracted). A round therefore
predicts worse than it ends. In round 2 the repair touched a driver of the
port reset's fanout tree, the tree's nets were estimated again, and the
repair stopped at -0.334 ns on ``u_correlator.sums[286]``/``RESET_B``.
The extraction after that round read -0.00 ns, and round 3 resized one cell.

Area
----

``scripts/area_causes.tcl`` on the routed database before fill, in um2:

=====================================  =========  =========
cause                                  run 16     run 17
=====================================  =========  =========
flops and logic                        821,277    821,272
clock gates                            5,367      5,367
clock tree buffers                     56,834     56,834
fanout buffers                         44,123     44,144
long-wire buffers                      15,834     16,462
hold buffers                           6,760      6,751
timing repair buffers                  4,157      4,202
tie cells                              1,292      1,292
antenna diodes                         757        811
port buffers and lockups               1,511      1,511
macros                                 956,639    956,639
cells and macros                       1,914,551  1,915,286
utilization                            52.7%      52.7%
=====================================  =========  =========

The rounds cost 735 um2, 628 um2 of it in long-wire buffers that the
repair sized up. The block stays 10,700 um2 under the
1.926 mm2 that 53% allows.

Own checks
----------

=====================================  ====================================================
check                                  result
=====================================  ====================================================
clock check                            7 passed, ``core_clk`` 3.025 ns and ``bus_clk``
                                       2.956 ns at slow, gated minus free -0.028 and
                                       -0.014 ns, hold buffers 0.70%
scan shift, final netlist              33 passed, 16 chains of 479 to 480 flops
four-state reset, final netlist        15 passed
IR drop at 1.25 times the power        functional 0.99 and 1.02%, BIST 0.54 and 0.46%,
                                       shift 0.19 and 0.22% (VDD and VSS)
exception coverage                     pass
views read-back and fault cases        pass
=====================================  ====================================================

The spread of ``core_clk`` at its registers is 2.776 to 3.355 ns at the
slow corner, against 2.838 to 3.229 ns in run 15. The gated branches
are balanced to the free ones on average (-0.028 ns), but the tree by
level spreads further than the stock tree did.

Sign-off
--------

The sign-off run of ``make signoff`` began with the kit's extra DRC rules,
which took about four hours on this die in run 13. Three of those decks
had run for half an hour when we stopped the run, turned the extra rules
off in ``signoff/lugworm.toml`` as a release does, and ran
``signoff run signoff/lugworm.toml --record -j 8`` and the routed
floorplan check on the same build folder. Nothing else was rebuilt.

The run gave:

.. code-block:: text

   FAIL  clocks       50 of 55 items passed, 1991 s
   OPEN  mutants      1 of 2 items passed, 2560 s
   PASS  slack        99 of 99 items passed, 1123 s
   PASS  drc          3 of 3 items passed, 2107 s
   PASS  lvs          10 of 10 items passed, 2661 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lugworm (not signed off): 28 passed; failed: clocks; open: mutants; not applicable: frozen, levels, faults, record

=====================================  ===============  ===============
figure                                 run 15           run 17
=====================================  ===============  ===============
setup, worst mode and corner (ns)      +0.065           +0.052
hold, worst mode and corner (ns)       +0.049           +0.051
cell area, sign-off (um2)              1,023,000        958,650
power, whole workload (mW)             69.7             54.3
routed utilization, floorplan check    54.5%, fail      52.7%, pass
=====================================  ===============  ===============

``runs/signoff.csv`` is this run's record. The committed views are run
17's, and the rebuilt check passed 9 of 9. The routed floorplan check
passed 15 of 15, utilization 52.7% (0.9586 mm2 of cells and 0.9566 mm2
of macros in the 3.6342 mm2 core). The whole run took 5 hours and 42
minutes with both sign-off runs, 2 hours and 38 minutes of it the routed
stage.

The clock check fails on clock slew at the typical corner:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 169.71 ps (at most 150), u_pixel.beat_tag[18]$_DFF_PN0_/CLK; 3 of 7726 pins over

The worst pin hangs on the leaf ``clkbuf_3_5__f_u_pixel.context_clk``,
at x = 1,075 um. We did not read which nets the other two pins are on. It drives four ``u_pixel.beat_tag`` flops at x = 293,
298, 429 and 834 um, since this gate's bank lies along the pixel input's
path across the west half. The flow sized the leaf down to
``sg13g2_buf_8`` because it drives only flops, and that rule does not look
at the leaf's wire. The next run keeps ``sg13g2_buf_16`` on a leaf whose
wire is longer than the 250 um of a typical leaf, for which the tree's
settings chose ``buf_8``. The miss stands in
``signoff/pending`` with its figure.

What failed or went unchecked
-----------------------------

- Clock slew at the typical corner, 169.71 ps against 150 ps on three
  clock pins.
- The mutant control bar, 13 of 20 with the extra bench against 14, and
  12 of 20 with the locked bench alone. A trial of the mutant check at
  patience 16, against 4, took 941 s and proved none of the four
  equivalent survivors.
- The kit's extra DRC rules were not run on this layout.
- No release run was made. It cannot pass while the mutant bar is open.
- The buffers above the leaves are all ``sg13g2_buf_16``. Sizing them by
  wire was not tried.
