Power-up clear of the reference record
======================================

Run 23 lays out main's RTL at 02ff198. The reference input's record of the line that it began last
now clears only at a ``core_clk`` edge at which the core, bus and TAP resets are all asserted, which
is the power-up reset of the integration notes. ``jtag_trst_n`` reaches ``core_clk`` through its own
``reset_sync`` (``u_tap_reset``) for this clear alone.

Fault
-----

Run 22 cleared the record at every edge at which both internal resets were asserted. Both port
resets together in mid-traffic therefore cleared it as at power-up. A frame whose marked reference
line they lost found no record and no stored line, so the pixel input had nothing to decide from.
It starts a frame without reference lines only from a known record, and the frame waited at its
first beat until a reference line began in step. When the reference source had nothing left to
send, the frame waited for good.

A random record cannot simply be kept through every reset, since after a power-up it would hold a
random frame number and frame 0 could run without its own marked line. The one input that tells
the power-up reset from both port resets in mission is ``jtag_trst_n``, which the integration notes
already hold low with the other two at power-up. The record now clears only with all three.

Bench
-----

Seed 2 of the resets run gained the three kept record cases of run 22 with both port resets in place
of the core reset, low together for 8 to 12 core cycles and released in either order up to 3 core
cycles apart (665d1ec). On a23d390's RTL, 665d1ec's bench fails in the first of them:

.. code-block:: text

   frame 2 of one line after both port resets that lost its only reference line: traffic not done
     after 40960 cycles (1 output lines outstanding at beat 0, 1 pixel lines queued at beat 0,
     0 reference lines queued at beat 511, s_pix_tvalid 1 tready 0, s_ref_tvalid 0 tready 1)
   BENCH FAIL resets: 1 errors

A local copy of the bench ran each case alone on seeds 1 to 8, each seed with its own reset length
and release order. We labelled the cases A (one-line frames, whole marked line taken), B (two-line
frames, line 1 sent after the resets) and C (one-line frames, resets in the marked line):

==============  ==============  ==============
case            a23d390's RTL   02ff198's RTL
==============  ==============  ==============
A, 8 seeds      8 hang          8 pass
B, 8 seeds      8 hang          8 pass
C, 8 seeds      8 hang          8 pass
==============  ==============  ==============

On 02ff198 the whole bench passes, with the resets runs at 9.3 s (seed 1) and 10.4 s (seed 2). The
power-up behaviour is the same as before: every run starts with all three resets held together,
and frame 0 pairs with its own marked line. The sign-off's gate simulation repeats every run from
three random starts and from all ones on both netlists, which also sets the record to a random value
and to frame 15 before the power-up reset.

Flow
----

The flow ran as ``make -j4 --output-sync=target final views clock_check scan_final reset_final
ir_final reset_arcs floorplan_final NUM_CORES=8`` in a clean clone of 02ff198 with an empty build
folder, from 22:13 UTC to 00:55 for the final database. Two bench builds ran beside it until 23:40.

=====================  ===========  ==============================================================
stage                  time         result
=====================  ===========  ==============================================================
synthesis              1 min
floorplan              20 s
placement              3 min        16 chains, 15 of 481 flops and one of 480, 90 flops off them
clock tree             5 min
global route           20 min       overflow 0, 27.25% of the resources, setup -0.413 ns after repair
routed stage           100 min      three repair rounds
ECO stage              31 min       six leaf buffers, 15 cells upsized, 445 stepped down, 778 nets
=====================  ===========  ==============================================================

.. code-block:: text

   Routed, before repair          worst slack max -3.40  min -0.04
   Routed, after repair round 1   worst slack max -0.05  min  0.02   (386 nets routed again)
   Routed, after repair round 2   worst slack max -0.14  min  0.02   (34 nets routed again)
   Routed, after repair round 3   worst slack max -0.06  min  0.02   (6 nets routed again)
   ECO, before                    worst slack max -0.06  min -0.02
   ECO cells downsized for area: 445 of 1178 with over 2 ns of slack, 3039 um2
   ECO, after                     worst slack max  0.12  min  0.04

The clock check failed, and make stopped before ``reset_arcs`` and ``floorplan_final``, which we
then ran alone on the same database:

.. code-block:: text

   FAIL    core_clk_gating    gated minus free -0.103 ns at slow, limit 0.10 ns
   PASS    hold_area          10565 of 965720 um2, 1.09%, limit 8%
   PASS    utilization        52.9% (cells 0.9669 mm2, macros 0.9566 mm2, core 3.6342 mm2), allowed 40% to 53%

