Reference model
===============

The reference model is a bit-exact Python model of the partition and the
solver, written from the Solleret-IQC specification and the Solleret-IQC
interface specification alone. It follows every tone and every sum through the
integer arithmetic of the specification, in the order in which the hardware
sees them, but it counts no cycles. Latency, back-pressure, the credit scheme,
the ring and the resets are left to the testbench. It needs Python 3.11 and
NumPy.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/iqc_model.py``
     - number formats, pilot generator, ``Partition`` (pairing, symbol
       tracking, correlation, write-back, collection, compensator, banks) and
       ``Top`` (frame start, solve, combining, restoring division, transmit
       banks and stream), refined matrices
   * - ``model/channel.py``
     - synthetic channel, tone streams in the case order and the full order,
       image rejection measurement
   * - ``model/gen_cases.py``
     - the testbench cases in ``tests/cases/``
   * - ``model/test_model.py``
     - self-checks

Arithmetic
----------

``Partition.push`` takes tones with their antenna, index, pilot and last flags
and a ``gap`` flag for a tone that did not transfer in the cycle after the one
before it. It returns the compensated tones in order. Pairs are checked as in
the specification (Tone pairs), so a broken pair drops the first tone and
counts it in ``pair_errors``. A pilot symbol is accumulated or counted in
``skipped_symbols`` at its first tone, and tones are correlated into the two
open sums, which close into the write-back with ``sat16((acc + 64) >>> 7)``.
``corr_read`` returns the 256-bit crossbar word, or zero while the memories
are not held or the first-touch bit is clear.

``Top.run_frame`` walks the group pairs, antennas and streams in the order of
the specification (Order and rate). It forms the six combining products with
Python integers, so no sum can wrap, and divides with a 15-step restoring
division that equals ``floor(|num| x 16384 / den)`` limited to 32767. It writes
the receive words to the inactive banks, pulses release and commit, swaps the
transmit banks and returns the 128 streamed words. ``Top.frame_can_start``
holds the start condition of the specification (Solver).

``Top`` computes the joint estimate of the specification (Solver), with an
``AntennaTerm`` for one antenna's sums in one group and a ``JointSystem`` for
a group's reduced 4x4 system and its elimination. ``Top(joint=False)`` keeps
the separate ratios of release 1.0, which the self-checks use to show that
their limits tell the two apart.

The model counts every saturation it meets (``statistics``), and raises an
error when a tone would read a coefficient word that was never written.

Choices where the specification is silent
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Point
     - Model
   * - second tone of the pairs (0, 0) and (-2048, -2048)
     - not correlated, and it neither opens nor closes the second open sum
   * - the two open sums closed at a ``last`` tone
     - first-tone sum written back first
   * - words of a disabled antenna, or of a group never written
     - ``den`` is 0, so the word is a = 16384, b = 0 (pass-through values)
   * - order of the transmit stream
     - ascending index, stream x 32 + group
   * - enable raised after ``corr_done``
     - the memories stay held until release, and a pilot symbol of the new
       antenna is skipped and counted
   * - refined matrix
     - the inverse of the map from (h, w) to the correlation of one stream,
       in which the pilot's own mirror sum ``G = sum conj(p(-t) p(t))`` adds
       ``(G / 2N) conj(h)`` to the mirror sum, assuming the same channel at k
       and -k. G is zero over a whole group, so the matrix is 16384 I there
       and differs only in a group cut short, such as group 31 of the test
       cases

Synthetic channel
-----------------

