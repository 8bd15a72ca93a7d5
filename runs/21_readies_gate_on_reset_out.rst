Layout of the readies' gate on reset_out_n
==========================================

Run 21 lays out main's RTL at 60246e4, whose RTL and constraints are those of baa76c2. It differs from
run 20's in one place. ``ports_closed``, which holds ``s_pix_tready`` and ``s_ref_tready`` low from the
first edge of the core's internal reset, is now the inverse of ``reset_out_n`` instead of a second flop on
the reset synchronizer's first stage. Sign-off had failed run 20 on that flop:

.. code-block:: text

   FAIL  crossings    16 of 17 items passed
         fail reset/core_rst_n: core_rst_n to u_core_reset.first_stage: stage 1 of 2 (u_core_reset.first_stage)
         must feed one flip-flop of its own clock and nothing else, and feeds u_core_reset.ports_closed,
         u_core_reset.reset_out_n

Two flops on a metastable first stage can resolve it differently, so the readies could have closed one
edge after the internal reset. ``reset_out_n`` and its inverse change on the same edge.

The flow ran as ``make -j4 --output-sync=target final views clock_check scan_final reset_final ir_final
reset_arcs NUM_CORES=8`` in a clean clone of 60246e4 with an empty build folder, from 00:14 UTC, and
finished at 01:50. ``make exceptions``, ``make model_check`` and ``make floorplan_final`` ran afterwards
in the same folder at ca0d1aa's exception script. The views and the sign-off record are of 3b86604, which
adds only the views and the layout picture.

Stages
------

=====================  ===========  ==============================================================
stage                  time         result
=====================  ===========  ==============================================================
synthesis              35 s
floorplan              7 s
placement              2 min 15 s   16 chains, 15 of 481 flops and one of 480
clock tree             4 min 10 s   setup +0.005 ns after its repair
global route           9 min 17 s   overflow 0, 27.30% of the resources, setup -0.103 to +0.009 ns
routed stage           61 min 51 s  two repair rounds
ECO stage              13 min 54 s  six leaf buffers, 59 nets routed again
=====================  ===========  ==============================================================

The routed stage read worse before its repair than in run 20, and took one round more:

.. code-block:: text

   Routed, before repair          worst slack max -2.41  min -0.00
   Routed, after repair round 1   worst slack max -0.00  min  0.05   (199 nets routed again)
   Routed, after repair round 2   worst slack max  0.07  min  0.05   (10 nets routed again)

The -2.41 ns is read before the routed clock trees are balanced, with ``core_clk`` at 2.645 ns against its
3.0 ns target. Once the stage lifts it to 3.057 ns, 282 endpoints miss, and the first round repairs all
but eight of them. The ECO stage then gave:

.. code-block:: text

   ECO, before   worst slack max 0.07   min 0.05
   ECO leaf buffers: 6
   ECO cells upsized on short paths: 0
   ECO nets routed again: 59
   ECO antenna passes: 1, violations left: 0
   ECO, after    worst slack max 0.13   min 0.04

Reset arcs
----------

``make reset_arcs`` on the final database, slow corner, func:

=================================================  ===========  ======================================
launch into capture                                slack (ns)   endpoint
=================================================  ===========  ======================================
core reset into ``core_clk`` registers, two periods  +4.245     ``u_correlator.partial_low[142]``
core reset into the mission outputs, one period    +0.018       ``m_cor_tdata[11]``
core reset into ``bus_clk``                        +1.611       ``u_registers.s_axil_rdata[3]``
core reset into ``tck``                            +3.316       ``u_tap.status_copy[0]``
bus reset into ``bus_clk`` registers, two periods  +27.986      ``u_registers.config_lambda[10]``
bus reset into the mission outputs, one period     +6.110       ``s_axil_rdata[18]``
bus reset into ``core_clk``                        +2.107       ``scan_out[0]``
core reset gate into ``s_ref_tready``              +1.224
core reset gate into ``s_pix_tready``              +3.072
=================================================  ===========  ======================================

