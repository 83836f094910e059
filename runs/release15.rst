Release 1.5 run
===============

Release 1.5 mends two faults of the RTL and one of the partition's flow and
lays both levels out again from their sources. ``make signoff`` ran from a
clean checkout at commit a2cd823, with an empty build folder, four
threads and ``--record``. Two earlier runs of the same layout failed or were
stopped, and the reasons are below.

The changes
-----------

* The crossbar hid the partitions' done flags after a frame end only until a
  partition released there was held again. A released partition is held
  again as soon as its enabled antennas have each sent a pilot symbol, a few
  hundred cycles after the frame end, while the other antennas switch bank
  at their own next symbol start, up to a symbol later. The next frame could
  then write into a bank that an antenna was about to make active. The
  crossbar now hides every done flag for one symbol after each frame end,
  and its assertion checks that no frame starts within that symbol.
* Ingest kept ``tone_in_ready`` high only while the link register held no
  first tone, and took the tone at the pins for that tone's partner. A tone
  that breaks the pair is not, so ready could fall under it and its own
  partner could not follow. The ready decision now compares the tone at the
  pins with the first tone in the link register.
* The partition's port hold shift set each input port's minimum input delay
  to the difference between the port's margin and the common margin,
  instead of adding the difference to the port's own minimum. The crossbar
  inputs, whose budget states 10 ps, were thus padded to 16 ps of slack.

The tests that fail before the mends
------------------------------------

``make faults-before`` turns each mended file back into its release 1.4
version in a copy and runs the test written for it. Both fail, with 41
failed checks each (the bench stops counting there):

.. code-block:: text

   crossbar_frame_within_symbol: fired (where no frame may start within a symbol of it)
   ingest_ready_after_breaking_tone: fired (ready fell right after a pair's first tone)
   BENCH FAIL symbol_wait: cycle 44475: SOLVER_STATUS reads 00010001 668 cycles after the frame end, where no frame may start within a symbol of it
   BENCH FAIL symbol_wait: cycle 146301: link 0 antenna 1 tone 0: output 059402d0, data_out.hex gives 055a03ba
   BENCH FAIL broken_pair_credit: cycle 87: link 0: ready fell right after a pair's first tone

On the mended RTL the next frame starts 44,070 cycles after the frame end in
case A of ``test=symbol_wait`` and 44,063 in case B, and antenna 1 switches
20,002 cycles after it and leaves with the first frame's words. In
``test=broken_pair_credit`` each link refuses about 1,700 to 1,800 offers
while the egress is ready half the time, and the dropped tones and
``PAIR_ERRORS`` equal the lone first tones sent (238 of 2,286 on link 0).

Hold padding at the partition's inputs
--------------------------------------

``make port-hold-buffers`` counts the hold buffers behind each class of the
partition's input ports. The release 1.3 partition (the start of release
1.4's ECO, rebuilt from 7867cc9) against release 1.5:

.. list-table::
   :header-rows: 1

   * - Input ports
     - Ports
     - Release 1.3 and 1.4
     - Release 1.5
   * - crossbar (``coef_*``, ``corr_*``)
     - 84
     - 199
     - 160
   * - tone (``tone_in_*``, ``tone_out_ready``)
     - 51
     - 113
     - 124
   * - ring
     - 10
     - 2
     - 6
   * - scan
     - 11
     - 11
     - 13
   * - every hold buffer of the partition
     -
     - 2,385
     - 2,355

The clock tree stage printed the ports' own minimums as it moved them (the
reference register's clock lies 1.5 ps from the one the constraints used):

.. code-block:: text

   port hold: tone_in_* margin 20, 50 ports, own minimum -1.6 -1.5 -1.4
   port hold: coef_* margin 6, 74 ports, own minimum 8.4 8.5 8.6
   port hold: corr_* margin 6, 10 ports, own minimum 8.4

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - work build at 3a57f06 (partition) and 1e888f8 to 6c7440c (top)
     - both levels to GDS. Partition sign-off passed every check but
       ``record`` (its figures differ from release 1.4's, as expected of a
       new layout); the top's sign-off failed ``mutants`` and ``gatesim`` on
       ``test=broken_pair_credit`` (below) and ``levels``
   * - clean ``make signoff`` at 68624e9
     - 15 of 16 steps passed in 6,920 s; ``signoff_top`` failed
       ``mutants`` and ``gatesim`` on ``test=broken_pair_credit``. Its
       databases equal the work build's byte for byte (partition digests,
       top DEF and netlist)
   * - clean ``make signoff`` at 17b94e9
     - stopped during the partition's layout, since the testbench change
       it carried did not mend the failure
   * - clean ``make signoff`` at a2cd823
     - 16 of 16 steps passed in 6,992 s: SIGNOFF PASS ``iqc_group`` (28
       checks) and ``iqc_top`` (29 checks), every own check and bad input;
       ``make handoff`` then gave 38 views in 146 s, every SDC read back

