Layout of the kept reference record
===================================

Run 22 lays out main's RTL at 9b98de7. The reference input's record of the line that it began last, its
frame number and known bit, no longer clears with the core reset. It clears only at a ``core_clk`` edge at
which both internal resets are asserted, as at power-up. A core reset alone clears the record's mark, as a
BIST flush does.

Two faults of reference pairing came from the reset of that record:

- A frame whose marked reference line was taken before a core reset waited at its first beat for good when
  no reference line began in step after the reset. With frames of one line the cut line's rest is
  discarded and nothing follows it, and with frames of two lines line 1 starts at the source's first beat
  and is discarded whole. With nothing stored and nothing begun, the pixel input had no line to decide
  from.
- Core resets that each cut the first line begun after the previous one moved the reference on by a line
  each, since the pace read no record after a reset. Nine such resets left the reference nine frames ahead.

Bench
-----

The bench gained vectors of one-line and two-line frames from the model and five tests (verification
notes, Cases of reference pairing). We ran each on 0e25c1d's RTL with 9b98de7's bench, the three kept
record cases and the ten resets with two-line frames each alone in a local copy of the bench that called
only that test. That copy labelled the whole-line cases "B alone" (two-line frames) and "C alone" (one-line
frames):

.. code-block:: text

   frame 2 of one line after a core reset in its marked reference line: traffic not done after 40960 cycles
     (1 output lines outstanding at beat 0, 1 pixel lines queued at beat 0, 0 reference lines queued at
     beat 511, s_pix_tvalid 1 tready 0, s_ref_tvalid 0 tready 1)
   B alone: traffic not done after 40960 cycles (2 output lines outstanding at beat 0, ...)
   C alone: traffic not done after 40960 cycles (1 output lines outstanding at beat 0, ...)
   32 frames of 1 lines after 9 core resets at reference line ends, pixel source presenting a start of
     frame: the marked reference lines of 10 frames were taken before the last event, at most 4 allowed
   16 frames of 2 lines after 10 core resets at reference line ends, pixel source presenting a start of
     frame: the marked reference lines of 5 frames were taken before the last event, at most 4 allowed

After the nine resets with one-line frames the old RTL also put out nine lines measured against another
frame's reference line, each with 512 wrong beats, and the run ended at the watchdog. On 9b98de7 both resets
runs pass, with seed 1 in 7.7 s and seed 2 in 8.5 s, and every other run passes unchanged. The same local
copy, built on 527cc0f's RTL, ran each of the five alone, and each ended with ``BENCH PASS``. The nine resets
with one-line frames now cut nine pixel frames, one a reset, and two frames run without reference lines.

Flow
----

The flow ran as ``make -j4 --output-sync=target final views clock_check scan_final reset_final ir_final
reset_arcs NUM_CORES=8`` in a clean clone of 9b98de7 with an empty build folder, from 07:00 UTC to 09:27.

=====================  ===========  ==============================================================
stage                  time         result
=====================  ===========  ==============================================================
synthesis              40 s
floorplan              10 s
placement              2 min 15 s   16 chains, 15 of 481 flops and one of 480
clock tree             4 min 11 s
global route           12 min 11 s  overflow 0, 27.42% of the resources, setup -0.647 to -0.150 ns
routed stage           81 min 49 s  three repair rounds
ECO stage              14 min       six leaf buffers, 12 cells upsized, 70 nets routed again
ECO stage of f1dd3be   24 min       as above, and 734 cells stepped down, 1,252 nets routed again
=====================  ===========  ==============================================================

.. code-block:: text

   Routed, before repair          worst slack max -3.58  min -0.17
   Routed, after repair round 1   worst slack max  0.02  min  0.05   (287 nets routed again)
   Routed, after repair round 2   worst slack max -0.08  min  0.05   (33 nets routed again)
   Routed, after repair round 3   worst slack max  0.07  min  0.05   (5 nets routed again)
   ECO, after                     worst slack max  0.16  min  0.05

Sign-off on this database (``signoff run --record -j 11`` on dd62d36) read SIGNOFF OPEN, 29 passed, with
setup +0.131 ns and hold +0.050 ns and only the control mutant bar open. The floorplan check on the same
database failed:

.. code-block:: text

   FAIL    utilization        53.0% (cells 0.9713 mm2, macros 0.9566 mm2, core 3.6342 mm2), allowed 40% to 53%

Area
----

1.9279 mm2 of cells and macros is 53.05% of the core. ``scripts/area_causes.tcl`` put the growth in
synthesis. On the floorplan, before any repair, run 22 holds 43,478 flops and logic cells in 829,778 um2,
461 cells and 5,757 um2 more than run 21, whose RTL differs only in the record's clear. On the final
database the same class reads 832,046 um2 against 826,419, and the hold buffers 7,365 um2 against 6,058.

