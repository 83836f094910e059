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
broke the pair starts a new pair. A dropped tone starts no symbol. The
``last`` flag of a pair is the second tone's.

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
   * - solve frame with 2 multipliers and the separate ratios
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

where x = x(t) and mx = x(-t). Each value lies within 17 bits. A tone index
may repeat within a symbol, and every tone is accumulated. In the pairs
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
sums are closed at the ``last`` tone of a pilot symbol, and the first-tone sum
is written back first.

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
The antenna then collects the symbol until its ``last`` tone passes, which
makes the antenna complete, or until a release ends it. A pilot symbol of an
enabled, in-step antenna that is not accumulated increments
``SKIPPED_SYMBOLS``.

The partition raises ``corr_done`` and holds its memories when at least one
antenna is enabled, every enabled antenna is complete, and all sums are
written back. ``corr_enabled`` is high when any antenna is enabled. The
memories stay held until a release.

A pulse on ``corr_release`` is registered at the partition's pin and takes
effect on the edge that ends the next cycle, called the release cycle R
below. On that edge the partition drops its whole collection:

- ``corr_done``, every complete bit and every first-touch bit clear;
- every antenna's collecting bit clears, so a pilot symbol under way ends;
- both open sums are dropped with their whole state, that is the valid bits
  (``sum_valid``), the address trackers (``track_valid``) and a pending
  flush decision (``flush``);
- the tone in the front stage is dropped, and so is the tone on the pair
  stream in R, which starts no symbol, sets no collecting or complete bit,
  and opens or closes no sum;
- the write-back queue empties, every read-modify-write in flight is
  dropped, and a sum pushed in R by a tone's close or a flush is not queued.

No write reaches a correlation memory after R, so every word reads as zero
until a new symbol's write-back sets its first-touch bit again. The address
trackers must clear with the valid bits: a tracker left set would let the
next tone of another address close the dropped sum into the cleared memory,
and a tone of the same address add onto it (design review B1).

After R an antenna collects again from the first tone of its next pilot
symbol, if it is enabled then. The remaining tones of a symbol that the
release ended carry no symbol start and are ignored.

A release that ends a pilot symbol of an antenna enabled in R increments
``SKIPPED_SYMBOLS`` by one. That is the case when an antenna has both its
collecting bit and its enable bit set in R, or when the tone on the pair
stream in R is the first tone of a pilot symbol that would have been
accepted. A release counts at most one symbol, which is all that can be
under way while each antenna's symbol is contiguous. A symbol of an antenna that is disabled in R ends without a
count, and a symbol whose ``last`` tone passed before R is complete and is
cleared with the collection, also without a count. The counter moves on the
edge that ends R+1, one edge after the release, as it does one edge after a
skipped first tone.

The tables give the outcome by the cycle of the release. Cycles are those of
the correlator's pair stream, which carries a tone three cycles after its
transfer at ``tone_in``. T is the cycle of a pilot symbol's first tone and L
that of its ``last`` tone, for an antenna enabled throughout.

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Release cycle R
     - Outcome for the symbol
     - ``SKIPPED_SYMBOLS``
   * - T-1 or earlier
     - The symbol starts after the release and is accumulated whole.
     - unchanged
   * - T
     - The first tone is dropped, so the symbol is not accumulated. The
       antenna starts with its next pilot symbol.
     - +1
   * - T+1 to L
     - The symbol ends. Its tones in the front stage and in R, its open
       sums and its queued and in-flight writes are dropped, so none of it
       reaches the memories. A ``last`` tone in R sets no complete bit, and
       the tones after R are ignored.
     - +1
   * - L+1 or later
     - The antenna is complete. The release clears its complete bit and its
       words, and drops the part of the symbol that is not yet written.
     - unchanged

An open sum whose antenna has ended its symbol is flushed. The flush is
decided in a cycle D with no tone on the pair stream or in the front stage,
and pushed in D+1. A queued sum's read-modify-write is issued in a cycle I,
which is the cycle of its push when the write-back is idle. The SRAMs read
the word at the end of I+1, the sum is formed in I+3, which sets the word's
first-touch bit, and the SRAMs write it at the end of I+4. These rows do not
move ``SKIPPED_SYMBOLS``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Release cycle R
     - Outcome for the sum
   * - D
     - The flush decision is cancelled and nothing is pushed.
   * - D+1
     - The pushed sum is not queued.
   * - after the push, up to I+3
     - The sum is dropped and no write is made. The word's first-touch bit
       stays clear.
   * - I+4
     - The write is made on the edge that ends R, which also clears the
       word's first-touch bit, so the word reads as zero.
   * - I+5 or later
     - The word was written before R, and its first-touch bit clears.

Compensation
------------

The compensator applies the widely linear filter y(t) = a x(t) + b conj(x(-t))
to every tone, with the coefficient word of the tone's own antenna and group:

.. code-block:: text

   yI = sat16((aI xI - aQ xQ + bI mxI + bQ mxQ + 8192) >>> 14)
   yQ = sat16((aI xQ + aQ xI + bQ mxI - bI mxQ + 8192) >>> 14)

In the pairs (0, 0) and (-2048, -2048), x(-t) is the other tone of the pair.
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
antenna, no frame is running, and at least one symbol (43,868 cycles) has
passed since the last frame end. The cycle in which these hold and the frame
starts is the frame's start cycle. The solver stays busy for 8 cycles after a
frame end, so that the released partitions' ``corr_done`` has fallen before a
start is considered. Clearing the solver enable stops new frames from
starting; a frame that has started runs to its end, with its release and its
commit.

The wait of one symbol keeps the bank switches apart from the next frame's
writes. A frame end commits new words to every antenna, and each antenna
switches bank at its next symbol start, so within one symbol every antenna
that starts a symbol in each symbol period has switched. Without the wait,
the next frame's writes would meet the pending switches and leave an active
bank with the words of two frames. A released partition can be held again a
few hundred cycles after the frame end, once its enabled antennas have each
sent a pilot symbol, while the other antennas switch only at their own next
symbol start. The crossbar therefore shows no partition as held for one
symbol after every frame end, whether or not the partition was released
there.

Taking part in a frame
~~~~~~~~~~~~~~~~~~~~~~

