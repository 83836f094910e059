Static IR drop through the hierarchy
====================================

These figures come from the sign-off runs of the partition and the top in the
release run of ``make signoff`` from a clean checkout, at commit aac8aea
(equal to the earlier runs at 8b24180 and 97ab126), and from their drop
analyses (``build/signoff/iqc_group/ir`` and ``build/signoff/iqc_top/ir``,
one log and one voltage map per rail). The
specification allows 3% of the 0.7 V supply on each rail, shared as 1.0%
inside the partition and 2.0% at the top.

Each level is analysed on its own, with ideal supplies on its own supply
pins and the power of the workload test at TT:

.. list-table::
   :header-rows: 1

   * - Level
     - Ideal supplies
     - Power
     - Macro power in it
   * - ``iqc_group``
     - 23 VDD and 24 VSS pin shapes on M6
     - 47.36 mW
     - 39.73 mW (four SRAMs)
   * - ``iqc_top``
     - 7 VDD and 8 VSS straps on M9
     - 232.2 mW
     - 4 x 47.36 mW for the partitions, 37.7 mW for the four SRAMs

Results
-------

.. code-block:: text

   iqc_group  drop/VDD: 0.368 % (at most 1), 2.58 mV at _47152_ (49.572, 124.47)
   iqc_group  drop/VSS: 0.30343 % (at most 1), 2.12 mV at clkbuf_leaf_5_clk (97.74, 84.24)
   iqc_top    drop/VDD: 1.3921 % (at most 2), 9.75 mV at u_group0 (71.451, 69.393)
   iqc_top    drop/VSS: 1.2529 % (at most 2), 8.77 mV at u_group2 (71.45, 422.523)

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition (limit 1.0%)
     - Top (limit 2.0%)
     - Sum (limit 3%)
   * - VDD
     - 0.37% (2.58 mV)
     - 1.39% (9.75 mV)
     - 1.76% (12.3 mV)
   * - VSS
     - 0.30% (2.12 mV)
     - 1.25% (8.77 mV)
     - 1.56% (10.9 mV)

Both levels pass their shares, and the sum leaves 1.24% on VDD and 1.44% on
VSS against the specification's 3%.

The top's worst nodes lie where a partition's current enters the top grid.
The top's analysis joins each partition, as one load of 47.36 mW, to the
middle of its M6 supply pins (x = 71.45 um), so its worst node is the
partition's supply pin. The partition's worst nodes lie inside its core,
against its own pins. Adding the two worst drops therefore follows one path,
from an M9 strap to a partition pin and on to a cell.

Estimates
---------

The sum is an estimate. Neither level sees the other's grid: the partition
takes its M6 pins as ideal sources, and the top takes each partition as a
single load on the middle of those pins, not as the partition's own current
map. The drop inside a partition whose pins are not equipotential is not
computed, and the two worst nodes are added although they need not occur
at the same pin.

The SRAM power is an estimate too. Every macro counts with the
specification's figure (256x128 and 64x256 at 8 mW, 256x64 at 5 mW, 128x64 at
4 mW) plus about 3.4 mW that the abstract Liberty model adds, for example
11.43 mW for each correlation SRAM. The activity comes from a simulation
without cell delays, so glitch power is not counted.

The chip's bumps and package are not modelled. The top's figures assume that
every M9 strap is held at the supply along its whole length, which the
integration notes (Power) ask of the chip.
