Solleret-IQC interface specification
====================================

This document gives what is seen at the ports and registers of ``iqc_top`` and
``iqc_group``. The arithmetic behind the data is in the specification
(``doc/plan.rst``). All ports are synchronous to ``clk`` unless the table says
otherwise, and every transfer happens on a rising edge where valid and ready
are both high.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 1228.8 MHz
   * - ``ring_clk``
     - in
     - 1
     - 
     - ring clock, 153.6 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - scan shift enable, test mode (0 in function mode)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - 
     - chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
   * - ``tone_inN_data``
     - in
     - 32
     - clk
     - tone of link N (N = 0 to 3), I in [31:16], Q in [15:0]
   * - ``tone_inN_antenna``
     - in
     - 3
     - clk
     - antenna within group N
   * - ``tone_inN_tone``
     - in
     - 12
     - clk
     - signed tone index k
   * - ``tone_inN_pilot``, ``tone_inN_last``
     - in
     - 1
     - clk
     - pilot symbol flag, last tone of the antenna's symbol
   * - ``tone_inN_valid``
     - in
     - 1
     - clk
     - tone valid
   * - ``tone_inN_ready``
     - out
     - 1
     - clk
     - link ready
   * - ``tone_outN_*``
     - out
     - 
     - clk
     - the same fields, compensated; ``tone_outN_ready`` is an input
   * - ``tx_coef_data``
     - out
     - 64
     - clk
     - transmit mirror coefficient word
   * - ``tx_coef_index``
     - out
     - 7
     - clk
     - word index, stream x 32 + group
   * - ``tx_coef_valid``, ``tx_coef_ready``
     - out, in
     - 1
     - clk
     - stream handshake
   * - ``ring_in_data``, ``ring_out_data``
     - in, out
     - 8
     - ring_clk
     - packet byte
   * - ``ring_in_start``, ``ring_out_start``
     - in, out
     - 1
     - ring_clk
     - first byte of a packet
   * - ``ring_in_valid``, ``ring_out_valid``
     - in, out
     - 1
     - ring_clk
     - byte valid

Partition ports
---------------

The partition has the tone links, ring, scan, clock, reset and test ports of
one group, named as at the top without the link number (``tone_in_data`` and so
on), and these ports towards the top's crossbar and solver:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``corr_read``
     - in
     - 1
     - read the correlation memories at ``corr_address``
   * - ``corr_address``
     - in
     - 8
     - antenna x 32 + group
   * - ``corr_data``
     - out
     - 256
     - mirror word in [255:128], direct word in [127:0]
   * - ``corr_done``
     - out
     - 1
     - collection complete, memories held
   * - ``corr_enabled``
     - out
     - 1
     - at least one antenna enabled
   * - ``corr_release``
     - in
     - 1
     - one-cycle pulse: end the hold and drop the collection, with any pilot
       symbol under way
   * - ``coef_write``
     - in
     - 1
     - write ``coef_data`` to the inactive receive bank
   * - ``coef_address``
     - in
     - 8
     - antenna x 32 + group
   * - ``coef_data``
     - in
     - 64
     - receive coefficient word
   * - ``coef_commit``
     - in
     - 1
     - one-cycle pulse: switch banks at each antenna's next symbol start

Every partition input is registered at the pin, and every output comes from a
register, with two exceptions. ``tone_out_ready`` drives the output FIFO's pop
directly, because a registered ready would lose or repeat a tone. The tone at
the ingress pins (``tone_in_valid``, ``tone_in_antenna``, ``tone_in_tone`` and
``tone_in_pilot``) also enters the next value of ``tone_in_ready``, which is
compared with the first tone before it, so that a tone that breaks a pair
keeps ready high for its own partner.

Tone links
----------

A tone transfers when ``valid`` and ``ready`` are both high at a rising edge.
Tones come in mirror pairs on consecutive cycles, as the specification states.
``tone_in_ready`` changes only between pairs: when it is high at a pair's first
tone, it is high in the next cycle too. This holds for a tone that breaks a
pair, since it is the first tone of a new pair. The link gives one tone per clock
while the egress is ready and the correlator's write-back keeps up.

