Clock leaves by wire, reset arcs and an ECO stage
=================================================

Run 18 builds release 1.1's RTL with three flow changes against run 17:

- The LEAVES step of the clock tree keeps ``sg13g2_buf_16`` on a leaf that drives only flops when
  the half-perimeter of its net exceeds 250 um (8b5a435), for run 17's clock slew.
- The paths through the flops' asynchronous reset arcs are timed in the routed stage and in
  sign-off (``constraints/lugworm_reset_arcs.sdc``, constraints notes, Reset arcs).
- A scripted ECO stage, ``make eco``, runs on the routed database before the finish stage
  (``flow/lugworm_eco.tcl``).

The flow ran as ``make -j4 --output-sync=target final views clock_check scan_final reset_final
ir_final NUM_CORES=8`` in a clean clone of f162c9d with an empty build folder, from 10:55 UTC.
During the global route the clone moved to 2b2c356, which changes only the port resets' false
path in ``lugworm_reset_arcs.sdc``. Only the routed stage reads that file, at 12:09. The ECO stage
and everything after it ran in copies of that build folder, at 1a19d3f and then 618107d.

First attempt
-------------

The first start, with the reset-arc exceptions in ``lugworm_clocks.sdc``, stopped in the floorplan:

.. code-block:: text

   [ERROR STA-0562] get_clocks -through is not a known keyword or flag.
   Error: 2_1_floorplan.sdc, 546 STA-0562

Scan replacement deletes the flop pins that the exceptions name, and ``write_sdc`` writes them with
empty lists. The exceptions now live in their own file, which the four sign-off modes read and the
routed stage reads before each repair round. Exceptions on nets in place of pins crashed OpenSTA
(signal 11 in ``seedInputArrival``).

Before the ECO
--------------

The leaves step resized 724 leaves to ``sg13g2_buf_8`` and 49 to ``sg13g2_buf_16``. The routed
stage took 1 hour 23 minutes:

.. code-block:: text

   Routed, before repair          worst slack max -0.57  min -0.04
   Routed, after repair round 1   worst slack max -0.06  min  0.05   nets routed again 207
   Routed, after repair round 2   worst slack max -0.05  min  0.05   nets routed again 25
   Routed, after repair round 3   worst slack max -0.03  min  0.05   nets routed again 4

Sign-off (``--record -j 8``) gave **SIGNOFF FAIL: 26 passed; failed: slack; open: mutants,
clocks**:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.025553 ns (at least 0), u_resampler.select_copy[8].stored[7]$_DFF_PN0_/Q
        to u_resampler.sum_copy[14].stored[6]$_DFF_PN0_/D; 1 of 16794 endpoints miss
   fail slew/func/typ_1p20V_25C: 151.02 ps (at most 150), u_pixel.beat_tag[20]$_DFF_PN0_/CLK; 3 of 7726 pins over

Clock slew fell from 169.71 ps to 151.02 ps. The three pins hang on
``clkbuf_3_4__f_u_pixel.context_clk``, now a ``sg13g2_buf_16`` at x = 1076 um, whose three flops at
x = 330 to 391 um lie 770 um away and a fourth 450 um away on the other side. No leaf cell holds
150 ps over that wire. Each repair round read the setup path at +0.05 ns on its own estimates, and
the extraction after the round read it at -0.03 ns.

ECO stage
---------

``make eco`` reads the route stage's database (``5_3_fillcell.odb``) and writes the finish stage's
input (``5_route.odb``). It extracts as the routed stage does, and then:

- gives the flops of a leaf that lie more than 500 um from its driver a ``sg13g2_buf_8`` at their
  centre, one for each side of the driver (10 buffers on 9 leaf nets),
- gives each logic cell on a path with less than 0.05 ns of slack on the extraction the next drive
  strength (16 cells on the one path), since ``repair_timing`` read that path at +0.120 ns and left
  it,
- repairs setup to 0.15 ns and hold to 0.05 ns, legalizes only new and resized cells, routes the
  changed nets again (96), and repairs antennas while the check finds any.

