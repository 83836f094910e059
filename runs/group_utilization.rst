Partition utilization
=====================

The routed partition ``iqc_group`` filled 62.03% of its 15,560 um2 core,
just over the 45% to 62% range of its floorplan settings, and the project's
utilization check failed on it. The floorplan starts near 54% of the core
with the synthesized cells and the four SRAMs.

Cause
-----

The flow saves a database after each stage, and the table gives the share of
the core after each one, with the cells that the stage added. The
signed-off layout was built with a hold margin of 20 ps from the netlist
before the pilot generator change. The final layout comes from the current
netlist with the derived hold margins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Added
     - Signed-off layout
     - Final layout
   * - synthesized netlist
     - 27,020 and 26,775 cells (4,193 and 4,177 um2), four SRAMs (4,213 um2)
     - 54.0%
     - 53.9%
   * - scan swap and stitch
     - scan flops (about +510 um2), 2,813 taps (82 um2), 307 scan enable
       buffers (31 um2)
     - 58.03%
     - 57.93%
   * - placement
     - 476 and 478 port buffers (35 um2), repair buffers and rebuilt gates
     - 59.10%
     - 58.87%
   * - clock tree and its repairs
     - 581 and 539 clock buffers (99 and 96 um2), hold buffers
     - 61.92% (4,405 hold buffers, 339 um2)
     - 60.60% (1,844 hold buffers, 148 um2)
   * - repairs on the global routes
     - hold buffers
     - 62.03% (4,606 in all, 356 um2)
     - 61.27% (2,944 in all, 238 um2)

Hold buffers were the largest item after the scan flops. The margin of
20 ps had been set to leave room for flat timing, which was thought to lose
4 to 6 ps inside a partition. Read flat with both levels' sign-off
parasitics, the worst hold inside each of the four copies is 16.4 ps
against 16.5 ps in the partition's own run, so flat timing loses nothing
there. What a margin must cover is the change of each endpoint's slack from
the global routes' estimate to sign-off's extraction, and that change
differs by kind of endpoint: at worst 7.6 ps on register paths, 10.0 ps at
SRAM inputs, 12.3 ps behind the tone and ring inputs, 17.0 ps at the first
register of a scan chain and 5.9 ps behind the east-edge inputs. The flow
now repairs registers and SRAM inputs to 10 ps, the west-edge inputs to
20 ps and the east-edge inputs to 6 ps, as the layout flow reference derives
(section Clock tree of the partition).

The current netlist, built with the old margin of 20 ps, fills 62.36% of the
core with 5,171 hold buffers (a flow run in ``build/part/exp/base_new``). The
derived margins thus take 1.09 points of the core off the same netlist.
The clock tree, port buffers, scan flops and repair buffers are needed by
sign-off or by timing, and the range of 45% to 62% is left as it is.

Results
-------

The final layout was built in ``build/part/flow`` and signed off in
``build/part/so_3``. The earlier figures come from ``build/signoff/iqc_group``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off layout
     - Final layout
   * - utilization of the core (own check)
     - 62.03%, fail
     - 61.27%, pass
   * - cells without fillers, taps included
     - 37,219
     - 35,306
   * - placed cells (sign-off)
     - 34,406
     - 32,493
   * - standard cell area (sign-off)
     - 5,356 um2
     - 5,238 um2
   * - setup slack at SS (sign-off)
     - +5.7 ps
     - +13.7 ps
   * - hold slack at FF (sign-off)
     - +10.5 ps
     - +8.3 ps
   * - static IR drop, limit 1.0% (sign-off)
     - 0.52%
     - 0.37%
   * - DRC and LVS (sign-off)
     - pass, pass
     - pass, pass

.. code-block:: text

   note start iqc_group: 53.9% of the core and 52.1% of the outline, with 4177 um2 of synthesized cells
   PASS utilization iqc_group: 61.27% of the core, allowed 45% to 62%

The whole sign-off failed only ``record``, because the cell area (5,238
against 5,356 um2) and the wire length moved by more than 2% from the
recorded figures. The next whole run with ``--record`` renews them.

Not run
-------

The top was not rebuilt on the final partition, so the top's sign-off, the
flat timing and the port budgets in all four placements were not run on
this layout.
