Lugworm-LJC integration
=======================

Lugworm-LJC is one hard block, ``lugworm``, of 3,840 by 960 um on IHP SG13G2. It sits between the
acquisition front end to its north and the defect compare engine to its south, takes its clocks,
resets, registers and test access from the west, and draws its supply from five taps per rail off
the chip's TopMetal2 straps. Signals and the block's own grid use Metal1 to TopMetal1, so TopMetal2
is free over the whole block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - mission
     - scan shift
     - relation
   * - ``core_clk``
     - 120 MHz
     - 25 MHz from the tester
     - main clock
   * - ``bus_clk``
     - 60 MHz
     - 25 MHz from the tester
     - same source as ``core_clk``, every rising edge on a ``core_clk`` rising edge, no other
       ratio supported (interface specification, Clocks and resets)
   * - ``jtag_tck``
     - 25 MHz
     - 25 MHz
     - asynchronous to both

The block times every path between ``core_clk`` and ``bus_clk`` as synchronous, with no
synchronizer, so the chip must deliver both clocks from one source with their edges aligned at
the block's pins. Inside, both trees are built to the insertion delay of the neighbours
(specification, Clocks and modes), so the chip should balance these pins like any other leaf of its
tree. The Liberty models give each clock port's earliest and latest arrival at a register or macro
(Hand-off views, below). At the slow corner ``bus_clk`` reaches its registers 2.96 to 3.25 ns after
its pin and ``core_clk`` 3.34 ns at the latest, with the macros' own branch taken off earlier, at
2.06 ns (views of run 22). At the fast corner both trees are shorter and ``bus_clk`` lands within that of ``core_clk``.
``jtag_tck`` needs no relation to either clock.

The mean arrival at the registers, midway between early and late, on the final database of
run 22, from ``make clock_check`` with sign-off's capacitance at each
corner, in ns:

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
     - spread at slow
   * - ``core_clk``, 7,639 registers
     - 3.029
     - 1.953
     - 1.349
     - 2.782 to 3.305
   * - ``core_clk``, 12 macros
     - 2.152
     - 1.375
     - 0.953
     - 2.114 to 2.198
   * - ``bus_clk``, 63 registers
     - 3.042
     - 1.922
     - 1.307
     - 3.001 to 3.066
   * - ``jtag_tck``, 82 registers
     - 0.457
     - 0.286
     - 0.192
     - 0.448 to 0.500

Reset sequencing
----------------

Each port reset must be held low for its minimum length in the specification, Resets. At the
mission clocks that comes to:

.. list-table::
   :header-rows: 1

   * - port
     - minimum length
     - at the mission clock
     - while held
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - 33.3 ns at 120 MHz
     - ``core_clk`` running
   * - ``bus_rst_n``
     - 4 ``bus_clk`` cycles
     - 66.7 ns at 60 MHz
     - ``bus_clk`` running
   * - ``jtag_trst_n``
     - 1 ``tck`` period
     - 40 ns at 25 MHz
     - no clock needed

At power-up we expect all three held low together with the clocks running, for at least 4
``bus_clk`` cycles together, and released in any order. This power-up reset alone clears the
block's record of the reference line begun last (specification, Resets). Each reset may also be
used alone in mission, and so may both port resets together. All three together in mission are a
power-up reset to the block, which cannot tell them from one, so both sources must then start at
one frame's first line as at power-up. The interface specification, Resets
at the ports, says when the ports take their first transfer.

Both stream sources number their frames modulo 16, the pixel source on ``s_pix_tuser[5:2]`` with
the start of frame and the reference source on ``s_ref_tuser[4:1]`` on beat 0 of every line, with
one number for all of a frame's pixel and reference lines. The block pairs by these numbers, so it
finds the right reference lines again after a core reset or a BIST run (interface specification,
Frame numbers). Sources that drive one constant on both fields still pair in steady traffic, but
after a lost marked line every frame runs without reference lines until the power-up reset,
since the port resets keep the number of the line begun last.

The neighbours should share ``core_rst_n``, or at least follow these rules after a core reset,
alone or with the bus reset:

