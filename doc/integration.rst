Solleret-IQC integration notes
==============================

These notes are for the owners of the upstream FFT, the MIMO detector and the
chip that places ``iqc_top``. The ports and protocols are specified in the
interface specification, and the arithmetic in the specification. Figures
below come from the release 1.5 run of ``make signoff`` from a clean checkout,
at commit a2cd823, and its hand-off views, unless a section says otherwise.
Release 1.5 keeps the outline and the ports of release 1.4 and lays out both
levels again, so its pins keep their edges and layers but move within them
(Pins).

Outline
-------

``iqc_top`` is a rectangle of 159.9 x 626.16 um with its core inset by
1.08 um. The four partitions (``iqc_group``, 126.9 x 126.9 um each) stand in
one column at x = 8 um, ``u_group0`` at the south. Rows 0 and 1 are placed
unmirrored, and rows 2 and 3 mirrored about the x axis (MX), so the
partitions' west and east edges stay in place. The top's own logic and its
four SRAMs fill a band between rows 1 and 2.

.. list-table::
   :header-rows: 1

   * - Item
     - x (um)
     - y (um)
   * - ``u_group0``, R0
     - 8.0 to 134.9
     - 3.84 to 130.74
   * - ``u_group1``, R0
     - 8.0 to 134.9
     - 134.736 to 261.636
   * - band
     - 1.08 to 158.82
     - 261.636 to 365.316
   * - ``u_group2``, MX
     - 8.0 to 134.9
     - 365.316 to 492.216
   * - ``u_group3``, MX
     - 8.0 to 134.9
     - 496.212 to 623.112

The west strip (8 um) carries the clock trunk and the ring and scan returns,
and the east strip (25 um) the correlation and coefficient buses of rows 0
and 3. Signals route on M2 to M7 and may cross the partitions on M7. M8 and M9
carry power only.

Pins
----

Pin positions are read from the top's final DEF (``make pin-spans`` prints
the table's spans). The top's LEF, which ``make handoff`` writes with the
other hand-off views, holds the pin shapes. Release 1.5 placed the pins anew
from its changed netlist: every group keeps its edge and layers, and
its ends moved by 3 um at most, except ``tx_coef_*``, which now spans
y = 276.74 to 287.83 against 274.70 to 300.11 in release 1.4.
The tone and coefficient pins alternate between M4 and M6 along the west and
east edges, and the south pins use M5 and M7. Each tone link lies beside its
own partition.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layers
     - Span (um)
   * - ``tone_in0_*``
     - 51
     - west
     - M4, M6
     - y = 46.37 to 65.31
   * - ``tone_in1_*``
     - 51
     - west
     - M4, M6
     - y = 177.31 to 196.25
   * - ``tone_in2_*``
     - 51
     - west
     - M4, M6
     - y = 430.72 to 449.69
   * - ``tone_in3_*``
     - 51
     - west
     - M4, M6
     - y = 561.66 to 580.54
   * - ``tone_out0_*``
     - 51
     - east
     - M4, M6
     - y = 91.78 to 98.90
   * - ``tone_out1_*``
     - 51
     - east
     - M4, M6
     - y = 222.72 to 229.79
   * - ``tx_coef_*``
     - 73
     - east
     - M4, M6
     - y = 276.74 to 287.83
   * - ``tone_out2_*``
     - 51
     - east
     - M4, M6
     - y = 397.15 to 404.26
   * - ``tone_out3_*``
     - 51
     - east
     - M4, M6
     - y = 528.00 to 535.20
   * - ``clk``
     - 1
     - south
     - M5
     - x = 3.07 to 3.10
   * - ``ring_clk``
     - 1
     - south
     - M5
     - x = 5.09 to 5.11
   * - ``rst_n``
     - 1
     - south
     - M5
     - x = 6.72 to 6.74
   * - ``ring_rst_n``
     - 1
     - south
     - M7
     - x = 6.78 to 6.82
   * - ``test_mode``
     - 1
     - south
     - M7
     - x = 6.91 to 6.94
   * - ``scan_in``, ``scan_out``, ``ring_in_*``, ``ring_out_*``
     - 38
     - south
     - M5, M7
     - x = 7.01 to 9.05
   * - ``scan_en``
     - 1
     - south
     - M7
     - x = 82.56 to 82.59
   * - ``VDD``
     - 7 straps
     - over the block
     - M9
     - x = 7.68 to 137.28 at 21.6 um pitch, y = 1.07 to 625.06
   * - ``VSS``
     - 8 straps
     - over the block
     - M9
     - x = 5.08 to 156.28 at 21.6 um pitch, y = 1.07 to 625.06