The ECO stage now steps logic cells with more than 2 ns of setup slack at their output down one drive, the
most slack first, until the cells and macros fit 52.9% of the core, before its slew, load and timing
repairs (69d55d3). OpenROAD's ``repair_timing -recover_power 100`` had resized nothing in 5,300 iterations
on this database and then crashed. The first version chose cells by name. It stepped down 675 of 1,587 candidates for
5,175 um2, reached 52.9% with +0.15 ns setup, and took 31 of the clock tree's ``sg13g2_buf_16`` down to
``sg13g2_buf_8`` among them. Its own checks passed, but the clock tree was not meant to change, so f1dd3be
skips every cell that drives a clock net, and the sign-off of that database was stopped.

We ran the ECO stage of f1dd3be again from run 22's routed database, in a clone of main with a copy of
run 22's build folder, and then ``make final views clock_check scan_final reset_final ir_final reset_arcs
floorplan_final``:

.. code-block:: text

   ECO, before   worst slack max 0.05   min 0.04
   ECO leaf buffers: 6
   ECO cells upsized on short paths: 12
   ECO area before: 1927664 um2 of cells and macros, 53.04% of the core
   ECO cells downsized for area: 734 of 1523 with over 2 ns of slack, 5171 um2
   ECO nets routed again: 1252
   ECO antenna passes: 2, violations left: 0
   ECO, after    worst slack max 0.15   min 0.05
   PASS    utilization        52.9% (cells 0.9674 mm2, macros 0.9566 mm2, core 3.6342 mm2), allowed 40% to 53%

The ECO stage took 24 minutes. Every own check passed on the new final database: clock check 7 passed
(``core_clk`` 3.029 ns, ``bus_clk`` 3.042 ns, balance 13 ps, hold buffers 0.76%), scan shift 33 passed,
reset check 15 passed, IR drop 0.97% on both rails at the functional load, floorplan check 15 passed, the
views' read-back checks and fault cases, and ``make model_check`` within 7 ps of the flat block at every
interface. ``make reset_arcs`` gave:

===================================================  ==========  =================================
launch into capture                                  slack (ns)  endpoint
===================================================  ==========  =================================
core reset into ``core_clk`` registers, two periods  +4.125      ``u_correlator.partial_low[44]``
core reset into the mission outputs, one period      +0.424      ``m_cor_tuser[2]``
core reset into ``bus_clk``                          +1.006      ``u_registers.s_axil_rdata[17]``
core reset into ``tck``                              +4.007      ``u_tap.status_copy[19]``
bus reset into ``bus_clk`` registers, two periods    +27.989     ``u_registers.config_lambda[11]``
bus reset into the mission outputs, one period       +5.868      ``s_axil_rdata[4]``
bus reset into ``core_clk``                          +2.170      ``scan_out[0]``
core reset gate into ``s_ref_tready``                +1.146
core reset gate into ``s_pix_tready``                +2.878
===================================================  ==========  =================================

Sign-off
--------

``signoff run --record -j 11`` on 7af60ec with the final database after the ECO stage of f1dd3be, from
10:52 UTC:

.. code-block:: text

   PASS  crossings    17 of 17 items passed, 159 s
   PASS  bench        17 of 17 items passed, 194 s
   PASS  slack        99 of 99 items passed, 517 s
   PASS  drc          3 of 3 items passed, 820 s
   PASS  lvs          10 of 10 items passed, 922 s
   PASS  gatesim      24 of 24 items passed, 1084 s
   OPEN  mutants      1 of 2 items passed, 1192 s
         fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   SIGNOFF OPEN lugworm (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

Every other check passed: equivalence, coverage, antenna, routing, electrical, clocks, IR drop, power,
exceptions and the rebuilt views 9 of 9. The control mutant bar is the pending row, with the same seven
survivors as in run 21. None of the seven lies in the reference input, which the new tests exercise.

Results
-------

==================================  ===========  ===========  ===========
figure                              run 21       run 22,      run 22,
                                                 first ECO    area ECO
==================================  ===========  ===========  ===========
sign-off verdict                    OPEN         OPEN         OPEN
setup, worst mode and corner (ns)   +0.138       +0.131       +0.129
hold, worst mode and corner (ns)    +0.042       +0.050       +0.050
clock slew at typ, worst (ps)       85.4         73.7         82.1
cells and macros (um2)              1,921,366    1,927,940    1,924,046
utilization                         52.9%        53.05%       52.9%
logic cells                         43,190       43,651       43,651
core_clk insertion, slow (ns)       3.060        3.029        3.029
hold buffers                        0.63%        0.76%        0.76%
power, workload run (mW)            54.51        54.04        53.87
reset arcs into the mission         +0.018       +0.401       +0.424
outputs, one period (ns)
==================================  ===========  ===========  ===========

Not checked
-----------

- The mutant control bar stays open (``signoff/pending``).
- The chain query on the placed database was not run.
- Hold arcs of the models were not compared with the flat block.
- ``make exceptions`` and ``make exception_faults`` were not run on this layout. The constraints changed
  in comments only since run 21, whose exception figures the constraints notes keep.
- The kit's extra DRC rules were not run on this GDS.
