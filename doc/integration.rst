Solleret-IQC integration notes
==============================

These notes are for the owners of the upstream FFT, the MIMO detector and the
chip that places ``iqc_top``. The ports and protocols are given in the
interface specification, and the arithmetic in the specification.

Outline and pins
----------------

``iqc_top`` is a rectangle of 159.9 x 626.16 um with its core inset by
1.08 um. The four partitions stand in one column on the west side,
``u_group0`` at the south, with the top's own logic and SRAMs in a band
between rows 1 and 2. Signals route on M2 to M7, and M8 and M9 carry power.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Neighbour
   * - west
     - ``tone_in0_*`` to ``tone_in3_*``, each link beside its own partition,
       ``tone_in0_*`` at the south
     - the FFT, which abuts
   * - east
     - ``tone_out0_*`` to ``tone_out3_*`` beside their partitions, and
       ``tx_coef_*``
     - the detector, across a channel
   * - south
     - ``clk`` within 10 um of the lower-left corner, ``ring_clk``,
       ``rst_n``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - the clock generator and the ring master

The exact pin shapes are in the top's LEF, which ``make final-top`` writes
beside the GDS.

Timing at the ports
-------------------

Port budgets count from the mean arrival of ``clk`` at the block's registers,
not from the ``clk`` pin. The FFT's and the detector's budgets below hold
only if their own clocks reach their registers at that same mean arrival, so
the chip's clock tree must balance the three blocks to it. The arrival is
reported by the sign-off run of the top as the figure
``clock_arrival_clk_func_SS_ns``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block (max)
     - Outside the block (min)
     - Driver and load
   * - ``tone_in*`` inputs, ``tone_in*_ready`` output
     - 325 ps (40% of the period)
     - 0
     - BUFx4 drive, 3 fF load
   * - ``tone_out*`` outputs, ``tone_out*_ready`` input
     - 405 ps (50%)
     - 0
     - BUFx4 drive, 8 fF load
   * - ``tx_coef_*``
     - 405 ps (50%)
     - 0
     - BUFx4 drive, 8 fF load
   * - ``ring_in_*``, ``ring_out_*``
     - 45% of the ``ring_clk`` period
     - 0
     - BUFx4 drive, 4 fF load

``tone_out*_ready`` and ``tx_coef_ready`` act on the output handshake in the
same cycle, so the detector's ready must arrive within its budget. Every other
port is registered inside the block.

Protocol duties of the neighbours
---------------------------------

The FFT sends each antenna's symbol contiguously, in mirror pairs on
consecutive cycles (k, then -k, with k = 0 sent twice), and may lower valid
only between pairs. A broken pair loses its first tone. Tones in the FFT's
natural order keep ready high at one tone per clock.

The detector may hold ``tone_out*_ready`` and ``tx_coef_ready`` low for any
time. A stalled transmit stream holds back the end of the next solve frame,
and with it the release of the correlation memories, so pilot symbols that
arrive meanwhile are skipped and counted.

The ring master sends one packet at a time and waits for its response at
``ring_out`` before it sends the next. Before the first solve it loads the
matrices, sets each partition's ``ANTENNA_ENABLE`` and then the solver enable.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and must each be
held for at least 4 ``ring_clk`` cycles (26.1 ns). Both must be asserted at
power-up. ``test_mode`` must be 0 in function mode.

Power
-----

The top's supply pins are its M9 straps, 1.6 um wide at a 21.6 um pitch. The
static drop limit of 3% is shared as 1.0% inside each partition and 2.0% at
the top, so the chip's bumps must feed the M9 straps along the whole column.
The macro power used for the drop analysis is an estimate on abstract SRAM
models.