``clk`` is fixed within 10 um of the lower-left corner, beside the radio
unit's clock generator. A tone link holds ``data[31:0]``, ``antenna[2:0]``,
``tone[11:0]``, ``pilot``, ``last``, ``valid`` and ``ready``, and the
coefficient port ``data[63:0]``, ``index[6:0]``, ``valid`` and ``ready``.

Tone links
----------

A tone transfers on a rising edge of ``clk`` where ``valid`` and ``ready``
are both high. The FFT sends each antenna's symbol contiguously on the link
of its group, in mirror pairs: a tone k, then -k (the 12-bit negation) on the
next cycle, with the same antenna and pilot flag. The ``last`` flag of a
symbol is carried by the second tone of its last pair.

Tone k = 0 has no mirror and is sent twice, as the pair (0, 0), and it
returns twice on the egress. The index -2048 is sent the same way, as the
pair (-2048, -2048).

``tone_inN_ready`` changes only between pairs, so when it is high at a pair's
first tone, it is high in the next cycle too, also after a tone that broke a
pair. The FFT may lower ``valid`` only
between pairs. A pair that breaks this rule loses its first tone, which is
neither compensated nor correlated, and ``PAIR_ERRORS`` counts it. The tone
that broke the pair starts a new pair. Tones in the FFT's natural order keep
``ready`` high at one tone per clock.

The FFT starts a symbol of every antenna at least once every 43,868 cycles.
The solver's wait of one symbol after a frame end relies on it: an antenna
that stays silent longer switches bank after the next frame's writes have
begun, and can make active a bank with the words of two frames.

On the egress the detector may lower ``tone_outN_ready`` in any cycle, also
inside a pair. Tones leave in the order they arrived, none lost or repeated.
With the egress ready a tone takes 9 clock edges from the west pins to the
east pins, against the specification's limit of 14.

Transmit coefficient stream
---------------------------

After each solve frame the block streams the 128 new transmit mirror
coefficient words on ``tx_coef_*``, in index order from 0 to 127, where the
index is stream x 32 + group. Each word holds a and b as four Q2.14 values
(``[63:48]`` a I, ``[47:32]`` a Q, ``[31:16]`` b I, ``[15:0]`` b Q).

A word transfers when ``tx_coef_valid`` and ``tx_coef_ready`` are both high.
While ``tx_coef_valid`` is high and ``tx_coef_ready`` low, the data and index
are held. The detector may hold ``tx_coef_ready`` low for any time, but the
end of the next solve frame then waits for the stream's last word, so that
no stream mixes two frames. While that frame end waits, the correlation
memories stay held, and pilot symbols that start meanwhile are not
accumulated and are counted in ``SKIPPED_SYMBOLS``.

Timing at the ports
-------------------

Every budget counts from the mean arrival of ``clk`` at the block's
registers, not from the ``clk`` pin. The FFT's and the detector's budgets
hold only if their own clocks reach their registers at that same mean
arrival, so the chip's clock tree must balance the three blocks to it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block, maximum
     - Outside the block, minimum
     - Driver and load
   * - ``tone_in*`` inputs, ``tone_in*_ready`` output
     - 325 ps (40% of the period)
     - 0
     - BUFx4 drive, 4 fF load
   * - ``tone_out*`` outputs, ``tone_out*_ready`` input
     - 405 ps (50%)
     - 0
     - BUFx4 drive, 8 fF load
   * - ``tx_coef_*`` outputs, ``tx_coef_ready`` input
     - 405 ps (50%)
     - 0
     - BUFx4 drive, 8 fF load
   * - ``ring_in_*``, ``ring_out_*``
     - 45% of the ``ring_clk`` period (2,930 ps)
     - 0
     - BUFx4 drive, 4 fF load

The mean register arrival is reported by the top's sign-off as
``clock_arrival_clk_func_SS_ns``, and the flat timing of both levels gives
the mean at the registers behind each group of pins. The top has no register
on the tone path, so the tone registers lie inside the partitions.