- The pixel source starts again at beat 0 of the line that it was sending or of a later one. The
  block counts pixel beats from its reset. It may skip up to eight frames that the reference
  source still sends, counted from the last frame that the block started, over any number of
  resets. A frame whose first line a reset cut counts as skipped.
- The reference source may keep its place. The block takes no reference beat until the pixel
  source presents a start of frame. It then takes the next beat marked with ``s_ref_tuser[0]``, or
  the beat after the next ``s_ref_tlast``, as beat 0 of a line, wherever the source's line was
  cut. A frame whose marked reference line was taken before the reset runs without reference
  lines and sets ``STATUS.REFERENCE_ALIGN``, and the streams pair again from the next frame.
- The compare engine discards a line cut short without ``m_cor_tlast``, since a core reset ends the
  output at once.

A BIST run needs nothing from the sources. ``s_ref_tready`` stays low from the start until done, so
the reference source waits in place, and the pixel source waits at its next line. The reference
lines that the block held are lost with the run, without a STATUS bit, and so is the rest of the
frame that the run ended. A frame whose marked line was among them runs without reference lines,
as after a reset.

Scan is entered with both ``core_rst_n`` and ``bus_rst_n`` held low. The tester then loads
SCAN_MODE through the TAP, after which the port resets reach the flops directly and the tester
controls them through shift and capture. It leaves scan by loading another instruction, or with
``jtag_trst_n``, while both port resets are still low, and releases them after that. ``test_mode``
has no synchronizer, so it must never change while either port reset is high.

Pins
----

``make views`` writes this table from the final database (``scripts/pin_table.tcl``). Each row is a
port or a bus on one edge, with the span of its pin centres along that edge. The streams of the
north and south edges share the channel between the macro rows, so their buses interleave.

.. include:: pins.rst

Pins are at least 0.96 um apart. The port budgets, and the two paths that run from an input port
to an output port within a cycle, are given in the specification, Budgets. The pixel and reference
inputs decide from flops, so about 1.2 ns of logic follows each of their input ports. Every input
is timed as driven by ``sg13g2_buf_4`` and every output with a 10 fF load.

Supply taps
-----------

The chip feeds each rail at five points along the long axis, at 0.1, 0.3, 0.5, 0.7 and 0.9 of the
length. Each point lands on a pair of the block's TopMetal1 straps, which run the full height, so
the chip's TopMetal2 strap may cross at any y. The second table under Pins gives the straps of each
tap as the database holds them, and these ten straps are the supply pins of the LEF abstract.

Each pair is one VDD and one VSS strap of 8 um with 4 um between them. The block's IR budget
(specification, Budgets) counts from these taps. The chip's own drop up to the taps adds to it, so
the chip's budget for its grid must leave the block its share. The sign-off configuration feeds
each rail at the centre of its strap in every pair, at mid-height (y = 480 um).

Between the taps the current runs in a mesh of Metal4 and Metal5 straps over the standard cells
(specification, Power grid), which the flow builds with the rest of the grid. The mesh moves no
tap. We solve the block's own drop with ``scripts/ir_drop.py`` on the final database
(``make ir_final``), at 1.25 times each load and against 2% per rail, so the block uses the share
of the 2% below and leaves the rest to the chip's grid up to the taps. The figures are those of
run 22:

.. list-table::
   :header-rows: 1

   * - load
     - power at 1.25 times
     - VDD
     - VSS
     - share of the 2%, worse rail
   * - functional, bench run workload
     - 141.6 mW
     - 0.97%
     - 0.97%
     - 49%
   * - concurrent BIST
     - 96.3 mW
     - 0.46%
     - 0.46%
     - 23%
   * - shift at 50% flop toggle
     - 35.4 mW
     - 0.28%
     - 0.19%
     - 14%