``Channel`` draws, from one seed, a receive image coefficient beta_r for each
of the 32 antennas, a transmit image coefficient nu_s for each of the four
streams and a complex channel H(r, s, k). The transmitter sends
``P + nu conj(P(-k))``, the channel sums the streams, and the receiver adds
``beta conj(R(-k))``. Samples are rounded and clipped to 16 bits.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Meaning
   * - ``rx_imbalance``
     - largest \|beta_r\|, drawn from half of it to all of it, random phase
   * - ``rx_slope``
     - relative change of beta across the band, so beta_r(k) varies mildly
       with k
   * - ``tx_imbalance``
     - largest \|nu_s\|, as for beta
   * - ``taps``, ``delay``
     - multipath taps of unit total power one sample apart, and a timing
       offset in samples common to every path (phase slope
       ``exp(-j 2 pi k d / 4096)``)
   * - ``level``
     - RMS of each sample part for unit channel power
   * - ``noise``
     - complex Gaussian noise relative to the channel's unit power

Running
-------

.. code-block:: text

   python3 model/test_model.py
   python3 model/gen_cases.py [--out DIR] [CASE ...]

The checks take about 100 seconds and end with the line ``N passed, N
failed``. The exit status is non-zero when one fails. ``gen_cases.py`` writes
to ``tests/cases/`` unless ``--out`` is given, and the check
``committed_cases_are_current`` fails when the committed cases no longer match
the model. ``make model-bad`` applies each patch in ``tests/cases/model_bad``
to a copy of the model, four changes to what a release does, and the check
that the patch names must fail on it.

Test cases
----------

Each case is one pilot symbol and one data symbol on all four links. Every
antenna sends 256 tones in the order k = 0, 0, 1, -1, ..., 127, -127, with
``last`` on the 256th, so only groups 0 and 31 are written. Files are read
with ``$readmemh``, and each begins with the line
``// generated by model/gen_cases.py`` and one comment line.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Contents
   * - ``tones.hex``
     - 8192 x 8 digits
     - pilot symbol, tone data with I in the upper half, link-major, then
       antenna, then tone order
   * - ``data.hex``
     - 8192 x 8 digits
     - data symbol with random QPSK per stream, same channel, same order
   * - ``data_out.hex``
     - 8192 x 8 digits
     - compensated ``data.hex`` after the first commit
   * - ``matrix.hex``
     - 128 x 64 digits
     - matrix word of index stream x 32 + group, packed as in the
       specification (Number formats)
   * - ``rx_words.hex``
     - 1024 x 16 digits
     - committed receive word of index r x 32 + group, r = 8 x link + antenna
   * - ``tx_words.hex``
     - 128 x 16 digits
     - streamed transmit word of index stream x 32 + group

The expected results assume this sequence after both resets:

1. Write the 128 matrix words, the four ``ANTENNA_ENABLE`` registers and
   ``SOLVER_CONTROL`` bit 0.
2. Send ``data.hex`` on every link with ``pilot`` low. Every antenna is still
   in pass-through, so the output equals the input, and its ``last`` tone
   puts the antenna in step.
3. Send ``tones.hex`` with ``pilot`` high. One solve frame follows, and its
   stream carries ``tx_words.hex``.
4. Send ``data.hex`` again. Every antenna switches bank at its first tone, and
   the output equals ``data_out.hex``.

.. list-table::
   :header-rows: 1

   * - Case
     - Channel
     - ``ANTENNA_ENABLE``
     - Matrices
   * - ``imbalance``
     - \|beta\| up to 0.1 with a slope of 0.2, \|nu\| up to 0.05, flat
       channels, level 3000
     - 0xFF on every partition
     - refined in group 31, which lacks tone -128, 16384 I elsewhere
   * - ``saturation``
     - \|beta\| up to 0.3, \|nu\| up to 0.2, level 20000, and \|beta\| = 2.5
       at antennas 6 and 7 of every link
     - 0xFF on every partition
     - 32767 on the diagonal
   * - ``partial``
     - as ``imbalance``, another seed, 16384 I
     - 0xFF, 0xFF, 0xFF, 0x00
     - 16384 I

``python3 model/gen_cases.py`` reports what each case reaches:

.. list-table::
   :header-rows: 1

   * - Case
     - Pilot peak
     - Clipped parts
     - Saturations in the model
   * - ``imbalance``
     - 9804
     - 0
     - none
   * - ``saturation``
     - 32768
     - 3776 of 16384
     - 11 closed sums, 121 solve results, 4 quotients, 1696 output tones
   * - ``partial``
     - 9634
     - 0
     - none

In ``partial`` the receive words of antennas 24 to 31 are all 0x4000000000000000,
partition 3 never raises ``corr_done``, the frame still runs, and link 3 of
``data_out.hex`` equals ``data.hex``. The 24-bit accumulators and the
write-back never saturate in these cases. A group has at most 128 distinct
tones, and 128 products of at most 65,536 reach 2^23 only if every pilot of
the group is 1 + j, so no symbol with distinct tones can saturate them. The
write-back saturates only when one address gets two closed sums, which the
case order never does.

Checks
------

Each check was seen to fail once with the change in the last column made to a
copy of the model.

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
     - Change that made it fail
   * - ``pilot_streams_orthogonal``
     - the four pilots are orthogonal over every aligned block of four tones
     - Walsh factor on ``k[0]`` only
   * - ``pilot_mirror_cross_sum_zero``
     - the mirror cross-sum G is zero over every whole group for every pair
       of streams
     - the earlier pilot, coded from k rather than \|k\|
   * - ``restoring_division_is_floor``
     - division equals the floor, limit and sign of the specification
     - last quotient bit skipped
   * - ``pass_through_is_exact``
     - a = 16384, b = 0 returns x exactly
     - rounding constant 16384 in place of 8192
   * - ``broken_pair_drops_first_tone``
     - gap, antenna, pilot and index breaks drop the first tone and count it
     - gap ignored
   * - ``k_zero_returned_twice_correlated_once``
     - (0, 0) gives two output tones and one correlation
     - second tone of (0, 0) correlated
   * - ``timing_offset_keeps_group_sums``
     - with d = 0.97 every group keeps at least 0.8 of its direct sum
     - grouping by ``|k| >> 6``
   * - ``receive_word_same_for_h_one_and_h_j``
     - receive-only imbalance, one stream: the words for H = 1 and H = j
       agree, and b = -beta in sign and size
     - P' formed as ``conj(w') conj(h')``
   * - ``words_independent_of_signal_level``
     - words at two levels 6 dB apart agree within 8 LSB
     - divisor fixed at 2^24
   * - ``words_independent_of_opposite_channel_phase``
     - words agree within 8 LSB when half the antennas change sign
     - transmit numerator linear in w
   * - ``image_suppression``
     - receive and transmit image rejection gain at least 3 dB
     - sign of b reversed
   * - ``estimate_floor_without_imbalance``
     - without imbalance every word is a = 1, b = 0 for flat channels at
       every rotation, and at least 45 dB of image rejection is left under a
       timing offset of 0.97 and under 3 taps
     - the earlier pilot
   * - ``words_follow_common_rotation``
     - words move by no more than the rounding bound of the specification
       (Limit of the estimate) when every channel turns by 30, 45 or 90
       degrees, receive words under receive imbalance and transmit words
       under transmit imbalance
     - the earlier pilot
   * - ``partition_without_antennas_does_not_stop_frame``
     - a partition with no enabled antenna neither stops the frame nor adds
       to the sums
     - frame waits for ``corr_done`` of all four partitions
   * - ``frame_start_condition``
     - no frame without the solver enable, an enabled antenna, or a complete
       one
     - the condition on an enabled partition removed
   * - ``released_words_do_not_return``
     - release clears the first-touch bits
     - first-touch bits kept on release
   * - ``held_memories_skip_pilot_symbol``
     - a pilot symbol that starts while the memories are held is counted and
       not accumulated
     - held state ignored at symbol start
   * - ``commit_switches_at_next_symbol_start``
     - a commit inside a symbol takes effect at the antenna's next symbol
     - banks switched at the commit
   * - ``transmit_stream_alternates_banks``
     - the stream is in index order from the newly written bank
     - transmit banks not swapped
   * - ``symbol_wait_case_tells_the_frames_apart``
     - in the ``symbol_wait`` case, antenna 1 gets corrected words at groups
       0 and 31 from the first frame and a = 1, b = 0 from the second, and
       the first frame's words change most of its data symbol
     - antenna 1 kept enabled and collected again for the second frame
   * - ``saturation_case_saturates``
     - the saturation case reaches every saturation it is meant to
     - level 2000 in place of 20000
   * - ``committed_cases_are_current``
     - the committed cases equal a fresh run
     - closing rounding constant 63

Figures
-------

All figures are printed by ``python3 model/test_model.py``. The image
rejection is measured with a symbol on one half of the band only, so that all
power on the other half is image. The receive figure goes through the
bit-exact partitions with the committed words, the transmit figure through the
transmitter of the channel with the streamed words as precompensation. The
channel has full-band tones, \|beta\| up to 0.2, \|nu\| up to 0.1 and refined
matrices, and the symbol is on k > 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without compensation
     - With compensation
   * - receive image rejection, mean of 32 antennas
     - 16.1 dB
     - 28.0 dB
   * - receive image rejection, worst antenna
     - 13.4 dB
     - 21.8 dB
   * - transmit image rejection, mean of 4 streams
     - 22.9 dB
     - 32.2 dB
   * - transmit image rejection, worst stream
     - 21.1 dB
     - 26.5 dB

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - largest pilot mirror cross-sum \|G\| / 2N, whole groups
     - 0
   * - the same over group 31 of the test cases, which lacks tone -128
     - 0.0079
   * - smallest group direct sum at d = 0.97, relative to the channel
     - 0.970
   * - words at two levels 6 dB apart, largest difference
     - 8 LSB
   * - words with half the antennas in opposite phase, largest difference
     - 4 LSB
   * - receive words for H = 1 and H = j, largest difference
     - 9 LSB
   * - words without imbalance, flat channels turned by 30, 45 or 90 degrees
     - a = 1, b = 0 exactly
   * - worst image rejection without imbalance, d = 0.97, either half
     - 48.4 dB receive, 55.6 dB transmit
   * - the same with 3 taps
     - 48.0 dB receive, 52.6 dB transmit
   * - receive words after a quarter turn, receive imbalance only
     - 4 LSB (rounding bound at least 18 LSB)
   * - transmit words after a quarter turn, transmit imbalance only
     - 1 LSB
   * - receive words after a quarter turn, transmit imbalance only
     - 1331 LSB
   * - transmit words after a quarter turn, receive imbalance only
     - 604 LSB

Limit of the estimate
---------------------

The pilot's mirror cross-sum is zero over every whole group, so the estimate
leaves no image of its own for flat channels and a word follows its own
imbalance through a common rotation of the channels within the rounding bound
of the specification (Limit of the estimate). The earlier pilot, coded from k
alone, left a cross-sum of up to 0.046 of 2N, the same for every pair of
streams. It put ``(G / 2N) conj(h0 + h1 + h2 + h3)`` of the mirror group into
every mirror sum, left 20.4 dB of receive and 27.3 dB of transmit image
rejection (worst antenna and stream, either half of the band) without any
imbalance, and moved the receive words by up to 4,120 LSB in a quarter turn.

What remains is the crossing of the two imbalances in the ratios. A receive
word averages the transmit imbalance over only four streams and a transmit word
the receive imbalance over the enabled antennas, and both remainders turn with
twice the channel phase. They set the compensated figures in the first table
above. A receive-only imbalance of \|beta\| up to 0.2 is compensated to 65.8 dB
(mean of 32 antennas) and a transmit-only imbalance of \|nu\| up to 0.1 to
84.5 dB (mean of 4 streams), while the other side's words then add an image of
about 28 dB (receive) and 33 dB (transmit) where there was none.