The first version repaired antennas once, and its sign-off failed one net:

.. code-block:: text

   fail nets: 1 nets break an antenna rule: clknet_3_4__leaf_u_pixel.context_clk on Metal3 at
        u_pixel.beat_tag[25]$_DFF_PN0_/CLK (ratio 375.97, at most 200.00)

That sign-off passed setup (+0.151 ns), hold (+0.040 ns), clock slew at every corner, DRC 3 of 3 and
LVS 10 of 10. The stage now repairs and routes until ``check_antennas`` is clean, up to three
passes.

After the ECO
-------------

With the antenna passes the ECO stage read:

.. code-block:: text

   ECO, before   worst slack max -0.03  min 0.04
   ECO leaf buffers: 10
   ECO path to u_resampler.sum_copy[14].stored[6]$_DFF_PN0_/D, slack -0.025551
   ECO cells upsized on short paths: 16
   ECO nets routed again: 96
   ECO antenna passes: 2, violations left: 0
   ECO, after    worst slack max 0.15   min 0.04

The finish stage, the views, the own checks and the sign-off ran on that database. Sign-off
(``--record -j 14``, 15 min 33 s) gave **SIGNOFF OPEN lugworm: 29 passed; open: mutants**, with
DRC 3 of 3 (the kit's main rules), LVS 10 of 10, antenna, routing, electrical 46 of 46, clocks 55 of
55, gate simulation 24 of 24 and the rebuilt views 9 of 9. The worst clock-pin slew at the typical
corner is 98.0 ps.

Reset arcs
----------

``make reset_arcs`` (``scripts/reset_arc_timing.tcl``) on the final database, slow corner, func:

====================================  ===========  ==================================================
launch into capture                   slack (ns)   endpoint
====================================  ===========  ==================================================
core reset into ``bus_clk``           +2.442       ``u_registers.s_axil_rdata[16]``
core reset into ``tck``               +4.124       ``u_tap.data_shift[6]``, under the 8.333 ns bound
bus reset into ``core_clk``           +2.802       ``scan_out[0]``
core reset into ``core_clk``          +4.477       ``u_resampler.sum_copy[21]``, two periods
bus reset into ``bus_clk``            +22.375      ``s_axil_awready``, two periods
====================================  ===========  ==================================================

Before the ECO the same script read +2.437, +4.116, +2.622, +3.975 and +22.378 ns.

Every pair has paths, and the script fails with the jtag SDC, which leaves the arcs untimed. The
routed stage's worst path before its repair was a reset recovery check,
``u_correlator.sums[286]``/``RESET_B``, at -0.155 ns on estimates, which the extraction met.

Results
-------

==================================  ===========  ==============  ==============
figure                              run 17       run 18, routed  run 18, ECO
==================================  ===========  ==============  ==============
sign-off verdict                    FAIL         FAIL            OPEN
setup, worst mode and corner (ns)   +0.052       -0.026          +0.151
hold, worst mode and corner (ns)    +0.051       +0.049          +0.040
clock slew at typ, worst (ps)       169.71       151.02          98.0
cells and macros (um2)              1,915,286    1,917,204       1,917,875
utilization                         52.7%        52.8%           52.8%
core_clk insertion, slow (ns)       3.025        3.035           3.035
hold buffers                        0.70%        0.76%           0.78%
==================================  ===========  ==============  ==============

The own checks on the final database after the ECO: clock check 7 passed, scan shift 33 passed, reset
check 15 passed, IR drop 0.99% and 1.02% at the functional load, floorplan check 15 passed with 16
chains of 479 to 480 flops, exception coverage passed with no exception over data in one clock, and
the views' read-back checks passed.

Not checked
-----------

- The kit's extra DRC rules were not run, as in run 17.
- The layout is of release 1.1's RTL. The repairs that landed after 2b2c356 (frame numbers on the
  streams, the BIST start request, the TAP's update edges and status capture) are not in it.
- ``scripts/area_causes.tcl`` counts the ten ECO leaf buffers as port buffers and lockups, from
  their names.
- The mutant control bar stays open (``signoff/pending``).
