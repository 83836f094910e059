Partition port budgets in the four placements
=============================================

These figures come from the release run of ``make signoff`` from a clean
checkout, at commit aac8aea, and equal those of the earlier runs at 8b24180
and 97ab126. Every partition port has a budget in the
partition's budget file: a maximum delay outside the partition of 70% of the
period and a minimum of 0. The check reads that file, times the flat design
of both levels with extracted parasitics, and measures each port in each of
the four placements against the copy's own mean clock arrival at its
registers. Maxima are measured at SS and minima at FF. The margin is the
budget less the time used outside for a maximum, and the time used outside
for a minimum.

Of the partition's ports, 484 have a budget. The clock and reset pins have
none, and ``scan_en`` and ``test_mode`` are held by case analysis in both
modes, so 482 ports are measured in each copy. The full reports list every
one of them: ``build/own/budgets/func-SS.rpt``, ``func-FF.rpt``,
``shift-SS.rpt`` and ``shift-FF.rpt``.

Summary
-------

.. code-block:: text

   PASS budget max func SS u_group0: worst scan_in[2], outside 567.7 ps against 569.7 ps, margin 2.0 ps, 0 ports over
   PASS budget max func SS u_group1: worst tone_out_ready, outside 508.0 ps against 569.7 ps, margin 61.7 ps, 0 ports over
   PASS budget max func SS u_group2: worst tone_out_ready, outside 516.4 ps against 569.7 ps, margin 53.3 ps, 0 ports over
   PASS budget max func SS u_group3: worst tone_out_ready, outside 512.0 ps against 569.7 ps, margin 57.7 ps, 0 ports over
   PASS budget min func FF u_group0: worst tone_in_data[30], outside 2.9 ps against 0.0 ps, margin 2.9 ps, 0 ports over
   PASS budget min func FF u_group1: worst tone_in_data[2], outside 3.7 ps against 0.0 ps, margin 3.7 ps, 0 ports over
   PASS budget min func FF u_group2: worst tone_in_data[21], outside 8.5 ps against 0.0 ps, margin 8.5 ps, 0 ports over
   PASS budget min func FF u_group3: worst tone_in_data[4], outside 8.8 ps against 0.0 ps, margin 8.8 ps, 0 ports over
   PASS budget max shift SS u_group0: worst scan_in[2], outside 5160.8 ps against 7000.0 ps, margin 1839.2 ps, 0 ports over
   PASS budget max shift SS u_group1: worst tone_out_ready, outside 5101.1 ps against 7000.0 ps, margin 1898.9 ps, 0 ports over
   PASS budget max shift SS u_group2: worst tone_out_ready, outside 5109.5 ps against 7000.0 ps, margin 1890.5 ps, 0 ports over
   PASS budget max shift SS u_group3: worst scan_out[8], outside 5555.5 ps against 7000.0 ps, margin 1444.5 ps, 0 ports over

The minimum side of the shift mode gives the same ports and margins as the
function mode at FF.

Worst ports in the function mode
--------------------------------

Each cell gives the worst port of the group and its margin in ps. Budgets on
``clk`` ports are 569.7 ps (maximum) and 0 (minimum), and on ``ring_clk``
ports 4,557.3 ps and 0.

