Layout of the pairing repair
============================

Run 20 lays out the second round of reference pairing repairs and the stream readies that close on
the first edge of the internal reset:

- The reference source gives the frame number on every line, the reference input paces itself on
  the next pixel frame and keeps the lead within three frames after any number of BIST runs or
  core resets, and a frame whose marked line was lost starts at once without reference lines.
- ``s_pix_tready`` and ``s_ref_tready`` end in a gate with ``ports_closed``, a second flop on the
  core reset synchronizer's first stage.
- The reset-arc paths into the stream and AXI4-Lite outputs are timed in one period with the port
  budgets, and the readies' reset-arc paths are false behind the gate.

The flow ran as ``make -j4 --output-sync=target final views clock_check scan_final reset_final
ir_final exceptions reset_arcs NUM_CORES=8``, from 20:45 UTC. Synthesis to the clock tree ran in a
clean clone with an empty build folder, on files equal to fdccb38's. The route stage and the ECO
stage ran again in the same folder after two fixes to the flow. The stages that ran before a fix
read no file that the fix changed, so the final database is that of 926d850's files, and the views
and sign-off are of 4b6a865.

Two crashes in the routed stage
-------------------------------

The first two layouts (the second with the final RTL) stopped in the routed stage, after the first
repair round, as the changed nets went back to the router:

.. code-block:: text

   Nets routed again: 227
   Signal 11 received
   Command terminated by signal 11

Both repairs had removed buffers (``RSZ-0059``, four and three), which joins two extracted nets into
one, and run 19's repair removed none. The incremental router times the nets it routes, and a joined
net still carries the extraction of its two parts. bd38dc2 makes the routed and ECO repairs keep
every buffer (``-skip_buffer_removal``) and gives every net placement estimates before
``global_route -end_incremental``. The third layout passed the same point with the same 227 nets.

The first layout also timed ``scan_out`` in one period through the reset arcs, and the repair stopped
at -0.544 ns on ``scan_out[15]``. ``scan_out`` carries the chains' last flops, which nothing samples
in mission, and the tester holds both port resets through scan, so it keeps two periods
(constraints notes, Reset arcs).

To the ECO stage
----------------

=====================  ===========  ==============================================================
stage                  time         result
=====================  ===========  ==============================================================
synthesis              35 s
floorplan              7 s
placement              2 min 5 s    16 chains of 481 flops
clock tree             3 min 34 s   setup -0.240 ns on 4 endpoints after its repair
global route           13 min 36 s  overflow 0, 27.21% of the resources, setup -0.286 ns on one endpoint
routed stage           40 min 47 s  one repair round
=====================  ===========  ==============================================================

.. code-block:: text

   Routed, before repair          worst slack max -1.15  min -0.07
   Routed, after repair round 1   worst slack max  0.04  min  0.05

The one-period reset-arc paths into ``m_cor_tuser`` were the repair's first endpoints. They run from
the reset synchronizer through the reset tree and ``u_resampler.output_line`` to the port.

The ECO stage
-------------

The first ECO read -0.34 ns after its reroute, where its repair had read +0.168:

.. code-block:: text

   fail setup/shift/slow_1p08V_125C: -0.34371 ns (at least 0), core_rst_n to u_correlator.u_tag_gate.u_cell/SCE;
        7 of 24586 endpoints miss, by 2.253 ns in all

In the test modes ``core_rst_n`` reaches the clock gates' test enable directly, under the 8.333 ns
bound on asynchronous inputs. The ECO ran ``repair_design`` after the timing repair, and it split that
enable with ``sg13g2_buf_1`` cells sized on estimates (``fanout8672``, 175 fF, 0.96 ns). 926d850 runs
``repair_design`` first, so that the timing repair sizes what it adds. The ECO then gave:

.. code-block:: text

   ECO, before   worst slack max 0.05   min 0.05
   ECO leaf buffers: 4
   ECO cells upsized on short paths: 0
   ECO nets routed again: 67
   ECO antenna passes: 1, violations left: 0
   ECO antenna buffers: 0, violations left: 0
   ECO, after    worst slack max 0.10   min 0.04

Reset arcs
----------