The failure at 68624e9
~~~~~~~~~~~~~~~~~~~~~~

The top's gate-level runs and the mutant check's run with no mutant on
failed the new test the same way, from every start state:

.. code-block:: text

   BENCH FAIL broken_pair_credit: cycle 130223: link 0: ready never fell, so credit never ran short
   note broken_pair_credit: cycle 130223: link 0: 2286 tones in, 2048 out, 238 lone tones, 0 offers refused

The RTL run of the same test refused 1,798 offers on link 0, and the four-
state simulator gave the RTL's counts on the mutant check's own netlist, so
the design was not at fault. The existing ``test=backpressure`` also ended at
52 us in the mutant build against 65 us on the RTL: there the egress was
barely held back. The testbench drew each cycle's egress and coefficient
ready from a random state that a function advanced through an ``inout``
argument inside a nonblocking assignment. Driving the inputs at the falling
edge (17b94e9) changed nothing. With the state advanced in the clocked block
itself, the mutant build gives the RTL's counts (1,798 refused offers on
link 0) and ``test=backpressure`` ends at 65 us, and the simulator's RTL runs
are unchanged, so the draws through the ``inout`` argument did not follow
the state in the top's gate-level and mutant builds. The exact way in which
those builds went wrong was not traced. Until release 1.5 the gate-level and
mutant runs of the top thus applied almost no egress back-pressure in
``test=backpressure``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
     - Source
   * - partition cell area, power on the workload (TT)
     - 5,187.1 um2, 47.371 mW
     - 5,195.3 um2, 47.391 mW
     - sign-off of ``iqc_group`` (power an estimate)
   * - partition setup at SS, hold at FF
     - +12.4 ps, +9.0 ps
     - +6.2 ps, +8.4 ps
     - same, slack
   * - hold buffers of the partition, behind its crossbar inputs
     - 2,385, 199
     - 2,355, 160
     - ``make port-hold-buffers``
   * - top cell area, limit 9,669 um2
     - 9,205.9 um2
     - 9,175.5 um2
     - sign-off of ``iqc_top``, goals
   * - top power on the workload (TT), limit 237.9 mW
     - 237.59 mW
     - 237.78 mW
     - same (estimate)
   * - top setup at SS, hold at FF
     - +10.4 ps, +8.3 ps
     - +9.7 ps, +8.4 ps
     - same, slack
   * - flat timing, function and shift modes
     - +10.9/+8.3 ps, +96.1/+8.3 ps
     - +11.4/+8.3 ps, +135.7/+8.3 ps
     - own check
   * - insertion delay and skew from ``clk`` at SS
     - 447.7 ps, 54.0 ps
     - 437.8 ps, 43.5 ps
     - own check
   * - port budgets, tightest maximum and minimum margin
     - +28.3 ps, +11.9 ps
     - +32.8 ps, +8.4 ps
     - own check
   * - hold buffers at the top
     - 1,287
     - 1,489
     - ``make classify``
   * - spare groups, cells
     - 33, 693
     - 44, 924
     - flow, spares

Lines from the release run's reports:

.. code-block:: text

   SIGNOFF PASS iqc_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iqc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS setup func SS: worst slack 11.4 ps, 0 endpoints failing, total 0.0 ps
   PASS hold func FF: worst slack 8.3 ps, 0 endpoints failing, total 0.0 ps
   PASS insertion SS: 437.8 ps at u_crossbar.corr_word[836]$_DFF_P_/CLK, limit 595 ps
   PASS skew SS: 43.5 ps, from u_group3/u_core_reset.stage[1]$_DFF_PN0_/CLK to u_crossbar.corr_word[836]$_DFF_P_/CLK, limit 100 ps
   PASS budget min func FF u_group0: worst tone_out_ready, outside 8.4 ps against 0.0 ps, margin 8.4 ps, 0 ports over
   PASS vt_share iqc_top: SLVT 8.3% of 59289 cells, limit 35%
   PASS utilization iqc_top: 78.96% of the core, allowed 60% to 80%
   classify: 156978 instances, 1489 hold buffers, SLVT 8.26% of 59289 cells, results in build/classify