The 1,834 flops on free-running ``core_clk`` branches arrive at 3.051 ns on average at the slow
corner, and the 5,807 behind clock gates at 2.948 ns. The limit of 100 ps is our own, twice the
hold uncertainty, below which the skew is left to hold repair. The two new flops do not move a mean
over 1,834 flops, so the tree itself came out 3 ps beyond it. Hold repair covered the skew in this
run: sign-off's hold slack is given below, and the hold buffers take 1.09% of the cell area. The
check stays failed on this layout and we made no ECO for it.

Sign-off
--------

``signoff run --record -j 11`` on 34ea12f, the commit of run 23's views and routed picture, with
the final database after the ECO stage, from 01:17 UTC:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 158 s
   PASS  bench        17 of 17 items passed, 210 s
   PASS  crossings    18 of 18 items passed, 284 s
   PASS  slack        99 of 99 items passed, 728 s
   PASS  lvs          10 of 10 items passed, 1269 s
   PASS  drc          3 of 3 items passed, 1272 s
   PASS  gatesim      24 of 24 items passed, 1608 s
   OPEN  mutants      1 of 2 items passed, 1772 s
         fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   SIGNOFF OPEN lugworm (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

Every other check passed, among them coverage, antenna, routing, electrical, clocks, IR drop, power,
exceptions, rtl and the rebuilt views 9 of 9. The gate simulation ran all twelve bench runs, the new
cases included, on the synthesized and the final netlist from three random starts and from all
ones. The crossing check takes ``jtag_trst_n`` into ``u_tap_reset.first_stage`` as a synchronizer in
every mode. The control mutant bar is the pending row, with the same 13 of 20 as in run 22.

The own checks on the final database, from the flow run and the two targets run after it:

- Scan shift simulation on the final netlist: 33 passed.
- Four-state reset check on the final netlist: 15 passed.
- IR drop: 1.09% on VDD and 1.13% on VSS at the functional load, 6 passed.
- Floorplan check: 15 passed, 52.9%.
- The views' read-back checks and their fault cases passed.
- Clock check: 6 passed, 1 failed, as above.

``make reset_arcs`` gave:

===================================================  ==========  =================================
launch into capture                                  slack (ns)  endpoint
===================================================  ==========  =================================
core reset into ``core_clk`` registers, two periods  +3.713      ``u_correlator.partial_high[79]``
core reset into the mission outputs, one period      +0.216      ``m_cor_tdata[9]``
core reset into ``bus_clk``                          +1.656      ``u_registers.s_axil_rdata[20]``
core reset into ``tck``                              +3.828      ``u_tap.status_copy[0]``
bus reset into ``bus_clk`` registers, two periods    +27.547     ``u_registers.config_lambda[14]``
bus reset into the mission outputs, one period       +5.736      ``s_axil_rdata[6]``
bus reset into ``core_clk``                          +2.296      ``scan_out[0]``
core reset gate into ``s_ref_tready``                +1.842
core reset gate into ``s_pix_tready``                +3.285
===================================================  ==========  =================================

Results
-------

==================================  ===========  ===========
figure                              run 22,      run 23
                                    area ECO
==================================  ===========  ===========
sign-off verdict                    OPEN         OPEN
setup, worst mode and corner (ns)   +0.129       +0.102
hold, worst mode and corner (ns)    +0.050       +0.051
clock slew at typ, worst (ps)       82.1         91.5
cells and macros (um2)              1,924,046    1,923,496
utilization                         52.9%        52.9%
logic cells                         43,651       43,349
registers                           7,783        7,785
core_clk insertion, slow (ns)       3.029        2.973
gated minus free, slow (ns)         passed       -0.103
hold buffers                        0.76%        1.09%
power, workload run (mW)            53.87        54.16
IR drop, functional, VDD (%)        0.97         1.09
reset arcs into the mission         +0.424       +0.216
outputs, one period (ns)
==================================  ===========  ===========

Not checked
-----------

- The clock check's gating balance failed by 3 ps, as above.
- The mutant control bar stays open (``signoff/pending``).
- The chain query on the placed database was not run.
- Hold arcs of the models were not compared with the flat block, and ``make model_check`` was not
  run on this layout.
- ``make exceptions`` and ``make exception_faults`` were not run on this layout.
- The kit's extra DRC rules were not run on this GDS.
- All three resets together in mid-traffic are the power-up reset to the block. After them a frame
  waits for a reference line begun in step, as at power-up, and the integration notes ask both
  sources to start at one frame's first line. The block cannot tell this case from a power-up with a
  slow reference source.