The egress side follows the same handshake, with ``tone_out_valid`` from the
FIFO head. ``tone_out_ready`` may fall at any cycle, also inside a pair. Tones
leave in the order they arrived, none lost or repeated.

Ingest ready is credit based. It is high at a pair boundary when the output
FIFO has room for every tone in flight plus two, and the correlator's
write-back queue has room for every sum that the tones in flight can close plus
two. The FIFO holds 16 tones.

Crossbar
--------

The top reads a partition's correlation word by raising ``corr_read`` for one
cycle with ``corr_address``. ``corr_data`` holds the word from the third edge
after the one that sampled ``corr_read`` until the next read. A word whose
first-touch bit is clear reads as zero. A read while ``corr_done`` is low
returns zero and does not touch the memories. The partition accepts one read
a cycle.

A pulse on ``corr_release`` in cycle C releases the partition on the edge
that ends C+1. ``corr_done`` and the complete bits of ``STATUS`` are low
from C+2, and every correlation word reads as zero until a new pilot symbol
writes it. A pilot symbol under way is ended there: its remaining tones are
ignored, nothing of it is written, and it counts in ``SKIPPED_SYMBOLS`` if
its antenna is enabled in C+1. The antenna collects again from its next
pilot symbol. The outcome in each cycle around a symbol's tones and the
write-back is tabled in the specification (Collection and ``corr_done``).
Partitions of release 1.3 and earlier accumulate the rest of the symbol
instead.

``coef_write`` writes ``coef_data`` to the inactive receive bank of antenna
``coef_address[7:5]`` at group ``coef_address[4:0]``, one write a cycle.
Because each antenna selects its own bank, one antenna's inactive bank can be
another's active bank. Tone reads then go first, writes wait in a queue of
four, and ingest lowers ready between pairs while two or more writes wait.
Writes are performed in the order they arrive, and a commit takes effect only
after every write that arrived before it.

Ring packets
------------

A packet is seven bytes on consecutive ``ring_clk`` cycles, with ``start`` on
the first byte and ``valid`` on all seven.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - hop count to the target node
     - 0
   * - 1
     - bit 0: write (1) or read (0); other bits 0
     - bit 7: 1; bits 6 to 4: status; bit 0 as in the request
   * - 2
     - register address
     - register address
   * - 3 to 6
     - write data, least significant byte first; 0 for a read
     - read data, or the write data

A node passes a request with a hop count above zero on one ring cycle later,
with the count less one, and a response on unchanged two ring cycles later,
since it holds a packet with a hop count of zero for one cycle until the
second byte tells a response from a request for the node. A request that
arrives while a response passes through the node follows it. A request
with a hop count of zero is for the node itself: the node takes it off the
ring, performs the access and then sends the response. A request that passes
every node leaves ``ring_out`` as a request.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - the core domain was in reset; the access was not performed and never will be
   * - 2
     - no register at this address; a write does nothing and a read returns 0

A node is busy from the first byte of its own request until the last byte of
its response. A packet whose first byte reaches a busy node is dropped whole,
neither forwarded nor executed, and ``RING_DROPPED`` counts it. The master waits
for each response before sending the next packet, which keeps every node idle
when a packet arrives.

Register access crosses to ``clk`` by a four-phase handshake with two-flop
synchronizers on the request and acknowledge. The core end accepts a request
only after it has seen the request low since its own reset ended, so a
request raised before or during a core reset is never performed. While its
core domain is in reset, a node answers a request to any address but
``NODE_ID`` and ``RING_DROPPED`` with status 1, and such a read returns 0.

Partition registers
~~~~~~~~~~~~~~~~~~~

