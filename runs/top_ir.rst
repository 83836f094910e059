Top static drop
===============

The top's supply pins are its M9 straps, and the sign-off analysis takes
every M9 shape as an ideal source along its whole length, as the integration
notes (Power) ask of the chip's bumps. Each partition counts with the
47.39 mW of its own sign-off run, 232.2 mW in all at 0.7 V. The top's share
of the specification's 3% is 2.0%, or 14 mV.

Cause
-----

With the first grid (M7 straps of 0.544 um at 10.8 um, M8 and M9 straps of
1.6 um at 21.6 um), on the routed top with the solver at two multipliers, the
power, ir and levels checks read:

.. code-block:: text

   fail drop/VDD: 2.7083 % (at most 2), 19 mV at u_group0 (71.451, 69.393)
   fail drop/VSS: 2.5453 % (at most 2), 17.8 mV at u_group3 (71.45, 559.419)

The drop does not build up along the column. M9 is the source along its
whole length, so it carries none, and the four partitions lie within 0.7 mV
of each other. The analysis joins each partition, as one load, to the middle
of each of its M6 supply pins (x = 71.45 um), so the 67.7 mA of a partition
enters the top grid along a single line. The nearest M7 strap of each net takes most of it, 2.8 um (VDD)
or 2.0 um (VSS) along each 0.288 um pin and through one via array of six
cuts. That strap then carries it up to 10.8 um to an M8 strap, and the M8
strap carries it to the nearest M9 strap.

The node voltages of each layer were read from the flow's
``analyze_power_grid`` with the sign-off's sources and instance power, as
its drop map at a 0.54 um grid. The step table in the next section gives the
worst node of each layer over the worst partition, before and after the fix.
Those nodes all lie on that one path.

Fix
---

M8 is used for power alone at the top, so its pitch was halved to 10.8 um.
That halves both the M7 run between feeds and the current in each M8 strap.
The M7 pitch was halved to 5.4 um, so that the middle of each pin has a
strap of its net on either side, at most 3.5 um away, and the pin's current
divides between two via arrays and two straps. M9 is unchanged, so
the sources and their description in the top's sign-off configuration stay
as they were.

Before the whole flow was run, each trial grid was laid anew on the routed
top of the first run and analysed with that run's sources and instance
power, so that only the grid differed. The first row reproduces the sign-off
figures exactly.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - first grid
     - 2.71%
     - 2.55%
   * - M8 at 10.8 um
     - 2.05%
     - 1.94%
   * - M7 at 5.4 um
     - 1.87%
     - not run
   * - M8 at 5.4 um
     - 1.74%
     - 1.79%
   * - M8 at 10.8 um, M7 1.088 um wide
     - 1.80%
     - not run
   * - M7 moved 2.37 um to straddle the partitions' middle
     - 1.82%
     - 1.78%
   * - M8 at 10.8 um, M7 at 5.4 um (taken)
     - 1.39%
     - 1.25%

With the taken grid the whole top flow was run again, and the sign-off
checks on its layout read:

.. code-block:: text

   pass drop/VDD: 1.3931 % (at most 2), 9.75 mV at u_group0 (71.451, 69.393)
   pass drop/VSS: 1.2537 % (at most 2), 8.78 mV at u_group2 (71.45, 422.523)

   PASS  power        4 of 4 items passed, 207 s
   PASS  ir           2 of 2 items passed, 365 s
   PASS  levels       1 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Step (mV)
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - source to M9
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - M9 to M8 (M8-M9 vias, M8)
     - 4.12
     - 1.67
     - 3.86
     - 2.04
   * - M8 to M7 (M7-M8 vias, M7)
     - 8.16
     - 1.74
     - 8.20
     - 1.89
   * - M7 to the partition pins (M6-M7 vias, M6 pin)
     - 6.68
     - 6.34
     - 5.76
     - 4.85
   * - worst partition
     - 18.96 (``u_group0``)
     - 9.75 (``u_group0``)
     - 17.82 (``u_group3``)
     - 8.78 (``u_group2``)
   * - band, below M7
     - 4.50
     - 3.75
     - 4.91
     - 3.75
   * - band, worst load (``fakeram7_128x64``)
     - 12.63
     - 7.46
     - 12.42
     - 7.50

The band's worst load is the lower transmit coefficient SRAM, fed through the
M5 straps over its M4 pins. It gains from the same change, since its M7 and
M8 share the column's grid.

Routing and timing
------------------

The extra M7 straps take 14.5% of the global router's M7 resource, and M7
demand stays at 5.4% of what is left. The routing, DRC, LVS and slack checks
passed on the new layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - First grid
     - Taken grid
   * - M7 resource of the global route (tracks)
     - 2,380,771
     - 2,036,188
   * - signal wire on M7
     - 52,451 um
     - 47,765 um
   * - signal wire, all layers
     - 435,366 um
     - 437,084 um
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - setup slack, function mode at SS
     - +34.7 ps
     - +17.3 ps
   * - hold slack at FF
     - +10.0 ps
     - +9.4 ps
   * - markers of rules that stock blocks also break
     - 113,764
     - 191,117

The worst setup path is the same in both layouts, from ``tx_coef_ready``
through two hold buffers to the transmit buffer of ``u_tx_coef``. Its slack
fell by 17 ps with the new route, and no path fails. The extra markers are
almost all V7.M8.AUX.2 (27,027 before, 100,565 after). The rule asks a V7 cut
to be exactly as wide as its M8, which no cut of a wide strap's via array
can be, and their number grows with the four times as many M7-M8 crossings.

Open points
-----------

The largest step left is the M6 pin between its middle and the nearest M7
strap, 5.0 mV of the 9.75 mV on VDD, with 1.4 mV in the via array. It depends
only on that distance. A strap pair on the partitions' middle line would take
most of it away, but it would follow the analysis' load model rather than the
partition, whose four SRAMs draw 39.7 of its 47.4 mW and stand across its
whole width. It was not taken.

The top's 1.39% and the partition's own 0.52% add up to 1.91% against the
specification's 3%. The partition's figure takes its M6 pins as ideal, and
the top's takes each partition as a load at the middle of its pins. Neither
level sees the other's grid, so the sum is an estimate. The SRAM power rests
on abstract models, so both figures are estimates. Current density was not
judged. The largest current in one segment of VDD fell from 4.96 mA to
2.62 mA.

Runs
----

The layout runs used the sources of commit 5c476ba with the new grid
settings, and the partition's views and GDS of its signed-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Out folder
   * - trial grids on the first run's routed top, and the drop maps
     - ``pdngen`` and ``analyze_power_grid`` with the sign-off's sources and
       instance power
     - ``build/ir/exp``, ``build/ir/base``, ``build/ir/final``
   * - whole top flow with the taken grid
     - ``make OUT=build/ir/flow FLOW_THREADS=4 final-top``
     - ``build/ir/flow``
   * - drop on the taken grid, then again without the open item
     - ``signoff run <copy of the top configuration> --only power,ir,levels``
     - ``build/ir/so_1``, ``build/ir/so_3``
   * - layout checks on the taken grid
     - ``signoff run <copy of the top configuration> --only routing,drc,lvs,slack``
     - ``build/ir/so_2``