.. list-table:: Maximum, SS
   :header-rows: 1

   * - Port group
     - ``u_group0``
     - ``u_group1``
     - ``u_group2``
     - ``u_group3``
   * - ``tone_in_*``
     - ``tone_in_tone[1]`` +123.2
     - ``tone_in_pilot`` +121.9
     - ``tone_in_tone[1]`` +118.3
     - ``tone_in_tone[1]`` +118.6
   * - ``tone_in_ready``
     - +231.1
     - +232.2
     - +235.4
     - +236.3
   * - ``tone_out_*``
     - ``tone_out_data[3]`` +124.9
     - ``tone_out_data[3]`` +125.4
     - ``tone_out_tone[10]`` +129.6
     - ``tone_out_data[29]`` +130.8
   * - ``tone_out_ready``
     - +64.1
     - +61.7
     - +53.3
     - +57.7
   * - ``corr_*``
     - ``corr_address[5]`` +88.8
     - ``corr_address[7]`` +190.1
     - ``corr_address[6]`` +311.9
     - ``corr_address[6]`` +114.9
   * - ``coef_*``
     - ``coef_address[4]`` +99.1
     - ``coef_data[10]`` +193.3
     - ``coef_data[17]`` +274.5
     - ``coef_data[32]`` +110.2
   * - ``scan_in``
     - ``scan_in[2]`` +2.0
     - ``scan_in[1]`` +97.4
     - ``scan_in[7]`` +169.7
     - ``scan_in[1]`` +299.8
   * - ``scan_out``
     - ``scan_out[0]`` +147.2
     - ``scan_out[3]`` +285.1
     - ``scan_out[6]`` +331.3
     - ``scan_out[4]`` +129.2
   * - ``ring_in_*``
     - ``ring_in_data[6]`` +1,428.1
     - ``ring_in_data[0]`` +4,133.2
     - ``ring_in_data[2]`` +4,350.5
     - ``ring_in_data[4]`` +4,136.9
   * - ``ring_out_*``
     - ``ring_out_valid`` +3,575.4
     - ``ring_out_start`` +3,625.3
     - ``ring_out_valid`` +3,530.3
     - ``ring_out_data[0]`` +853.5

.. list-table:: Minimum, FF
   :header-rows: 1

   * - Port group
     - ``u_group0``
     - ``u_group1``
     - ``u_group2``
     - ``u_group3``
   * - ``tone_in_*``
     - ``tone_in_data[30]`` +2.9
     - ``tone_in_data[2]`` +3.7
     - ``tone_in_data[21]`` +8.5
     - ``tone_in_data[4]`` +8.8
   * - ``tone_in_ready``
     - +39.1
     - +38.2
     - +33.7
     - +33.0
   * - ``tone_out_*``
     - ``tone_out_tone[7]`` +45.5
     - ``tone_out_tone[7]`` +45.4
     - ``tone_out_tone[5]`` +40.3
     - ``tone_out_tone[3]`` +39.6
   * - ``tone_out_ready``
     - +9.1
     - +10.6
     - +17.8
     - +15.8
   * - ``corr_*``
     - ``corr_data[82]`` +50.9
     - ``corr_enabled`` +18.4
     - ``corr_data[119]`` +11.2
     - ``corr_data[107]`` +58.0
   * - ``coef_*``
     - ``coef_data[9]`` +99.1
     - ``coef_data[52]`` +33.4
     - ``coef_data[19]`` +35.6
     - ``coef_data[63]`` +95.4
   * - ``scan_in``
     - ``scan_in[0]`` +14.2
     - ``scan_in[6]`` +141.7
     - ``scan_in[0]`` +20.1
     - ``scan_in[3]`` +46.8
   * - ``scan_out``
     - ``scan_out[7]`` +145.8
     - ``scan_out[1]`` +28.3
     - ``scan_out[3]`` +58.0
     - ``scan_out[3]`` +175.4
   * - ``ring_in_*``
     - ``ring_in_valid`` +42.5
     - ``ring_in_start`` +122.3
     - ``ring_in_valid`` +36.1
     - ``ring_in_start`` +128.4
   * - ``ring_out_*``
     - ``ring_out_start`` +96.4
     - ``ring_out_start`` +22.6
     - ``ring_out_start`` +108.9
     - ``ring_out_data[1]`` +301.3

Reading
-------

The tone ports see nearly the same margins in every placement, within 7 ps
on the maximum side, because mirroring leaves each partition's west and east
edges facing the top's tone pins. The ``corr_`` and ``coef_`` buses differ
most: rows 1 and 2 face the band, and rows 0 and 3 reach it through the east
strip, so ``u_group0`` and ``u_group3`` keep about 90 to 115 ps where the
inner rows keep 190 ps or more.

The tightest maximum is ``scan_in[2]`` of ``u_group0`` at +2.0 ps. The top's
scan pins lie on the south edge beside ``u_group0``, whose scan inputs come
from those pins, so their outside share is the top's input delay and the
wire. The budget is checked in the function mode as well, and in the shift
mode the same port keeps +1,839.2 ps.

On the minimum side the tone inputs keep only 2.9 to 8.8 ps. The FFT's
minimum output delay is taken as 0, so these figures hold only if the FFT
meets the clock condition in the integration notes (Timing at the ports).

Not checked
-----------

The budgets are measured at SS and FF only, not at TT.
