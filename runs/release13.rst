Release 1.3 run
===============

``make signoff`` ran from a clean checkout at commit 7867cc9, with an empty
build folder, four threads and ``--record``. The partition and the top were
rebuilt from their sources, signed off, and every own check ran on their
layouts. ``signoff run --release`` then passed on the partition's databases
of that run, and ``make handoff`` delivered the views.

Runs of make signoff
--------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Outcome
     - Cause and fix
   * - b6acc17
     - 13 passed, 2 failed: SIGNOFF PASS at both levels and every own check,
       but ``classify`` and ``own_checks_bad`` failed
     - The classification took no class for the 665 spare cells, and the
       flat timing's bad input put its slow chain ahead of a spare flop,
       whose D is tied, so no path broke. The partition's power read
       47.45 mW against 47.42 mW, over its own target.
   * - 08ebb4e
     - SIGNOFF PASS at both levels, every own check; the same two steps
       failed as at b6acc17
     - The partition took the threshold swaps too: 47.37 mW. The spare
       class and the bad input's chain were mended in 7867cc9.
   * - 7867cc9
     - 15 steps passed, 0 failed, in 5,619 s (release)
     - the layouts are those of 08ebb4e, byte for byte (DEF and netlists)

.. code-block:: text

   SIGNOFF PASS iqc_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iqc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release bars and hand-off
-------------------------

``signoff run --release`` on the run's databases:

.. code-block:: text

   SIGNOFF PASS iqc_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iqc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At 7867cc9 ``make handoff`` stopped at the top's first SDC view:

.. code-block:: text

   Error: handoff_sdc.tcl, 86 STA-0103
   handoff: build/handoff/iqc_top/iqc_top_func_SS.sdc failed (see build/handoff/logs/iqc_top_func_SS_sdc.log)

The top's settings now read four timing scenes for the layout stages, while
each hand-off session reads one corner and one mode. Commit a3bc503 gives the
hand-off sessions the plain reading, and ``make handoff`` then delivered all
38 views from the run's databases in 139 s. Every SDC view was read back in
a fresh session, and the partition's GDS in the top's GDS matched its own:

.. code-block:: text

   PASS sdc iqc_top_func_SS.sdc: 1454 port paths, inputs within 0.0003 ps, outputs up to 35.7338 ps below the flow's constraints
   PASS gds: iqc_group in build/flow/iqc_top/final.gds matches build/flow/iqc_group/final.gds, 460510 instances, 34 layers
   handoff: 38 views in build/handoff, times in build/handoff/times.txt

Own checks
----------

.. code-block:: text

   PASS setup func SS: worst slack 10.9 ps, 0 endpoints failing, total 0.0 ps
   PASS hold func FF: worst slack 8.3 ps, 0 endpoints failing, total 0.0 ps
   PASS setup shift SS: worst slack 96.1 ps, 0 endpoints failing, total 0.0 ps
   PASS hold shift FF: worst slack 8.3 ps, 0 endpoints failing, total 0.0 ps
   PASS insertion SS: 447.7 ps at u_solver.sequence_pair[3]$_DFFE_PP_/CLK, limit 595 ps
   PASS skew SS: 54.0 ps, from u_group1/u_compensator.stage3_x[15]$_DFF_P_/CLK to u_solver.sequence_pair[3]$_DFFE_PP_/CLK, limit 100 ps
   PASS budget max func SS u_group3: worst scan_out[1], outside 541.0 ps against 569.7 ps, margin 28.7 ps, 0 ports over
   PASS budget min func FF u_group0: worst scan_in[0], outside 11.9 ps against 0.0 ps, margin 11.9 ps, 0 ports over
   PASS vt_share iqc_group: SLVT 5.8% of 31938 cells, limit 35%
   PASS vt_share iqc_top: SLVT 7.6% of 58648 cells, limit 35%
   PASS utilization iqc_group: 60.91% of the core, allowed 45% to 62%
   PASS utilization iqc_top: 78.99% of the core, allowed 60% to 80%

The scan shift simulation shifted through all nine chains of the final
netlists, the four-state reset check passed on both synthesized netlists,
the scan order's, the spare map's and the recovery guard's bad inputs each
failed as they must, K6 mapped onto the spares within 50 um, and the
partition kept the digests committed for this release.

``make budget-compare`` on the release layout (``budget_compare_r13.txt``)
sets the flow's budget slack beside the check's margin again: at the
partitions' inputs on the minimum side the flow reads at most 8.6 ps more
than the check (``corr_address``), slightly more than the flow's 8 ps
margin, so a pin that the flow left at its margin could read just under zero
in the check; the check's tightest minimum margin on this layout is +11.9 ps.
At every output the flow reads less than the check.