A partition takes part in a frame when it is held in the frame's start cycle,
that is when the crossbar's copy of its ``corr_done`` (``partition_done``) is
high in that cycle. The crossbar latches these four bits in the start cycle
and keeps them until the next start cycle or a core reset, which clears them.
Whether a partition has an enabled antenna is not the criterion: an antenna
enabled in the start cycle does not make its partition held, and a partition
that was held and then had every antenna disabled is still held.

- Reads. For the whole frame the crossbar returns the zero word for every
  read of a partition outside the latch, in both passes of every group pair,
  whatever the partition's memories hold then. Such a partition is solved as
  one with no enabled antenna: its antennas add nothing to any sum and get
  the word a = 16384, b = 0 for every group.
- Release. The frame end pulses ``corr_release`` to each partition that took
  part and to each partition that has no enabled antenna at the frame end
  (the crossbar's copy of its ``corr_enabled`` is low). A partition outside
  the latch that has an enabled antenna is not released: it keeps its
  complete and first-touch bits and goes on collecting, so a pilot symbol
  that it started during the frame is accumulated whole, and it takes part
  in the first frame whose start cycle finds it held. With the frame end in
  cycle F, ``corr_release`` is high at the partition's pin in F+1, the
  release cycle is F+2, and the first transmit word is valid on ``tx_coef``
  in F+3.
- ``coef_commit`` still goes to every partition at every frame end.

Release 1.1 released every partition at every frame end. A partition with no
enabled antenna at the start that had one enabled during the frame then lost
its first-touch bits inside its pilot symbol, and read the words of a partial
symbol in the next frame (design review K6). Releasing every partition with no
enabled antenna clears a symbol left behind by a disable, as release 1.1 did
(design review E2). The release ends that symbol if it is still under way,
and clears its words and complete bit if it has ended.

The outcomes below are for a partition P whose first antenna is enabled, or
whose last enabled antenna is disabled, by a write of ``ANTENNA_ENABLE``. The
write reaches the partition's register on a ``clk`` edge; ``corr_enabled``
follows one cycle later and the crossbar's copy one cycle after that, so the
start condition and the frame end read the enables of two cycles before. A
row names the cycle in which the write reaches the partition. An enable that
reaches it two or more cycles before a would-be start cycle is seen by the
start condition, which then waits for P to be held. A write that reaches P in
F-2 or earlier is seen by the frame end in F, and one in F-1 or later is not.
Tones are counted in cycles of the correlator's pair stream (see Collection
and ``corr_done``).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - When the write takes effect
     - First antenna of P enabled (P held no words)
     - Last enabled antenna of P disabled
   * - In the start cycle
     - P is not held, so it is outside the latch: it reads zero in this
       frame and, having an enabled antenna at the frame end, is not
       released. Its first pilot symbol is accumulated whole, and P takes
       part in the next frame (design review E1).
     - The start condition still sees P enabled, so P is held and takes
       part: its held words are read, and it is released at the frame end.
   * - During the frame up to F-2, before P's first pilot symbol starts
     - As in the start cycle: P reads zero and is not released, so a pilot
       symbol that starts during the frame and runs across the frame end is
       accumulated whole (design review K6). P takes part in the first frame
       that starts after it is held.
     - P takes part if it was held at the start (words read, released at
       the end). Otherwise nothing was accumulated, and the frame end
       releases it.
   * - During a pilot symbol of P's antenna, up to F-2
     - The symbol under way is not accumulated, since the decision is at its
       first tone, and it is not counted. P's antenna starts with its next
       pilot symbol, which is then accumulated whole as in the row above.
     - The antenna goes on collecting the symbol, but ``corr_done`` stays
       low with no enabled antenna. The frame end releases P in F+2, which
       ends the symbol if it is still under way and clears it if it has
       ended, so no word of it is left (design review G1). The ended symbol
       is not counted, since its antenna is disabled in the release cycle.
       If P was held at the start, no symbol was under way.
   * - In F-1, F, F+1 or F+2, around the frame end
     - The frame end still sees P with no enabled antenna and releases it in
       F+2. A first pilot tone from the write up to F+2 is accepted and the
       release then ends its symbol, or the release drops the tone itself in
       F+2. That symbol counts in ``SKIPPED_SYMBOLS``, leaves the complete
       bit clear and writes no word, and the antenna's next pilot symbol is
       accumulated whole. A first tone in F+3 or later comes after the
       release and its symbol is accumulated whole (design review B2). A
       symbol of one pair with its first tone in F-1 or F has ended before
       the release, which clears it without a count.
     - The frame end still sees P enabled, so it releases P only if P took
       part. Otherwise a symbol under way runs to its ``last`` tone and sets
       the complete bit, and the next frame end clears it as in the row
       above. If an antenna of P is enabled again before then, P keeps the
       symbol, which is whole.
   * - After P's ``corr_done`` rises during the frame
     - P is held but outside the latch: it reads zero in this frame, is not
       released, and takes part in the next frame with the words it holds.
     - P reads zero in this frame. If the write reaches P at least two
       cycles before the frame end, P is released there and those words are
       never used. A later write leaves P held and unreleased, so it takes
       part in the next frame with those words.
   * - With every partition's antennas disabled during a frame
     - (not applicable)
     - The frame runs to its end on the words that it latched; the frame end
       releases every partition. No frame starts until a partition has an
       enabled antenna and every partition with one is held.

A core reset (``rst_n``) in mid-frame ends the frame without a frame end: the
solver returns to idle, the latch clears, no ``corr_release`` or
``coef_commit`` is sent, and every partition's ``corr_done``, complete and
first-touch bits clear. The next frame starts from new collections, with no
wait. The interrupted frame's words stay in the inactive banks, and they
become active only if a ring write of ``COEF_COMMIT`` comes before the next
frame end. A ring reset
(``ring_rst_n``) in mid-frame leaves the core domain, the frame and the latch
as they are; a write of ``ANTENNA_ENABLE`` that the core had accepted takes
effect as in the table, and one that was lost with the ring's packets has no
effect.

An antenna that is disabled inside its pilot symbol while another antenna of
its partition stays enabled finishes that symbol, and its words are read in
the next frame that the partition takes part in, together with the other
antenna's. Release 1.1 did the same between frames. The partition cannot
raise ``corr_done`` while that symbol is under way, since the symbol's open
sums are not written back until its ``last`` tone.

