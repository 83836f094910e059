Design review
=============

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it and recomputing its budgets. Findings R1 to R11 come
from three readings (ordinary operation, limits and errors, budgets), and
S1 to S6 from a second reading of the arithmetic and the control. Every
finding was shown by a failing case, and the Solleret-IQC specification and
the Solleret-IQC interface specification were corrected before the RTL was
written. Testbench runs are named by their plusargs, model checks by their
name in ``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The solve was linear in the correlation, so a user 6 dB closer doubled
       b, two antennas in opposite channel phase cancelled in the mean over
       32 antennas, and idle antennas' stale words entered the mean.
     - The solve gives the widely linear response (h, w), and each word is a
       ratio of sums of products with h, over the four streams for receive
       words and over the enabled antennas for transmit words, with one
       reciprocal per word. Words with the first-touch bit clear and disabled
       antennas add nothing. The specification changed (Solver).
     - model: ``words_independent_of_signal_level``,
       ``words_independent_of_opposite_channel_phase``,
       ``image_suppression``; test=imbalance, test=partial
   * - R2
     - high
     - Port budgets counted from the ``clk`` pin: ``tone_out`` registers
       clocked about 515 ps after the pin could not meet 405 ps of output
       delay, and ``tone_in`` missed hold by about 200 ps.
     - Budgets count from the mean register arrival, the pin note states that
       arrival and the condition on the FFT and detector clocks, port
       registers of all four placements and the band sit in the window around
       the mean, partition budgets have a minimum as well as a maximum, and
       hold padding on the west edge is budgeted.
     - sign-off ``slack`` and ``clocks`` at both levels; the flat port-budget
       script in all four placements, setup and hold
   * - R3
     - high
     - The band's clock branch was balanced to the partition clock pins, so
       band sinks at about 300 ps met partition sinks at 460 to 540 ps: 240 ps
       of skew and about 100 ps of hold lost on the 85 coefficient and address
       bits into each partition.
     - The band branch is delayed to the mean sink arrival of the partitions.
       Skew is budgeted as 45 + 20 + 15 ps with 20 ps of margin.
     - the flat insertion-delay and skew script from the ``clk`` pin; flat
       hold on band-to-partition paths at the fast corner
   * - R4
     - high
     - Two 84 um correlation SRAMs in one column need 168 um in a 125 um
       partition.
     - They stand side by side near the east edge, mirrored so that their pin
       edges face a shared channel that holds the read-modify-write
       registers.
     - the floorplan check in CI (macro positions, orientation, keep-outs);
       sign-off ``macros`` and ``placement`` on the partition
   * - R5
     - high
     - With enables reset to 0 every partition was done at once and the solver
       committed power-up contents. With enables reset to 1 a partial first
       pilot symbol started a solve before the matrices were loaded.
     - The solver enable resets to 0 and is set over the ring. A partition is
       done only with at least one enabled antenna and every enabled antenna
       through a whole pilot symbol seen from its first tone. First-touch bits
       act as valid bits. The specification changed (Collection and
       ``corr_done``).
     - test=reset_core, test=reset_both from a random start state;
       model: ``frame_start_condition``, ``released_words_do_not_return``
   * - R6
     - medium
     - With one R0 abstract the pins sat at the same offset in every row, so
       the east strip carried two partitions' 341 signals (682) against about
       655 usable tracks in 25 um.
     - Rows 2 and 3 are placed MX, ``corr_`` and ``coef_`` pins sit at the
       north end of the east edge, ring and scan pins on the west edge.
     - top global route with no overflow in the east strip; the floorplan
       check in CI (orientations, pin sides)
   * - R7
     - medium
     - The ring node did not see a core reset alone. A write accepted during
       ``rst_n`` was executed after release, or repeated when the
       acknowledge was cleared under a raised request.
     - The core reset is synchronized into the node. A packet met by it gets
       status 1 and is never executed later, and the ring reset ends the core
       side's handshake likewise.
     - test=reset_core, test=reset_ring, test=reset_both (each cycle of a
       transfer, minimum length, an access in the first cycle after)
   * - R8
     - medium
     - A pause inside a pair broke the latency limit: k at edge 0 and -k at
       edge 5 put y(k) at edge 15.
     - A pair transfers on consecutive cycles, ready falls only between
       pairs, and a broken pair is an error with a stated outcome.
     - test=workload (``tone_latency_cycles``), test=broken_pair;
       model: ``broken_pair_drops_first_tone``
   * - R9
     - medium
     - A registered egress ready made the output advance on a stale value,
       dropping a tone when ready fell and repeating one when it rose.
     - Ready inputs drive the output handshake directly, the one exception to
       registered partition ports.
     - test=backpressure
   * - R10
     - medium
     - A matrix write held until the frame ended (2,050 ring cycles) stalled
       the top node and later packets were dropped. The macro has no write
       mask.
     - A ring write takes a free matrix SRAM cycle during a frame, the node
       assembles a whole word first, and the interface specification states
       which matrix a frame uses (Requests that meet).
     - test=matrix_during_frame
   * - R11
     - medium
     - A commit 1,000 tones into antenna 5's symbol ended pass-through, and its
       remaining tones used bank 0, which was never written.
     - Each antenna has its own pass-through bit, cleared when that antenna
       first switches bank.
     - test=commit_mid_symbol; model: ``commit_switches_at_next_symbol_start``
   * - S1
     - high
     - A receive-only imbalance gave b = -beta for H = 1 and b = +beta for
       H = j, because the receive numerator took conj(w) conj(h), which turns
       with twice the channel phase.
     - The receive ratio pairs conj(w) with h of the same group, and the
       transmit ratio pairs conj(w) with conj(h) of the mirror group. The six
       products take 20 multiplies a stream step, so the combining stage got
       four multipliers to keep pace with six in the array. The specification
       changed (Combining, Order and rate).
     - model: ``receive_word_same_for_h_one_and_h_j``; test=imbalance
   * - S2
     - high
     - With groups by ``|k| >> 6``, a timing offset of d = 0.97 samples turns
       H(k) and H(-k) apart until they cancel near ``|k|`` = 1056, so group 16
       summed to almost zero and its words were noise.
     - Groups are the signed index ``k[11:7]``, which keeps k and -k apart.
       The two tones of a pair then lie in different groups, so the
       compensator reads a coefficient word for every tone, not once per
       pair. The specification changed (Correlation, Compensation).
     - model: ``timing_offset_keeps_group_sums``; test=imbalance
       (``data_out.hex`` uses the words of groups 0 and 31)
   * - S3
     - high
     - A partition whose eight antennas were all disabled never raised
       ``corr_done``, so a unit with one link unused never started a frame.
     - The partition drives ``corr_enabled``, and a frame starts when every
       partition is done or has no enabled antenna and at least one has one.
       The interface specification gained the port (Partition ports).
     - model: ``partition_without_antennas_does_not_stop_frame``;
       test=partial
   * - S4
     - low
     - k = 0 arrives twice as the pair (0, 0), and correlating both tones
       gave tone 0 double weight in group 0.
     - Both tones are returned and only the first is correlated. The pair
       (-2048, -2048) is treated the same way.
     - model: ``k_zero_returned_twice_correlated_once``; test=imbalance
   * - S5
     - medium
     - With two asynchronously cleared flip-flops, the synchronizer output
       fell at any point of the cycle, so registers with a synchronous reset
       could enter reset one edge apart and leave a pipeline half cleared.
     - A third, plain flip-flop makes the assertion synchronous as well. A
       port accepts transfers from the third edge after the reset pin rises,
       and each reset lasts at least 4 ``ring_clk`` cycles. The specification
       changed (Clocks and resets).
     - test=reset_core, test=reset_ring, test=reset_both; the four-state reset
       simulation
   * - S6
     - medium
     - A frame that ended while the detector held ``tx_coef_ready`` low in the
       previous stream swapped the transmit banks under it, so one stream
       carried words of two frames.
     - The frame end waits for the last word of the previous stream before it
       releases, commits and swaps. The specification changed (Frame end).
     - test=stream_stall; model: ``transmit_stream_alternates_banks``
   * - M1
     - high
     - Found by the reference model after the review. Without any
       imbalance the words left 30.3 dB of receive and 46.5 dB of transmit
       image rejection (mean, symbol on k > 0), and every channel turned by
       90 degrees moved the receive words by up to 4,120 LSB. The pilots'
       mirror cross-sum over a group reached 0.046 of 2N for every pair of
       streams, so each mirror sum carried the mirror group's direct response
       summed over the four streams. With both imbalances the quarter turn
       moved the receive words by 4,072 LSB and the transmit words by 611
       LSB (tones 0 to 127 and their mirrors). Over all 4096 tones the fix
       takes the receive figure from 4,408 to 1,319 LSB and leaves the
       transmit figure at 603 LSB, and these remain as M2.
     - The pilot is coded from \|k\|, and a negative tone carries j conj()
       of its mirror's code with the sign of ``u[2] ^ u[3]``, so the mirror
       cross-sum is zero over every group for every pair of streams. A
       correction in the solver was rejected for its multiplies and its
       inexact cancellation. The specification changed (Pilot generator,
       Limit of the estimate).
     - model: ``pilot_mirror_cross_sum_zero``,
       ``estimate_floor_without_imbalance``,
       ``words_follow_common_rotation``; test=imbalance, test=partial and
       test=saturation on the regenerated cases, at both levels