The clock tree check notes the band's mean register arrival 19.4 ps after
the partitions' mean at SS, against 4.6 ps in release 1.2. The band's delay
chain now aims at the partition's latency with the clock pin driven as the
top drives it (154.9 ps at SS), where release 1.2 aimed at the latency with
an ideal edge (141.7 ps), and the band's arrival grows by some 15 ps from the
clock tree stage's estimate to the routed layout in both.

Targets of the release
----------------------

Set from the classification of release 1.2 before the first run of the
changed flow (Solleret-IQC specification, Release 1.3 budgets, margins and
targets):

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2
     - Release 1.3
     - Met
   * - hold buffers at the top, at most 2,500
     - 6,083
     - 1,287
     - yes
   * - utilization of the top, at most 79.3%
     - 79.49%
     - 78.99%
     - yes
   * - tightest port budget margin, at least +5.0 ps
     - +3.6 ps
     - +11.9 ps
     - yes
   * - SLVT share of the top, at most 18.0%
     - 20.6%
     - 7.6%
     - yes
   * - leakage of the top level, partitions aside, at most 0.70 mW
     - 0.755 mW
     - 0.630 mW
     - yes
   * - partition cell area, no more than 5,238.3 um2
     - 5,238.3 um2
     - 5,182.6 um2
     - yes
   * - partition power, no more than 47.42 mW
     - 47.42 mW
     - 47.37 mW
     - yes
   * - top cell area, at most 9,669 um2 (sign-off goal)
     - 9,694 um2
     - 9,206 um2
     - yes
   * - top power, at most 237.9 mW (sign-off goal)
     - 238.03 mW
     - 237.59 mW
     - yes

Cells by class
--------------

``make classify`` on the release layout (release 1.2 from
``classify_r12.rst``). Power is that of the sign-off's workload at TT, in mW.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2 cells
     - Release 1.3 cells
     - Release 1.2 area (um2)
     - Release 1.3 area (um2)
     - Release 1.3 power
   * - hold buffers on scan links
     - 3,564
     - 375
     - 274.0
     - 22.6
     - 0.002
   * - hold buffers from partition outputs into the band
     - 1,512
     - 151
     - 125.7
     - 11.2
     - 0.000
   * - hold buffers into SRAMs
     - 478
     - 82
     - 38.7
     - 6.2
     - 0.000
   * - hold buffers between band registers
     - 312
     - 256
     - 27.5
     - 22.6
     - 0.000
   * - hold buffers behind the top's input ports
     - 217
     - 408
     - 19.1
     - 41.8
     - 0.214
   * - hold buffers from the band into partition inputs
     - 0
     - 15
     - 0
     - 1.1
     - 0.000
   * - clock tree stage cells
     - 814
     - 922
     - 151.9
     - 157.3
     - 3.113
   * - setup repair, buffers and rebuilt logic
     - 3,213
     - 3,579
     - 301.1
     - 311.5
     - 0.243
   * - resized, drive (with or without a threshold change)
     - 2,582
     - 1,948
     - 339.3
     - 270.4
     - 0.257
   * - resized, threshold voltage only
     - 11,049
     - 9,525
     - 1,306.0
     - 1,068.8
     - 0.367
   * - spare cells and their tie cells
     - 0
     - 693
     - 0
     - 75.5
     - 0.098

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Source
   * - SLVT cells of the top
     - 13,098 (20.6%)
     - 4,451 (7.6%)
     - own check, Vt share
   * - leakage, top
     - 0.755 mW
     - 0.630 mW
     - sign-off, power
   * - cell area, top
     - 9,694 um2
     - 9,206 um2
     - sign-off
   * - power, top
     - 238.03 mW
     - 237.59 mW
     - sign-off (estimate)
   * - utilization, top
     - 79.49%
     - 78.99%
     - own check
   * - worst setup at SS, hold at FF, top
     - +36.2 ps, +8.2 ps
     - +10.4 ps, +8.3 ps
     - sign-off, slack
   * - tightest port budget margin
     - +3.6 ps (``tone_in_data[26]``, ``u_group2``)
     - +11.9 ps (``scan_in[0]``, ``u_group0``)
     - own check, port budgets

The hold buffers behind the top's input ports doubled: the tone inputs are
now timed against their partition budget in the flow, with the 8 ps margin,
which lifted the tightest port budget margin from +3.6 ps to +11.9 ps. The
setup slack fell from +36.2 ps to +10.4 ps, because the recovery spends slack
down to the flow's 5 ps setup margin.

Not measured: the power of each class in shift mode (the power run is the
function-mode workload), and the partitions' own cells by class.
