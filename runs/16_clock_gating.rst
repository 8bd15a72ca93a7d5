Register-bank clock gating and the tree by level
================================================

Release 1.0 (run 15) routed to 1.9796 mm2 of cells and macros in the
3.6342 mm2 core, 54.5% against 53%. At 53% the block may hold
1.926 mm2. We read three causes on run 15's databases and changed all
three in one run:

- 2,690 flops took their enable through a mux in front of D, each with a
  fanout-8 buffer tree from its enable. Every ``core_clk`` and ``bus_clk``
  bank of eight or more bits on one enable now sits behind a clock gate
  (specification on the branch ``gated``, Clock gating): 154 new gates, 100 of them in the
  resampler, where the stage banks are gated in copies of at most eight
  flops with their enables from flops.
- The builder's stock tree was all ``sg13g2_buf_16`` with 355 dummy loads.
  The tree is now built by level: ``sg13g2_buf_8`` leaves, ``sg13g2_buf_16``
  at leaves that drive a gate, a buffer every 400 um chosen by the builder
  from the two sizes, and no dummy loads.
- 780 tie cells each drove one macro pin. They are shared in groups of up
  to eight pins along each macro's edge.

Run 16 is ``make -j4 --output-sync=target signoff NUM_CORES=8`` in a clean
clone of cac2065, on the branch ``gated``, with an empty build folder.

Trials before the run
---------------------

Each idea was judged after the clock tree on an existing placement, in a
flow variant of its own on four threads, before the run.

=====================================================  ==========  =========  ============
trial                                                  own tree    setup      cells and
                                                       (ns)        after      macros after
                                                                   tree (ns)  tree (mm2)
=====================================================  ==========  =========  ============
run 15 as built                                        2.391       -0.430     1.9759
new tree on run 15's placement (old RTL)               2.260       -0.268     1.9456
gated RTL (655d6c4), new tree                          2.145       -0.324     1.9265
gated RTL, new tree, leaves that drive flops ``buf_8``  2.140       -0.324     1.9103
=====================================================  ==========  =========  ============

The first gated trial missed the 1.9205 mm2 that the plan sets after the
tree. The tree had grown back to 71,741 um2, because the builder gives a
leaf under a clock gate its tree buffer, ``sg13g2_buf_16``, and 768 such
leaves drove 4.6 flops on average. The flow now sizes every leaf that
drives only flops to ``sg13g2_buf_8`` after the tree is built
(``flow/lugworm_clock.tcl``), and the tree fell to 55,020 um2.

A review of the gated RTL by concrete cases found that a flop behind a
closed gate keeps a random start in a simulation that begins in reset:
9 of 40 workload seeds and 7 of 16 register seeds of the bench failed
from random starts, where release 1.0 passed. Every gate now opens in
reset through its test enable, and run 16 carries that fix (design
review on the branch, J1).

Area by cause
-------------

Each figure is ``scripts/area_causes.tcl`` on the stage's database, fill
left out, in um2.

=====================================  =========  =========  =========  =========  =========  =========
cause                                  run 15     run 16     run 15     run 16     run 15     run 16
                                       placed     placed     tree       tree       routed     routed
=====================================  =========  =========  =========  =========  =========  =========
flops and logic                        862,640    820,987    862,747    821,061    862,862    821,277
clock gates                            617        5,367      617        5,367      617        5,367
clock tree buffers                     0          0          70,596     56,734     70,673     56,834
clock tree dummy loads                 0          0          8,105      0          8,105      0
fanout buffers                         49,089     43,778     49,167     43,899     49,317     44,123
long-wire buffers                      15,947     15,417     16,037     15,462     16,587     15,834
hold buffers                           0          0          2,743      4,082      4,458      6,760
timing repair buffers                  0          0          1,475      3,798      1,825      4,157
tie cells                              6,162      1,292      6,162      1,292      6,162      1,292
antenna diodes                         0          0          0          0          795        757
port buffers and lockups               1,495      1,495      1,571      1,511      1,571      1,511
macros                                 956,639    956,639    956,639    956,639    956,639    956,639
cells and macros                       1,892,588  1,844,974  1,975,860  1,909,847  1,979,610  1,914,551
utilization                            52.1%      50.8%      54.4%      52.6%      54.5%      52.7%
=====================================  =========  =========  =========  =========  =========  =========

The run 15 column after routing is its final database and the run 16
column its routed database before fill. The block is 65,000 um2 smaller
after routing, 11,400 um2 under the 1.926 mm2 that 53% allows:

- gating takes 41,600 um2 of flops and logic and 5,200 um2 of fanout
  buffers off, for 4,750 um2 of new gates;
