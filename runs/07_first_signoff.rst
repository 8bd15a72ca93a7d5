First full sign-off
===================

The frozen RTL with the resampler's pipeline changes and the pivots case, the
flow of run 06 with ``scan_en`` timed over four periods in the flow
constraints, taken to GDS and through ``signoff run signoff/lugworm.toml`` in
full. Six threads for the flow, six for the sign-off run.

Cause and fix
-------------

After the tree, the first attempt read -4.85 ns on the clock gates' SCE pins.
The flow constraints timed ``scan_en`` at the functional period across the
whole block, while sign-off times it only in the shift mode at the tester's
40 ns. We gave those paths four periods of the capturing clock. The first
version counted the hold multiplier on the launching ``core_clk``, which put
the hold check of bus_clk flops three core periods late (-24 ns), so the run
was taken back to the clock tree with both multipliers on the capture edge.

.. code-block:: text

   Clock core_clk: 3.135 ns placed
   Clock core_clk_macros: 2.220 ns placed
   Clock bus_clk: 3.087 ns placed
   after the tree    -0.632 ns   91 endpoints  ring3.u_sram.u_macro/A_BIST_WEN
   global route      -0.047 ns    2 endpoints  u_correlator.partial_high[80]
   Total  1813696  513323  28.30%  0 / 0 / 0
   [INFO DRT-0199]   Number of violations = 0.
   Scan chains: 16, flops on chains: 7636, lengths 477 to 478

=====================================  ===========  ==========
figure                                 run 06       run 07
=====================================  ===========  ==========
setup after the tree (ns)              -0.937       -0.632
setup after global route (ns)          -0.114       -0.047
global route time                      18.5 min     12.4 min
detailed route time                    85 min       77 min
=====================================  ===========  ==========

ECO
---

The ECO stage (``flow/lugworm_eco.tcl``) read the routed database at
sign-off's RC corners, with -1.06 ns of setup and -0.03 ns of hold, and its
repair reached -0.056 ns in its own view after 75 buffers for slew and load, 49
resized cells and 28 hold buffers. Its incremental detailed route failed
twice:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1633.07, 761.35) end=(1633.44, 759.36),
     layer Metal2 on net ref0.address_q\[0\]
   [INFO DRT-0199]   Number of violations = 512246.

The first stop came on the router's own access wires at macro pins and ports.
With those nets' wires removed as well, its first pass left 512,246
violations, mostly shorts, and it was stopped. The final database is therefore
the routed one without the ECO. Its clock tree predates the naming fix of run 06,
so the nets named like their buffers were renamed on the routed database by a
one-off script before the finish stage. ``make final`` builds the same
database with the names apart from the start.

Sign-off
--------

The own checks on the final database:

.. code-block:: text

   scan shift simulation     33 passed, 0 failed   (--break: 29 passed, 4 failed)
   reset check               15 passed, 0 failed
   core_clk  slow  7580  1.973  1.815  2.093  0.278  gated 1.964  free 1.980  macros 1.560
   bus_clk   slow    63  2.931  2.931  2.931  0.000
   FAIL    core_clk_insertion mean 1.973 ns at slow, target 3.00 ns +- 5%
   FAIL    core_bus_balance   core_clk minus bus_clk -0.958 ns at slow, limit 0.10 ns
   PASS    macro_advance      ahead of the registers' mean by slow 0.412
   PASS    hold_area          5323 of 1019245 um2, 0.52%, limit 8%
   ir_drop functional VDD power 152.28 mW drop 11.80 mV 1.09 % limit 2 % PASS
   ir_drop functional VSS power 152.28 mW drop 12.85 mV 1.19 % limit 2 % PASS
   ir_drop bist VDD power 114.14 mW drop 6.05 mV 0.56 % limit 2 % PASS
   ir_drop shift VSS power 38.24 mW drop 2.49 mV 0.23 % limit 2 % PASS

The core mesh brings the static drop from 15.3% (run 03, placed grid) to
1.19% at 1.25 times the functional load. The tree was balanced on placement
estimates, which put ``core_clk`` at
3.135 ns. Routed and extracted, its long trunk along the block is 1.16 ns
faster, while the small ``bus_clk`` tree near the west end barely moves. The
two clocks are timed as synchronous, and the macros lead by 0.41 ns instead of
0.87 ns.

The sign-off run:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.059 ns (at least 0), u_fit.lag[0]$_DFFE_PN0P_/Q to
     u_fit.sample[14]$_DFF_PN0_/D; 276 of 16407 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.35554 ns (at least 0), ring6.address_q[4]$_DFF_PN0_/Q to
     ring6.u_sram.u_macro/A_ADDR[4]; 79 of 16400 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 76 pins over; worst fanout6733/X 476.1 fF (at most 300)

What failed or went unchecked
-----------------------------

- Setup, hold, slew and load fail, as above. The next step is a clock tree
  balanced on the routed clock wires' RC, not the platform's estimate, and an
  ECO whose detailed route converges.
- The ECO stage does not converge, so nothing was repaired after detailed
  routing.