Joint estimate
--------------

Finding M2 left the compensation near 28 dB with both imbalances, so the
separate ratios are replaced by a joint least-squares estimate of each
group's 32 receive and 4 transmit unknowns. Findings J1 to J5 came from
working cases through the plan of the change on the reference model, and K1
to K14 from a reading of the changed specification alone, with the same
method. Every finding was shown by a failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M2
     - high
     - Every channel turned by 90 degrees with transmit imbalance alone
       (\|nu\| up to 0.05) moved the receive words by up to 1,331 LSB, and
       with receive imbalance alone (\|beta\| up to 0.1) the transmit words
       by up to 604 LSB. With \|beta\| up to 0.2 and \|nu\| up to 0.1 the
       worst antenna reached 21.8 dB and the worst stream 25.2 dB on flat
       channels.
     - Joint estimate by elimination of the antennas' diagonal block
       (Solver, from Equations to Pass 2). The model reaches 55.1 dB and
       52.6 dB on flat channels, 48.7 dB and 52.5 dB at d = 0.97, 47.6 dB
       and 52.1 dB on 3 taps, and a quarter turn moves words by 36 LSB at
       most, within each word's bound.
     - model: ``joint_estimate_rejection``, ``words_follow_common_rotation``
       (both also run on the separate ratios, which fail them);
       test=imbalance (both imbalances on 3-tap channels, bit-exact)
   * - J1
     - high
     - One enabled antenna gives 4 equations in 5 unknowns, and one channel
       for every antenna and stream leaves a common shift between every beta
       and every nu, so the last pivot is rounding residue.
     - Fallback with fewer than two antennas in the system or a pivot below
       1/32 of its stream's energy (The 4x4 solve).
     - model: ``joint_falls_back_with_one_antenna``,
       ``joint_falls_back_on_equal_channels`` (which also shows the words
       change without the limit); test=single, test=equal
   * - J2
     - high
     - The fit ignores beta conj(nu) conj(h') in the direct sums: at 0.2 and
       0.1 a quarter turn moves receive words by 36 LSB, past the rounding
       bound of 22 LSB.
     - The bound includes the second-order term (Bound under a common
       rotation); targets of 45 dB flat and 40 dB on the other channels.
     - model: ``words_follow_common_rotation``, ``joint_estimate_rejection``
   * - J3
     - medium
     - Counting the array alone, pass 1 needs about 196 combining products in
       a 32-cycle antenna step against 128 slots on four multipliers.
     - Four array multipliers, four combining multipliers for the sums and
       couplings and four for the reduced terms; the 4x4 solves are counted
       in the frame (Order and rate).
     - test=workload (FIGURE solve_cycles against 43,868)
   * - J4
     - medium
     - Alternating passes need seven reads to pass 50 dB on flat channels
       at 0.2 and 0.1.
     - Elimination only.
     - model: ``joint_estimate_rejection``
   * - J5
     - medium
     - One antenna at \|beta\| = 2.5 drops the other antennas' words from
       53.2 dB to 23.6 dB through the shared nu.
     - An antenna whose separate ratio reaches 1.0 in a part is left out of
       the system (Pass 1).
     - model: ``image_heavy_antenna_left_out`` (other words equal to a frame
       without the antenna, 51.3 dB left out against 32.1 dB kept in);
       test=saturation (solve frame on its case)
   * - K1
     - high
     - The specification named one reciprocal unit for six divisions per
       32-cycle antenna step, which at one quotient bit per cycle takes 96
       cycles a step, and the frame length could not be derived.
     - The dividers, their rate and the frame's cycles are stated (Order and
       rate).
     - test=workload
   * - K2
     - high
     - At 2 or 3 array multipliers the two passes alone take 65,536 or 45,056
       cycles, past 43,868.
     - The specification states that the frame fits one symbol at 4 and
       more, and that the requirement's 16,400 cycles count one pass.
     - test=workload at 4; the other values were not simulated
   * - K3
     - high
     - A matrix write between the two passes of a pair gives receive words
       198 LSB from the old matrix's and 110 LSB from the new one's.
     - The outcome is stated (interface specification, requests that meet),
       and a matrix is changed between frames.
     - test=matrix_during_frame, which writes after the first pair's passes
   * - K4
     - medium
     - With antennas 0 and 1 enabled and antenna 1 image-heavy, the fallback
       transmit ratio carried antenna 1 and left -0.2 dB of rejection.
     - The energies and sums take only the antennas in the system.
     - model: ``image_heavy_antenna_left_out``; test=saturation
   * - K5
     - medium
     - With one or two antennas the separate transmit ratio of a fallback
       gave 14.8 dB against 20.1 dB without correction.
     - A group that falls back writes a = 16384, b = 0 for its transmit
       words.
     - model: ``joint_falls_back_with_one_antenna``; test=single
   * - K6
     - medium
     - A partition with no enabled antenna at frame start, enabled during the
       frame, has its first-touch bits cleared by the frame's
       ``corr_release`` while its antenna accumulates, so 14 of its words
       read zero in the next frame.
     - Fixed in release 1.2 by an ECO of the top (see Release 1.2 below):
       the partitions held in the start cycle are latched, and a frame end
       releases only those and the partitions with no enabled antenna.
     - test=late_enable +then=taking_part, which fails on the release 1.1
       RTL and passes on the ECO's final netlist (sign-off ``gatesim`` of the
       release 1.2 run)
   * - K7
     - medium
     - An enable cleared after ``corr_done`` removed an antenna in the model
       but not in the solver, which reads the held words.
     - The solver uses the held words whatever the enables are at frame
       time, in the specification and the model.
     - test=partial (words of a partition without enabled antennas)
   * - K8
     - medium
     - With d = 0.97 or 3 taps, 216 and 254 words exceed the rotation bound.
     - The bound is stated for flat channels.
     - model: ``words_follow_common_rotation``
   * - K9
     - medium
     - A core reset during a held transmit stream leaves the detector with
       indices 0 to 56 of one frame and 57 to 127 of the one before, with no
       marker on the link.
     - Not fixed in release 1.1. It does not depend on the joint estimate.
       A fix needs a frame marker on the transmit port, which changes the
       top's pins.
     - none; open
   * - K10
     - medium
     - conj(K~) kappa reaches 2^35 (37 bits, 36 were given), and v in the
       elimination reached 25 bits for a pivot at its limit, which would
       wrap in 24 bits.
     - The widths table is corrected and the elimination saturates R, v and
       t.
     - RTL bit-exact to the model on every case; no case drives the
       elimination into saturation
   * - K11
     - medium
     - The change returns to four array multipliers and adds eight combining
       multipliers, the elimination and about 2,900 accumulator bits with no
       estimate of cells against the fixed band.
     - The cells after synthesis are given (Order and rate), and the band is
       redesigned within the fixed outline (Floorplan).
     - synthesis (42,352 cells against 51,000); the release 1.1 layout of the
       top, routed with no overflow and signed off
   * - K12
     - low
     - An antenna faded by 40 dB in one group was left out and kept a
       separate ratio of 1.063 + 2.000j against -beta = -0.004 + 0.108j.
     - An antenna left out is still back-substituted in pass 2.
     - model: ``image_heavy_antenna_left_out``
   * - K13
     - low
     - Inconsistent text: "pass their bound" for words that exceed it, 112
       products for one group, 4 ring_clk cycles given as 26.1 ns, letters
       used for two quantities, no target for the table without imbalance,
       unwritten matrices not mentioned.
     - Corrected in the specifications.
     - reading
   * - K14
     - low
     - A tone that transfers at the edge where the core reset takes effect is
       taken by the link and lost by the reset, without a count.
     - The outcome is stated in the interface specification (Resets).
     - reading; no run transfers a tone on that edge

