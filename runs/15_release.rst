Release 1.0
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of e8a3fa3, with an empty build folder, ``make -j4`` and eight
threads. It builds every stage, the views and the own checks, runs the
sign-off command with ``--release`` and then the routed floorplan check.
It gave the block of run 13 again and SIGNOFF PASS, 31 passed, and
``make signoff`` ended with the floorplan check's utilization failure.

Two attempts came before it. Their causes and fixes follow the results.

Release run
-----------

The run started at 06:10 and ended at 09:12 (UTC), on a machine that had
replaced the one of the earlier attempts. Nothing else ran on it. Every
stage took about twice as long as in the first attempt, with the same
thread count:

=====================================  ============  ================
stage                                  seconds       first attempt
=====================================  ============  ================
synthesis                              92            48
floorplan                              19            15
placement                              379           about 204
clock tree                             652           263
global route                           1,154         472
detailed route, repair and upsizing    5,016         2,540
finish and GDS                         347           about 234
views and own checks                   about 1,350   not timed
sign-off run, ``-j 8``                 1,780         not timed
whole run                              10,959
=====================================  ============  ================

The layout is that of runs 12 and 13. Global routing had no overflow at
28.51% usage, and the routed stage read the same slack as in run 13:

.. code-block:: text

   Total          1813696        517024           28.51%             0 /  0 /  0
   Routed, before repair
   worst slack max -0.52
   worst slack min -0.16
   Routed, after upsizing
   worst slack max 0.06
   worst slack min 0.05
   [INFO DRT-0199]   Number of violations = 0.

``make picture_final`` on the release database drew ``runs/routed.png``
byte for byte, and ``make model_check`` on the release views wrote the
model comparison that ``doc/model_compare.rst`` holds, line for line.

Sign-off
--------

.. code-block:: text

   signoff run signoff/lugworm.toml --release -j 8
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  bench        17 of 17 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  placement    3 of 3 items passed, 214 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  crossings    17 of 17 items passed, 241 s
   PASS  antenna      1 of 1 items passed, 257 s
   PASS  grid         7 of 7 items passed, 382 s
   PASS  parasitics   3 of 3 items passed, 550 s
   PASS  electrical   46 of 46 items passed, 553 s
   PASS  slack        99 of 99 items passed, 566 s
   PASS  corners      21 of 21 items passed, 572 s
   PASS  macros       7 of 7 items passed, 754 s
   PASS  power        5 of 5 items passed, 1021 s
   PASS  routing      6 of 6 items passed, 1279 s
   PASS  gatesim      24 of 24 items passed, 1453 s
   PASS  exceptions   3 of 3 items passed, 1484 s
   PASS  clocks       55 of 55 items passed, 1484 s
   PASS  constrained  40 of 40 items passed, 1485 s
   PASS  sdc          54 of 54 items passed, 1487 s
   PASS  ir           2 of 2 items passed, 1574 s
   PASS  drc          3 of 3 items passed, 1595 s
   PASS  lvs          10 of 10 items passed, 1733 s
   PASS  rtl          6 of 6 items passed, 1755 s
   PASS  mutants      2 of 2 items passed, 1779 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lugworm: 31 passed; not applicable: frozen, levels, faults

The record check compared the 18 figures of ``runs/signoff.csv`` with the
run's and found each equal. In a release the command runs 590 rules of the
kit's deck and leaves out its extra rules. The deck's notes, as in run 13:
the macros are black boxes and density was not checked. LVS compared
491,494 instances, 59,350 nets and 269 ports.

=====================================  ==============  ==============
figure                                 run 13          run 15
=====================================  ==============  ==============
setup slack, worst mode and corner     +0.064952 ns    +0.064952 ns
hold slack, worst mode and corner      +0.048765 ns    +0.048765 ns
power, slow corner, workload           69.713 mW       69.713 mW
cell area                              1.0230 mm2      1.0230 mm2
utilization after routing              54.47%          54.47%
DRC rules run                          862             590
DRC time                               14,622 s        1,595 s
sign-off verdict                       30 passed       31 passed
=====================================  ==============  ==============

