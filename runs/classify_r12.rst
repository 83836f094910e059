Added cells of the release 1.2 top
==================================

The release 1.2 top (``iqc_top_eco``) is the routed release 1.1 top with the
functional ECO for design review finding K6. Every cell that the layout and
the ECO added to the synthesized netlist was counted by cause, by path class
for the hold buffers, and by place, with its power from the sign-off power
table and its area from the LEF. The flow's routed hold slack at FF was then
compared with the sign-off's, endpoint by endpoint, to give the spread that
the flow's hold margin must cover.

Run
---

``make classify`` (``flow/classify.mk``) ran on the release 1.2 build, with
four threads:

.. code-block:: text

   make classify CLASSIFY_FLOW=<build>/flow/iqc_top_eco \
     CLASSIFY_SYNTH="<build>/flow/iqc_top/synth.v <build>/flow/iqc_top_eco/synth.v" \
     CLASSIFY_SIGNOFF=<build>/signoff/iqc_top_eco CLASSIFY_PARTITION=<build>/flow/iqc_group

It reads ``final.v``, ``final.def`` and ``eco_cells.txt`` of the ECO's flow
folder, the release 1.1 synthesized netlist that the layout started from and
the release 1.2 one that the ECO took its cones from, the sign-off's
``power/instances.tsv`` and its per-endpoint hold slacks at FF
(``timing/MODE/FF/sta.tsv``, one line per endpoint), and the cell, SRAM and
partition LEFs. Two router sessions (``scripts/classify_cells.tcl``) load
``final.odb`` as the ECO stage does, extract it and write the worst hold
path of every endpoint at FF, one with the function constraints and one with
the shift constraints. The whole target takes 30 s. ``make classify-bad``
fails as it must on a sign-off folder without the power table and on a
netlist in which one hold buffer is renamed ``stray_cell``:

.. code-block:: text

   FAIL classify: no file .../bad/no_power/power/instances.tsv
   FAIL classify: 1 instances that no class takes, such as stray_cell

Rules
-----

A cell of the final netlist whose name is in neither synthesized netlist is
classed by the name that the step of the flow gives it, as the stage logs and
scripts show:

.. list-table::
   :header-rows: 1

   * - Name
     - Step
   * - ``hold<N>``
     - hold repair, in the clock tree stage and on the global routes
   * - ``load_slew<N>``, ``max_length<N>``
     - design repair (slew, capacitance and wire length), mostly the 9,623
       buffers of the routing stage, which found 9,205 nets into or over the
       blocks too slow at their edges (RSZ-9972)
   * - ``rebuffer<N>``
     - setup repair, buffers
   * - ``remap<N>``
     - setup repair, rebuilt logic (RSZ-9903)
   * - ``input<N>``, ``output<N>``
     - port buffers of the placement stage
   * - ``clk_trunk_*``, ``clk_lower_*``, ``clk_upper_*``, ``clk_band_*``
     - the trunk, the band's delay cells and its tap, placed by script
   * - ``clkbuf_macro_*``
     - SRAM clock buffers, placed by script
   * - ``clkbuf_*``
     - the tree below the band tap, built by the clock tree stage
   * - ``scan_enable_*``
     - the scan enable tree of the scan stitch
   * - ``TIEHI``, ``TIELO`` masters
     - tie cells added by the placement stage's design repair (RSZ-9912)
   * - ``eco_*`` and the registers listed as added in ``eco_cells.txt``
     - the ECO

A synthesized cell whose master changed is counted as a scan swap
(``DFFHQN`` to ``SDFH``), a drive change, a threshold voltage change, or both.
Names decide the cause. The netlist decides the rest: the path class of a
hold buffer, the nets that a repeater serves, and the ``scan_in`` runs, whose
cells the clock tree stage swaps by name to ``BUFx6f`` but which keep their
repair names.

A hold buffer is traced back through buffers to its first driver and forward
through buffers to its last loads. Each driver and load pair gets a class, in
this order: a load on a scan input (``SI``, a partition's ``scan_in`` or a
``scan_out`` port) is a scan link, a top input port or a top output port
next, then a partition output into the band, a band driver into a partition
input, a load on an SRAM, and band to band. A buffer whose loads fall into
several classes is counted once, under the class of most of its last loads.
Only 2 of 6,083 do (scan link and band to band).

Place comes from the cell's centre against the partitions' boxes in the DEF.
The band is the whole width of the die between ``u_group1`` and
``u_group2``. The strips are west and east of the partitions outside the
band, each cell beside the partition whose height it shares. The channels
between rows hold no rows and no cells.

Results
-------