.. list-table::
   :header-rows: 1

   * - Registers
     - Mean arrival from ``clk`` at SS (ps)
   * - every port register of the top, sign-off of ``iqc_top``
     - 426.1 (328.3 at TT, 276.1 at FF)
   * - tone registers of link 0 (``u_group0``), flat
     - 412.3
   * - tone registers of link 1 (``u_group1``), flat
     - 411.2
   * - tone registers of link 2 (``u_group2``), flat
     - 410.7
   * - tone registers of link 3 (``u_group3``), flat
     - 409.7
   * - transmit stream registers (band), flat
     - 423.0

The chip's clock must reach the FFT's and the detector's registers at the
sign-off figure, 426.1 ps after it reaches ``clk`` at SS. The flat means in
the table come from the own clock tree check of the release 1.5 run: the
tone registers lie 13.8 to 16.4 ps before the sign-off figure, and the
transmit stream registers 3.1 ps before it. A neighbour clocked at the
sign-off figure is thus late against the tone registers, which takes from
the setup margin of the tone inputs and adds to their hold margin. Against
the partitions' own mean the tone inputs keep their port budgets in all four
placements (tightest minimum margin +8.4 ps at FF in the release 1.5 run),
but the FFT's clock must never arrive earlier than the mean of its link's
tone registers.