The top's ECO stage found one hold miss on the extracted routes
(``u_group3/tone_out_ready``, -1.8 ps at FF) and mended it with two hold
buffers; the partition's found none.

Surviving mutants
-----------------

Sign-off draws its mutants from each expression's own text, so the RTL of
release 1.5 draws the same numbers as before. The check's own records
(``mutants/mutants.csv`` of each sign-off folder) name the survivors of the
release run:

.. list-table::
   :header-rows: 1

   * - Level, number
     - The change, as the check's records give it
     - Why no pin or rule sees it
   * - top, 27
     - ``rtl/iqc_reset_sync.sv:11``: ``u_group1.u_ring_reset.stage[0]``
       stuck at 1
     - partition 1 releases its ring reset one ``ring_clk`` edge early, but
       it only receives ring bytes from partition 0, which is still in reset
       on that edge and idle afterwards
   * - top, 94
     - ``rtl/iqc_ring_node.sv:150``: ``rx_index == 3'd6`` stuck at 0 as the
       condition of ``rx_mode <= RX_IDLE``, in the top's ring node
     - the top's node then leaves receive mode only at the next start byte;
       its input is partition 1's ring output, which only ever carries whole
       packets, and trailing bytes are stopped at partition 0, which
       test=reset_ring checks
   * - top, 107
     - ``rtl/iqc_coef_bank.sv:113``: bit 1 of the value after ``ring_ahead
       <= queue_count + 3'(crossbar_write) - 3'(queue_go);`` inverted, in
       ``u_group2.u_coef_bank.ring_ahead`` (Yosys's ``$mux``, pin Y)
     - the ``$mux`` is the one that chooses between that load and the
       register's hold and count-down, so bit 1 of ``ring_ahead``'s next
       value is inverted in every cycle out of reset, not only on a ring
       write (the check's netlist: ``assign _05613_ = _03457_[1] ^
       _05660_[107]`` feeds the register through the reset mux). An idle
       ``ring_ahead`` then alternates between 0 and 2, a ring write waits at
       most a cycle or two, and every write is still performed. All twelve
       top runs pass with it on. The change that the mutant is often read
       as, bit 1 inverted on the load alone, makes a ring write to an empty
       queue wait for two crossbar writes that may never come, and the
       testbench sees that change; it is not the one the check judged. A
       crossbar write to the same address one cycle after a ring write would
       see mutant 107, and the testbench has no such case
   * - partition, 106
     - ``rtl/iqc_coef_bank.sv:233``: ``~read_bypass`` stuck at 1 in
       ``read_valid & ~read_bypass``, in the logic of ``cache_fill``
     - the coefficient cache also fills during pass-through tones; those
       tones still use the pass word and the cache is refilled at every bank
       switch, so only an extra memory read results, which the specification
       allows

The reasons for 27, 94 and 106 come from reading the RTL; 107's come from
the check's netlist and from the twelve top runs with it on.

Not checked
-----------

* ``signoff run --release`` was not run on these databases, for lack of
  time in the session; release 1.4's run had passed it.
* The testbench's ready draws were wrong in the top's gate-level and mutant
  builds until this release, and how exactly those builds went wrong was
  not traced (above).
* The top's pins moved within their edges (integration notes, Pins); no
  check holds them to release 1.4's places.
* Case B of ``test=symbol_wait`` sends its pilots on groups 0 and 31 only,
  the groups that the next frame writes first, and not on group pairs 0 to
  7 as the failing case did.
* The count checks of ``test=broken_pair_credit`` (dropped tones and
  ``PAIR_ERRORS`` against the lone tones sent) are not reached on the
  release 1.4 ingest in ``make faults-before``, since the run stops at 40
  failed checks; in one run with that cap lifted, link 0 dropped 454 tones
  where 256 lone tones were sent.