Run 13 ran with ``--record``, so its record check was not applicable, and
with the kit's extra rules. The release adds the record check.

Own checks
----------

=================================  ==========================================================
check                              result
=================================  ==========================================================
clock check                        6 passed, ``core_clk`` 3.022 ns, ``bus_clk`` 2.995 ns at slow, hold buffers 0.44%
view read-back                     LEF and the five SDC files pass, with the fault cases
chain trace, final database        16 chains, every link traced, with the swapped-flop fault case
scan shift, final netlist          33 passed
reset check, final netlist         15 passed
IR drop at 1.25 times              functional 1.06% / 0.99%, BIST 0.55% / 0.52%, shift 0.20% / 0.19%
exception coverage                 no exception over a data path in one clock
floorplan check, final database    14 passed, utilization FAIL
=================================  ==========================================================

.. code-block:: text

   FAIL    utilization        54.5% (cells 1.0230 mm2, macros 0.9566 mm2, core 3.6342 mm2), allowed 40% to 53%
   PASS    scan_chains        16 chains of 478 to 479 flops, mean 478.9, spread 0.20% (limit 2%), 7663 of 7721 scan flops, 1 lockup latches

``make signoff`` therefore exited with status 2 after the sign-off
verdict. The item stays in ``signoff/pending`` (run record 14).

First attempt at bfc4eb9
------------------------

The first attempt started from an empty build folder at bfc4eb9 and built
the flow to GDS in 63 minutes by the stage logs, with the same block as
runs 12 and 13. Two things stopped it before the sign-off command judged
anything.

The command refuses ``--record`` beside ``--release``, and ``make signoff``
passed both:

.. code-block:: text

   signoff run signoff/lugworm.toml --record --release -j 8
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

We ran the rebuilt check alone on that build before starting again
(``--only rebuilt``). It failed four of the six timing models, each on the
order of the two recovery arcs of ``jtag_trst_n``, whose values were the
same:

.. code-block:: text

   FAIL  rebuilt      5 of 9 items passed, 1 s
     fail views/lugworm_slow.lib: 4 entries differ from build/lugworm/views/lugworm_slow.lib:
       lugworm/jtag_trst_n/timing/timing_type (setup_falling against setup_rising), ...

``write_timing_model`` gives the timing groups of a pin in no fixed order,
and run 13's build had given the other order. The fixes:

- ``make signoff`` takes ``--record`` from ``SIGNOFF_FLAGS``, which the
  release run sets to ``--release`` (e602757).
- ``flow/lugworm_views_model.tcl`` sorts the timing groups of each pin by
  their text (be6a861). The models were written again from the release
  build, with the same lines in a new order, and committed. The rebuilt
  check then passed 9 of 9 on them.

Second attempt on the first attempt's flow
------------------------------------------

The flow inputs of e8a3fa3 equal those of bfc4eb9. We moved the first
clone to e8a3fa3 and ran ``make signoff`` in it again. Every flow stage
found its results up to date, and make rebuilt the views, ran the own
checks and the sign-off in 31 minutes. The sign-off gave SIGNOFF PASS, 31
passed, with the figures above, and the routed floorplan check failed
utilization at 54.5%. Since its build folder was not empty, it does not
count as the release run.

A clean run of e8a3fa3 then started on the same machine and was cut off
in detailed routing when the machine shut down. The release run above
started again from nothing.

Not run
-------

- The kit's extra DRC rules, which a release leaves out. Run 13 ran them
  on the same layout.
- Density and the macros' insides, which the deck does not check.
- The chain format check and the chain query on the placed database of
  the test engineering notes. ``make views`` traced every link on the
  final database, and the rebuilt check found the map equal to the
  committed one.
