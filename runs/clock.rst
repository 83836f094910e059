Core clock through the hierarchy
================================

These figures come from the release run of ``make signoff`` from a clean
checkout, at commit aac8aea, and equal those of the earlier runs at 8b24180
and 97ab126. The clock check times the flat design of both
levels with extracted parasitics, in the function mode at SS, and reads the
arrival of ``clk`` at every sink from the ``clk`` pin: every edge-triggered
register and every SRAM clock pin, through the clock gates. Each arrival is
taken midway between the early and the late arrival, which differ by the 5%
derates. The report is ``build/own/clock_tree/clock_tree.rpt``.

.. code-block:: text

   note clock_tree: 33947 sinks, latest late arrival 434.2 ps, band mean +9.3 ps from the partitions' mean sink arrival
   PASS insertion SS: 404.4 ps at u_crossbar.corr_word[715]$_DFF_P_/CLK, limit 595 ps
   PASS skew SS: 29.8 ps, from u_group3/u_correlator.u_writeback.write_request$_DFF_P_/CLK to u_crossbar.corr_word[715]$_DFF_P_/CLK, limit 100 ps

Insertion delay is 404.4 ps against the specification's 595 ps, and skew
29.8 ps against 100 ps. The latest sink is in the band, and the earliest in
``u_group3``. A partition's clock pin is read at the first cells on its
clock net.

Arrival by placement
--------------------

.. list-table::
   :header-rows: 1

   * - Placement
     - Sinks
     - Clock pin (ps)
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - ``u_group0``
     - 6,872
     - 242.6
     - 379.6
     - 389.3
     - 401.5
   * - ``u_group1``
     - 6,872
     - 242.0
     - 378.8
     - 388.5
     - 400.7
   * - ``u_group2``
     - 6,872
     - 238.3
     - 375.2
     - 385.0
     - 397.2
   * - ``u_group3``
     - 6,872
     - 237.8
     - 374.6
     - 384.3
     - 396.5
   * - band
     - 6,459
     - 
     - 388.0
     - 396.1
     - 404.4

The latest sink of every partition is
``u_correlator.u_writeback.touch_row[12]``, and of the band
``u_crossbar.corr_word[715]``.

.. list-table:: Segments against the specification's budget at SS
   :header-rows: 1

   * - Segment
     - Budget (ps)
     - Measured (ps)
   * - ``clk`` pin to any partition clock pin
     - 330
     - 237.8 to 242.6
   * - partition clock pin to any sink inside
     - 210
     - 158.7 to 158.9
   * - skew inside a partition
     - 45
     - 21.9 to 22.0
   * - spread over the four partition clock pins
     - 20
     - 4.8
   * - band mean against the partitions' mean sink arrival
     - 15
     - +9.3

Port registers
--------------

Port budgets count from the mean clock arrival at the registers. The
check now also reports the port registers of each placement, which are the
first register behind an input and the last ahead of an output, SRAMs aside.
The partition's own ports give the 472 registers that the partition's
sign-off counts. The top's tone and coefficient ports give the registers
that the FFT and the detector meet, which are the partitions' tone
registers and the band's transmit stream registers.

.. code-block:: text

   placement  ports      registers  earliest      mean    latest
   u_group0   partition        472     381.6     388.8     401.3
   u_group0   top              114     381.9     388.7     393.0
   u_group1   partition        472     380.8     388.0     400.5
   u_group1   top              114     381.1     387.9     392.1
   u_group2   partition        472     377.2     384.5     397.0
   u_group2   top              114     377.6     384.4     388.6
   u_group3   partition        472     376.6     383.8     396.3
   u_group3   top              114     376.9     383.7     388.0
   band       top              203     396.8     399.0     403.8

The sign-off runs report the same mean for their own level alone:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``iqc_group``
     - ``iqc_top``
   * - ``clock_arrival_clk_func_SS_ns``
     - 0.1629 (from the partition's clock pin)
     - 0.3961 (from the ``clk`` pin)
   * - ``clock_arrival_clk_func_FF_ns``
     - 0.1013
     - 0.2580
   * - port register skew at SS
     - 12.0 ps over 472 registers
     - 7.8 ps over 203 registers

In the partition's own run its port registers arrive 162.9 ps after its
clock pin, and flat they arrive 146.0 to 146.2 ps after the first cells on
that pin's net. The cause of this 17 ps difference was not examined. The
flat port budgets are measured against the flat means.

The top's sign-off figure of 396.1 ps lies 2.9 ps before the flat mean of the
band's 203 port registers, and 7.4 to 12.4 ps after the flat mean of the
tone registers in the four partitions. That is the clock condition that the
integration notes give the FFT and the detector.

Check of the check
------------------

The per-placement port registers were added to the check for these figures.
It still prints the same verdict lines, and its bad input (a chain of slow
buffers on the clock of ``u_group3``, ``make own-bad-clock-tree``) was run
again on the clean run's layouts. It fails as it should, and the new lines
move with the slowed partition:

.. code-block:: text

   FAIL insertion SS: 985.9 ps at u_group3/u_correlator.u_writeback.touch_row[12]$_DFF_P_/CLK, limit 595 ps
   FAIL skew SS: 613.9 ps, from u_group2/u_correlator.u_writeback.write_request$_DFF_P_/CLK to u_group3/u_correlator.u_writeback.touch_row[12]$_DFF_P_/CLK, limit 100 ps

   u_group3   partition        472     966.0     973.2     985.8
   u_group3   top              114     966.4     973.1     977.4

On the good layouts the check gives the figures above, equal to those of the
clean run's own check.

Not checked
-----------

The clock is read at SS only. The SRAM clock pins count as sinks with the
SRAMs' typical-only timing view, derated by 10%.