Addresses are byte addresses of 32-bit registers. Bits not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``NODE_ID``
     - R
     - 0x49514301
     - fixed identifier of a partition node; answered by the ring node, so it
       answers during a core reset
   * - 0x04
     - ``ANTENNA_ENABLE``
     - RW
     - 0
     - [7:0] one bit per antenna
   * - 0x08
     - ``STATUS``
     - R
     - 0x0000FF00
     - [0] ``corr_done``, [1] ``corr_enabled``, [15:8] pass-through bits,
       [23:16] active bank bits, [31:24] complete bits
   * - 0x0C
     - ``PAIR_ERRORS``
     - R, W clears
     - 0
     - [15:0] dropped tones, saturating
   * - 0x10
     - ``SKIPPED_SYMBOLS``
     - R, W clears
     - 0
     - [15:0] pilot symbols of enabled antennas not accumulated, also those
       that a release ends, saturating
   * - 0x14
     - ``COEF_ADDRESS``
     - RW
     - 0
     - [7:0] antenna x 32 + group
   * - 0x18
     - ``COEF_DATA_LOW``
     - RW
     - 0
     - coefficient word bits [31:0]
   * - 0x1C
     - ``COEF_DATA_HIGH``
     - RW
     - 0
     - coefficient word bits [63:32]; a write also writes the whole word to
       the inactive bank at ``COEF_ADDRESS``
   * - 0x20
     - ``COEF_COMMIT``
     - W
     - 
     - writing bit 0 as 1 acts as ``coef_commit``
   * - 0xFC
     - ``RING_DROPPED``
     - R, W clears
     - 0
     - [15:0] dropped packets, saturating; in ``ring_clk``, so it answers
       during a core reset

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``NODE_ID``
     - R
     - 0x49514302
     - fixed identifier of the top node; answered by the ring node, so it
       answers during a core reset
   * - 0x04
     - ``SOLVER_CONTROL``
     - RW
     - 0
     - [0] solver enable
   * - 0x08
     - ``SOLVER_STATUS``
     - R
     - 
     - [0] frame running, [1] stream running, [31:16] frames completed
   * - 0x0C
     - ``MATRIX_ADDRESS``
     - RW
     - 0
     - [6:0] stream x 32 + group
   * - 0x20 to 0x3C
     - ``MATRIX_DATA0`` to ``MATRIX_DATA7``
     - RW
     - 0
     - bits [32i+31:32i] of a matrix word; a write of ``MATRIX_DATA7`` writes
       the whole word to matrix ``MATRIX_ADDRESS``
   * - 0xFC
     - ``RING_DROPPED``
     - R, W clears
     - 0
     - as in the partition

A write to a read-only register (``NODE_ID``, ``STATUS``, ``SOLVER_STATUS``)
is answered with status 0 and changes nothing, and a read of the write-only
``COEF_COMMIT`` returns 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - correlator tones in consecutive pairs on one address
     - both add into the open sum in registers; closed sums for one address
       are written back one after the other, so every tone is counted once
   * - crossbar read against a new pilot symbol
     - reads occur only while the memories are held; a pilot symbol that
       starts then is not accumulated and increments ``SKIPPED_SYMBOLS``
   * - crossbar write and ring write to a coefficient bank in one cycle
     - the crossbar write goes first and the ring write follows in the next
       free cycle; both are performed
   * - ring write to a matrix SRAM during a frame
     - the solver's read goes first and the write takes the next free cycle,
       within three cycles; solves that read the word later use the new
       contents. Both passes of a group pair read its matrices, so a write
       between them gives that pair's words from two matrices, which neither
       matrix alone gives. A matrix is changed between frames, or the pair's
       words of that frame are not used
   * - frame end against a transmit stream in progress
     - the frame end waits for the stream's last word; no stream mixes two
       frames
   * - write of ``ANTENNA_ENABLE`` during a solve frame
     - a partition takes part in a frame only if it is held in the frame's
       start cycle; one outside that latch reads as zero words for the whole
       frame, and the frame end releases it only if it had no enabled
       antenna two cycles before the frame end. An antenna enabled from the
       cycle before the frame end to two cycles after it can have its first
       pilot tone accepted and its symbol ended by that release, which
       counts it in ``SKIPPED_SYMBOLS``. The outcome for each phase of the
       frame is tabled in the specification (Solver, Taking part in a
       frame). The master may write the enables at any time
   * - ``corr_release`` against a pilot symbol under way
     - the release ends the symbol and drops its open sums and writes; no
       word of it is left, and the antenna starts again at its next pilot
       symbol
   * - disable of the last antenna of a partition of release 1.3 or earlier
     - a release does not end its symbol under way, so the master keeps that
       partition's antennas disabled until two frame ends have passed
       (``SOLVER_STATUS`` frames completed)
   * - clear of the solver enable during a solve frame
     - the frame runs to its end, with its release and commit; no new frame
       starts
   * - packet at a busy node
     - dropped whole and counted in ``RING_DROPPED``
   * - broken pair
     - the first tone is dropped and counted in ``PAIR_ERRORS``; the breaking
       tone starts a new pair
   * - commit against an antenna's symbol in progress
     - the antenna switches at its next symbol start, never inside a symbol

