Release 1.4 run
===============

``make signoff`` ran from a clean checkout at commit da12d56, with an empty
build folder, four threads and ``--record``. It rebuilt release 1.3's
partition and top from their sources, laid the partition's ECO into the
rebuilt partition, merged the changed partition's GDS into the release top,
and ran the sign-off command on all four configurations and every own check
on both the release layouts and the assembled result. ``signoff run
--release`` then ran at both ECO levels on that run's databases, and ``make
handoff`` delivered the views with the changed partition.

Steps
-----

23 steps passed and none failed, in 4,924 s. Step times are from
``build/signoff_steps``; the partition's ECO lane ran beside the top's
layout, and the ECO's sign-off runs beside the release's own checks.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - What it ran
   * - ``layout_group``
     - 801
     - release 1.3 partition from its sources
   * - ``signoff_group``, ``partition_digests``
     - 718, 4
     - sign-off of ``iqc_group``; release 1.3 digests and their bad input
   * - ``eco_group``
     - 124
     - synthesis of the patched copy, cones, patch, route, timing repair,
       views; release 1.3 digests checked on the start first
   * - ``eco_group_checks``
     - 57
     - the ECO's digests, frozen table, held wires, timing floor, each with
       its bad input
   * - ``eco_function``
     - 252
     - patched model tests, the model's and the RTL's broken copies, G1's
       cases on the release 1.3 RTL
   * - ``signoff_group_eco``
     - 716
     - sign-off of ``iqc_group_eco``
   * - ``layout_top``, scan, spares, recovery guard, reset check
     - 1,267, 67
     - release 1.3 top from its sources, and its checks
   * - ``eco_top``
     - 52
     - the release top's DEF merged with the changed partition's GDS
   * - ``signoff_top``
     - 1,308
     - sign-off of ``iqc_top``
   * - ``signoff_top_eco``
     - 1,481
     - sign-off of ``iqc_top_eco``
   * - ``own_checks``, ``own_checks_bad``, ``classify``, ``budget_compare``
     - 967, 405, 50, 16
     - release 1.3's own checks and their bad inputs
   * - ``own_checks_eco``, ``own_checks_bad_eco``
     - 993, 416
     - the own checks on the assembled result and their bad inputs

.. code-block:: text

   SIGNOFF PASS iqc_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iqc_group_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iqc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS iqc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   23 passed, 0 failed

The rebuilt release 1.3 partition had its committed digests, and the two
release 1.3 sign-off runs gave the figures of the release 1.3 run
(``runs/release13.rst``), so the start of the ECO is the signed-off
partition and the frozen top is the signed-off top.

Sign-off of the ECO
-------------------

.. code-block:: text

   iqc_group_eco  frozen 6 of 6; goals 7 of 7
                  cells_added 45 (at most 60), cells_removed 0, cells_moved 0, nets_rerouted 124 (at most 160)
                  power_mw 47.371 (at most 47.448); setup +12.4 ps SS, hold +9.0 ps FF
                  mutants 30 of 30 and 19 of 20 (survivor 106, iqc_coef_bank); lines 98.97%
   iqc_top_eco    frozen 25 of 25, 0 changes each (ports, netlist, clock_tree, placement,
                  base_layers, pins, pin_order, outline, M1 to M9 and V1 to V8)
                  goals 10 of 10: cell_area_um2 9205.9 (at most 9669), power_mw 237.59 (at most 237.9),
                  cells_added, cells_removed, cells_moved, nets_rerouted 0 (at most 0)
                  levels: build/signoff/iqc_group_eco/report.json says PASS
                  mutants 29 of 30 and 18 of 20 (survivors 27, 94, 107); lines 99.55%
                  IR drop 1.58% VDD, 1.31% VSS; setup +10.4 ps SS, hold +8.3 ps FF

The top's power counts each copy's own power, so it moved by four times the
partition's rise: 237.592 mW against 237.587 mW in release 1.3.

Own checks on the assembled result
----------------------------------

The release top's netlist and parasitics with the changed partition's in all
four places (``make own-checks-eco``):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - flat setup, function mode at SS; shift mode at SS
     - +10.9 ps; +96.1 ps
     - not negative
   * - flat hold at FF, both modes
     - +8.3 ps
     - not negative
   * - insertion delay from ``clk``
     - 447.7 ps
     - 595 ps
   * - skew from ``clk``
     - 54.0 ps
     - 100 ps
   * - port budgets, tightest margin, maximum (SS) and minimum (FF)
     - +28.3 ps (``scan_out[1]``, ``u_group3``), +11.9 ps (``scan_in[0]``,
       ``u_group0``)
     - not negative
   * - SLVT share, partition and top
     - 5.8%, 7.6%
     - 35%
   * - utilization, partition and top
     - 60.94%, 78.99%
     - 62%, 80%
   * - scan shift through every chain
     - 9 chains (4,869 to 4,874 flops on ``clk``, 650 on ``ring_clk``)
     - every pattern out
   * - four-state reset check on the patched netlists
     - 11 control outputs known for 400 cycles
     - every output known
   * - GDS merge
     - the merged top holds the changed partition's cell
     - equal instance and layer counts

Each of their 12 bad inputs failed as expected (``own_checks_bad_eco``), the
flat timing's by -144.7 ps and the clock tree's by 1,007.8 ps of insertion.

Release bars and hand-off
-------------------------

``signoff run --release`` on the run's databases, each with its own output
folder, so that the run's sign-off folders stay as they were:

.. code-block:: text

   SIGNOFF PASS iqc_group_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS iqc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` then delivered all 38 views from the run's databases in
168 s: the changed partition's Liberty views, netlist, parasitics and GDS,
its LEF as released (byte-equal to release 1.3's), and the top's views with
its merged GDS. Every one of the 12 SDC views was read back in a fresh
session, and the partition's cell in the top's GDS matched the changed
partition's GDS (461,144 instances, 34 layers).

Not run: ``signoff run --release`` on ``iqc_group`` and ``iqc_top`` of this
run, which are release 1.3 rebuilt and passed their own sign-off here; their
release bars passed in the release 1.3 run.