The script takes the functional activity from the RTL workload run (16,018 core cycles) and the
macro energy per access from their Liberty. The functional load is 91.0 mW in the cells and
22.3 mW in macro accesses before the factor, and BIST 30.7 mW and 46.4 mW. The shift load counts
no macro access, although the macros stay clocked and are accessed at random during shift (test
engineering notes, Memories in scan), so its figure is low by the macros' share. At the BIST's
macro power, 46.4 mW for twelve accesses every 8.33 ns, one access of every macro on every 40 ns
shift edge would add at most 9.7 mW before the factor. The shift load would then be 47.5 mW at 1.25
times, under half of the BIST load, so the heaviest load stays the functional one. We derived
this figure and did not solve the drop with it. Before the mesh,
with the Metal1 rails alone, the drop at the functional load was 14.1% on VDD and 15.3% on VSS
(run 03).

Power
-----

We have two power figures at the slow corner (``slow_1p08V_125C``). Both come from the bench's
workload run (test ``workload``, case ``workload``), over different windows:

.. list-table::
   :header-rows: 1

   * - source
     - window
     - cells
     - macros
     - total
   * - sign-off power check, run 22
     - the whole run, 237.9 us, with the pipeline filling and draining
     - 46.6 mW
     - 7.3 mW
     - 53.9 mW
   * - ``scripts/ir_drop.py``, run 22
     - the sustained window, 16,018 core cycles with every unit busy
     - 91.0 mW
     - 22.3 mW
     - 113.3 mW

The sign-off figure is 38.0 mW internal, 15.8 mW switching and 0.08 mW leakage, with 16.4 mW in
the clock network. Its activity comes from a simulation without cell delays, so glitch power is
left out. The two figures also count the macros differently, and we did not reconcile them in
detail. The chip's supply budget should take the sustained figure, 113.3 mW, which the IR check
scales by 1.25.

Hand-off views
--------------

The block is timed at the slow corner (``slow_1p08V_125C``) and, for hold, also at the fast corner.
The kit has no SRAM view at -40 C, so at the fast corner the macros' ``fast_1p32V_m55C`` view is
paired with the cells' ``fast_1p32V_m40C`` (the design review, R4). A chip-level analysis at the
fast corner should use the same pairing for the block, and the views below follow it.

``make views`` writes every view from the final database into ``build/lugworm/views/``. It takes
the final database, GDS, netlist and the stitching's chain map from ``VIEWS_FROM``, which is
``build/lugworm`` unless it is named on the command line, so the views of another build can be
made without running the flow. ``make views_update`` copies the LEF, the Liberty models and the
chain map to ``views/`` and the pin table to ``doc/pins.rst``, where they are committed. The
sign-off's rebuilt check compares each copy with the one just built. ``make signoff`` builds the
views after the final stage.

.. list-table::
   :header-rows: 1

   * - view
     - built file
     - committed
     - written by
   * - layout as signed off
     - ``lugworm.gds``
     - no
     - copy of ``final.gds``
   * - LEF abstract
     - ``lugworm.lef``
     - ``views/``
     - ``flow/lugworm_views_lef.tcl``
   * - timing model, func
     - ``lugworm_slow.lib``, ``lugworm_typ.lib``, ``lugworm_fast.lib``
     - ``views/``
     - ``flow/lugworm_views_model.tcl``
   * - timing model, shift
     - ``lugworm_shift_slow.lib``, ``lugworm_shift_typ.lib``, ``lugworm_shift_fast.lib``
     - ``views/``
     - ``flow/lugworm_views_model.tcl``
   * - final netlist
     - ``lugworm.v``
     - no
     - copy of ``final.v``
   * - parasitics
     - ``lugworm_slow.spef``, ``lugworm_fast.spef``, nominal ``lugworm_typ.spef``
     - no
     - ``flow/lugworm_extract.tcl``, ``flow/lugworm_spef_scale.py``
   * - constraints
     - ``lugworm_func.sdc``, ``lugworm_shift.sdc``, ``lugworm_capture.sdc``, ``lugworm_bist.sdc``,
       ``lugworm_jtag.sdc``
     - no
     - ``flow/lugworm_views_sdc.tcl``
   * - chain map
     - ``lugworm_chains.tsv``
     - ``views/``
     - ``flow/lugworm_views_chains.tcl``
   * - pin table
     - ``pins.rst``
     - ``doc/pins.rst``
     - ``scripts/pin_table.tcl``

Parasitics
~~~~~~~~~~