Because a release ends a pilot symbol under way, a partition whose last
antenna was disabled inside its symbol holds nothing of that symbol after the
frame end that releases it. An antenna enabled again later holds the
partition only after a whole later symbol, so the ring master may enable and
disable antennas at any time. Partitions of release 1.3 and earlier do not
end the symbol at a release. They accumulate its rest into the cleared
memories and set its complete bit at its ``last`` tone, and an antenna
enabled again before a later frame end holds the partition at once on part
of a symbol (design review G1). For those partitions the ring master must
keep a partition's antennas disabled until two frame ends (``SOLVER_STATUS``
frames completed) have passed after disabling its last antenna. Frame ends
are more than one symbol apart, so the second comes after the symbol's end.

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
matrices are loaded over the ring, and every matrix word must be written
before the solver is enabled, since the SRAM holds no known value after power
on. With M = 16384 I the solve passes c
through; a refined M is the inverse of the pilots' widely linear Gram matrix
for that stream and group, which is a multiple of I for a group whose tones
are all correlated. The ratios below do not depend on the scale of M.

Equations
~~~~~~~~~

The solver takes the groups in mirror pairs, g = 0 to 15 with g' = 31 - g.
For antenna r and stream s it has (h, w) at g and (h', w') at g'. The mirror
response in group g' is beta(r, g') conj(H) + nu(s, g') H', where H and H'
are the channels in g and g', so the word's two unknowns meet in one equation.
Each group of the pair gets its own set of 128 equations, one for each
antenna and stream, in the 32 receive unknowns beta(r) and the 4 transmit
unknowns nu(s) of that group:

.. code-block:: text

   y = beta(r) a + nu(s) c
   group g':  y = conj(w),   a = conj(h),   c = h'
   group g:   y = conj(w'),  a = conj(h'),  c = h

The written words are b = -beta for receive and b = -nu for transmit, with
a = 16384. The solver reads the words that the partitions hold, so an antenna
that took no part in the collection has zero words and takes no part here,
whatever its enable bit is at the time of the frame. The least-squares
solution of these equations is found by eliminating the antennas' diagonal
block, in two passes over the pair's 32 antennas with one 4x4 solve for each
group between them.

Pass 1
~~~~~~

For each antenna and each group of the pair, pass 1 forms with full precision

.. code-block:: text

   A = sum_s |a|^2            Y = sum_s conj(a) y
   K(s) = conj(a) c           (h h' in both groups)
   E(s) = |c|^2               T(s) = conj(c) y

The antenna's separate receive ratio ``beta0 = -b`` comes from the reciprocal
unit's division of Y by A.

An antenna with A > 0 whose ratio has a part of magnitude 1.0 (16,384) or more
is left out of the group's system. Its mirror response is then at least as
strong as its direct response, far beyond the imbalance that the compensator
is built for (0.2 receive and 0.1 transmit), and kept in, such an antenna
would move every other antenna's word through the shared nu. It is still
back-substituted in pass 2, so a deep fade that only looks image-heavy keeps
an estimate of its own beta.

Every other antenna with A > 0 is in the system. It adds E(s) to the group's
energy C(s), and its reduced terms to the group's 4x4 Hermitian matrix R and
right-hand side v, which are 40-bit saturating accumulators (lower triangle of
R only). With L the bit length of A and m = max(0, L_K - 17), where L_K is the
bit length of the largest part of the four K:

.. code-block:: text

   rA       = floor(2^(L + 16) / A)                 (1 / A = rA 2^-(L+16))
   K~(s)    = K(s) >>> m                            (18 bits)
   kappa(s) = (K~(s) rA) >>> 17                     (18 bits, K / A = kappa 2^(m-L+1))
   p        = 2m - L + 1
   R(i,i)  += E(i) - (Re(conj(K~(i)) kappa(i)) shifted by p)
   R(i,j)  -= conj(K~(i)) kappa(j) shifted by p     (i > j)
   v(i)    += T(i) - (conj(K~(i)) beta0 shifted by m - 14)

A shift by a positive count is to the left, by a negative count an arithmetic
shift to the right. These are the normal equations of the nu after each
beta(r) = (Y - sum_s K(s) nu(s)) / A has been substituted, so R is the
Schur complement of the antennas' diagonal block.

The 4x4 solve
~~~~~~~~~~~~~

The group falls back when fewer than two of its antennas are in the system,
or when a pivot falls below 1/32 of its stream's energy C(s). In a fallback
every receive word of the group is its separate ratio Y / A and every
transmit word is a = 16384, b = 0. The separate transmit ratio is not used,
because it carries the receive imbalance of as few as one antenna and can
leave more image than no correction. With one antenna there are 4 equations in 5
unknowns, and when every antenna and stream sees the same channel a common
shift between every beta and every nu fits the data, so the last pivot is only
rounding residue. Over the model's channels the smallest pivot is 0.45 of its
stream's energy, and with one channel for every antenna and stream the last
pivot is 0.0013 of it, so 1/32 lies more than a factor of 14 from either.
With fewer antennas the pivots spread further (the smallest over 40 draws of
two antennas is 0.040 of its energy), so the figures below assume every
antenna enabled.

Otherwise R and v are shifted right by n = max(0, L_R - 18), where L_R is the
bit length of the largest diagonal entry, v is limited to 22 bits, and the
limits become ``(C(s) >>> n) >>> 5``. Gaussian elimination then runs on the
lower triangle, with F = 16:

.. code-block:: text

   for n = 0 to 3:
     d(n) = R(n,n); fallback if d(n) <= 0 or d(n) < limit(n)
     rd(n) = floor(2^(Ld(n) + 16) / d(n)), Ld(n) the bit length of d(n)
     l(i) = sat24((R(i,n) rd(n)) shifted by F - Ld(n) - 16)        i > n
     R(i,j) = sat24(R(i,j) - ((l(i) conj(R(j,n))) >>> F))          i >= j > n
     v(i)   = sat32(v(i) - ((l(i) v(n)) >>> F))
   for n = 3 down to 0:
     t = v(n)
     t = sat32(t - ((conj(R(j,n)) nu(j)) >>> 18))                  for each j > n, upwards
     nu(n) = sat20((t rd(n)) shifted by 18 - Ld(n) - 16)

The diagonal keeps only its real part. nu has 18 fraction bits, and the
transmit word of stream s is ``b = sat16(-((nu + 8) >>> 4))`` for each part.

Pass 2
~~~~~~

Pass 2 reads the pair's crossbar words again (the partitions hold their
memories for the whole frame) and forms each receive word from the corrected
numerator

.. code-block:: text

   Y2 = Y - ((sum_s K~(s) nu(s)) shifted by m - 18),   limited to +-(2^37 - 1)

divided by A in the reciprocal unit. A group that fell back uses Y as it is.

Reciprocal unit
~~~~~~~~~~~~~~~

Each division gives one ratio, b = -num / den for each part, by restoring
division:

.. code-block:: text

   q = floor(|num| x 16384 / den), limited to 32767
   b = -sign(num) q,   or b = 0 when den = 0

Receive words go through the crossbar to the inactive bank of partition r / 8
at address (r mod 8) x 32 + g. Transmit words go to the inactive transmit bank
at address s x 32 + g. The same kind of restoring division gives the
reciprocals rA and rd, with 18-bit quotients.

Widths
~~~~~~

Every theta part is within 2^15, so a product of two complex thetas has parts
within 2^31. The widths follow from that and from the number of terms:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Largest magnitude
     - Width
   * - K(s), E(s), T(s)
     - 2^31 (two products)
     - 33 bits
   * - A, Y (4 streams)
     - 2^33
     - 34 bits unsigned, 35 bits
   * - C(s) (32 antennas)
     - 2^36
     - 37 bits unsigned
   * - rA, rd
     - 2^17
     - 18 bits unsigned
   * - K~(s), kappa(s)
     - 2^17
     - 18 bits
   * - conj(K~) kappa before the shift
     - 2^35 (K~ = kappa = -2^17)
     - 37 bits
   * - reduced term after the shift
     - \|c(i)\| \|c(j)\|, within 2^31
     - 33 bits
   * - R (32 antennas, terms and sums)
     - 2^36
     - 40 bits, 3 bits spare
   * - v (32 antennas, with \|beta0\| below 1)
     - 2^37.3
     - 40 bits, 1 bit spare
   * - R and v entering the elimination
     - 2^18 and 2^21
     - 24 and 22 bits
   * - R, v and t during the elimination
     - saturated
     - 24, 32 and 32 bits
   * - l, nu
     - 2^7 and 2^1
     - 24 bits (F = 16) and 20 bits (18 fraction bits)
   * - Y2
     - 2^37
     - 38 bits, limited for the 37-bit divider

R and v cannot saturate in pass 1 with these bounds. They saturate so that a
fault cannot wrap, and the elimination saturates because a pivot just above
its limit can make l v reach 2^28.

Order and rate
~~~~~~~~~~~~~~

For each group pair the frame runs pass 1 over the 32 antennas, the two 4x4
solves, and pass 2 over the 32 antennas. Each antenna step reads two crossbar
words and each stream step two matrix words, and makes the 32 multiplies of
two solves. The array has ``SOLVER_MULTIPLIERS`` multipliers, accepted from 2
to 6 and set to 4, so a stream step takes ceil(32 / 4) = 8 cycles and an
antenna step 32. Two passes take 2 x 16 x 32 x 32 = 32,768 cycles. The two
passes read the words twice, so at 2 and 3 multipliers a frame takes longer
than one symbol (65,536 and 45,056 cycles for the passes alone). The
requirement's figure of about 16,400 cycles at 4 multipliers counts one pass.

The busiest unit after the array is the combining stage. In each stream step
it makes 24 products (20 for the sums and 4 couplings) on four multipliers,
which have 32 slots. A reduction unit follows one antenna behind, with one
lane pair of two 20x24 multipliers and one ring of 24 entries of 40 bits for
each group of the pair. The ring turns one entry per cycle past its adder,
and in each 32-cycle antenna window the lane pair forms, in ring order, the
one value that each entry needs: this antenna's energy or transmit product
less the previous antenna's reduced term, each a sum of two products. The
rest of the window forms this antenna's kappa. That is 112 products for the
two groups on four multipliers with 128 slots, so the combining has 8
multipliers against the 7 that the couplings need when rounded to 18 bits.
The lanes are 20x24 because the elimination uses them too.

Two restoring reciprocals of 18 quotient bits, one for each group, give rA
within the window (18 cycles). The reciprocal unit's two dividers, each
giving both parts of a ratio in 15 cycles, give the two ratios of each
antenna in pass 1 and its two receive words in pass 2, one division per
divider in every 32-cycle antenna step. After pass 1 the elimination of each
group runs in its own ring, which turns once for every elimination step,
with the 24-bit factors split in two halves over the lane pairs and the
pivot reciprocals borrowed from the first group. In pass 2 the lanes form
the corrections, 32 products for each antenna.

The elimination of a group takes 234 cycles, and 26 when the group falls
back at once. A group pair whose groups fall back takes 2,201 cycles between
the write bursts of two pairs. The workload run measures 35,710 cycles from
the last pilot tone to the first transmit word, with one pair solving, and
the spread case, in which every pair solves both groups, 41,956 cycles,
against 43,868 in one 35.7 us symbol. Above 4 multipliers the stream step stays
at 8 cycles, so 5 and 6 give the same frame.

The joint estimate more than doubles the top's own logic: synthesis gives
42,352 cells (11,605 registers) against 20,194 for the separate ratios at 2
multipliers and 22,401 at 4. Of these the reduction unit is about 20,400,
of which the rings, the four lane multipliers, the two reciprocals and the
per-antenna operands are about 11,100. The sign-off limit is 51,000, 1.5
times the top's planned setting of 34,000.

Frame end
~~~~~~~~~

When every receive and transmit word is written, the solver waits until the
previous transmit stream has sent its last word. It then pulses
``corr_release`` to every partition that took part in the frame and to every
partition with no enabled antenna (see Taking part in a frame), pulses
``coef_commit`` to every partition, swaps the transmit banks and starts the
stream of the 128 new words. Holding the frame end keeps
every streamed set from one frame, whatever the detector's back-pressure.

Limit of the estimate
~~~~~~~~~~~~~~~~~~~~~

With flat channels and no imbalance, every correlation's mirror sum is zero and
every word is a = 16384, b = 0 exactly, so the estimate adds no image. A
channel that changes across a group leaves a small mirror sum. The figures
below are the worst antenna or stream of the reference model, over a symbol on
either half of the band, with all 4096 tones correlated and every antenna
enabled. Without imbalance the estimate must give at least 45 dB of image
rejection:

.. list-table::
   :header-rows: 1

   * - Channel without imbalance
     - Receive image rejection
     - Transmit image rejection
   * - flat
     - no image
     - no image
   * - timing offset d = 0.97
     - 48.8 dB
     - 54.3 dB
   * - 3 taps
     - 47.3 dB
     - 51.8 dB

With \|beta\| up to 0.2 and \|nu\| up to 0.1 together, the joint estimate
reaches the following worst figures. Release 1.0, with the separate ratios,
is given beside them:

.. list-table::
   :header-rows: 1

   * - Channel
     - Receive, joint
     - Transmit, joint
     - Receive, separate
     - Transmit, separate
     - Target
   * - flat
     - 55.1 dB
     - 52.6 dB
     - 21.8 dB
     - 25.2 dB
     - 45 dB
   * - timing offset d = 0.97
     - 48.7 dB
     - 52.5 dB
     - 21.7 dB
     - 25.2 dB
     - 40 dB
   * - 3 taps
     - 47.6 dB
     - 52.1 dB
     - 22.8 dB
     - 25.0 dB
     - 40 dB

What limits the joint figures is the second-order term of the direct sums.
The measured direct response is h = H + beta conj(nu) conj(H'), so y differs
from beta a + nu c by

.. code-block:: text

   e = -beta(r) (|nu(s)|^2 conj(H) + conj(beta'(r)) nu'(s) H')

where the primed unknowns belong to the other group of the pair. Neither part
is of the form of the equations, since each mixes an antenna's and a stream's
unknown, so the fit leaves up to 0.2 x (0.01 + 0.02) of the word, and a common
rotation turns the two parts of e against the equations by twice its angle.

Bound under a common rotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For flat channels (one tap, no timing offset), a common rotation of every
channel turns the unrounded correlations exactly.
Each correlation field lies within 1.5 LSB of its unrounded value (1 LSB from
the 128 rounded samples of a group, 0.5 LSB from the closing shift), the solve
with M = 16384 I adds nothing and the products are exact. For a ratio with n
terms, direct sizes z, mirror sizes w and e = 1.5 sqrt(2), the rounding moves
the ratio by at most

.. code-block:: text

   delta0 = (e (S + W) + n e^2 + |b| (2 e S + n e^2)) / (E - 2 e S)
   S = sum |z|,   W = sum |w|,   E = sum |z|^2

For a transmit word, to first order in the errors, the second-order term adds

.. code-block:: text

   deltaT(s) = delta0 + sum_r |c| |e(r, s)| / sum_r |c|^2
   |e(r, s)| <= |beta(r)| (|nu(s)|^2 |a| + |beta'(r)| |nu'(s)| |c|)

and for a receive word the correction carries the transmit errors and the
rounding of K:

.. code-block:: text

   deltaR(r) = delta0 + (sum_s |a| |e(r, s)| + sum_s (|a| |c| deltaT(s) + (e (|a| + |c|) + e^2) |nu(s)|)) / (E - 2 e S)

with \|beta\| and \|nu\| read from the words. Two rotations of one channel give
words that differ by at most 1 + 2 x 16384 x delta LSB in each part. The bound
neglects products of errors and the amplification of the 4x4 system, which
the pivot limit keeps small. It does not hold for channels that change across
a group, whose correlations a rotation does not turn exactly. For the model's
flat channel (seed 42, level 3000, every antenna enabled) the smallest
bound is 22 LSB with one side's imbalance (\|beta\| up to 0.1, or \|nu\| up
to 0.05) and 81 LSB with both (\|beta\| up to 0.2, \|nu\| up to 0.1).

.. list-table::
   :header-rows: 1

   * - Rotation of every channel
     - Receive words
     - Transmit words
   * - 30 degrees
     - 17 LSB
     - 2 LSB
   * - 45 degrees
     - 21 LSB
     - 3 LSB
   * - 90 degrees
     - 36 LSB
     - 5 LSB

The separate ratios of release 1.0 move words by up to 2,562 LSB under the
same quarter turn, and 1,088 of the 1,152 words exceed their bound.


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
     - 4 um
     - the two partitions' halos, since the scan and ring links run in the west
       strip; limit 12 um
   * - band
     - 103.68 um high
     - 8,900 um2 of cells after the clock tree + 3,834 um2 of SRAM, at 78% of
       the top's core with the partitions
   * - south strip
     - 3.8 um
     - south pins, which route west to the trunk and the west strip
   * - west strip
     - 8 um
     - clock trunk, ring and scan returns
   * - east strip
     - 25 um
     - correlation and coefficient buses of rows 0 and 3 on M5 and M7

The two matrix SRAMs are stacked at the west end of the band, mirrored so that
their pins face the array and the combining stage, and the two transmit
coefficient SRAMs are stacked at the east edge beside the ``tx_coef`` pins,
with their pins to the west. The crossbar then lies at the east end beside the
partitions' ``corr_`` pins, and the reduction unit between the array and the
crossbar, by the placer's wire length alone. A placement region for the
reduction unit's flops closes the rest of the band to them and left global
routing with overflow, so none is used.

These sizes were recomputed for the joint estimate, whose logic doubled the
band's cells. The outline (159.9 x 626.16 um) is fixed at RTL freeze, so the
band grew into the channels and the south strip.

ECO of release 1.2
------------------

Release 1.2 is made as a functional ECO on the routed top of release 1.1, so
that the partition, the floorplan, the clock tree and every unchanged wire
stay as signed off. The RTL of release 1.1 is kept, and the change is a patch
in ``eco/`` applied to a copy. Only the crossbar changes, with one new output
of the solver (``frame_start``), so the top's pins and the partitions'
interfaces are unchanged.

The patched copy is synthesized with the release's script. Its changed
register inputs are found by comparing each input's cone with the released
netlist's under 4,096 random patterns at like-named registers, macros and
ports, since synthesis reshapes gates far from the change. The changed and
new registers are:

.. list-table::
   :header-rows: 1

   * - Registers
     - Change
   * - ``u_crossbar.corr_release[3:0]``
     - next state gated by the latch and the enables
   * - ``u_crossbar.read_source[3:0]``
     - masked by the latch
   * - ``u_crossbar.partition_done[3:0]``
     - hidden during the wait after a frame end
   * - ``u_crossbar.frame_member[3:0]``, ``done_before[3:0]``
     - new: the latch and the copy of the start cycle
   * - ``u_crossbar.partition_released[3:0]``
     - new: the partitions released at the last frame end
   * - ``u_crossbar.symbol_wait[15:0]``, ``symbol_waiting``
     - new: the wait of one symbol

The cones of those 70 register inputs take 127 gates, and gates of the
weakest drive take the next one, since the locked layout leaves their sites
some microns from their loads. The new registers are scan flip-flops on the
nearest leaf of the free-running clock tree, chained behind the nearest band
flop with a buffer on each new scan link for hold in shift. A new cell more
than 30 um from the driver of a released net that it loads, where that net
keeps released loads, hangs behind a buffer placed beside the driver, so that
the new wire does not load the driver's released paths (7 buffers). The gates that drove only the old cones are
removed. New cells take free sites beside their loads with every other cell
locked, and only the fillers under them are replaced. The changed nets are
routed with every other net's wiring fixed, together with the held nets that
would shut in a new cell's pins: those with an M1 shape over the new cell,
those with an M2 shape within 40 nm of a new cell's own M2 shapes (the
flip-flops' pins and obstructions), and, for a pin left with fewer than two
free access points (a via from the pin to an M2 track that no held M2 shape
comes within the spacing of), those on its blocked tracks until it has two.
The ECO's own targets were set from the first layout of the patch, before the
first sign-off run, and are not raised:

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Target
   * - cells added
     - 29 registers, 127 gates and 30 scan-link buffers (186), 7 buffers
       beside far drivers, and the fillers in the gaps beside them
     - at most 360
   * - cells removed
     - 32 gates swept, and the fillers under the new cells
     - at most 290
   * - cells moved
     - every start cell is locked
     - 0
   * - nets rerouted
     - first layout: 237 nets on new or changed pins, and 405 nets whose M1
       and M2 wires lay within 40 nm of a new cell's outline, of which 569
       came out with other wiring; with access points counted as above,
       244 and 77 nets
     - at most 580

Release 1.3 budgets, margins and targets
----------------------------------------

Release 1.3 rebuilds the top from its sources with the K6 change folded in,
and removes cost that the release 1.2 top carried. The cells that its layout
added to the synthesized netlist were counted by cause before the flow
changed (make classify, on the release 1.2 run at c0173cc):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - hold buffers on scan links (a flop's output to the next scan input)
     - 3,564
   * - hold buffers from partition outputs into the band
     - 1,512
   * - hold buffers into SRAM inputs
     - 478
   * - hold buffers between band registers
     - 312
   * - hold buffers behind the top's input ports
     - 217
   * - threshold-voltage changes of synthesized cells
     - 11,049

The partition outputs were padded because the partition's minimum output
budget of 0 let an output change at its mean register clock, while it
changes at least 44 ps later, and the top's hold repair stood in for the
budget by scaling the partitions' arcs early to 0.62. The scan links were
padded because chains ran between flops of different clock leaves.

Minimum port budgets
~~~~~~~~~~~~~~~~~~~~

The partition's registered outputs, timed on its sign-off netlist and
parasitics at FF with the derates (``make partition-output-times``), change
no earlier than these times after the mean clock arrival at its registers
(101.3 ps behind ``clk``, 43.1 ps behind ``ring_clk``):

.. list-table::
   :header-rows: 1

   * - Outputs
     - Earliest change (ps)
   * - ``corr_data``
     - 44.0
   * - ``tone_out_*``
     - 47.8
   * - ``scan_out[7:0]``
     - 45.6
   * - ``tone_in_ready``, ``corr_done``, ``corr_enabled``
     - 57.7, 62.3, 65.8
   * - ``ring_out_*`` (``ring_clk``)
     - 66.7

The partition's flow repairs hold 10 ps past each check, so a budget at the
measured figure would pad every output that meets it narrowly. The budgets
take the measured figure less that margin, rounded down to 5 ps: a ``clk``
output changes no earlier than 30 ps and a ``ring_clk`` output no earlier
than 55 ps after the mean edge. The hold check adds the 8 ps of hold
uncertainty on both sides, so the minimum output delays are -22 ps and
-47 ps. The crossbar's inputs (``corr_read``, ``corr_address``,
``corr_release``, ``coef_write``, ``coef_address``, ``coef_data``,
``coef_commit``) come from band registers, whose clocks arrive no more than
20 ps ahead of the partitions' mean, and whose outputs change no earlier than
30 ps after their clock at FF, so their minimum input budget is 10 ps. On the
release 1.2 layout the earliest of them changed 29.0 ps after the mean. Tone, ring and scan inputs can
come straight from the top's pins, and ``tone_out_ready`` drives the FIFO's
pop without a register, so theirs stays 0 ps. The partition's sign-off reads
these budgets in its SDC, and the port budget check holds the top to them in
all four placements.

Budgets in the top's flow
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's layout is timed in four scenes, the function and the shift mode at
SS and at FF, each with a constraint set of its own. From the clock tree on,
an implementation-only file (``constraints/iqc_top_budgets.tcl``) times every
pin of every partition copy against its budget, maximum and minimum, in each
scene. A budget counts from the copy's mean register clock at the scene's
corner: the mean of the early and late arrival at the copy's clock pin, plus
the mean latency behind that pin that the partition writes for each corner
and mode (``iqc_group_latency_SS.txt`` and its like, with the clock pin driven
by a 50 ps edge at SS and 40 ps at FF, as the top drives it). A partition
input becomes an endpoint that the data must reach within its budget, and a
partition output a start that may change anywhere within its budget. The
sign-off constraints hold none of this.

On the release 1.2 layout, with the budgets that its check read, the flow's
slack and the port budget check's margin were compared port by port
(``make budget-compare``, ``runs/budget_compare.rst``). At the partitions'
inputs the two agree within -3.7 ps to +8.1 ps on the minimum side. At the
outputs the flow reads 10 ps to 45 ps less, since a path from a budget edge
gets no credit for the clock path that its capture shares with the
partition's, and the top's output ports count from another reference in the
flat run. The flow is thus the stricter at every output.

Hold margin
~~~~~~~~~~~

On the release 1.2 layout the flow's routed hold slack at FF was compared
with the sign-off's at every endpoint below 50 ps (15,556 endpoints,
``runs/classify_r12.rst``). The flow read between 9.05 ps less and 7.06 ps
more, 1.96 ps more at the 95th percentile. The flow's hold margin is the
largest excess, rounded up to the next picosecond and one more for rounding
in the reports: 8 ps, in the clock tree and routing stages, and the routed
database is repaired again wherever its extracted hold slack is below 8 ps.

Targets
~~~~~~~

The release's own targets were set from the classification before the first
run of the changed flow, and are not raised. The top's cell area and power
are limits of the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Derivation
     - Target
   * - hold buffers at the top
     - 6,083
     - scan links within a clock leaf need none and about one leaf in two
       ends a chain run, the partition outputs lose about 36 ps of padding,
       the other 1,007 stay
     - at most 2,500
   * - utilization of the top
     - 79.49%
     - about 3,600 fewer hold buffers (285 um2) less the spare cells
     - at most 79.3%
   * - tightest port budget margin
     - +3.6 ps
     - the tone inputs are timed against their budget in the flow, with the
       8 ps margin and the flow's lead of at most 2.6 ps there
     - at least +5.0 ps
   * - SLVT share of the top's cells
     - 20.6%
     - threshold swaps after routing where slack and budgets allow
     - at most 18.0%
   * - leakage of the top level, partitions aside (its cells and SRAMs, as sign-off's power reports it)
     - 0.755 mW
     - fewer cells and fewer SLVT cells
     - at most 0.70 mW
   * - partition cell area
     - 5,238.3 um2
     - the budgets only ease or meet the partition's checks
     - no more than release 1.2
   * - partition power
     - 47.42 mW
     - as above
     - no more than release 1.2
   * - top cell area
     - 9,694 um2
     - limit of the sign-off configuration
     - at most 9,669 um2
   * - top power
     - 238.0 mW
     - limit of the sign-off configuration
     - at most 237.9 mW

Spare cells
-----------

The band of the top holds 44 groups of spare cells for metal-only changes.
They are no part of the function: the RTL holds none, the synthesized netlist
and its cell count leave them out, every input is tied and every output is
left open. A later change rewires them in the metal layers without moving a
cell or a wire of the base layers.

The spares are sized from the one late change that the block has had.
Release 1.2 (design review finding K6) added 193 cells at the crossbar: 29
scan flip-flops, 43 inverters, 38 buffers and 83 other gates, about 0.3% of
the band's cells. A cell of a function that the mix holds takes one spare,
and every other function of the change is built from a short recipe whose
unused inputs go to the group's tie cells. The recipes keep to the
non-inverting AND-OR and OR-AND cells, since in this kit the x1 AO21 and AO32
are smaller than the x1 AOI21 and NAND3.

.. list-table::
   :header-rows: 1

   * - Function of the change
     - Spares
   * - AND3
     - AO32 (B1 tied low)
   * - AND4
     - AND2, AO32
   * - AND5, AO332
     - AO32, AO32
   * - AO221
     - AO22, AO21 (A2 tied high)
   * - AOI21, AOI22, OAI21
     - AO21, AO22 or OA21, with INV
   * - NAND3
     - AO32, INV
   * - OA211
     - OA21, AND2
   * - OA22
     - OA21, OA21
   * - OA33, OA331
     - four OA21
   * - OA332
     - five OA21
   * - OR2, OR3
     - one or two OA21 (B tied high)
   * - XNOR2
     - NOR2, AO21
   * - XOR2
     - AND2, NOR2, NOR2

Built this way, the K6 change needs 233 spare cells: 29 SDFH, 45 INV, 38 BUF,
39 AO32, 21 AND2, 31 OA21, 15 AO21, 7 AO22, 6 NOR2 and 2 NAND2. Every group
holds the same mix, in those proportions for two flip-flops, with one NAND2
and one NOR2 besides. The masters are the smallest of each function that the
flow's dont-use list allows, in RVT, since a spare only leaks until it is
used.

.. list-table::
   :header-rows: 1

   * - Function
     - Master
     - Per group
     - In the band
   * - scan flip-flop
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 88
   * - INV, BUF, AO32
     - ``INVx1``, ``BUFx2``, ``AO32x1`` (``_ASAP7_75t_R``)
     - 3 each
     - 132 each
   * - AND2, OA21
     - ``AND2x2``, ``OA21x2``
     - 2 each
     - 88 each
   * - AO21, AO22 (with an INV, a MUX2), NAND2, NOR2
     - ``AO21x1``, ``AO22x1``, ``NAND2x1``, ``NOR2x1``
     - 1 each
     - 44 each
   * - tie high, tie low
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - 88
   * - total
     -
     - 21
     - 924 cells, 100.7 um2

The groups stand on a lattice of about 14 um over the band, between
``u_group1`` and ``u_group2`` with each side's 2 um halo left out: on every
second point in both directions, and on every point inside two dense windows,
which span the 10th to 90th percentile of the placed cells of the crossbar
and of the solver's control registers (state, sequence, settle count, pending
and correlation read address, matrix SRAM address and enable, frame),
widened by 8 um. A point whose group would come within 3 um horizontally or
1.2 um vertically of a macro's halo or the band's edge carries none. On the
release 1.5 placement the windows span x 110.5 to 159.4 um by y 257.4 to
364.9 um (crossbar) and x 43.0 to 133.8 um by y 273.6 to 354.7 um (solver
control), and 40 of the 44 groups stand in them. Each group's cells are laid
in short rows around its point, the design is legalized once, and the spares
are then fixed. Spare flip-flops stand only in the band; none stands in the
strips beside the partitions, whose only clock is the partitions' trunk.

Each group has one ``TIEHIx1`` and one ``TIELOx1``. The inputs of INV, NAND2
and NOR2 are tied high and those of the other gates low, so every open output
rests at 0. A spare flip-flop has D, SI and SE tied low, is on no scan chain,
and has its clock pin on ``clk`` before the tree is built, so the tree
balances it like any band register. Every spare, tie cell and tie net is
fixed and kept from the repairs. A spare is named
``spare_<group>_<function>_<index>`` (``spare_10_ao32_2``) and a tie cell
``spare_<group>_tiehi`` or ``_tielo``; the flow writes every spare's name,
master, group and place to ``reports/spares.txt``.

A change is synthesized alone, and its added cells are mapped onto spares by
``scripts/spare_map.py``: each cell takes the nearest unused spare of each
function of its recipe within 50 um of every load, the cells with the fewest
choices first. The change then moves the chosen spares' inputs from their tie
nets to their drivers and joins their outputs to the loads. A spare flip-flop
taken into use keeps its clock leaf and joins the scan chain of its region,
as the release 1.2 change stitched its new flip-flops. Every rewired net is
routed with all other wires held. The ECO stages' sweep follows only nets
that a change leaves without loads, and a spare's output has no net, so it
never removes a spare.

The K6 change, with its loads where the release 1.2 layout placed them, maps
onto the spares of the release 1.5 layout within 50 um (``make spare-map``).
``doc/spare_map.txt``, written by ``scripts/spare_map.py`` (``make
spare-map-doc``), lists each added cell's spares and its farthest load.

ECO of release 1.4
------------------

Release 1.4 makes a release end every pilot symbol under way in the
partition (design review finding G1). It is a functional ECO on the routed
partition of release 1.3, so the top, the partition's abstract and its port
budgets stay as signed off. The RTL of release 1.3 is kept, and the change is
a patch in ``eco/`` applied to a copy, from which the partition is
synthesized with the release's script.

Changed registers
~~~~~~~~~~~~~~~~~

The changed register inputs are found as for release 1.2, by comparing each
input's cone with the released netlist's under random patterns at like-named
registers, macros and ports. The change touches 33 register inputs in the
correlator and adds no register, so no scan chain or clock leaf changes.

.. list-table::
   :header-rows: 1

   * - Registers
     - Change
     - Gate on the input
   * - ``u_correlator.collecting[7:0]``
     - cleared by a release
     - AND2
   * - ``u_correlator.sum_valid[1:0]``, ``track_valid[1:0]``, ``flush[1:0]``
     - the open sums' whole state cleared by a release
     - AND2
   * - ``u_correlator.front_accumulate``
     - the front stage's tone dropped
     - AND2
   * - ``u_correlator.u_writeback.write_pointer[3:0]``, ``issue_pointer[3:0]``,
       ``retire_pointer[3:0]``
     - the write-back queue emptied
     - AND2
   * - ``u_correlator.u_writeback.add_stage``, ``read_request``, ``read_data``,
       ``write_request``, ``sram_we``
     - the in-flight stages and the write strobe dropped
     - AND2
   * - ``u_correlator.symbol_skipped``
     - also set where a release ends a symbol of an enabled antenna
     - OR2

Method
~~~~~~

Each changed input's new value is its released value ANDed with the
inverted ``u_correlator.release_pin``, or, for ``symbol_skipped``, ORed with
the dropped-symbol term. The patch therefore keeps every released cone and
puts one two-input gate on each register input, fed by the released net that
drove the pin and by the QN output of ``release_pin`` (the OR gate by the
dropped-symbol term). A gate is taken only
where the patterns that can tell candidates apart (those on which the
released value is 1 for an AND, 0 for an OR) number at least 64. The
released value of ``flush[1:0]`` is rarely 1, so there the comparison is
repeated on 64 times as many patterns. The dropped-symbol term takes 11
gates, with 10 of their inputs on released nets that already carry the
needed values. No gate is left without a load, so nothing is swept.

New cells are placed in free sites beside their loads with every start cell
locked, and only the fillers under them are replaced. A cell's target is the
mean of its nets' pin centres, leaving out a net of more than 8 pins, so the
32 AND gates stand beside their registers and not at the centre of
``release_pin``'s loads (with that net counted, the worst gate added 64 ps
and the routed layout missed setup by 52 ps). One buffer stands beside the
``release_pin`` flop for the gates more than 30 um from it. The changed nets
are routed with every other net's wiring held.

The timing stage times the function and the shift mode at SS and FF in one
session, with the partition's own constraints, which hold its port budgets.
Own cells in LVT or SLVT go to RVT where the worst slacks stay at the aims.
Where a scene misses, the repair may size the own cells and add buffers,
with every released cell kept from it and locked around legalization. The
nets of the changed cells are then routed again with the others held, and
the result is timed once more. On the first layout the routed function mode
missed setup at SS by 1.8 ps (``u_ingest.ts_antenna[1]`` to
``u_correlator.collecting[1]``), and the repair moved one AND gate to LVT:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup (ps)
     - Hold (ps)
   * - function, SS
     - +3.6
     - +30.8
   * - function, FF
     - +107.8
     - +8.7
   * - shift, SS
     - +454.7
     - +30.8
   * - shift, FF
     - +635.6
     - +8.7

Abstract and digests
~~~~~~~~~~~~~~~~~~~~

The LEF written from the changed layout is byte-equal to release 1.3's, and
the budget file is unchanged, so the four placements need nothing new from
the top. The release 1.3 digests are checked on the rebuilt start before the
patch stage, since they prove that the ``[frozen]`` start is the signed-off
partition. The change's netlist and GDS have a digest file of their own
(``signoff/iqc_group_eco.digests``), whose LEF line is release 1.3's.

The ``[frozen]`` table of the change keeps ports, pins, pin order, outline,
placement and the clock tree of the release 1.3 partition. It excepts no
cell, since no gate is removed and no flip-flop is added.

Targets
~~~~~~~

The change's own targets were set from the first layout of the patch, before
the first sign-off run, and are not raised.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Target
   * - cells added
     - 33 gates on register inputs, 11 gates of the dropped-symbol term and
       1 buffer beside ``release_pin`` (45), and up to 15 cells that the
       repair may add, fillers aside
     - at most 60
   * - cells removed
     - no gate is swept, fillers aside
     - 0
   * - cells moved
     - every start cell is locked
     - 0
   * - nets rerouted
     - first layout: 113 nets on new or changed pins and 11 held nets beside
       new cells (124), and up to 36 more for the repair
     - at most 160
   * - partition power
     - the top's power of 237.587 mW leaves 0.313 mW under its locked
       237.9 mW and counts each of the four copies' own power, so each copy
       may rise by 0.078 mW over release 1.3's 47.370 mW
     - at most 47.448 mW