The hand-off's SDC views (``iqc_top_<mode>_<corner>.sdc``) give these
budgets as plain numbers, counted from the edge at the ``clk`` or
``ring_clk`` port with the clocks propagated, so each corner has its own
file. Each number is the budget moved by the clock arrival at the register
that the top's sign-off takes as the mean, late on maximum input and minimum
output delays and early on the others. At SS the ``tone_in*`` inputs thus
read 783.5 ps maximum (325.5 + 458.0) and 394.1 ps minimum.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` early (ps)
     - ``clk`` late (ps)
     - ``ring_clk`` early (ps)
     - ``ring_clk`` late (ps)
   * - SS
     - 394.1
     - 458.0
     - 240.4
     - 274.0
   * - TT
     - 304.7
     - 351.9
     - 192.2
     - 218.3
   * - FF
     - 256.6
     - 295.7
     - 166.8
     - 189.1

A plain delay gets no credit for the clock path that this register shares
with the register behind an output, so output paths read up to 36.6 ps
lower in a session of these files than in the top's flow (release 1.5
hand-off). Input paths time the same.

``tone_out*_ready`` and ``tx_coef_ready`` act on the output handshake in the
same cycle, so the detector's ready must arrive within its budget. Every other
port is registered inside the block. The minimum budgets are 0, so a
neighbour must never drive a change before its own mean clock arrival.

Partition port budgets
----------------------

The partition's timing view is delivered with its port budgets
(``iqc_group_budget.tcl``), which every placement meets. Each budget counts
from the mean clock arrival at the partition's registers. A port's maximum
leaves 70% of its clock's period outside the partition. The minimum budgets
state what each side guarantees at FF after derate:

.. list-table::
   :header-rows: 1

   * - Ports
     - Earliest change after the mean edge
     - Minimum delay in the SDC
   * - registered ``clk`` outputs (``corr_*``, ``tone_out_*``,
       ``tone_in_ready``, ``scan_out[7:0]``)
     - 30 ps
     - output, -22 ps
   * - ``ring_clk`` outputs (``ring_out_*``, ``scan_out[8]``)
     - 55 ps
     - output, -47 ps
   * - crossbar inputs (``corr_read``, ``corr_address``, ``corr_release``,
       ``coef_write``, ``coef_address``, ``coef_data``, ``coef_commit``)
     - 10 ps
     - input, 10 ps
   * - tone, ring and scan inputs, ``tone_out_ready``, ``scan_en``,
       ``test_mode``
     - 0 ps
     - input, 0 ps

The output figures carry the 8 ps of hold uncertainty on both sides of the
check. Release 1.2 and earlier stated 0 ps for every minimum.

Antenna enables
---------------

A write of ``ANTENNA_ENABLE`` may come at any time, and its outcome in each
phase of a solve frame is tabled in the specification (Taking part in a
frame). A partition enabled during a frame collects its pilot symbol and
takes part in the next frame. An enable that reaches the partition within a
cycle before or two cycles after a frame end can lose the symbol that starts
then, which is counted in ``SKIPPED_SYMBOLS``, and the partition collects the
next one.

A partition of release 1.4 or later needs no rule after its last antenna is disabled,
because the frame end that releases it also ends its pilot symbol under way.
Partitions of release 1.3 and earlier accumulate the rest of that symbol into
the released memories and could be held on part of it. With those, the ring
master must keep the partition's antennas disabled until two frame ends have
passed (``SOLVER_STATUS`` frames completed) after disabling its last antenna.

Ring
----

The ring carries register accesses from a master outside the block in
``ring_clk`` (153.6 MHz, asynchronous to ``clk``). A packet is seven bytes on
consecutive cycles, with ``start`` on the first byte and ``valid`` on all
seven. It enters at ``ring_in_*``, visits ``u_group0``, ``u_group1``, the
top's node, ``u_group2`` and ``u_group3`` (hop counts 0 to 4), and the
responses leave at ``ring_out_*``. The master must wait for each response
before it sends the next packet, and a packet that meets a busy node is
dropped and counted in ``RING_DROPPED``.

Before the first solve the master loads the matrices, sets each partition's
``ANTENNA_ENABLE`` and then the solver enable in ``SOLVER_CONTROL``.

Resets and test pins
--------------------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
asynchronous and active low, and each must be held low for at least 4
``ring_clk`` cycles (26.04 ns), which covers 32 ``clk`` cycles. Both must be
asserted at power-up, since the state of each domain is unknown until it has
been reset. Either may also be asserted alone.

While the core domain is in reset, ``tone_in*_ready``, ``tone_out*_valid``
and ``tx_coef_valid`` are low, and a node answers a ring request to any
address but ``NODE_ID`` and ``RING_DROPPED`` with status 1, a read returning 0.
After ``rst_n`` rises, ``tone_in*_ready`` rises after
the fourth ``clk`` edge, and the first tone can transfer at the fifth. After
``ring_rst_n`` rises, the ring takes a packet from the fourth ``ring_clk``
edge. Packets on the ring during a ring reset are lost.

``test_mode`` must be 0 and ``scan_en`` 0 in function mode. Scan shift runs
at 100 MHz with eight chains on ``clk`` and one on ``ring_clk``
(``scan_in[8]``, ``scan_out[8]``).

Spare cells
-----------

The band holds 44 groups of spare cells for metal-only changes, placed and
fixed before the clock tree (Solleret-IQC specification, Spare cells). Each
group holds two ``SDFHx1`` scan flip-flops, three ``INVx1``, ``BUFx2`` and
``AO32x1``, two ``AND2x2`` and ``OA21x2``, one ``AO21x1``, ``AO22x1``,
``NAND2x1`` and ``NOR2x1``, and a ``TIEHIx1`` and a ``TIELOx1`` that tie every
input (all RVT): 836 spares and 88 tie cells, 100.7 um2. Outputs are open. The
spare flip-flops have their clock pins on the band's tree and are on no scan
chain, so scan tests do not cover them. The spares are named
``spare_<group>_<function>_<index>``, and the top's flow folder lists each
with its master and place in ``reports/spares.txt``. They are no part of the
function, the RTL and the synthesized netlist hold none, and equivalence
checks see them as unloaded logic.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide at a 21.6 um pitch
over the whole column (7 for VDD and 8 for VSS). The chip's grid and bumps
must hold every strap at the supply along its whole length, since the drop
analysis of the top takes each M9 strap as an ideal source.

The specification allows 3% of static drop on each rail, shared as 1.0%
inside each partition and 2.0% at the top. Both shares are measured from
ideal M9 straps, so the specification leaves no share of the 3% to the
chip's grid and bumps. The measured sum below leaves 0.99% on VDD and 1.40%
on VSS of the 3% unused, which chip integration may give to its own grid as
long as it treats the sum as an estimate.

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition
     - Top
     - Sum
   * - VDD
     - 0.44%
     - 1.57%
     - 2.01% (14.1 mV)
   * - VSS
     - 0.29%
     - 1.31%
     - 1.60% (11.2 mV)

The block draws 237.8 mW at 0.7 V and TT on the workload test: 47.39 mW in
each partition and 37.7 mW in the top's four SRAMs, with 10.5 mW in the top's
own cells.

Estimates
---------

These figures rest on abstract or typical-only SRAM models and are
estimates:

* every path into or out of an SRAM, since the SRAMs have a typical timing
  view only, which the constraints derate by 10% at SS and FF;
* the power of the block and of each partition, since the SRAM power is the
  specification's figure per macro plus what the abstract Liberty model
  states;
* the static drop of each level and its sum, which rest on that power, and
  the sum also because neither level's analysis sees the other's grid.
