Partition setup paths
=====================

The partition ``iqc_group`` was signed off with +5.7 ps of setup slack at SS
in the function mode. Its twenty worst setup paths were read again from the
sign-off's own layout and parasitics (``build/signoff/iqc_group``), at SS with
the function-mode constraints, 5% derates and 25 ps of uncertainty.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Kind
     - Paths among the 20
     - Slack (ps)
   * - ``tone_out_ready`` to the egress FIFO (read and write pointers,
       ``fifo_pop``, ``count``, ``tone_out_valid``, the head clock gate)
     - 11
     - +5.7 to +18.2
   * - ``coef_data`` to the coefficient bank's crossbar register
     - 8
     - +13.2 to +17.8
   * - compensator multiply, ``stage4_digit`` to ``stage5_high``
     - 1
     - +18.1

Outside the twenty, the worst path of each other kind was:

.. list-table::
   :header-rows: 1

   * - Kind
     - Worst path
     - Slack (ps)
   * - correlator, read-modify-write and sums
     - ``u_ingest.ts_mx[16]`` to ``front_mx_sum[15]``
     - +32.8
   * - correlator, crossbar read port
     - ``corr_address[5]`` to ``address_pin[5]``
     - +18.4
   * - SRAM read, coefficient bank to compensator
     - ``g_bank[0]`` to ``stage4_negative[1][15]``
     - +42.5
   * - SRAM address, coefficient bank
     - ``queue_read_pointer[1]`` to ``g_bank[0]/addr_in[3]``
     - +56.0
   * - output ports
     - ``u_egress.head[19]`` to ``tone_out_data[2]``
     - +43.5

Diagnosis
---------

Every input port carries 70% of the period outside, 569.7 ps from the
registers' mean clock arrival. The launch takes that arrival late (181 ps
with the derate) and the capture register's clock early (about 157 ps),
which leaves about 165 ps for the buffer at the pin, the logic and the
register's setup. On the worst paths most of that went to hold buffers, not
to logic:

.. code-block:: text

   coef_data[31] (in)                                  752.6
   input2203/Y (BUFx2_ASAP7_75t_R)           34.1      786.6
   hold5445/Y (BUFx2_ASAP7_75t_R)            32.9      819.6
   hold5446/Y (BUFx2_ASAP7_75t_R)            30.3      849.9
   hold5447/Y (BUFx2_ASAP7_75t_R)            31.0      880.9
   hold5448/Y (BUFx2_ASAP7_75t_R)            31.1      912.0
   crossbar_data[31]/D                                 912.1    slack 13.2

   tone_out_ready (in)                                 753.7
   input2317/Y (BUFx6f_ASAP7_75t_SL)         21.1      774.9
   rebuffer4160/Y (BUFx3_ASAP7_75t_SL)       25.9      800.8
   hold5988/Y (BUFx4_ASAP7_75t_R)            42.4      843.1
   remap4358/Y (OA21x2_ASAP7_75t_SL)         31.6      874.8
   ...
   read_pointer[2]/D                                   917.1    slack 5.7

The minimum input delay is 0 ps at the same mean arrival, and at FF the
derates spread launch and capture by about 24 ps, so each input register
needs about 38 ps of path at FF before any margin. A buffer that adds 16 ps
there adds 33 to 42 ps at SS, so every picosecond of hold margin at an input
cost about 2.5 ps of setup. On ``tone_out_ready`` the hold buffer sat on the
net that also feeds the FIFO pointers, since ``fifo_pop`` is one AND gate
from the pin.

The compensator's multiply (27 cells of partial products and full adders
from ``stage4_digit`` to ``stage5_high``) and the correlator's
read-modify-write were not limiting. The SRAM paths keep over 40 ps, with
the macros' typical views derated by 10%, so those figures are estimates.

Fix
---

The hold margin was the lever, so it was derived anew (layout flow
reference, section Clock tree of the partition): 10 ps on register paths and
SRAM inputs, 20 ps on the west-edge inputs, 6 ps on the east-edge inputs,
whose slack changes least from estimate to extraction. The hold repair at
the clock tree stage now also keeps the setup margin. The same flow reduced
the partition's utilization, and its record gives the area.

The final layout was built from the current netlist (after the pilot
generator change) in ``build/part/flow`` and signed off in
``build/part/so_3``. Its twenty worst setup paths are all crossbar inputs
(``coef_data``, ``coef_address``, ``corr_address``) at +13.7 ps to +15.8 ps,
still with three hold buffers each. Paths from ``tone_out_ready`` lie above
that, with +25.7 ps at the FIFO registers, the compensator multiply +49.2 ps and the correlator +63.2 ps
inside and +15.8 ps at its crossbar port.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Before
     - After
   * - setup slack at SS, function mode
     - +5.7 ps
     - +13.7 ps
   * - hold slack at FF
     - +10.5 ps
     - +8.3 ps
   * - worst path
     - ``tone_out_ready`` to ``read_pointer[2]``
     - ``coef_data[45]`` to ``crossbar_data[45]``
   * - setup slack at SS, shift mode
     - +516 ps
     - +473 ps

An intermediate build of the same netlist with 10 ps on every input but the
scan inputs (``build/part/so_2``) read +17.8 ps of setup but only +1.4 ps of
hold, at ``tone_in_tone[7]``, which led to the margins above. Run to run,
the flow's own reading of setup on one netlist moved between +0.1 ps and
+9.9 ps with small changes to the repairs, so a figure within about 10 ps
of zero should be read from sign-off, not from the flow.

Further margin
--------------

The crossbar inputs are now the limit, and their hold padding follows from
the constraints: the 0 ps minimum input delay and the derates on the clock.
No placement change in the partition removes it. An RTL change would buy
margin only where a port path has logic: ``tone_out_ready`` drives the FIFO
pop without a register, as the valid/ready protocol requires, and a skid
register in ``iqc_egress`` would cut that path at the cost of one FIFO entry
and a cycle in the ready round trip. The compensator and the correlator have
over 45 ps and need no change. The RTL is frozen, and none was made.

Not run
-------

The top was not rebuilt on this partition, so flat timing and the port
budgets in all four placements were not judged on it.