``make reset_arcs`` on the final database, slow corner, func:

=================================================  ===========  ====================================
launch into capture                                slack (ns)   endpoint
=================================================  ===========  ====================================
core reset into ``core_clk`` registers, two periods  +4.554     ``u_correlator.partial_high[79]``
core reset into the mission outputs, one period    +0.220       ``m_cor_tuser[0]``
core reset into ``bus_clk``                        +0.747       ``u_registers.s_axil_rdata[16]``
core reset into ``tck``                            +3.468       ``u_tap.status_copy[11]``
bus reset into ``bus_clk`` registers, two periods  +28.058      ``u_registers.config_lambda[3]``
bus reset into the mission outputs, one period     +5.852       ``s_axil_awready``
bus reset into ``core_clk``                        +2.496       ``scan_out[0]``
``ports_closed`` into ``s_ref_tready``             +2.089
``ports_closed`` into ``s_pix_tready``             +3.814
=================================================  ===========  ====================================

On run 19's database the same check fails, as it should: the core reset into the mission outputs
reads -1.213 ns at ``m_cor_tuser[11]``, and no ``ports_closed`` exists.

Sign-off
--------

The views were built from the final database and committed at 4b6a865, and ``signoff run --record
-j 12`` ran on that commit:

.. code-block:: text

   FAIL  crossings    16 of 17 items passed, 275 s
         fail reset/core_rst_n: core_rst_n to u_core_reset.first_stage: stage 1 of 2 (u_core_reset.first_stage)
         must feed one flip-flop of its own clock and nothing else, and feeds u_core_reset.ports_closed,
         u_core_reset.reset_out_n
   SIGNOFF FAIL lugworm (not signed off): 28 passed; failed: crossings; open: mutants

The gate's flop sampled the first stage beside ``reset_out_n``, and two flops can resolve a metastable
first stage differently, so the readies could close one edge after the internal reset. baa76c2 gives
the gate the inverse of ``reset_out_n``, which falls on the same edge, so the first stage feeds one
flop. That RTL is not laid out: a new layout and sign-off take about two hours, more than this round
had left.

Every other check passed: slack 99 of 99, equivalence, antenna, DRC 3 of 3 with the kit's main rules,
LVS 10 of 10, gate simulation 24 of 24 on both netlists, routing, electrical, clocks, IR drop, power
and the rebuilt views 9 of 9. ``make model_check`` read the models with the reset arcs within 7 ps
of the flat block at every interface (integration notes, Model check).

Results
-------

==================================  ===========  ===========
figure                              run 19       run 20
==================================  ===========  ===========
sign-off verdict                    OPEN         FAIL
setup, worst mode and corner (ns)   +0.157       +0.089
hold, worst mode and corner (ns)    +0.051       +0.044
clock slew at typ, worst (ps)       86.3         99.8
cells and macros (um2)              1,924,289    1,925,665
utilization                         52.9%        53.0%
core_clk insertion, slow (ns)       3.040        3.013
hold buffers                        0.89%        1.00%
registers                           7,773        7,784
logic cells                         43,248       43,297
power, workload run (mW)            54.44        54.06
reset arcs into the stream ports    +4.376, two  +0.220, one
(ns)                                periods      period
==================================  ===========  ===========

The own checks on the final database: clock check 7 passed, scan shift 33 passed, reset check 15
passed, IR drop 1.03% and 0.95% at the functional load, 0.46% and 0.47% under BIST, 0.20% in shift,
floorplan check 15 passed with 16 chains of 481 flops and 53.0% (0.9690 mm2 of cells and 0.9566 mm2
of macros in the 3.6342 mm2 core), and the views' read-back checks and fault cases passed.

Not checked
-----------

- ``make exceptions`` failed. Each mode's process was killed out of memory (45 GB) while it lifted
  the false path into the two stream readies to count its endpoints, so exception coverage was not
  measured on run 20.
- The kit's extra DRC rules were not run, as in runs 17 to 19.
- The mutant control bar stays open (``signoff/pending``).
- The chain format check and the chain query on the placed database were not run.
- Hold arcs of the models were not compared with the flat block.
- Main's RTL after baa76c2 was not laid out or signed off.