OpenRCX extracts the final database with the platform's rules in a session of its own, which gives
the nominal SPEF (58,993 nets). The slow and fast SPEF scale every capacitance of it by 1.12 and
0.88 and keep the resistances, as the routed stage's last repair does to match sign-off. The
typical model reads the nominal file.

Constraints
~~~~~~~~~~~

Each mode's SDC in ``constraints/`` sources the sign-off command's helper for ``at_mean_arrival``,
which integration does not have. ``make views`` therefore reads each mode in a session with the
slow and fast corners loaded, where the helper picks the register nearest the mean clock arrival at
both corners, and writes the constraints back with OpenSTA's ``write_sdc``. Every port budget then
stands as a number against that register's clock pin (``-reference_pin``), and the file sources
nothing. In run 22 these registers are a bit of ``u_resampler.buffer_entry[1].word`` for ``core_clk``, a
bit of ``u_registers.s_axil_rdata`` for ``bus_clk`` and a bit of ``u_tap.status_copy`` for ``tck``. The written file keeps no comments, so the reason for each exception is in the
constraints note, Exceptions.

``scripts/check_views.sh`` reads each SDC into OpenSTA with the final netlist and the slow
libraries, in a session that defines neither helper command and refuses to source any file. An
error or any warning (a name that matches nothing, for one) fails the mode. All five modes pass.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in an OpenROAD session of its own, with only that
corner's libraries and SPEF loaded, because with several corners loaded the fast model takes the
slow corner's clock-to-output. The session reads the mode's resolved SDC without its
``set_driving_cell`` lines, since the writer counts the driving cell of every input into its arcs,
clock ports included, and sets the clocks' source latency to 0. The output ports are timed in one
period through the flops' reset arcs (constraints notes, Reset arcs), so the model is written with
``sta_preset_clear_arcs_enabled`` set and every clock-to-output arc covers those paths. The writer
ignores exceptions, and the reset-arc paths into ``s_pix_tready`` and ``s_ref_tready`` are false
behind their ``ports_closed`` gate. These two pins are therefore taken from a second model written
in the same session with the reset arcs cleared.

In a model every input has one setup and one hold value against its clock, each the data delay
from the port less the capture clock's latency plus the register's check. Every output has a
clock-to-output table over its load, and each clock port carries its earliest and latest arrival at
a register as clock tree path arcs. The writer sets the SDC's derates, port delays and loads aside
and adds no clock uncertainty, so the models carry none of them. The chip applies its own
uncertainty. OCV is covered in the comparison below.

The shift mode needs a model of its own at the chip. The func model has no arc on ``scan_en``,
which the func constraints hold low, while the shift model has its setup and hold to both clocks
(4.29 ns setup to ``core_clk`` at the slow corner in run 22). In test mode ``core_rst_n`` and
``bus_rst_n`` reach the flops directly instead of their synchronizers, so their release must come
earlier: the recovery value of ``core_rst_n`` is -2.54 ns in the func model and +2.58 ns in the
shift model, and that of ``bus_rst_n`` against ``bus_clk`` moves by 1.88 ns. In the shift model
``bus_rst_n`` also has a setup of +0.31 ns to ``core_clk``, through the reference record's clear
(run 22). We also wrote capture, bist and jtag models once at the slow
corner on the final database, and compared them arc by arc (not kept):

- bist equals func within 10 ps on every arc.
- capture and jtag equal shift within 10 ps, apart from the ``scan_en`` arcs, which they lack
  because they hold ``scan_en`` low.

The chip therefore times func and bist with ``lugworm_CORNER.lib`` and shift, capture and jtag
with ``lugworm_shift_CORNER.lib``. Hold arcs were not compared between modes beyond this.

Model check
~~~~~~~~~~~