- the tree by level is 22,000 um2 smaller with 154 more gates to clock;
- shared ties save 4,870 um2;
- hold and timing repair buffers grow by 4,630 um2 (below).

Routed
------

Global routing had no overflow at 27.42% usage (28.51% in run 15), and
setup after its repair was -0.035 ns on one endpoint. The tree is faster
on the extraction than on the estimates, so the routed stage added two
delay cells at the root of ``core_clk``. The routed repair met timing on
its own extraction, and the extraction after the incremental route did
not:

.. code-block:: text

   Routed, before repair
   worst slack max -0.83
   worst slack min -0.07
   tns max -8.91
       final |  0 |  24 |  0 |  0 |  9 | +0.0% |  0.064 | -233.3 |  0.0 |  0 | u_fit.sample\[8\]$_DFF_PN0_/D
   Routed, after repair
   worst slack max -0.61
   worst slack min 0.05
   tns max -16.28
   [INFO DRT-0199]   Number of violations = 0.

The two worst paths on the final extraction at the slow corner, read
with the flow's constraints:

.. code-block:: text

   Startpoint: u_fit.select[10]$_DFF_PN0_
   Endpoint: u_fit.sample[8]$_DFF_PN0_
        2    0.113    0.587    0.685    4.583 v fanout6941/X (sg13g2_buf_1)
        9    0.166    0.854    0.887    5.470 v fanout8337/X (sg13g2_buf_1)
        8    0.098    0.504    0.711    6.181 v fanout6940/X (sg13g2_buf_1)
        1    0.084    1.528    1.372   10.317 v _133001_/Y (sg13g2_nand4_1)
                            2.895   11.228   clock network delay (propagated)
                                    -0.605   slack (VIOLATED)

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_correlator.sums[286]$_DFF_PN0_ (max delay 8.0 ns)
        8    0.152    0.958    0.832    5.588 ^ fanout8330/X (sg13g2_buf_1)
                                    -0.49    slack (VIOLATED)

The cause is drive strength on nets that the incremental route
lengthened. The repair sized these cells on the extraction before the
route, and the fanout buffers at the smallest size (``sg13g2_buf_1``,
0.85 to 0.96 ns of slew) and a ``sg13g2_nand4_1`` on 84 fF (1.53 ns)
took the new wires. The capture flop's clock also arrives 0.28 ns before
the launch flop's. In run 15 the same repair ended at +0.076 ns and the
extraction after the route read +0.06 ns.
The hold buffers grew because 174 gate clock pins run ahead of their
flops and the port inputs are budgeted from the mean arrival.

The gated RTL therefore reaches the area but not setup at its routed
stage, and under the plan's revision for release 1.1 it does not land
until it does. The next run keeps the RTL and the tree and changes the routed
stage:

- a scripted ECO stage on the routed database that repairs on the final
  extraction and routes again until setup holds;
- fanout buffers of at least ``sg13g2_buf_2`` on nets that the repair
  sizes on estimates.

Own checks and sign-off
-----------------------

The own checks of ``make signoff`` ran on run 16's final database:

=====================================  ====================================================
check                                  result
=====================================  ====================================================
clock check                            7 passed, ``core_clk`` 3.024 ns and ``bus_clk``
                                       2.955 ns at slow, gated minus free -0.028 and
                                       -0.015 ns, hold buffers 0.71%
scan shift, final netlist              33 passed, 16 chains
four-state reset, final netlist        15 passed
IR drop at 1.25 times the power        functional 0.99 and 1.02%, BIST 0.54 and 0.46%,
                                       shift 0.19 and 0.22% (VDD and VSS)
exception coverage                     pass
views read-back and fault cases        pass
=====================================  ====================================================

The sustained functional power of ``scripts/ir_drop.py`` is 112.82 mW
before its factor, against 121.5 mW in run 15.

Sign-off's ``gatesim`` ran every bench run from three random starts and
from all ones on the synthesized and the final netlists, and all 48 runs
of each passed, so the gates' opening in reset holds on both netlists.
The sign-off run itself had not ended when this record was written. Its
verdict cannot pass, since the slack check reads the routed miss, the
committed views are release 1.0's and the mutant control bar is 13 of 20.

What failed or went unchecked
-----------------------------

- Setup after routing, -0.61 ns on the routed stage's last extraction.
- The mutant control bar, 13 of 20 with the extra bench against 14, and
  12 of 20 with the locked bench alone. Four survivors are equivalent by
  reading, and their proofs do not finish in the check's time.
- The buffers above the leaves are all ``sg13g2_buf_16``, as the builder
  chose them from the two sizes. Sizing them by wire was not tried.
- The views were not rebuilt into ``views/``, no ``--record`` run passed
  and no release run was made.