.. list-table:: Cells by cause (power in mW, area in um2, SLVT as a share of the 63,537 cells that the threshold check counts)
   :header-rows: 1

   * - Cause
     - Count
     - Area
     - Internal
     - Switching
     - Leakage
     - Total
     - SLVT
     - Place
   * - synthesized, unchanged
     - 16,674
     - 1,865.4
     - 0.151
     - 0.175
     - 0.0268
     - 0.352
     - 2,093 (3.29%)
     - band, 37 in the east strip
   * - resized, threshold voltage
     - 11,049
     - 1,306.0
     - 0.308
     - 0.290
     - 0.0675
     - 0.665
     - 5,815 (9.15%)
     - band
   * - resized, drive
     - 1,306
     - 156.7
     - 0.036
     - 0.083
     - 0.0137
     - 0.133
     - 742 (1.17%)
     - band
   * - resized, drive and threshold voltage
     - 1,276
     - 182.6
     - 0.100
     - 0.056
     - 0.0150
     - 0.172
     - 827 (1.30%)
     - band
   * - scan swap, threshold voltage changed
     - 10,567
     - 3,897.6
     - 3.802
     - 0.103
     - 0.0265
     - 3.931
     - 593 (0.93%)
     - band
   * - scan swap
     - 1,032
     - 392.6
     - 0.807
     - 0.030
     - 0.0035
     - 0.840
     - 0
     - band
   * - hold buffers
     - 6,053
     - 482.9
     - 0.097
     - 0.033
     - 0.0023
     - 0.132
     - 70 (0.11%)
     - band 5,717, west strip 213, east strip 123
   * - design repair, band nets
     - 6,669
     - 530.9
     - 0.084
     - 0.261
     - 0.0124
     - 0.357
     - 564 (0.89%)
     - band
   * - design repair, from partition pins
     - 2,183
     - 179.0
     - 0.001
     - 0.002
     - 0.0034
     - 0.006
     - 149 (0.23%)
     - band 744, east strip 1,347, west strip 92
   * - design repair, into partition pins
     - 791
     - 62.1
     - 0.001
     - 0.004
     - 0.0018
     - 0.007
     - 106 (0.17%)
     - band 243, east strip 437, west strip 111
   * - design repair, scan enable nets
     - 510
     - 56.0
     - 0.000
     - 0.000
     - 0.0002
     - 0.000
     - 0
     - band 502, strips 8
   * - design repair, ``scan_in`` runs
     - 7
     - 0.7
     - 0.000
     - 0.000
     - 0.0002
     - 0.000
     - 6
     - west strip beside ``u_group0``
   * - setup repair, buffers
     - 2,613
     - 240.5
     - 0.057
     - 0.157
     - 0.0270
     - 0.241
     - 1,092 (1.72%)
     - band 2,119, east strip 405, west strip 89
   * - setup repair, rebuilt logic
     - 600
     - 60.6
     - 0.009
     - 0.016
     - 0.0028
     - 0.027
     - 186 (0.29%)
     - band
   * - port buffers
     - 500
     - 36.8
     - 0.100
     - 0.227
     - 0.0003
     - 0.327
     - 13 (0.02%)
     - strips 427, band 73
   * - scan enable tree
     - 509
     - 51.9
     - 0.000
     - 0.000
     - 0.0001
     - 0.000
     - 0
     - band
   * - clock tree stage
     - 814
     - 151.9
     - 1.236
     - 1.757
     - 0.0351
     - 3.028
     - 814 (1.28%)
     - band 806, west strip 8
   * - clock trunk, band delay and tap
     - 17
     - 4.1
     - 0.134
     - 0.111
     - 0.0006
     - 0.247
     - 17 (0.03%)
     - west strip 11, band 6
   * - SRAM clock buffers
     - 4
     - 1.1
     - 0.039
     - 0.062
     - 0.0002
     - 0.101
     - 4 (0.01%)
     - band
   * - tie cells
     - 170
     - 7.4
     - 0
     - 0
     - 0
     - 0
     - 0
     - band
   * - ECO cells
     - 193
     - 27.2
     - 0.045
     - 0.002
     - 0.0002
     - 0.047
     - 7 (0.01%)
     - band, one in the west strip
   * - SRAM macros
     - 4
     - 3,834.5
     - 13.221
     - 0.001
     - 0.5156
     - 13.737
     -
     - band

Taps and end caps (9,896 cells, 288.6 um2) and fillers and decaps (79,799
cells, 15,008.7 um2) carry no power in the table and are left out of the
threshold count, as the project's check leaves them out. Synthesis gave 470
cells that the layout no longer holds, removed by setup repair and by the
ECO's sweep (32).