Release 1.2
-----------

Finding K6 is fixed by a functional ECO of the released top. Findings E1 to
E5 came from working cases through the plan of the change against the
released RTL, flow scripts and the sign-off command's notes on frozen
designs. G1 to G7 came from an independent reading of the requirements and
the changed sections of the specifications alone, before the patch was
written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - Taking part keyed on an enable bit is wrong both ways: an antenna
       enabled in the start cycle is counted and then released in mid-symbol,
       and a partition held and then disabled is never released. A
       partition that becomes held during a frame is read in part.
     - The crossbar latches its copy of ``corr_done`` of the start cycle and
       returns the zero word for a partition outside the latch for the whole
       frame.
     - test=late_enable +then=taking_part (enable reaching the partition in
       the start cycle, disable after ``corr_done``); model:
       ``enable_in_start_cycle_takes_part_next_frame``,
       ``disabled_after_done_takes_part``; assertion "word of a
       partition outside the frame"
   * - E2
     - medium
     - A partition outside the latch is never released, so a pilot symbol
       left by a disable is read frames later and moves every transmit word.
     - A frame end also releases every partition with no enabled antenna.
     - test=late_enable +then=taking_part (antenna enabled and disabled
       inside its symbol, another enabled two frame ends later); model:
       ``symbol_left_by_disable_cleared_at_frame_end``
   * - E3
     - medium
     - A configuration includes the locked limits file of its own name, so
       the ECO's configuration fails the lock check with the top's.
     - The locked limits hold ``signoff/iqc_top_eco.limits.toml``, equal to
       the top's; the ECO's own targets are goals in its configuration.
     - sign-off ``lock`` of ``iqc_top_eco``
   * - E4
     - medium
     - The release's timing ECO stage relegalizes without locks and times
       the function mode only, so it would move unchanged cells and miss a
       shift-mode hold on a new scan link.
     - The ECO's own timing stage times both modes at SS and FF and stops on
       a miss; placement runs with every start cell locked.
     - the ECO's ``[frozen]`` placement check and sign-off ``slack`` in both
       modes
   * - E5
     - medium
     - Routing the changed nets also moves neighbours and the clock trunks.
     - The changed nets are routed with every other net's wiring fixed
       (``flow/eco_route.tcl``); held nets that would shut in a new cell's
       pins (an M1 shape over it, an M2 shape at its own M2 shapes, or on the
       blocked tracks of a pin left with fewer than two access points) are
       listed and rerouted too (``flow/eco_blockers.py``). The bound is a goal
       derived before the first sign-off run.
     - ``nets_rerouted`` goal; ``scripts/eco_wires_held.py`` on the start and
       final DEFs; the own clock tree check on the ECO's layout
   * - G1
     - high
     - A release does not end a pilot symbol under way. A partition whose
       last antenna is disabled early in its symbol is released at the next
       frame end, accumulates the rest of the symbol into the cleared
       memories and sets the antenna's complete bit; enabled again before a
       later frame end, it is held at once on part of a symbol. Release 1.1
       left the same remainder at every frame end.
     - Fixed in release 1.4 by a functional ECO of the partition: a release
       ends every pilot symbol under way (Collection and ``corr_done``).
       Release 1.2 and 1.3 keep the ring master's rule of the interface
       specification (keep the antennas of a partition disabled for two
       frame ends after disabling its last).
     - fixed: partition test=release_in_symbol and top
       test=commit_mid_symbol +then=dropped_symbol fail on the release 1.3
       RTL (``make eco-g1-release13`` at da12d56, 9 and 41 checks) and pass
       in every sign-off run since release 1.4
   * - G2
     - high
     - A disabled antenna's symbol under way while ``corr_done`` rises would
       be read in part.
     - No fault: the symbol's open sums are not written back until its
       ``last`` tone, and ``corr_done`` waits for them. The specification now
       says so (Taking part in a frame).
     - reading of the correlator's drain condition; no run
   * - G3
     - medium
     - The registered copy of ``corr_done`` is still high for a cycle or two
       after a release, so a frame could start on partitions just released.
     - No fault: the solver waits 8 cycles after a frame end; the
       specification now states it (Solver).
     - every run with more than one frame
   * - G4
     - medium
     - A partition not released at a frame end, or one released there whose
       enabled antennas send a pilot symbol at once, can let the next frame
       start within a symbol, whose writes then meet the bank switches that
       the last commit left pending, so an active bank holds the words of two
       frames.
     - For one symbol (43,868 cycles) after every frame end, the crossbar
       shows no partition as held, so no frame starts within that symbol.
     - assertion "frame started within a symbol of a frame end" in every
       run; test=symbol_wait (a partition released and held again a few
       hundred cycles after the frame end, and an antenna that switches
       bank 20,000 cycles after it), which fails on the rule of release 1.4
       and earlier in ``make faults-before``; test=taking_part (a frame end
       that leaves one held partition unreleased)
   * - G5
     - low
     - Table rows did not fit the two-cycle delay of the crossbar's copy of
       the enables (a start-cycle disable of a partition that is not held
       cannot occur; a disable in the last two cycles leaves the partition
       held).
     - The table is stated by the cycle in which the write reaches the
       partition, and the rows corrected.
     - reading
   * - G6
     - low
     - The outcome of clearing the solver enable during a frame was not
       stated.
     - The frame runs to its end; no new frame starts (Solver; interface
       specification, requests that meet).
     - reading of the solver; no run
   * - G7
     - low
     - "No word of the interrupted frame reaches an active bank" is false
       when the ring writes ``COEF_COMMIT`` after a core reset.
     - The statement is corrected (Taking part in a frame).
     - reading

