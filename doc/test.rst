Test engineering notes
======================

Lugworm-LJC is tested through three structures. Full scan puts 7,695 of its 7,783 flops on 16
chains, a March C- BIST tests the twelve 512x32 SRAMs at once, and a block-level IEEE 1149.1 TAP
selects scan, starts the BIST and reads its result. These notes describe the three as built, for
the team that writes the tester program.

The chain figures come from the stitching of the placed database of run 22, the layout of
main's RTL. Every other figure names its run. The ports are specified in the interface specification, Ports, and the modes
and their clocks in the specification, Clocks and modes.

Scan
----

Every flop is a scan flop (``sg13g2_sdfrbpq_1``, or ``_2`` where repair upsized it). The chains
are stitched in placement order after global placement (specification, Scan). The 20 clock gates
(``sg13g2_slgcp_1``) take the internal scan enable on their test enable, so every gated clock runs
in shift.

Entering and leaving scan
~~~~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` comes straight from the TAP's instruction register, and it may change only while
both port resets are held low (interface specification, JTAG TAP). A scan test goes as follows:

1. Hold ``core_rst_n`` and ``bus_rst_n`` low. Reset the TAP with ``jtag_trst_n`` or with five TCK
   cycles of TMS high, then go to Run-Test/Idle.
2. Load SCAN_MODE (0010). TDI takes 0, 1, 0, 0 and TDO gives the capture value 0101 as 1, 0, 1,
   0. ``test_mode`` rises on the falling TCK edge in Update-IR.
3. Keep the TAP in Run-Test/Idle with TMS low for the whole test. TCK may run or stop. Any
   Update-IR, Test-Logic-Reset or ``jtag_trst_n`` drops ``test_mode``.
4. Release both port resets. In test mode they bypass their synchronizers and reach the flops
   directly, so each pattern holds them as it needs.
5. Shift and capture as below.
6. To leave, hold both port resets low again, then load another instruction (IDCODE or BYPASS) or
   reset the TAP. ``test_mode`` falls there, and the port resets pass through their synchronizers
   again with the minimum lengths of the specification, Resets.

The port resets are bounded to 8.333 ns and are not timed against the clocks (constraints,
Exceptions). A pattern should therefore change them only with the clocks stopped, or midway
between two edges of the 40 ns shift clock.

Shift and capture
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - phase
     - ``scan_en``
     - ``core_clk``
     - ``bus_clk``
     - sign-off mode
   * - shift
     - high
     - 25 MHz
     - 25 MHz, edge-aligned with ``core_clk``
     - shift
   * - capture
     - low
     - up to 120 MHz
     - up to 60 MHz, half the ``core_clk`` frequency with every edge on a core edge
     - capture

``jtag_tck`` may run at 25 MHz in both phases. The internal scan enable is ``scan_en`` gated by
``test_mode`` (``u_test/u_scan_enable_gate``), so ``scan_en`` does nothing outside SCAN_MODE.

- ``scan_in``, ``scan_out`` and ``scan_en`` are timed on ``core_clk`` with 16 ns outside the
  block, 40% of the shift period, counted from the mean clock arrival at the registers (constraints,
  Port budgets).
- ``scan_en`` is timed only in the shift mode, at 40 ns, and is held low in the capture mode. The
  tester changes it after a shift edge and leaves a full shift period before the first capture
  edge, and again after the last capture edge before shifting resumes.
- The capture mode is timed at the functional periods, so a single capture pulse or a launch and
  capture pair can run at 120 and 60 MHz. In capture the clock gates follow their functional
  enables.
- A full load or unload takes 481 shift cycles, 19.24 us at 25 MHz. Chain 15 is one flop
  shorter and takes one padding bit first.

Position 0 of a chain is the flop fed from ``scan_in``. After a load of L cycles the first bit
applied sits at position L-1, and on unload ``scan_out`` shows position L-1 first. Run 12 met
setup and hold in the shift and capture modes at both corners.

Chains
~~~~~~

The stitching cuts the flops into 16 regions of equal count along the long axis, chain 0 at the
west end. Its summary in the placement log of run 22 reads::

   Scan chains: 16, flops on chains: 7695, lengths 480 to 481
   Scan chain lengths: 481 481 481 481 481 481 481 481 481 481 481 481 481 481 481 480
   Scan lockup latches: 1
   Scan flops off the chains (synchronizer): 10
   Scan flops off the chains (clock jtag_tck): 77
   Scan flops off the chains (test mode path): 1

The mean is 480.9 flops, so the chains lie within 0.2% of it against the 2% of the requirements.
The x range below is that of the flops' origins in the placed database.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - x range (um)
     - clocks
     - lockup latches
   * - 0
     - 481
     - 10 to 440
     - 420 ``core_clk``, then 61 ``bus_clk``
     - 1
   * - 1
     - 481
     - 410 to 590
     - ``core_clk``
     - 0
   * - 2
     - 481
     - 570 to 780
     - ``core_clk``
     - 0
   * - 3
     - 481
     - 730 to 950
     - ``core_clk``
     - 0
   * - 4
     - 481
     - 930 to 1,120
     - ``core_clk``
     - 0
   * - 5
     - 481
     - 1,100 to 1,380
     - ``core_clk``
     - 0
   * - 6
     - 481
     - 1,340 to 1,530
     - ``core_clk``
     - 0
   * - 7
     - 481
     - 1,510 to 1,740
     - ``core_clk``
     - 0
   * - 8
     - 481
     - 1,720 to 1,940
     - ``core_clk``
     - 0
   * - 9
     - 481
     - 1,910 to 2,200
     - ``core_clk``
     - 0
   * - 10
     - 481
     - 2,160 to 2,420
     - ``core_clk``
     - 0
   * - 11
     - 481
     - 2,410 to 2,660
     - ``core_clk``
     - 0
   * - 12
     - 481
     - 2,640 to 2,860
     - ``core_clk``
     - 0
   * - 13
     - 481
     - 2,830 to 3,070
     - ``core_clk``
     - 0
   * - 14
     - 481
     - 3,030 to 3,250
     - ``core_clk``
     - 0
   * - 15
     - 480
     - 3,230 to 3,450
     - ``core_clk``
     - 0

Every ``bus_clk`` flop belongs to the register file at the west end, so only chain 0 changes
clock.

Lockup latch
~~~~~~~~~~~~

The only lockup latch is ``scan_lockup_0_0`` (``sg13g2_dllrq_1``), placed at the flop before it
in chain 0. It sits between position 419, ``u_solver.u_window.newest[291]``, the last
``core_clk`` flop, and position 420, ``u_registers.status_clear_request[3]``, the first ``bus_clk`` flop.
Its active-low gate is on the clock net of the flop before it, so it is open while that clock is
low and holds the bit through the high phase. It adds no shift cycle. Its reset is tied inactive.

The stitching also places a latch wherever the next flop is more than 400 um away. No chain needed
one, because the longest step between neighbouring flops of one clock is 310 um, in chain 5,
counted along x and y between the flops' origins.

Flops off the chains
~~~~~~~~~~~~~~~~~~~~

90 flops stay off the chains. Their scan enable and scan input are tied low, so they keep their
functional paths in shift.

.. list-table::
   :header-rows: 1

   * - flops
     - count
     - clock
     - reason
   * - TAP controller state (4), instruction shift and current instruction (8), data register
       (32), BIST status copy (28) and done history (2), ``test_mode``, BIST start request, TDO
       and its enable
     - 78
     - ``jtag_tck``, TDO and its enable on the falling edge
     - they hold SCAN_MODE and the TAP's state through shift
   * - BIST done and running synchronizer in the TAP (``u_tap.u_status_sync``)
     - 4
     - ``jtag_tck``
     - a synchronizer's first stage must see only its foreign input
   * - BIST start synchronizer (``u_bist.u_start_sync``)
     - 2
     - ``core_clk``
     - as above
   * - reset synchronizers (``u_core_reset``, ``u_bus_reset``)
     - 4
     - ``core_clk``, ``bus_clk``
     - bypassed in test mode, and without a reset of their own
   * - TAP reset synchronizer (``u_tap_reset``)
     - 2
     - ``core_clk``
     - as the BIST start synchronizer, and without a reset of its own

The stitching's summary counts the same 90 by the reason it matched last, 77 by clock, 12 as
synchronizers and ``u_tap.test_mode`` on the ``test_mode`` path (run 23). Scan does not test these
flops, which are 1.16% of all flops. The bench's tap run exercises the TAP through its pins.

Memories in scan
~~~~~~~~~~~~~~~~

The macros are not scanned. Each bank's input registers (``request_q``, ``write_q``, address and
data) and its output register ``read_data`` are on the chains, and one flop,
``ref0.bist_mode_q`` at position 130 of chain 3 in run 22, drives ``A_BIST_EN`` of all twelve macros. The
macros stay clocked in shift, so shifted data makes them read, write and enter or leave BIST mode
at random. This has two effects:

- The contents of every macro are lost in a scan test. BIST and any functional test that needs
  the memories come after scan and a core reset.
- The idle cycle that the specification, BIST, requires around each ``A_BIST_EN`` change is not
  kept in shift.

``read_data`` loads ``A_DOUT`` in every cycle, so in capture a bank's output register takes the
macro's output, which pattern generation must model or mask. No chain ends on such a register, so
``scan_out`` is known after reset in mission mode (verification, Reset check).

Chain map
~~~~~~~~~

The stitching writes the chain map to ``build/lugworm/chain_map.tsv``, or to the file named by
``SCAN_CHAIN_MAP``. ``make views`` writes the chain map for hand-off under ``views/``, with the
other views. The map is tab-separated, with one header line and one row for each flop on a chain,
7,695 rows in all in run 22:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``chain``
     - 0 to 15. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``.
   * - ``position``
     - 0 at the flop fed from ``scan_in``, counting towards ``scan_out``
   * - ``instance``
     - the flop's instance name, with the netlist's escape backslashes removed
   * - ``clock``
     - the clock port that the flop's clock pin traces back to, ``core_clk`` or ``bus_clk``
   * - ``lockup``
     - the lockup latch that follows this flop, or ``-``
   * - ``register``
     - the net on the flop's Q pin. After synthesis it can differ from the instance, as
       ``u_bist.done`` drives ``bist_status[0]`` and ``ref1.bist_data_q`` drives
       ``ref0.bist_data_q``.

The chains are not stitched again after placement. Later stages only buffer and resize, so the map
also holds for the final netlist, and ``make scan_final`` uses it there.

``scripts/scan_shift_sim.sh`` reads this format. It skips the header, takes each chain's length
from the count of its rows in the first column and counts the lockup column, which it only
prints. With ``--break`` it finds the flop at the middle position of chains 3 and 12 by the
instance column. It reads neither the clock nor the register column and does not check the order
within a chain. We checked the map of run 13 (13b699e) against both the script and the
database:

- The header and every row hold the six columns above. Positions run from 0 without a gap in
  every chain, the clock column holds only ``core_clk`` and ``bus_clk``, and the lockup column
  only ``-`` and ``scan_lockup_0_0``.
- We traced each chain in the placed database with an OpenROAD query, from ``scan_in[i]``
  through buffers, scan inputs and the lockup latch to ``scan_out[i]``. The order agreed with the
  map row for row, and every chain reached its own output. The query is not kept in the repository.
- The scan shift simulation on the netlist of that database with this map passed 33 of 33 checks
  in 116 s, and with ``--break`` it gave 29 passed and 4 failed, on chains 3 and 12.

The copy that ``make views`` writes for hand-off, ``views/lugworm_chains.tsv``, keeps this order
and the register column, adds the ``scan_in`` and ``scan_out`` ports and the cell of each flop, and
starts with two comment lines. It is written only after every link has been traced on the final
database (integration notes, Test engineering). The scan shift simulation does not read it.

Memory BIST
-----------

One March C- run tests all twelve macros at once through their BIST ports (specification, BIST).
The run needs mission mode and an idle datapath:

- ``core_clk`` at 120 MHz and ``bus_clk`` at 60 MHz, both port resets released,
- the TAP out of SCAN_MODE, which loading BIST_CONTROL already ensures. After a scan test, leave
  scan with both resets held low as above,
- no stream traffic, so that the hold step takes its minimum of two cycles.

A start while the core is in reset is held and runs when the core leaves reset. A TAP reset never
starts a run and does not stop one. TCK may stop at 0 in any state, also through a whole run, and
the next start still runs, because its Capture-DR drops a request still held and its Update-DR
raises it again. This sets a slowest core clock (interface specification, JTAG TAP).
A request that the TAP never saw taken stays high after its run, and a core reset would start
another run, so we end every BIST session in Test-Logic-Reset.

TAP sequence
~~~~~~~~~~~~

Each step starts and ends in Run-Test/Idle. An instruction scan takes 10 TCK cycles and a data
scan of n bits takes n + 5.

.. list-table::
   :header-rows: 1

   * - step
     - TAP action
     - TCK cycles
   * - 1
     - load BIST_CONTROL (0011), TDI 1, 1, 0, 0
     - 10
   * - 2
     - scan one data bit with TDI 1. The falling TCK edge in Update-DR raises the start request.
     - 6
   * - 3
     - load BIST_STATUS (0100), TDI 0, 0, 1, 0
     - 10
   * - 4
     - wait in Run-Test/Idle
     - 1,100 (at least 1,062)
   * - 5
     - scan 32 data bits and read the status word from TDO, bit 0 first
     - 37
   * - total
     -
     - 1,163, that is 46.5 us at 25 MHz

Instead of a fixed wait, the tester can repeat a one-bit scan of BIST_STATUS (6 TCK cycles), which
returns done alone, and make the 32-bit scan once done reads 1.

Run length
~~~~~~~~~~

The bench's bist run gives ``FIGURE bist_cycles 5133`` (run 12, ``bench_bist_cycles`` in
``runs/signoff.csv``), against the limit of 6,000 core cycles. It is the specification's sum of
2 hold, 1 flush, 2 enter, 5,120 March, 2 leave and 6 drain cycles.

At the tester's clocks of the requirements, a 120 MHz core and TCK at 25 MHz, the wait of step 4
is derived as follows:

- The run takes 5,133 x 8.333 ns = 42.77 us, or 1,069.3 TCK cycles. The limit of 6,000 core
  cycles is 50.0 us.
- The start request reaches the sequencer through two flops on ``core_clk``, up to 3 core cycles,
  so done rises at most (3 + 5,133) x 8.333 ns = 42.80 us, or 1,070 TCK cycles, after the
  Update-DR of step 2.
- Done reaches the TAP through two flops on ``jtag_tck`` and is shown after two more samples, so
  the Capture-DR that sees it comes up to 5 TCK cycles later, 1,075 TCK cycles after that Update-DR.
- Step 3 and the path to Capture-DR in step 5 take 13 of those cycles, so step 4 needs at least
  1,062. We use 1,100, which leaves 38 TCK cycles for the tolerance of both clocks.

Status word
~~~~~~~~~~~

The status word is specified with BIST_STATUS in the interface specification, Registers. On the
TAP, fail and cycles read 0 until the TAP shows done (interface specification, JTAG TAP). A core
reset or a start during a scan gives the word before the clear, the running word or 0.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - after a run over good memories
   * - 0
     - done
     - 1
   * - 1
     - running
     - 0
   * - 11:2
     - fail of ``ring0`` to ``ring9``
     - 0
   * - 12
     - fail of ``ref0``
     - 0
   * - 13
     - fail of ``ref1``
     - 0
   * - 29:14
     - core cycles from the synchronized start to done, saturating at 0xFFFF
     - 5,133 (0x140D)
   * - 31:30
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - state
     - word on the TAP
   * - no run since the last core reset
     - 0x0000_0000
   * - running
     - 0x0000_0002
   * - passed
     - 0x0503_4001
   * - ``ring0`` failed
     - 0x0503_4005
   * - ``ref1`` failed
     - 0x0503_6001
   * - every macro failed
     - 0x0503_7FFD

A failing macro reads done 1, running 0 and its own fail bit, and the cycle count stays 5,133,
because the March runs to its end whatever it finds. Each bank compares all 32 bits of every read
and keeps one sticky fail bit for the run, so the word names the macro but not the address, the
bit or the March element. A new start clears done, fail and the count. The bench's bist run
plants a coupling fault in ``ring0`` and reads 0x0503_4005. Sign-off's gatesim check runs the same
bench on the synthesized and final netlists, and it passed in run 12. Where the banks sit is given
in the specification, Macro rows.

TAP
---

The instruction codes, data registers, their lengths and the IDCODE are in the interface
specification, JTAG TAP. The TAP follows IEEE 1149.1 in its controller and instruction register,
with Update-IR and Update-DR acting on the falling TCK edge.
It has a 4-bit instruction register that captures 0101, IDCODE after a reset, BYPASS at 1111 and
TDO changing on the falling TCK edge.

It lacks what a chip-level TAP has at its pins:

- There is no boundary-scan register, because the block's ports are not at pads. EXTEST,
  SAMPLE/PRELOAD, INTEST, CLAMP and HIGHZ are therefore absent.
- There is no USERCODE and no RUNBIST. BIST_CONTROL and BIST_STATUS are private instructions.
- There is no BSDL description.
- TDO is not a three-state output. ``jtag_tdo_en`` marks Shift-IR and Shift-DR for the chip's pad
  or for the chip's TAP.
- The IDCODE 0x0C57_A0C5 is the block's own (part number 0xC57A, manufacturer field 0x062). A
  chip-level IDCODE carries the chip maker's JEDEC code in that field.

The unused codes 0000, 0101, 0110, 0111 and 1000 to 1110 select the one-bit bypass register, as
BYPASS does. It captures 0, passes TDI to TDO one cycle late, and Update-DR does nothing.
``test_mode`` is high only under 0010, and only BIST_CONTROL raises the start request. The
usual EXTEST code is 0000, so a board tool that sends EXTEST to this TAP gets bypass. The
bench's tap run checks every unused code as a one-bit register and checks that an Update-DR with
a 1 under an unused code starts nothing.

What was run and what is not delivered
--------------------------------------

For these notes we ran the following on run 13 (13b699e), whose RTL and flow scripts are those of run 12:

- the chain trace and the format check of the chain map, on the placed database,
- ``scripts/scan_shift_sim.sh`` on the placed netlist, with and without ``--break``,
- ``tb/run_bench.sh bist``. The bist and bist_traffic runs passed and printed
  ``FIGURE bist_cycles 5133``.

The release run, run 15 (e8a3fa3), ran the shift simulation on its final netlist, with 33 checks
passed, and the sign-off's gatesim check, with 24 of 24 passed. Its chain map equals run 13's,
which the sign-off's rebuilt check compares with the committed copy. ``make views`` traced every
link of the 16 chains on its final database before writing the map. The format check and the query
on the placed database above were not run again on it.

Run 21, the layout of main's RTL, ran the shift simulation on its final netlist with its own chain
map, with 33 checks passed, and the sign-off's gatesim check, with 24 of 24 passed. ``make views``
traced every link of its 16 chains on the final database, and the floorplan check counted 7,695 of
7,783 flops on the chains. Its map passed the format check of the first item above, 16 chains and
7,695 rows, and the same check found both faults in a copy with one position and one clock changed.
That check is not kept in the repository either. The query on the placed database was not run on
it.

The following is not delivered:

- There are no scan patterns and no stuck-at or transition coverage figure, because no ATPG tool
  is installed. The delivered scan results are the chains, the chain map and the shift
  simulation.
- No capture has been simulated. The shift simulation only shifts, and capture rests on the
  capture mode's timing.
- BIST reports a fail bit per macro and no failing address or bit.
- The shift load of the IR drop check counts no macro access, although the macros are accessed at
  random in shift. From run 03's access power (4.21 mW for a write and 3.51 mW for a read in every
  cycle at 120 MHz), random accesses on half of the 25 MHz shift cycles add about 4.8 mW, an
  estimate.