.. list-table:: Hold buffers by path class (the 6,053 of the flow and the ECO's 30 on scan links)
   :header-rows: 1

   * - Path class
     - Count
     - Area
     - Internal
     - Switching
     - Leakage
     - Total
     - SLVT
     - Place
   * - scan link, shift mode
     - 3,564
     - 274.0
     - 0.0226
     - 0.0076
     - 0.00049
     - 0.0307
     - 0
     - band 3,548, east strip beside ``u_group1`` 16
   * - partition output into the band
     - 1,512
     - 125.7
     - 0.0003
     - 0.0001
     - 0.00024
     - 0.0006
     - 0
     - band 1,409, east strip beside ``u_group1`` 103
   * - into an SRAM
     - 478
     - 38.7
     - 0.0003
     - 0.0007
     - 0.00143
     - 0.0025
     - 68
     - band
   * - band to band
     - 312
     - 27.5
     - 0.0002
     - 0.0000
     - 0.00009
     - 0.0003
     - 2
     - band
   * - top input port
     - 217
     - 19.1
     - 0.0737
     - 0.0250
     - 0.00002
     - 0.0988
     - 0
     - west strip, 53 or 54 beside each partition, and one in the east
       strip beside each
   * - band into a partition input
     - 0
     -
     -
     -
     -
     -
     -
     -

No hold buffer serves a top output port or a path between two partitions.

Against the release figures
---------------------------

The SLVT share reads 20.61% (13,098 of 63,537 cells), and the cell area
without fillers, decaps and taps 9,693.98 um2, both equal to the sign-off's
20.6% and 9,694 um2.

The release notes give 6,021 hold buffers in the band. This layout holds
6,053 flow hold buffers and 30 of the ECO, of which 5,717 and 30 stand in
the band. The 6,021 was counted over the whole top on the trial layout of
the routing stage's early derate, before the ``scan_in`` runs became
``BUFx6f`` and before the release 1.1 build, whose final layout holds 6,063.
The ECO swept ten of them with the gates that no longer drove anything. The figure is not a band count.

The power table sums to 24.35 mW (20.22 mW internal, 3.37 mW switching,
0.755 mW leakage), exactly the sign-off's internal, switching and leakage
figures. The partitions read zero in the table, and the sign-off's 238.0 mW
adds each partition from its own run. Of the top's own 24.35 mW, the SRAMs
take 13.74 mW, the flops (scan swapped) 4.77 mW and the clock tree stage's
cells 3.03 mW. Every hold buffer together takes 0.13 mW and 485 um2 (5.0% of
the cell area).

Routed hold slack at FF, flow against sign-off
----------------------------------------------

The flow reads the final database with its own extraction and its two
corners. The sign-off's ``sta.tsv`` gives the worst hold slack of every
endpoint, so every endpoint was compared, not only the worst paths. Over the
endpoints whose sign-off hold slack is below 50 ps, the difference (flow
slack minus sign-off slack, in ps) is:

.. list-table::
   :header-rows: 1

   * - Mode
     - Endpoints
     - Minimum
     - 5th percentile
     - Median
     - 95th percentile
     - Maximum
   * - function
     - 15,556
     - -9.05
     - -0.04
     - +0.73
     - +1.96
     - +7.06
   * - shift
     - 15,554
     - -9.05
     - -0.04
     - +0.73
     - +1.97
     - +7.06

Every endpoint under 50 ps at sign-off was found in the flow's report. A
positive difference is slack that the flow sees and the sign-off does not,
so it is the side that the margin must cover. By kind of endpoint, in the
function mode:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Median
     - 95th percentile
     - Maximum
   * - scan inputs (``SI``)
     - 11,210
     - +0.72
     - +1.62
     - +3.43
   * - register data and control
     - 3,674
     - +0.67
     - +1.98
     - +6.64
   * - SRAM inputs
     - 460
     - +1.94
     - +3.45
     - +4.13
   * - partition inputs
     - 212
     - +4.93
     - +6.95
     - +7.06

The worst endpoints are the tone inputs of ``u_group2``
(``tone_in_data[24]`` 31.03 ps in the flow against 23.97 ps at sign-off,
``tone_in_data[9]`` 32.26 against 25.26, ``tone_in_tone[10]`` 36.59 against
29.59), then the ``tone_out_ready`` inputs of the partitions. Among the top's
own registers the worst is
``u_solver.u_array.g_lane[1].u_multiplier.sum_q[1]`` (+6.64 ps), then the
transmit buffer of ``u_tx_coef`` (+5.1 to +5.4 ps). Below 15 ps at sign-off
(431 endpoints) the difference lies between -0.51 ps and +1.80 ps. The flow's
worst hold is 9.0 ps in both modes against the sign-off's 8.2 ps.

The shift mode gives the function mode's figures to within two endpoints,
and the sign-off's own per-endpoint hold slacks differ between its modes by
at most 1 fs. Setting ``scan_en`` by case analysis appears to leave the flops'
hold checks on ``SI`` and ``D`` in place, so both modes time the scan links,
and the hold of a shift path does not depend on the period.

Not measured
------------

- Power is that of the function-mode workload at TT. Scan links and the scan
  enable tree barely switch in it, so their shift-mode power is not shown.
- The cells inside the partitions are not counted. Each copy is one
  instance here, and its line in the power table reads zero.
- The stage at which a cell was added is read from its name only. A cell
  that a later repair resized keeps its first name, so a resized hold buffer
  still counts as a hold buffer.
- The by-name ``BUFx6f`` swap is visible only as the masters of the seven
  ``scan_in`` run repeaters, two of which are ``BUFx6f`` now and five
  ``BUFx2`` or ``BUFx3``. When those five changed was not traced.
- The flow's session and the sign-off read the same partition FF view
  (byte-equal copies). Setup slack and the TT and SS hold corners were not
  compared.