``make model_check`` (``scripts/model_compare.sh``) compares the models with the flat block, at
the slow and the fast corner, for each interface. The flat side is the final database with the
extracted SPEF and the mode's case analysis and exceptions. The model side is one instance of the
model under a top with the same ports, in OpenSTA. Both sides put every port delay at 0 against
its clock, leave out clock uncertainty and paths from an input straight to an output, and load
each output with 10 fF. An input's figure is its worst setup requirement against the capturing
edge at the clock port, and an output's is its worst delay from the launching edge. Scan is
compared in the shift mode with the shift model and the rest in func. The flat side is timed
through the flops' reset arcs with the resolved SDC's exceptions, as sign-off times it. The table
below comes from the views and final database of run 22:

.. include:: model_compare.rst

The model agrees with the flat block without derates within 7 ps at every interface. With the
sign-off's 5% derates on cells and nets, the flat block is up to 0.40 ns slower at the slow corner
and 0.15 ns at the fast corner than the model. A derate on the model's single arc cannot rebuild
that, because the flat figure derates the data path and the clock tree in opposite directions. The
chip should therefore time the block flat from the netlist, SPEF and SDC at sign-off, or add the
last column to the model's figures at each port. Hold arcs were not compared.

LEF abstract
~~~~~~~~~~~~

The abstract has the outline, the 275 signal pins as placed, each one rectangle on its edge
(Metal2 on the north and south edges, Metal3 on the west), and VDD and VSS as the TopMetal1
straps under their five taps. The grid's other TopMetal1 straps, and the TopMetal1 pieces over the
macros, are not supply pins, so the chip joins the block only at the taps that the IR budget
assumes. Metal1 to TopMetal1 are obstructed over the whole outline, except for a window one
minimum spacing wider than each pin, and TopMetal2 is free.

Each pin also carries ANTENNAGATEAREA and ANTENNADIFFAREA, summed from the kit's cell LEF over
the pins on its net inside the block. The block's own wire between the pin and its first gate is
not given (no partial metal area), so the chip's antenna check still sees only part of each net.

``scripts/check_views.sh`` reads the abstract back in a fresh OpenROAD session with the kit's
technology LEF alone. It checks the outline against ``DIE_AREA`` of the flow, that the signal
pins are exactly the 275 port bits of the final netlist, each on its edge and layer, that each
supply has one shape under each of its taps in the sign-off configuration and no other, and that
no obstruction covers a pin. ``scripts/check_views_faults.sh`` runs after it in ``make views``
and requires the check to fail on a copy of the LEF without ``scan_in[3]`` and on a func SDC with
one ``at_mean_arrival`` call put back, and the chain tracing to fail on a map with two flops of
chain 5 swapped. Each of the three fails as required.

What the views leave out:

- The LEF has no antenna partial metal areas and no density figures.
- The models have no power or leakage groups and no area.
- The GDS and netlist are the flow's final files, copied unchanged. DRC and LVS of them are the
  sign-off's.

Test engineering
----------------

Test engineering receives:

- The chain map, ``views/lugworm_chains.tsv``, with one row per flop: chain, its ``scan_in`` and
  ``scan_out`` ports, position from ``scan_in``, instance, cell, clock, the lockup latch that
  follows the flop and the register it holds. Chain i runs from ``scan_in[i]`` to
  ``scan_out[i]``. ``make views`` takes the order from the map that the stitching wrote after
  global placement, the same file that the scan shift simulation reads, and traces every link
  again on the final database, from ``scan_in[i]`` through buffers, hold delay cells and the
  lockup latch to each flop's SCD pin and on to ``scan_out[i]``. A link that does not trace stops
  the build. In run 22 the 16 chains hold 480 to 481 flops (7,695 in all) with one lockup latch,
  where chain 0 passes from ``core_clk`` to ``bus_clk`` after position 419. Repair left 80 of
  the block's 7,783 flops as ``sg13g2_sdfrbpq_2``.
- The TAP instruction table, data registers and IDCODE, in the interface specification, JTAG TAP.
- The BIST procedure, in the same section. One run tests all twelve macros at once, and the fail
  bits name the failing macro. A run from an idle datapath takes 5,133 core cycles (bench run
  bist). ``jtag_trst_n`` never starts a run.

Shift runs at 25 MHz on ``core_clk`` and ``bus_clk``. The scan ports are timed at 40% of the shift
period outside the block. ``scan_en`` has no effect unless the TAP holds SCAN_MODE.
