Runs
====

One row per run that decided something. Figures are from the slow corner in
``func`` unless the record says otherwise. Overflow and DRC need a global and a
detailed route, so a placement run leaves them blank.

=====  ===========================  ==========  ========  ========  =========  ==========  ======  ===========
run    stage reached                commit      WNS (ns)  TNS (ns)  hold (ns)  overflow    DRC     area (mm2)
=====  ===========================  ==========  ========  ========  =========  ==========  ======  ===========
01     placement, repair_timing     39dd690     -1.12     -56.5     -0.52      not routed  n/a     1.784
02     clock tree, trial variant    trial       -1.75     -390      repaired   not routed  n/a     not read
03     static IR drop, placed grid  4249a9d     n/a       n/a       n/a        not routed  n/a     n/a
04     placement, repair_timing     447887d     -0.38     -1.35     not read   not routed  n/a     1.771
05     global route, stopped        1ec735a     -0.571    -281.8    0.051      0           n/a     not read
06     detailed route, partial      cb9e1f2     -2.317    not read  0.023      0           0       1.950
07     GDS, full sign-off           f7ab2ca     -1.059    -92.58    -0.356     0           0       1.977
08     GDS, sign-off without DRC    aa16bf6     -0.552    -7.317    -0.156     0           0       1.980
09     GDS, sign-off without DRC    bdd29a9     +0.041    0         +0.050     0           19,566  1.979
10     GDS, full sign-off           56f0679     +0.089    0         +0.049     0           0       1.980
11     GDS, sign-off, no verdict    14d8e12     +0.065    0         +0.049     0           0       1.980
12     GDS, sign-off without DRC    6eef36c     +0.065    0         +0.049     0           0       1.980
13     GDS, full sign-off           13b699e     +0.065    0         +0.049     0           0       1.980
14     GDS, not signed off          e093e14     -0.17     -0.20     +0.05      0           n/a     1.953
15     GDS, release sign-off        e8a3fa3     +0.065    0         +0.049     0           0       1.980
16     GDS, trial of release 1.1    cac2065     -0.61     -16.28    +0.05      0           0       1.915
17     GDS, sign-off, clocks fail   6777bd6     +0.052    0         +0.051     0           0       1.915
18     GDS, ECO stage, sign-off     618107d     +0.151    0         +0.040     0           0       1.918
19     GDS, repairs laid out        3d7a78e     +0.157    0         +0.051     0           0       1.924
20     GDS, sign-off, crossing      926d850     +0.089    0         +0.044     0           0       1.926
21     GDS, sign-off, mutants open  60246e4     +0.138    0         +0.042     0           0       1.921
22     GDS, area ECO, sign-off      f1dd3be     +0.129    0         +0.050     0           0       1.924
23     GDS, sign-off, mutants open  02ff198     +0.102    0         +0.051     0           0       1.923
=====  ===========================  ==========  ========  ========  =========  ==========  ======  ===========

Run 02 was built from the working tree between commits 1d34912 and 4249a9d,
in a flow variant of its own. The area column is standard cells and macros. ``runs/placed.png`` is drawn by
``scripts/layout_picture.py`` from the placed database of run 13 (``make picture``), ``runs/routed.png``
from the final database of run 23 (``make picture_final``). Runs 06 and 07 give sign-off's figures on the routed
database, at the slow corner with 1.12 times the extracted capacitance. Run 07's flow ran from the working
tree of f7ab2ca with the clock tree of ec14068, whose macro branch nets were renamed before the finish
stage (runs/07_first_signoff.rst). The DRC column of runs 08 to 13 and 15 is sign-off's routing check.
The kit's deck is reported in each run's record. From run 10 the setup and hold columns are the worst
over every mode and corner. Run 14 was not signed off, and its row gives the routed stage's own figures
after the last upsizing. Run 16 was built from commit cac2065 of the branch ``gated``, which held
the clock-gated RTL before it landed, and its row gives the routed stage's own figures (runs/16_clock_gating.rst).
Run 17 was built from the branch at 6777bd6, and its row gives sign-off's figures (runs/17_routed_repair.rst).
Run 18 was built to the routed stage from 2b2c356 and through its ECO stage from 618107d, and its row gives
sign-off's figures after the ECO (runs/18_eco_stage.rst).
Run 19 was built to the routed stage from 68d4cba and through its ECO stage from 3d7a78e, and its row
gives sign-off's figures on 7cb6fbb (runs/19_layout_of_repairs.rst).
Run 20 was built to the clock tree from files equal to fdccb38's and through its route and ECO stages from 926d850, whose
files those stages read unchanged, and its row gives sign-off's figures on 4b6a865, which failed its
crossing check (runs/20_pairing_and_reset_ports.rst).
Run 21 was built from 60246e4 in a clean clone, and its row gives sign-off's figures on 3b86604, which
left only the mutant bar open (runs/21_readies_gate_on_reset_out.rst).
Run 22 was built to the routed stage from 9b98de7 in a clean clone and through its ECO stage from f1dd3be,
and its row gives sign-off's figures on 7af60ec, which left only the mutant bar open
(runs/22_reference_record.rst).
Run 23 was built from 02ff198 in a clean clone, and its row gives sign-off's figures on 34ea12f, which
left only the mutant bar open (runs/23_power_up_record.rst).

The time that CI takes is recorded apart from these runs, in the record "CI time".