Resets
------

``rst_n`` alone resets every ``clk`` register of the level: the pipelines,
FIFOs, correlator state, bank and pass-through bits, solver and registers.
Memory contents are kept, but the first-touch bits clear, so no word from
before the reset is used. While the core domain is in reset, a node answers
ring requests as stated under Ring packets.

``ring_rst_n`` alone resets the ring nodes' ``ring_clk`` registers. Packets on
the ring are lost. The core end of each node sees the ring reset through two
flip-flops and ends any handshake in progress: an access already accepted by
the core is completed there, and its response is lost.

Each reset must be low for at least 4 ``ring_clk`` cycles (26.04 ns). A reset
takes effect at the second edge of its domain's clock after the pin falls,
and the domain's synchronous reset ends at the third edge after the pin
rises. The partition's outputs have the values in the table below from the
edge at which the reset takes effect, through the reset, to the end of the
first cycle after it, which is the fourth edge after the pin rises. At the
top, ``tx_coef_valid`` is low over the same window of a core reset.

.. list-table::
   :header-rows: 1

   * - Partition output
     - Core reset (``rst_n``)
     - Ring reset (``ring_rst_n``)
   * - ``tone_in_ready``
     - 0
     - not affected
   * - ``tone_out_valid``
     - 0
     - not affected
   * - ``tone_out_data``, ``tone_out_antenna``, ``tone_out_tone``,
       ``tone_out_pilot``, ``tone_out_last``
     - any
     - not affected
   * - ``corr_done``
     - 0
     - not affected
   * - ``corr_enabled``
     - 0
     - not affected
   * - ``corr_data``
     - any
     - not affected
   * - ``ring_out_valid``
     - as in operation
     - 0
   * - ``ring_out_start``
     - as in operation
     - 0
   * - ``ring_out_data``
     - as in operation
     - any
   * - ``scan_out``
     - 0 in the RTL, any after the chains are stitched
     - 0 in the RTL, any after the chains are stitched

``tone_in_ready`` is registered, so it is still high at the edge at which a
core reset takes effect. A tone that transfers at that edge is taken by the
link register as it resets and is lost without a count. It rises after the
fourth edge after the pin rises, and the first tone can transfer at the fifth. The ring node takes a packet from the
fourth ``ring_clk`` edge after the pin rises, so ``ring_out_valid`` can rise
after that edge. When a reset pin is already low at power-up, the reset takes
effect by the third edge of its clock, and the outputs are unknown until then.

Scan
----

``scan_en`` selects shift. ``test_mode`` holds every reset synchronizer
released and is 1 in shift. Each level has eight chains on ``clk``
(``scan_in[7:0]``) and one on ``ring_clk`` (``scan_in[8]``). In the RTL the scan
outputs are tied low; the chains are stitched after placement.
