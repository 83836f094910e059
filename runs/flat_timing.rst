Flat timing across both levels
==============================

These figures come from the release run of ``make signoff`` from a clean
checkout, at commit aac8aea, and equal those of the earlier runs at 8b24180
and 97ab126. The flat check links the top's routed netlist
with four copies of the partition's, reads the extracted parasitics of each
level (the partition's under each copy's path), and times the top's
constraints of the mode on the propagated clock tree. Setup is judged at SS
and hold at FF, and the other side of each run is noted only. The reports
are ``build/own/flat/MODE-CORNER.setup.rpt`` and ``.hold.rpt``, each with the
20 worst paths of every path group.

Summary
-------

.. code-block:: text

   PASS parasitics SS: 0 drivers without parasitics, 0 partly without, 458 outputs without a load aside
   PASS constrained func: every register clocked, every endpoint constrained
   PASS setup func SS: worst slack 15.1 ps, 0 endpoints failing, total 0.0 ps
   note hold func SS: worst slack 19.2 ps, 0 endpoints failing, total 0.0 ps
   PASS hold func FF: worst slack 8.2 ps, 0 endpoints failing, total 0.0 ps
   note setup func FF: worst slack 177.5 ps, 0 endpoints failing, total 0.0 ps
   PASS setup shift SS: worst slack 241.7 ps, 0 endpoints failing, total 0.0 ps
   note hold shift SS: worst slack 19.2 ps, 0 endpoints failing, total 0.0 ps
   PASS hold shift FF: worst slack 8.2 ps, 0 endpoints failing, total 0.0 ps
   note setup shift FF: worst slack 509.9 ps, 0 endpoints failing, total 0.0 ps

Every run found every driver annotated and every endpoint constrained. The
458 outputs without a load are unused outputs such as the carry of a full
adder, which have no wire to extract.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - function
     - +15.1
     - +8.2
   * - shift
     - +241.7
     - +8.2

Function mode, setup at SS
--------------------------

All ten paths start at the ``tx_coef_ready`` port and end in the transmit
stream's output registers in the band. The ready acts on the stream in the
same cycle, as the interface specification requires, so it carries the
detector's 405 ps and the top's clock insertion. The worst path inside a
partition is not among the 20 of the clock group.

.. code-block:: text

   slack  start            end
   +15.1  tx_coef_ready    u_tx_coef.tx_coef_index[2]$_DFFE_PP_
   +15.3  tx_coef_ready    u_tx_coef.tx_coef_index[4]$_DFFE_PP_
   +15.8  tx_coef_ready    u_tx_coef.tx_coef_index[5]$_DFFE_PP_
   +15.9  tx_coef_ready    u_tx_coef.buffer[157]$_DFFE_PP_
   +15.9  tx_coef_ready    u_tx_coef.buffer[176]$_DFFE_PP_
   +16.2  tx_coef_ready    u_tx_coef.tx_coef_index[3]$_DFFE_PP_
   +16.6  tx_coef_ready    u_tx_coef.buffer[136]$_DFFE_PP_
   +17.1  tx_coef_ready    u_tx_coef.buffer[130]$_DFFE_PP_
   +18.0  tx_coef_ready    u_tx_coef.buffer[126]$_DFFE_PP_
   +18.6  tx_coef_ready    u_tx_coef.buffer[128]$_DFFE_PP_

The reset inputs are bounded by a maximum delay of 800 ps and keep at least
+241.7 ps (``rst_n`` to ``u_group3/u_core_reset.stage[1]``), and the worst
``ring_clk`` path keeps +2,323.7 ps.

Function mode, hold at FF
-------------------------

The worst hold paths lie inside the partition and repeat in each copy with
the same slack, so the four placements see the same hold margin.

.. code-block:: text

   slack  start                                                   end
   +8.2   u_group0/u_egress.head[15]                              u_group0/u_correlator.u_writeback.sum[123]
   +8.2   u_group1/u_egress.head[15]                              u_group1/u_correlator.u_writeback.sum[123]
   +8.2   u_group2/u_egress.head[15]                              u_group2/u_correlator.u_writeback.sum[123]
   +8.2   u_group3/u_egress.head[15]                              u_group3/u_correlator.u_writeback.sum[123]
   +8.3   u_group0/u_correlator.u_writeback.g_entry[5].stored_data[242]
                                                                  u_group0/u_correlator.u_writeback.g_entry[1].stored_data[17]
   +8.3   u_group1/  (the same pair)
   +8.3   u_group2/  (the same pair)
   +8.3   u_group3/  (the same pair)
   +8.6   u_group0/u_compensator.stage4_digit[0][2][0]            u_group0/u_compensator.stage5_high[0][8]
   +8.6   u_group1/u_compensator.stage4_digit[0][2][0]            u_group1/u_compensator.stage5_high[0][8]

The register suffixes (``$_DFF_P_``) are left out above. The worst
``ring_clk`` hold path is +13.3 ps, inside the top's ring node.

Shift mode, setup at SS
-----------------------

In shift both clocks run at 10 ns, so the 800 ps bound on the reset inputs
gives the ten worst paths. The worst ``clk`` path is again ``tx_coef_ready``
to ``u_tx_coef.tx_coef_index[2]`` at +4,608.2 ps, and the worst ``ring_clk``
path keeps +4,068.5 ps.

.. code-block:: text

   slack   start         end
   +241.7  rst_n         u_group3/u_core_reset.stage[1]
   +241.8  rst_n         u_group3/u_core_reset.stage[0]
   +290.8  ring_rst_n    u_group3/u_ring_reset.stage[0]
   +290.8  ring_rst_n    u_group3/u_ring_reset.stage[1]
   +365.3  ring_rst_n    u_group2/u_ring_reset.stage[0]
   +365.3  ring_rst_n    u_group2/u_ring_reset.stage[1]
   +378.1  rst_n         u_group2/u_core_reset.stage[1]
   +378.2  rst_n         u_group2/u_core_reset.stage[0]
   +415.7  ring_rst_n    u_ring_reset.stage[0]
   +415.9  ring_rst_n    u_ring_reset.stage[1]

Shift mode, hold at FF
----------------------

The ten worst paths are those of the function mode, with the same slacks,
from +8.2 ps (``u_egress.head[15]`` to ``u_correlator.u_writeback.sum[123]``
in each copy) to +8.6 ps. The scan links between the partitions and the band
are not among them.

Not checked
-----------

The SRAMs have a typical view only, which the constraints derate by 10% at
both corners, so every path into or out of a macro rests on that estimate.
The TT corner is not timed flat.
