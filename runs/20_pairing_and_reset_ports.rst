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
ir_final exceptions reset_arcs NUM_CORES=8``. Synthesis to the clock tree ran in a clean clone with
an empty build folder, the route stage and the ECO stage again in the same folder after two fixes
to the flow. The stages that ran before a fix read no file that the fix changed, so the final
database is that of 926d850's files, and the views and sign-off are of 4b6a865.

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

SIGNOFF_RESULTS
