CI time
=======

CI (``.ci/run``) runs the sign-off command's lock, design, bench, coverage
and mutants, the flow through placement, ``signoff run --early`` on the
placed database, the floorplan check and its fault test, the scan shift
simulation and the four-state reset check on the placed netlist. It aims at
20 minutes on a 15-core machine, and had taken 985 s on one landing and 27
minutes on another.

Cause
-----

- ``.ci/run`` called ``make -k ci`` without ``-j`` and without
  ``NUM_CORES``. Every step ran in turn with the Makefile's default of four
  threads, so eleven of the fifteen cores stayed idle. The bench step needs
  no layout but waited for the flow.
- The bench step is the largest. From the two runs below, about 180 s of it
  does not scale with ``-j`` (the preamble before the first mutant and the
  last survivor proofs), and about 1,200 s of CPU in the mutant runs is
  shared by the cores.
- The scan shift simulation compiled the 40 MB of C++ that Verilator makes
  from the placed netlist at the default ``-Os``. That took 71 s of its 122 s
  build, while the simulation runs for 0.4 s.

.. code-block:: text

   - Verilator: Walltime 121.669 s (elab=3.389, cvt=44.289, bld=70.928); cpu 52.193 s on 4 threads
   - Verilator: Walltime 60.238 s (elab=2.663, cvt=39.738, bld=15.303); cpu 46.162 s on 4 threads

The second line is the same build with ``-MAKEFLAGS OPT_FAST=-O0``. Its run
shifts all 16 chains in 0.36 s against 0.44 s, and the broken-chain variant
(``--break``) still fails chains 3 and 12 with 243 wrong bits each.
Verilator's own ``-O0`` took 641 s to build and was dropped.

Fix
---

- ``.ci/run`` runs ``make -k -j`` with ``--output-sync=target`` and gives
  half of ``nproc`` to ``NUM_CORES`` (the flow and the checks after it) and
  the rest to ``BENCH_CORES`` (the bench step), 8 and 7 on 15 cores.
- The bench step starts at once beside synthesis. The floorplan fault test
  starts after the floorplan. ``signoff run --early``, the floorplan check,
  the scan shift simulation and the reset check start together after
  placement, and the placed netlist is written once for both simulations.
- ``signoff run --early`` takes ``-j $(NUM_CORES)``. Before, it took the
  command's own default and used 4.4 cores on average.
- The ORFS sub-make runs with ``-j1``. Its synthesis rule names
  ``1_2_yosys.v`` and ``1_2_yosys.sdc`` as two targets of one recipe, so a
  parallel make would start synthesis twice at once. Make prints
  ``warning: -j1 forced in submake`` once for each stage.
- The scan shift simulation compiles its C++ at ``-O0``, on ``--jobs``
  build jobs.

Nothing in ``flow/`` changed. The placed databases of both runs below (four
and two threads) and a placement of the same flow scripts on eight threads
give the same name, master, location and orientation for all 56,487
instances (a ``dbInst`` dump of each ``placed.odb``). Their ``synth.v`` and
``chain_map.tsv`` are equal byte for byte.

Measurements
------------

Both runs started from an empty build folder with an empty ``HOME``,
``TMPDIR=/tmp`` and ``TERM`` unset. The machine was shared with another flow
on eight threads and with other jobs (load average 2 to 18), so each step's
CPU time is given beside its wall time. Both runs were held to four cores.

- Before: each target of ``make ci NUM_CORES=4`` in turn, 19:23 to 19:43
  UTC. This is what ``.ci/run`` ran on any machine.
- After: ``make -k -j 4 --output-sync=target ci NUM_CORES=2 BENCH_CORES=2``
  under ``taskset -c 0-3``, 20:33 to 20:46 UTC, which is what ``.ci/run``
  now gives a four-core machine.

=====================================  =============  =============
step                                   before, s      after, s
                                       (wall / CPU)   (wall / CPU)
=====================================  =============  =============
synthesis                              67 / 75        64 / 68
floorplan                              22 / 29        23 / 26
placement                              240 / 522      257 / 381
bench, coverage, mutants               484 / 1,483    787 / 1,299
``signoff run --early``                73 / 322       306 / 290
floorplan check and fault test         16 / 16        11 / 11
scan shift simulation                  133 / 316      131 / 93
reset check                            9 / not read   15 / 8
whole of ``make ci``                   1,044 / 2,770  787 / 2,178
=====================================  =============  =============

Before, the whole is the sum of the steps. After, the steps overlap and the
bench step is the whole run, with the flow and its checks done at 20:44. The
CPU time fell mostly in the scan build and in placement. The global placer
is no faster on eight threads than on two (104 s on 4.6 cores against 98 s),
while the repair of slew and load after it gains (62 s against 104 s).

``.ci/run`` itself, from a clean clone of 86f9284 with an empty ``HOME`` under
``taskset -c 0-3``, took 793 s, 6 s of it to install packages:

.. code-block:: text

   make ci exit status 0
   CI: 26 passed, 0 failed

On the 15-core machine, ``.ci/run`` from a clean clone of 2c2923f with an
empty ``HOME`` took 582 s, with the lock check passing and the same 26
checks passed and none failed. The flow of run 13 ran beside it on eight
threads for the whole time, so the figure is an upper bound. At 4bcc90a it
took 528 s, beside the sign-off run of run 13 and a flow variant on six
threads. At bfc4eb9, under ``taskset -c 8-14``, where ``nproc`` gives 7,
it took 533 s beside the flow of the release run on the other eight cores,
again with 26 passed and none failed.

At 34213c6, on the machine of the release run (run 15), whose flow stages
took about twice as long as on the earlier one, ``.ci/run`` took 825 s
alone on 15 cores, with 26 passed and none failed.

Before that run we expected about 6 minutes on 15 cores. The flow
through placement took 294 s on eight threads (56 s synthesis, 22 s
floorplan, 216 s placement), and the checks after it take about 75 s (73 s
for ``signoff run --early`` and 60 s for the scan build on four cores). The
bench step on seven cores comes to about 350 s from the 180 s and 1,200 s
above.

What failed or went unchecked
-----------------------------

- The runs on 15 cores up to bfc4eb9 shared the machine with a flow on
  eight threads, so CI alone on that machine was not timed. The run at
  34213c6 was alone on a slower machine.
- The 27-minute run was not reproduced and its log was not read. A serial
  run on four threads on a loaded machine, as in the first run above, is
  the likely cause.
- The lock check was N/A in the four-core runs, whose checkouts had no lock
  to compare with. It passed in the run on 15 cores.
