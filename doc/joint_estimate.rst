Joint estimate of the imbalance
===============================

The solver of the Solleret-IQC specification forms two separate ratios for
every word, one over the four streams for a receive word and one over the
enabled antennas for a transmit word. Each ratio also collects the other
side's imbalance, so with both present the compensation stops near 28 dB
(design review finding M2). The joint estimate below replaces the two ratios
by a least-squares estimate of each group's 32 receive and 4 transmit
unknowns over all 128 antenna-stream pairs. It changes only the top's solver:
the partition, its ports, the correlation and coefficient words, the
crossbar, the transmit stream and the frame end stay as they are, and no
memory is added.

This document specifies the change, and the reference model holds it
(``Top(joint=True)``). It is not yet in the RTL. A first RTL matched the
model on every testbench case, but its synthesis is over the top's cell
limit (``runs/joint_estimate.rst``), so the design still computes the
separate ratios.

Equations
---------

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
------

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
-------------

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
------

Pass 2 reads the pair's crossbar words again (the partitions hold their
memories for the whole frame) and forms each receive word from the corrected
numerator

.. code-block:: text

   Y2 = Y - ((sum_s K~(s) nu(s)) shifted by m - 18),   limited to +-(2^37 - 1)

divided by A in the reciprocal unit. A group that fell back uses Y as it is.

Reciprocal unit
---------------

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
------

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
--------------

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
which have 32 slots. A reduction unit follows one antenna behind. In a window
of 32 cycles for each antenna it subtracts the previous antenna's reduced
terms and adds this antenna's energies and transmit products, for both
groups, and forms this antenna's kappa. That is 112 products for the two
groups on four shared multipliers with 128 slots, so the combining has 8
multipliers against the 7 that the couplings need when rounded to 18 bits.

Two restoring reciprocals of 18 quotient bits, one for each group, give rA
within the window (18 cycles). The reciprocal unit's two dividers, each
giving both parts of a ratio in 15 cycles, give the two ratios of each
antenna in pass 1 and its two receive words in pass 2, one division per
divider in every 32-cycle antenna step. After pass 1 the two 4x4 solves of
the pair run on the reduction unit's multipliers and reciprocals, before
pass 2 uses their nu. In pass 2 the multipliers form the corrections, 32
products for each antenna.

The first RTL of this plan took 2,157 cycles for a group pair, 109 more than
its two passes, and 34,993 cycles for the workload's frame, against 43,868 in
one 35.7 us symbol (``runs/joint_estimate.rst``).

Matrix writes during a frame
----------------------------

Both passes of a group pair read its matrices. A ring write to a matrix
between the two passes gives that pair's words from two matrices, which
neither matrix alone gives, so a matrix is changed between frames or the
pair's words of that frame are not used. Every matrix word must be written
before the solver is enabled, since the SRAM holds no known value after
power on.

Limit of the estimate
---------------------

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
-----------------------------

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

with |beta| and |nu| read from the words. Two rotations of one channel give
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
