Back-pressure run on the synthesis reading
==========================================

With the solver at two multipliers, the top's run with no mutant and the
netlist simulations of the synthesized and routed top failed
``test=backpressure`` from every start, while the same run passed on the RTL
in the sign-off command's own bench build:

.. code-block:: text

   BENCH FAIL backpressure: cycle 253311: no whole round after the frame's commit
   BENCH FAIL backpressure: cycle 273314: link 1: 496 tones not offered and 16 tones owed after 20000 cycles

Comparison
----------

The RTL and the synthesis front end's flattened reading of it were built with
the sign-off command's own compile line and run from the same start (all
zeros) and seed. A probe bound into the testbench printed every register of
the reading's 1,045 named registers at each falling edge, under its RTL name,
so that two runs could be compared cycle by cycle.

The first finding was that the RTL fails too. Built with the command's exact
line it passes, and built without ``--output-split-cfuncs 1000`` it fails at
the same cycle as the reading and the netlists. One RTL, two results: the
outcome depended on the order in which the simulator ran processes that wake
at the same time, not on how the RTL was read.

Between those two RTL builds the first register that differs is
``u_group0.u_egress.count`` (with ``write_pointer`` and ``fifo_pop`` of the
same unit and of ``u_group2``) at cycle 8,705. Every register agreed up to
then. The registers take ``tone_out_ready`` from the testbench, and its
pattern already differed at cycle 8,695: random in one build, high on every
link in the other. The design answered the same inputs the same way; the
inputs were not the same.

Cause
-----

The testbench's feed process, which expands queued commands into tones at
each falling edge of ``clk``, and the test itself, which wakes at the same
falling edges, both drew from one random state. Which ran first at an edge
decided the pair gaps and the ready percentages that followed, so the
stimulus depended on the build. In the failing order the last ready draw
before the wait for a compensated round left link 1 at 0% (the run ends with
ready percentages of 25, 0, 50 and 100), so link 1 could never drain and the
wait timed out.

Fix
---

* The feed runs a quarter period after the falling edge, apart from the
  test's own steps, so the two never act in one time step.
* A claim check fails the run when the feed and the test touch the stimulus
  (random draws, the command queue, starting and stopping the feed) in one
  time step.
* The back-pressure run keeps every link at 25% ready or more while it waits
  for a whole round, and the wait fails at once if a link's ready is held
  low.

With the feed moved back to the falling edge, the claim check fails 10 of
the 12 runs (``stimulus touched by the feed and the test in one time step``),
which is the check seen to fail on the old testbench.

Results
-------

.. list-table::
   :header-rows: 1

   * - Build
     - Before
     - After
   * - RTL, the command's compile line
     - 12 of 12 pass
     - 12 of 12 pass
   * - RTL, without split functions
     - backpressure fails
     - 12 of 12 pass
   * - Flattened synthesis reading
     - backpressure fails
     - 12 of 12 pass
   * - Top, sign-off gatesim (synthesized and routed netlists)
     - backpressure fails from every start
     - 25 of 25 items pass
   * - Top, sign-off mutants
     - the run with no mutant fails
     - 27 of 30 and 16 of 20 caught

The sign-off figures come from ``signoff run signoff/iqc_top.toml --only
lock,design,bench,coverage,mutants,gatesim`` at commit 5c476ba; its two
failures were only the pending rows of this fault, which no longer fail.
Seven mutants survive; each needs a better test.
