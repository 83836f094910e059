Partition to GDS
================

The partition ``iqc_group`` was taken from placement through the clock tree,
routing and GDS, and the whole sign-off was run on it twice.

SRAM clocks
-----------

The tree was first built with the four SRAM clock pins taken off and hung
directly on the leaf net of the nearest register afterwards. Each pin loads
that leaf with 25 fF, and the SRAMs arrived last of all sinks:

.. code-block:: text

     167.8         network latency u_correlator.g_sum[0].u_sum.total[245]$_DFF_P_/CLK
             253.2 network latency u_correlator.u_writeback.u_direct.u_macro/clk
              85.4 skew

Each SRAM now gets a ``BUFx12f`` of its own, fed from the net above the
nearest register leaf, and the tree uses SLVT buffers. The latest sink is then
a register, and setup at SS went from -0.2 ps to +23.3 ps at the clock tree
stage.

First sign-off
--------------

The first whole run failed ``electrical`` on 13 partition ports with no
buffer between the pin and the logic (``coef_commit``, ``corr_read`` and
others), and stopped every netlist check because the scan enable tree named
its buffers exactly as their nets:

.. code-block:: text

   ERROR: Cannot add cell `\scan_enable_0_0' because a signal with the same name was already created

Its hold slack was 1.9 ps, which leaves nothing for the 4 to 6 ps that flat
timing loses inside a partition. Placement now buffers every port, the final
stage renames those buffers, and hold is repaired to 20 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack at SS (sign-off)
     - +35.1 ps
     - +5.7 ps
   * - hold slack (sign-off)
     - +1.9 ps
     - +10.5 ps
   * - cell area
     - 5,159 um2
     - 5,356 um2
   * - failed checks
     - 15
     - 3

The port buffers and the hold cells took 30 ps of setup, which leaves
+5.7 ps at SS. The three checks that still fail (crossings, mutants and the
netlist simulations) concern the configuration's crossing list and the RTL,
and are listed in ``signoff/pending``.

.. image:: iqc_group_route.png
