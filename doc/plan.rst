Solleret-IQC specification
==========================

Solleret-IQC removes the joint transmit and receive IQ imbalance of a 32T32R
radio unit. It takes the upstream FFT's tones for 32 antennas on four links,
cancels each tone's mirror image with a widely linear filter, and estimates the
filter coefficients from pilot symbols. Receive coefficients return to the tone
path. Transmit mirror coefficients are streamed to the MIMO detector.

The design is built in ASAP7 at 1228.8 MHz as one top level, ``iqc_top``,
holding four copies of one hardened partition, ``iqc_group``. Partition
``u_groupN`` serves antennas 8N to 8N+7. Ports, registers and protocols are
given in the interface specification (``doc/interface.rst``).

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Function
   * - partition
     - ``iqc_ingest``
     - link register, credit-based ready, pilot generator, pairing, pair errors
   * - partition
     - ``iqc_correlator``
     - pilot products, open group sums, write-back of the two correlation
       SRAMs, first-touch bits, symbol tracking and ``corr_done``
   * - partition
     - ``iqc_compensator``
     - coefficient read per tone, two complex multiplies per tone, rounding
       and saturation
   * - partition
     - ``iqc_coef_bank``
     - two receive coefficient SRAMs, bank select and pass-through bit for
       each antenna, writes from the crossbar and the ring
   * - partition
     - ``iqc_egress``
     - output FIFO and link register
   * - both
     - ``iqc_ring_node``
     - ring packets in ``ring_clk``, register access in ``clk`` through a
       four-phase handshake
   * - top
     - ``iqc_crossbar``
     - correlation reads from the four partitions, coefficient writes to them
   * - top
     - ``iqc_solver``
     - frame sequencer, solver enable, matrix SRAMs, multiplier array,
       combining stage and reciprocal unit
   * - top
     - ``iqc_tx_coef``
     - two transmit coefficient SRAMs and the stream to the detector
   * - both
     - ``iqc_sram_*``, ``iqc_clock_gate``, ``iqc_sync``, ``iqc_reset_sync``
     - wrappers for SRAM macros, ICG cells and synchronizers

Number formats
--------------

All samples and coefficients are two's complement. A complex sample is packed
with I in the upper half and Q in the lower half.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Packing
   * - tone sample x
     - 16-bit I and Q, integer
     - ``data[31:16]`` = I, ``data[15:0]`` = Q
   * - tone index k
     - 12-bit signed, -2048 to 2047
     - ``tone[11:0]``
   * - coefficient word (a, b)
     - four 16-bit values, Q2.14 (16384 is 1.0)
     - ``[63:48]`` a I, ``[47:32]`` a Q, ``[31:16]`` b I, ``[15:0]`` b Q
   * - correlation word
     - four streams, 16-bit I and Q each
     - stream s in ``[32s+31:32s]``, I above Q
   * - crossbar word
     - direct and mirror correlation words
     - ``[255:128]`` mirror, ``[127:0]`` direct
   * - matrix word M(s,g)
     - sixteen 16-bit entries, Q2.14
     - entry m(i,j) in ``[16(4i+j)+15:16(4i+j)]``

``sat16(v)`` limits v to -32768 and 32767. ``>>>`` is an arithmetic shift, so
it rounds towards minus infinity.

Tone pairs
----------

Tones arrive in mirror pairs: a tone k, then its mirror -k on the next cycle,
from the same antenna. Each antenna's symbol is contiguous on its link, and its
last tone carries ``last``. Tone k = 0 is sent twice as the pair (0, 0) and
returned twice. The index -2048 has no mirror in 12 bits and is treated the
same way, as the pair (-2048, -2048).

The pair rule is checked at ingest. The second tone must transfer in the
cycle right after the first, with the same antenna and pilot flag and the
index -k (12-bit negation). Otherwise the first tone is dropped: it is neither
output nor correlated, the ``PAIR_ERRORS`` counter increments, and a tone that
broke the pair starts a new pair. The ``last`` flag of a pair is the second
tone's.

An antenna is in step once one ``last`` tone of it has passed since reset. A
symbol starts with the first tone of an in-step antenna after its previous
``last`` tone.

Pilot generator
---------------

Each of the four streams s has a QPSK pilot on every tone, a function of k and
s alone so that tones may come in any order. The code is taken from the
magnitude u = \|k\| (``u[10:0]``, so k = -2048 gives u = 0), and a negative
tone carries the code of its mirror with I and Q exchanged:

.. code-block:: text

   cI(u) = parity(u & 0x6B5) ^ (u[3] & u[8]) ^ (u[0] & u[6])
   cQ(u) = parity(u & 0x52E) ^ (u[2] & u[9]) ^ (u[5] & u[10])
   f(u)  = u[2] ^ u[3]
   qI(k) = cI(u),  qQ(k) = cQ(u)                for k[11] = 0
   qI(k) = cQ(u) ^ f(u),  qQ(k) = cI(u) ^ f(u)  for k[11] = 1
   w(s,k) = parity(s & k[1:0])
   pI(s,k) = 1 - 2 (qI(k) ^ w(s,k))
   pQ(s,k) = 1 - 2 (qQ(k) ^ w(s,k))

The Walsh factor w makes the four streams orthogonal over every aligned block
of four tones, so the direct products of two streams cancel over each
correlation group.

A negative tone's code is j conj(c(u)) times (-1)^f(u), so the product
p(s,k) p(s',-k) is 2j (-1)^f(u) times a Walsh sign that depends only on
``k[1:0]``. Over the 32 tones of one group that share ``k[1:0]``, f takes the
signs + - - + in every run of four, so the mirror cross-sum

.. code-block:: text

   G(s, s', g) = sum over the tones t of group g of conj(p(s,t) p(s',-t))

is exactly zero for every group and every pair of streams. This holds for the
groups as the correlator forms them (Correlation): the tone 128g, whose mirror
lies in group 32 - g, belongs to group g, and the pairs (0, 0) and
(-2048, -2048) are correlated once. The mirror product of stream s therefore
takes no share of the mirror group's direct response, whatever the channel's
phase, as long as the channel is flat across the group. The same signs also
cancel a linear phase slope across each run of tones, so a timing offset leaves
only the part carried by the tones at multiples of 128. A group cut short at
a band edge, so that it holds the tones up to some \|k\|, keeps a cross-sum of
at most two pilots for each value of ``k[1:0]``.

The mirror group's share could also be removed in the solver, by subtracting
``(G / 2N) conj(D0 + D1 + D2 + D3)`` of the mirror group from every mirror sum.
G of the earlier pilots was the same for every pair of streams, so that takes
one complex constant per group. The pilot was chosen because it costs almost
nothing and leaves the frame as it is:

.. list-table::
   :header-rows: 1

   * - Item
     - Pilot without mirror cross-sum
     - Solver correction of the earlier pilot
   * - added logic
     - an 11-bit negation, two multiplexers and three exclusive-ors in each
       pilot generator (60 generic gates against 28)
     - 8 multiplies and about 28 additions per antenna step, 32 loaded
       constants
   * - solve frame with 2 multipliers
     - 32,848 cycles, unchanged
     - 34,896 cycles on the array, or two more multipliers
   * - words moved by a quarter turn of flat channels without imbalance
     - 0 LSB
     - 6 LSB
   * - receive words moved by a quarter turn, receive imbalance only
     - 4 LSB
     - 36 LSB
   * - worst image left without imbalance, flat channels
     - none
     - 74.6 dB receive
   * - worst image left without imbalance, d = 0.97
     - 48.4 dB receive, 55.6 dB transmit
     - 43.3 dB receive, 49.5 dB transmit

The correction rounds G to 16 bits and subtracts it from rounded sums, so it
never cancels exactly, and it would add multiplies to the solver's inner loop,
whose rate sets the length of the frame.

Correlation
-----------

The correlator runs during pilot symbols of enabled antennas. Each tone t of a
pair is correlated with its partner -t. For each stream s it forms the direct
product d = x(t) conj(p(s,t)) and the mirror product m = conj(x(-t))
conj(p(s,t)), which need only additions because the pilots are plus or minus
one:

.. code-block:: text

   dI = pI xI + pQ xQ          mI = pI mxI - pQ mxQ
   dQ = pI xQ - pQ xI          mQ = -pI mxQ - pQ mxI

where x = x(t) and mx = x(-t). Each value lies within 17 bits. In the pairs
(0, 0) and (-2048, -2048) only the first tone is correlated, and the second
neither opens nor closes a sum.