The one-period paths into the mission outputs meet with 18 ps to spare, against 220 ps in run 20. The
path runs from the reset synchronizer through the reset tree and a cleared ``m_cor_tdata`` register to
the port, under its output budget:

.. code-block:: text

      3.62 v u_core_reset.reset_out_n$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      7.21 v fanout2112/X (sg13g2_buf_2)         after an inverter, an o21ai and 13 buffers
      7.61 v u_resampler.m_cor_tdata[11]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      7.94 v m_cor_tdata[11] (out)
      7.95   data required time, after 3.30 ns of output budget
      0.02   slack (MET)

Sign-off's slack check reads the same constraints in func, bist and capture and gives +0.138 ns as the
worst setup slack over every endpoint, so it times this path 120 ps better or more. We have not traced the
difference between the two reads.

Sign-off
--------

``signoff run --record -j 11`` on 3b86604 with run 21's database:

.. code-block:: text

   PASS  crossings    17 of 17 items passed, 139 s
   PASS  slack        99 of 99 items passed, 387 s
   PASS  drc          3 of 3 items passed, 885 s
   OPEN  mutants      1 of 2 items passed, 1038 s
         fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   SIGNOFF OPEN lugworm (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

Every other check passed: equivalence, bench 17 of 17, coverage, antenna, LVS 10 of 10, gate simulation 24
of 24 on both netlists, routing, electrical, clocks, IR drop, power, exceptions and the rebuilt views 9 of
9. The control mutant bar is the pending row, with the same seven survivors as in ``make bench`` on
04309b2.

``make exceptions`` passed on this database, the first run of it since run 19. Each mode's process had run
out of memory on run 20 while it lifted the readies' reset-arc false path, and ca0d1aa counts a false path
of more than a million pin combinations in a second process that reads the SDC without it (constraints
notes, Endpoints under the exceptions). The five fault cases, one of them such a false path over the fit's
sample register, each end with exit status 1 on the placed database of this run.

The kit's extra DRC rules ran apart on the same GDS, with ``extra_rules = true`` in an uncommitted copy
of the configuration, as ``signoff run --only drc -j 3`` from 01:52 UTC:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 13175 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
         note: density was not checked

The latch-up rules LU.c and LU.c1 took most of it, 3 hours and 36 minutes in one process.

Results
-------

==================================  ===========  ===========
figure                              run 20       run 21
==================================  ===========  ===========
sign-off verdict                    FAIL         OPEN
crossings                           16 of 17     17 of 17
setup, worst mode and corner (ns)   +0.089       +0.138
hold, worst mode and corner (ns)    +0.044       +0.042
clock slew at typ, worst (ps)       99.8         85.4
cells and macros (um2)              1,925,665    1,921,366
utilization                         53.0%        52.9%
core_clk insertion, slow (ns)       3.013        3.060
hold buffers                        1.00%        0.63%
registers                           7,784        7,783
logic cells                         43,297       43,190
power, workload run (mW)            54.06        54.51
reset arcs into the mission         +0.220       +0.018
outputs, one period (ns)
exception coverage                  out of       pass
                                    memory
==================================  ===========  ===========

The own checks on the final database: clock check 7 passed (``core_clk`` 3.060 ns, ``bus_clk`` 3.055 ns,
balance 5 ps), scan shift 33 passed, reset check 15 passed, IR drop 0.96% and 0.90% at the functional
load, 0.47% and 0.49% under BIST, 0.21% and 0.18% in shift, floorplan check 15 passed with 16 chains of
480 to 481 flops and 52.9% (0.9647 mm2 of cells and 0.9566 mm2 of macros in the 3.6342 mm2 core), the
views' read-back checks and fault cases, and ``make model_check`` within 7 ps of the flat block at every
interface.

Not checked
-----------

- The mutant control bar stays open (``signoff/pending``).
- The chain query on the placed database was not run. The map's format check passed (test notes,
  What was run and what is not delivered).
- Hold arcs of the models were not compared with the flat block.
- Sign-off counts 66,327 more excepted endpoints than the exception script, unexplained (constraints
  notes).
