Budget constraints against the port budget check
================================================

The top's flow times every partition pin against its port budget from the
clock tree on (``constraints/iqc_top_budgets.tcl``). Before the flow used the
file, it was run on the routed release 1.2 top (``iqc_top_eco`` of the run at
c0173cc) with the budget file that the port budget check of that run read,
and its slack at each pin was set beside the check's margin, port by port, in
both modes, with the maximum at SS and the minimum at FF.

.. code-block:: text

   make budget-compare BUDGET_TOP_DB=<run>/flow/iqc_top_eco/final.odb \
     BUDGET_CHECK=<run>/own_eco/budgets BUDGET_SOURCE=<budget file of c0173cc> \
     GROUP=<partition views with their latency files>

The partition's latency files were written from the release partition by the
new view stage (SS 149.15 ps, FF 96.20 ps behind ``clk``), whose timing views
came out byte-equal to the release's. The whole comparison takes under two
minutes with four threads. ``runs/budget_compare_r12.txt`` holds the spread
of flow slack minus check margin for each mode, side and port, as
``scripts/budget_compare.py`` wrote it. In brief, for the minimum side in the
function mode:

.. list-table::
   :header-rows: 1

   * - Pins
     - Flow minus check (ps)
   * - crossbar inputs (``coef_*``, ``corr_read``, ``corr_address``, ``corr_release``)
     - -3.7 to +8.1
   * - tone inputs and ``tone_out_ready``
     - -0.1 to +2.6
   * - ``ring_in_*``, ``scan_in``
     - -112.2 to +8.0
   * - ``corr_data``, ``corr_done``, ``corr_enabled``
     - -44.6 to -10.5
   * - ``tone_out_*``, ``tone_in_ready``
     - -41.7 to -37.7
   * - ``ring_out_*``, ``scan_out``
     - -73.0 to -10.9

At the inputs the two agree within a few picoseconds; the check measures at
the partition's own cells inside the pin and the flow at the pin. At the
outputs the flow is the stricter. A path from a budget edge gets no credit
for the part of the clock path that its capture register shares with the
partition's registers (12.9 ps on ``corr_data[0]`` of ``u_group0`` into the
crossbar, in the flat run), and the top's ``tone_out`` ports count from a
reference register in the band in the flow but from one inside a partition in
the flat run. On the maximum side the flow reads up to 52 ps less at the
outputs and up to 19 ps less at the crossbar inputs, and never more than
10.4 ps more. The ring and scan pins read hundreds of picoseconds apart at
the maximum, since their budgets are fractions of the long ring and shift
periods, and the flow's least slack there was +8.2 ps (``scan_in[2]`` of
``u_group1``).

With those budgets the flow read two negative minimum slacks, both at
outputs where it is the stricter: ``scan_out[8]`` of ``u_group1`` (-10.8 ps)
and ``tone_in_ready`` (-2.0 ps at worst). The release 1.3 budgets move both
starts later by 47 ps and 22 ps.

``make budget-compare-bad`` gives the comparison a check report in which one
port is renamed, and it fails:

.. code-block:: text

   FAIL budget compare: no flow slack for u_group0 no_such_port func min

Not compared: the TT corner, and the hold at SS and the setup at FF, which
the port budget check does not measure.