The correlation group of a tone is its signed index shifted right by seven,
``g = k[11:7]``, read as 0 to 31. Group 0 holds k = 0 to 127 and group 31 holds
k = -128 to -1. The mirror group of g is ``31 - g``. The word address is
antenna x 32 + g. The mirror of every tone of group g lies in group 31 - g,
except k = 128g, whose mirror falls in group 32 - g. Grouping by the signed
index keeps k and -k apart, so a
timing offset, which rotates H(k) and H(-k) in opposite directions, cannot
cancel a group's sum.

The correlator keeps two open sums in registers, one for the first tones of
pairs and one for the second tones. Each holds an address and sixteen 24-bit
saturating accumulators (four streams, direct and mirror, I and Q). When a
tone's address differs from its open sum's address, the open sum is closed and
a new one is opened with that tone. A closed sum is scaled to
``sat16((acc + 64) >>> 7)`` for every field and queued for write-back. Both open
sums are closed at the ``last`` tone of a pilot symbol.

Write-back reads both correlation SRAMs at the address, adds the queued words
field by field with ``sat16``, and writes both back. A word whose first-touch
bit is clear is taken as zero, and write-back sets the bit. Write-backs are
serialized, so two queued sums for one address are both added. With tones in
the FFT's natural order, a group changes once every 64 to 128 pairs and the
queue never fills. An order that closes sums faster than write-back can serve
them makes ingest lower ready between pairs.

Collection and ``corr_done``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Whether a pilot symbol is accumulated is decided at its first tone. It is
accumulated when the antenna is enabled and in step, the memories are not
held, and the antenna has not already completed a symbol in this collection.
A pilot symbol of an enabled, in-step antenna that is not accumulated
increments ``SKIPPED_SYMBOLS``. When an accumulated symbol's ``last`` tone
passes, the antenna is complete.

The partition raises ``corr_done`` and holds its memories when at least one
antenna is enabled, every enabled antenna is complete, and all sums are
written back. ``corr_enabled`` is high when any antenna is enabled. The
memories stay held until ``corr_release``, which clears ``corr_done``, the
complete bits and every first-touch bit in one cycle.

Compensation
------------

The compensator applies the widely linear filter y(t) = a x(t) + b conj(x(-t))
to every tone, with the coefficient word of the tone's own antenna and group:

.. code-block:: text

   yI = sat16((aI xI - aQ xQ + bI mxI + bQ mxQ + 8192) >>> 14)
   yQ = sat16((aI xQ + aQ xI + bQ mxI - bI mxQ + 8192) >>> 14)

An antenna in pass-through uses a = 16384 and b = 0, so y = x exactly. Each
antenna's pass-through bit is set by reset and cleared when that antenna first
switches bank. The tone's antenna, index and flags are passed through
unchanged.

Coefficient banks
~~~~~~~~~~~~~~~~~

Each antenna has an active bank bit and a pending-switch bit. Writes from the
crossbar and the ring go to the bank that is not active. ``coef_commit`` sets
every antenna's pending bit. At the next symbol start of an antenna with its
pending bit set, the antenna's active bit toggles and its pending and
pass-through bits clear. A write before the switch overwrites the bank that
is about to become active, so the switch takes the newest words.

Solver
------

The solver turns the correlation words into coefficient words once per
collection. A frame starts when the solver enable is set, every partition is
either done or has no enabled antenna, at least one partition has an enabled
antenna, and no frame is running.

Solve
~~~~~

For antenna r, stream s and group g, the crossbar word gives c = (DI, DQ, MI,
MQ) of stream s. The solve is

.. code-block:: text

   theta(i) = sat16((m(i,0) c0 + m(i,1) c1 + m(i,2) c2 + m(i,3) c3 + 8192) >>> 14)
   h = theta0 + j theta1,   w = theta2 + j theta3

where h estimates the direct response of antenna r to stream s in group g, and
w the conjugate of the mirror response in group 31 - g. A word that was never
written reads as zero, so it gives theta = 0 and adds nothing to any sum. The
matrices are loaded over the ring. With M = 16384 I the solve passes c
through; a refined M is the inverse of the pilots' widely linear Gram matrix
for that stream and group, which is a multiple of I for a group whose tones
are all correlated. The ratios below do not depend on the scale of M.

Combining
~~~~~~~~~

The solver takes the groups in mirror pairs, g = 0 to 15 with g' = 31 - g. For
each pair, antenna r and stream s it has (h, w) at g and (h', w') at g', and
forms six products with full precision:

.. code-block:: text

   P  = conj(w) h        (re = w0 h0 + w1 h1,    im = w0 h1 - w1 h0)
   P' = conj(w') h'
   E  = |h|^2            E' = |h'|^2
   T  = conj(w) conj(h') (re = w0 h'0 - w1 h'1,  im = -(w0 h'1 + w1 h'0))
   T' = conj(w') conj(h)

with w0, w1 the real and imaginary parts of w. The sums are

.. code-block:: text

   RX(r, g') : num += P,   den += E     over the four streams
   RX(r, g)  : num += P',  den += E'
   TX(s, g') : num += T,   den += E'    over the enabled antennas
   TX(s, g)  : num += T',  den += E

Receive imbalance at tone t mirrors tone -t, whose channel is h, so the receive
ratio pairs w with h in one group. Transmit imbalance stays with the channel
of its own tone, so the transmit ratio pairs w with the channel of the mirror
group. Both ratios cancel the channel's gain and phase. Disabled antennas and
unwritten words contribute zero.

Reciprocal unit
~~~~~~~~~~~~~~~

Each word takes one ratio, b = -num / den for each part, by restoring
division:

.. code-block:: text

   q = floor(|num| x 16384 / den), limited to 32767
   b = -sign(num) q,   or b = 0 when den = 0

The written word is a = 16384 and that b. Receive words go through the
crossbar to the inactive bank of partition r / 8 at address (r mod 8) x 32 +
g. Transmit words go to the inactive transmit bank at address s x 32 + g.

Order and rate
~~~~~~~~~~~~~~

The frame loops over the group pair (16), then the antenna (32), then the
stream (4). Each antenna step reads two crossbar words, and each stream step
reads two matrix words and makes the 32 multiplies of two solves. The array
has ``SOLVER_MULTIPLIERS`` multipliers, accepted from 2 to 6 and set to 2,
so a stream step takes ceil(32 / SOLVER_MULTIPLIERS) cycles. The combining
stage has four multipliers for its 20 products, so it keeps pace at 6. A
frame therefore takes about 2048 x ceil(32 / SOLVER_MULTIPLIERS) cycles plus
the pipeline fill: 16,384 at 4 and 32,768 at 2, against 43,868 cycles in one
35.7 us symbol. The first synthesis gave the top's own logic 22,401 cells at
4 against a plan of 17,000, and 2 multipliers save about 1,900 of them, so the
design uses 2.

Frame end
~~~~~~~~~

When every receive and transmit word is written, the solver waits until the
previous transmit stream has sent its last word. It then pulses
``corr_release`` and ``coef_commit`` to every partition, swaps the transmit
banks and starts the stream of the 128 new words. Holding the frame end keeps
every streamed set from one frame, whatever the detector's back-pressure.

Limit of the estimate
~~~~~~~~~~~~~~~~~~~~~

With flat channels and no imbalance, every correlation's mirror sum is zero and
every word is a = 16384, b = 0 exactly, so the estimate adds no image. A
channel that changes across a group leaves a small mirror sum. The figures
below are the worst antenna or stream of the reference model, over a symbol on
either half of the band, with all 4096 tones correlated.

.. list-table::
   :header-rows: 1

   * - Channel without imbalance
     - Receive image rejection
     - Transmit image rejection
   * - flat
     - no image
     - no image
   * - timing offset d = 0.97
     - 48.4 dB
     - 55.6 dB
   * - 3 taps
     - 48.0 dB
     - 52.6 dB

A common rotation of every channel turns the unrounded correlations of a flat
channel exactly, so a word's own imbalance can move it only through rounding.
Each correlation field lies within 1.5 LSB of its unrounded value (1 LSB from
the 128 rounded samples of a group, 0.5 LSB from the closing shift), the solve
with M = 16384 I adds nothing, the combining is exact and the division floors.
For a word with ratio b over n terms (the streams for a receive word, the
enabled antennas for a transmit word), with direct estimates z and mirror
estimates w and e = 1.5 sqrt(2), the ratio of each run is within

.. code-block:: text

   delta = (e (S + W) + n e^2 + |b| (2 e S + n e^2)) / (E - 2 e S)
   S = sum |z|,   W = sum |w|,   E = sum |z|^2

of its unrounded value, so two rotations of one channel give words that differ
by at most 1 + 2 x 16384 x delta LSB in each part. A rotation must not move a
word by more than this bound while only its own side's imbalance is present.
For the model's channel
(level 3000, \|beta\| up to 0.1 with \|nu\| = 0, then \|nu\| up to 0.05 with
\|beta\| = 0) the bound is at least 18 LSB for every word.

.. list-table::
   :header-rows: 1

   * - Rotation of every channel
     - Receive words, receive imbalance only
     - Transmit words, transmit imbalance only
   * - 30 degrees
     - 5 LSB
     - 1 LSB
   * - 45 degrees
     - 7 LSB
     - 1 LSB
   * - 90 degrees
     - 4 LSB
     - 1 LSB

Each ratio also collects the other side's imbalance. A receive word takes
``sum nu_s h_s h'_s / sum |h_s|^2`` over the four streams and a transmit word
``sum beta_r conj(h_r h'_r) / sum |h'_r|^2`` over the antennas, where h' is
the channel of the mirror group. These terms turn with twice the channel
phase and shrink only as the streams or antennas average them. A quarter turn
moves the receive words by up to 1,331 LSB under transmit imbalance alone
(\|nu\| up to 0.05) and the transmit words by up to 604 LSB under receive
imbalance alone (\|beta\| up to 0.1). With both, a symbol with \|beta\| up to
0.2 and \|nu\| up to 0.1 is compensated from 16.1 dB to 28.0 dB of receive
image rejection (mean of 32 antennas) and from 22.9 dB to 32.2 dB of
transmit image rejection (mean of 4 streams). Removing this part takes a joint
solve of beta and nu over the antennas and streams of a group pair.

Tone latency
------------

Latency counts clock edges from a tone's transfer at a west pin to its
transfer at an east pin, with the egress ready. The top has no register on the
tone path. The partition's pipeline is:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - link register
   * - 1
     - pilot tag and pair check
   * - 2
     - pair wait (first tone only), coefficient address
   * - 3
     - coefficient register
   * - 4 to 6
     - three multiply stages
   * - 7
     - sum, round and saturate
   * - 8
     - FIFO head, which is the output register

The second tone enters the same stages one cycle behind the first, so both
tones of a pair take 9 cycles with the egress ready, against the
specification's limit of 14.

Ring
----

The ring carries register accesses from a master outside the block. It visits
``u_group0``, ``u_group1``, the top's node, ``u_group2`` and ``u_group3`` in that
order, so their hop numbers are 0 to 4. The packet format and register maps
are in the interface specification. The master waits for each response at
``ring_out`` before it sends the next packet, so no node is busy when a packet
arrives in normal use.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
   * - ``clk``
     - 0.8138 ns (1228.8 MHz)
     - 10 ns
   * - ``ring_clk``
     - 6.5104 ns (153.6 MHz)
     - 10 ns

The two clocks are asynchronous. ``rst_n`` resets the core domain and
``ring_rst_n`` the ring domain. Each level and domain has its own
``iqc_reset_sync``: two flip-flops that assert asynchronously and release on the
clock, followed by one plain flip-flop whose output is the domain's
synchronous reset. That last stage makes the reset's assertion synchronous
too, so every register of the domain enters reset on the same edge. All other
flip-flops use that synchronous reset or none. ``test_mode`` holds every
synchronizer output released.

Each reset must be held low for at least 4 ``ring_clk`` cycles (26.04 ns), which
covers 32 ``clk`` cycles. That is enough for both synchronizers of the reset's
own domain and for the other domain's node to see it through two flip-flops.

Floorplan
---------

The four partitions stand in one column, ``u_group0`` at the south, with the
top's own logic in a band across the column between rows 1 and 2. Rows 0 and 1
are placed R0 and rows 2 and 3 MX, so the ``corr_`` and ``coef_`` pins at the
north end of each partition's east edge face the band in rows 1 and 2.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - partition
     - 125 x 125 um
     - (3,900 um2 of cells + 4,213 um2 of SRAM) / 0.52
   * - channel between rows 0-1 and 2-3
     - 10 um
     - scan and ring links only, limit 12 um
   * - band
     - 78 um high
     - 2,900 um2 of cells + 3,834 um2 of SRAM at about 55%
   * - west strip
     - 8 um
     - clock trunk, ring and scan returns
   * - east strip
     - 25 um
     - correlation and coefficient buses of rows 0 and 3 on M5 and M7

These sizes are the plan's first estimate and are recomputed from the first
synthesis. The outline is fixed at RTL freeze.