Release 1.3
-----------

Release 1.3 rebuilds the top to remove area and power that the release 1.2
top carried. P1 names the cause that the cell classification of the release
1.2 top showed. A1 to A5 came from working cases through the plan of the
release against the released floorplan, clock tree script, budget file and
run records.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - The top's repairs were blind to the partitions' port budgets. The
       minimum output budget of 0 let a partition output change at the
       partition's mean register clock, and the routing stage stood in for
       the budget by scaling the partitions' arcs early to 0.62, and a
       ``scan_in`` run by a swap of its repeaters to ``BUFx6f`` by name:
       1,512 hold buffers padded partition outputs into the band.
     - The minimum budgets state what each side guarantees at FF (Solleret-IQC
       specification, Minimum port budgets), and the top's flow times every
       partition pin against its budget in all four scenes from the clock
       tree on (``constraints/iqc_top_budgets.tcl``). The derate and the swap
       are gone.
     - fixed: the port budget check passed in all four placements of the
       release 1.3 run (tightest margin +11.9 ps), with 1,287 hold buffers
       at the top against 6,083; ``make budget-compare`` on the release 1.2
       layout before the flow used the file
   * - A1
     - high
     - A spare flip-flop in a strip is about 450 um of wire from the band
       tree's start: balanced on the tree it makes every band register late
       against the partitions, left unbalanced it is about 140 ps late.
     - Spare flip-flops stand only in the band, with their clock pins on the
       band's net before the tree is built, so the tree balances them.
     - the own clock tree check (insertion delay and skew from ``clk``) and
       the port budget check on the release layout
   * - A2
     - medium
     - Spares sized by a share of the cells (1% in groups of eight) give
       about 27 flip-flops in the band, while K6 alone needed 29 flip-flops
       and about 130 gates at the crossbar.
     - The spares are sized so that a change of K6's size maps onto them
       within 50 um of its loads, denser beside the crossbar and the solver's
       control. The RTL and the synthesized count hold none; the
       specification and the integration notes list them.
     - ``make spare-map`` on the release layout, ``make spare-map-bad``;
       the table in the specification (Spare cells)
   * - A3
     - medium
     - A minimum budget at FF counted from the SS latency puts the reference
       about 55 ps late, padding the band-to-partition inputs beyond their
       budget and crediting the outputs with time they do not have.
     - The partition writes its mean latency for each corner and mode, and
       each scene counts from the copy's clock pin arrival at its own corner
       plus that latency. A minimum budget is timed in the FF scenes and a
       maximum one in the SS scenes.
     - ``make budget-compare`` on the release 1.2 layout; the port budget
       check on the release layout
   * - A4
     - medium
     - Recovery judged on slack alone undoes budgets and clock balance: the
       ``scan_in[2]`` run of ``u_group0`` keeps 60 ps of slack with its
       repeaters downsized while its budget misses, and slower SLVT tree
       buffers move the band's mean arrival.
     - Both recovery steps run with the budgets loaded in all four scenes,
       leave out clock tree cells, synchronizer flops and kept cells, and
       keep a set only when slack, every partition pin's budget slack and the
       clock arrivals of the band and the partition pins pass again.
     - ``make recover-guard-bad``; the port budget and own clock tree checks
       on the release layout
   * - A5
     - medium
     - A narrower master after fill leaves a row gap, and after routing its
       wires end on the old pin shapes.
     - Drive is lowered only in the routing stage before fill and the
       detailed route; after routing only threshold swaps, whose masters
       are checked in the LEFs for the same footprint and pins.
     - sign-off ``drc`` and ``routing`` on the release layout

Release 1.4
-----------

Release 1.4 fixes finding G1 by a functional ECO of the routed release 1.3
partition, with the top's database frozen. B1 to B5 came from working cases
through the plan of the change against the released correlator RTL, the ECO
flow, the digest check and the sign-off command's notes on frozen designs.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - high
     - Dropping the open sums by ``sum_valid`` alone brings G1 back: the
       address tracker stays set, so the next tone of another antenna closes
       the dropped sum into the cleared memory, and a restart of the same
       antenna in the same group adds onto it.
     - A release clears the open sums' whole state (``sum_valid``,
       ``track_valid``, ``flush``), stated so in the specification
       (Collection and ``corr_done``).
     - partition test=open_sums (both sums open at seven positions, then
       another antenna's symbol and the same antenna again in the same
       group, words against the model); assertion "pushed sum is not open",
       seen to fire in ``make assertions-bad`` on a copy that keeps
       ``track_valid``
   * - B2
     - medium
     - An antenna enabled just around a frame end has its first pilot tone
       accepted and then dropped by the release, and ``SKIPPED_SYMBOLS`` does
       not move.
     - A symbol of an enabled antenna that a release ends counts in
       ``SKIPPED_SYMBOLS``; the specification and the model give the window
       F-1 to F+2 (Taking part in a frame).
     - partition test=enable_window (an enable in each cycle from F-3 to
       F+3, the first tone in each cycle up to F+3, 28 pairs); model test
       ``enable_around_frame_end_drops_and_counts``; ``make assertions-bad``
       (count removed, first tone not counted)
   * - B3
     - none
     - The lock check was expected to fail on ECO configurations that
       include the base levels' locked limits, as in release 1.2 (E3).
     - No fault: ``signoff/iqc_group_eco.toml`` and
       ``signoff/iqc_top_eco.toml`` include the locked limits files as they
       are, and no ECO limits file is locked.
     - sign-off ``lock`` passed on both ECO configurations in every run of
       the ECO's sign-off, the release 1.4 run among them
   * - B4
     - medium
     - The top's locked power goal leaves 0.313 mW and counts each copy's
       own power, so a patch that copies whole cones could take the margin,
       and the miss would first show in the frozen top's run.
     - The partition's ECO carries a power goal of 47.448 mW derived from
       that margin (ECO of release 1.4), judged in its own run before the
       top's. Each changed register input is gated on the released net that
       carries its old value (45 cells against 197 for whole cones).
     - ``power_mw`` goal of ``iqc_group_eco``; the locked power goal of
       ``iqc_top_eco``
   * - B5
     - medium
     - Writing the ECO's digests over the release's breaks the proof that
       the ECO starts from the signed-off partition and leaves the
       byte-equal abstract unchecked.
     - ``signoff/iqc_group.digests`` stays as release 1.3's and is checked
       on the rebuilt start before the patch stage. The ECO's netlist and
       GDS have their own digest file with release 1.3's LEF line.
     - ``make eco-group-start`` and ``make eco-group-digests``, each seen
       to fail in ``make eco-group-start-bad`` (one byte added to the
       start's netlist) and ``make eco-group-digests-bad`` (one byte of the
       ECO's LEF changed)

Open
----

P1 and A1 to A5 are fixed by release 1.3 and covered by its run
(``runs/release13.rst``). G1 is fixed by release 1.4, and B1, B2, B4 and B5
are fixed and covered by its run (``runs/release14.rst``); B3 was no fault.
K9 above does not depend on the joint estimate and remains open: it needs a
frame marker pin, which a functional ECO cannot add. The top with the joint
estimate is laid out in a band redesigned within the same outline
(``runs/joint_estimate.rst``).
