Sign-off from a clean checkout
==============================

``make signoff`` was run from a fresh clone with an empty build
folder, four threads for synthesis and layout, and ``SIGNOFF_ARGS=--record``.
It rebuilds both levels to GDS, runs the sign-off command on the partition
and then on the top, and then the project's own checks, the scan shift
simulation and the four-state reset check, each with its bad input.

Release 1.2 run
---------------

Commit c0173cc. The run rebuilds the partition, the release 1.1 top and the
ECO, signs off the partition and the ECO (``iqc_top_eco``), and runs the own
checks, the scan shift simulation and the four-state reset check on the
ECO's layout. The partition's sign-off ran beside the layout steps.

.. code-block:: text

   PASS layout_group (255 s)
   PASS layout_top (323 s)
   PASS layout_eco (190 s)
   PASS eco_frozen_table (19 s)
   PASS eco_wires_held (49 s)
   PASS scan_shift_eco (24 s)
   PASS scan_shift_bad (8 s)
   PASS reset_xcheck_netlist_eco (2 s)
   PASS signoff_group (687 s)
   PASS partition_digests (4 s)
   PASS signoff_eco (1580 s)
   PASS own_checks_eco (960 s)
   PASS own_checks_bad_eco (364 s)
   13 passed, 0 failed
   SIGNOFF PASS iqc_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iqc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

It took 3,851 s. The ECO's ``[frozen]`` check passed 7 of 7 items and its
goals 8 of 8: cells added 193, removed 32, moved 0, nets rerouted 349 (317
nets with new wiring, of the 321 listed, and the 32 nets of the swept
gates). ``make eco-wires-held`` found every other net's wiring unchanged:

.. code-block:: text

   listed nets: 321, rerouted nets: 317
   listed but unchanged: 4 (_25637_ _32017_ _42936_ net20282)
   PASS every net outside the list keeps its wiring

The partition's final netlist, LEF and GDS (dates zeroed) have release 1.1's
digests. The own checks on the ECO's layout:

.. code-block:: text

   PASS setup func SS: worst slack 37.0 ps, 0 endpoints failing, total 0.0 ps
   PASS hold func FF: worst slack 8.2 ps, 0 endpoints failing, total 0.0 ps
   PASS setup shift SS: worst slack 210.6 ps, 0 endpoints failing, total 0.0 ps
   PASS hold shift FF: worst slack 8.2 ps, 0 endpoints failing, total 0.0 ps
   PASS insertion SS: 433.5 ps at u_crossbar.partition_released[1]$_DFFE_PP_/CLK, limit 595 ps
   PASS skew SS: 41.8 ps, from u_group1/u_correlator.u_writeback.write_request$_DFF_P_/CLK to u_crossbar.partition_released[1]$_DFFE_PP_/CLK, limit 100 ps
   PASS budget max func SS u_group0: worst scan_in[2], outside 556.6 ps against 569.7 ps, margin 13.1 ps, 0 ports over
   PASS budget min func FF u_group2: worst tone_in_data[26], outside 3.6 ps against 0.0 ps, margin 3.6 ps, 0 ports over
   PASS vt_share iqc_top: SLVT 20.6% of 63537 cells, limit 35%
   PASS utilization iqc_top: 79.49% of the core, allowed 60% to 80%

The scan shift ran through all nine chains, chain 1 with the 29 new flops,
and the four-state reset check found the 11 control outputs known for 400
cycles after reset. The mutants check caught 29 of 30 and 18 of 20; mutant
105 of the first cut is caught by the extended ``test=taking_part``, and the
survivors are release 1.1's:

.. code-block:: text

   survivor 27 (all): iqc_reset_sync.sv:11: u_group1.u_ring_reset.stage[0] stuck at 1
   survivor 94 (control): iqc_ring_node.sv:150: 'rx_index == 3'd6' stuck at 0 as the condition of 'rx_mode <= RX_IDLE;'
   survivor 106 (control): iqc_coef_bank.sv:113: bit 1 of the value after 'ring_ahead <= queue_count + 3'(crossbar_write) - 3'(queue_go);' inverted

``make handoff`` then built the 38 views from the run in 109 s, the top's
from the ECO, read every SDC back in a fresh session and found the
partition's GDS in the top's GDS equal to its own. ``signoff run --release``
on the run's databases, each level with its own output folder, passed at
both levels:

.. code-block:: text

   SIGNOFF PASS iqc_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iqc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The unpatched top, the ECO's start, was signed off on the same build in a
run of its own (``signoff run signoff/iqc_top.toml``, 4,478 s beside the
release bars' runs):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iqc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars' bench run of the ECO noted 49 s for the testbench, over the
40 s that sign-off aims at (the make signoff run gave no such note).

Run at 39ba339
--------------

The first run with the route list by access point (``eco_k6.rst``). The
layout lane's steps and both sign-off runs passed:

.. code-block:: text

   PASS layout_group (279 s)
   PASS layout_top (340 s)
   PASS layout_eco (181 s)
   PASS eco_frozen_table (19 s)
   PASS eco_wires_held (49 s)
   PASS scan_shift_eco (23 s)
   PASS scan_shift_bad (8 s)
   PASS reset_xcheck_netlist_eco (3 s)
   PASS signoff_group (720 s)
   PASS partition_digests (4 s)
   PASS signoff_eco (1466 s)
   PASS own_checks_eco (958 s)
   PASS own_checks_bad_eco (378 s)
   13 passed, 0 failed
   SIGNOFF PASS iqc_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iqc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

It took 3,805 s. ``nets_rerouted`` was 353, cells added 197, setup +37.0 ps
and hold +7.8 ps. The mutants check caught 29 of 30 and 18 of 20: mutant 105
of the first cut is caught by the extended ``test=taking_part``, and 27, 94
and 106 survive as in release 1.1. The own port budgets passed, but the tightest maximum
budget had fallen to +2.0 ps:

.. code-block:: text

   PASS budget max func SS u_group3: worst corr_done, outside 567.7 ps against 569.7 ps, margin 2.0 ps, 0 ports over

Four of the eleven buffers that the patch stage had placed beside far
drivers sat on the partitions' ``corr_done`` nets, whose released loads had
all been swept, so they only lengthened those paths. The patch stage now
places such a buffer only where the driver's net keeps released loads
(commit c0173cc). The release bars were not applied to this run.

First cut of release 1.2
------------------------

Commit 1b0af74. The run rebuilds the partition, the release 1.1 top and the
ECO, signs off the partition and the ECO (``iqc_top_eco``), and runs the own
checks, the scan shift simulation and the four-state reset check on the
ECO's layout. The partition's sign-off ran beside the layout steps.

.. code-block:: text

   PASS layout_group (270 s)
   PASS layout_top (345 s)
   PASS layout_eco (179 s)
   PASS eco_frozen_table (21 s)
   PASS eco_wires_held (50 s)
   PASS scan_shift_eco (24 s)
   PASS scan_shift_bad (9 s)
   PASS reset_xcheck_netlist_eco (3 s)
   PASS signoff_group (743 s)
   PASS partition_digests (4 s)
   PASS signoff_eco (2068 s)
   PASS own_checks_eco (1040 s)
   PASS own_checks_bad_eco (447 s)
   13 passed, 0 failed

It took 4,572 s. The partition gave SIGNOFF PASS (29 checks). The ECO gave
SIGNOFF OPEN, which exits 0, so its step reads PASS:

.. code-block:: text

   OPEN  goals        7 of 8 items passed, 0 s
   SIGNOFF OPEN iqc_top_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The open goal is ``nets_rerouted``, 601 against at most 580
(``signoff/pending``, ``eco_k6.rst``). Its ``[frozen]`` check passed 7 of 7
items, and ``cells_added``, ``cells_removed`` and ``cells_moved`` met their
goals (186, 32, 0). The partition's final netlist, LEF and GDS (dates zeroed)
have release 1.1's digests. The own checks on the ECO's layout:

.. code-block:: text

   PASS setup func SS: worst slack 28.9 ps, 0 endpoints failing, total 0.0 ps
   PASS hold func FF: worst slack 8.2 ps, 0 endpoints failing, total 0.0 ps
   PASS setup shift SS: worst slack 210.6 ps, 0 endpoints failing, total 0.0 ps
   PASS hold shift FF: worst slack 8.2 ps, 0 endpoints failing, total 0.0 ps
   PASS insertion SS: 433.3 ps at u_crossbar.partition_released[1]$_DFFE_PP_/CLK, limit 595 ps
   PASS skew SS: 41.6 ps, from u_group1/u_correlator.u_writeback.write_request$_DFF_P_/CLK to u_crossbar.partition_released[1]$_DFFE_PP_/CLK, limit 100 ps
   PASS budget max func SS u_group0: worst scan_in[2], outside 557.3 ps against 569.7 ps, margin 12.3 ps, 0 ports over
   PASS budget min func FF u_group2: worst tone_in_data[26], outside 2.2 ps against 0.0 ps, margin 2.2 ps, 0 ports over
   PASS vt_share iqc_top: SLVT 20.6% of 63530 cells, limit 35%
   PASS utilization iqc_top: 79.49% of the core, allowed 60% to 80%

The new flops on the ``clk`` tree's nearest leaf put the latest sink at
433.3 ps (427.2 in release 1.1) and the skew at 41.6 ps (35.5). The scan
shift ran through all nine chains of the ECO's top, chain 1 now with the 29
new flops. The mutants check passed its bars with 29 of 30 and 17 of 20;
the survivors are 27, 94 and 106 (release 1.1's 27, 94 and 105), and 105, the
new wait's last-step compare inverted, which no bench run reaches.

``make handoff`` then built the 38 views from the run in 206 s, the top's from
the ECO, and read every SDC back in a fresh session. ``signoff run --release``
on the run's databases, each level with its own output folder, passed at
``iqc_group`` (29 checks) and failed at ``iqc_top_eco`` on the open goal alone
(30 passed; failed: goals).

First run
---------

Commit 79cabfb, with the new pilot generator, the restored assertions and the
top's new grid, but the partition's earlier hold margin of 20 ps.

.. code-block:: text

   PASS layout_group (102 s)
   PASS signoff_group (1085 s)
   PASS layout_top (128 s)
   FAIL signoff_top (883 s), see build/signoff_steps/signoff_top.log
       FAIL  record       0 of 1 items passed, 0 s
   FAIL own_checks (1330 s), see build/signoff_steps/own_checks.log
       FAIL budget max func SS u_group0: worst scan_in[2], outside 596.6 ps against 569.7 ps, margin -27.0 ps, 4 ports over
       FAIL utilization iqc_group: 62.36% of the core, allowed 45% to 62%
   7 passed, 2 failed

It took 3,993 s. The partition gave SIGNOFF PASS with +0.1 ps of setup at
SS and +8.2 ps of hold at FF. The top passed 29 checks and failed only
``record``, whose open item no longer had anything under it once the run
recorded its figures. The row was removed.

Two own checks failed. The partition filled 62.36% of its core, since the new
pilot netlist took the same 20 ps hold margin everywhere (see the partition's
utilization record). The scan inputs of ``u_group0``, which lies beside the
scan pins at the south edge, reached the partition 27 ps after the 70% of
the period that its budget leaves outside in the function mode. The
partition's sign-off and the top's passed, since each times only its own
side.

Both moved with the partition's hold repair. With the margins derived for each
kind of endpoint, the same top flow on the new partition gave +2.0 ps on that
budget (an own check on a layout outside this run), and the utilization
check passed at 61.27%.

Second run
----------

Commit 8b24180, with the partition's derived hold margins and the testbench's
later checks.

.. code-block:: text

   PASS layout_group (311 s)
   PASS signoff_group (759 s)
   PASS layout_top (119 s)
   PASS signoff_top (910 s)
   PASS own_checks (1535 s)
   PASS own_checks_bad (535 s)
   PASS scan_shift (4 s)
   PASS scan_shift_bad (2 s)
   PASS reset_xcheck_netlist (1 s)
   9 passed, 0 failed
   SIGNOFF PASS iqc_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iqc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 4,176 s, with continuous integration running beside it for the first
22 minutes. The partition's figures equal those of the layout on which the
hold margins were derived, so the flow repeats exactly from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run, ``iqc_group``
     - Second run, ``iqc_group``
     - First run, ``iqc_top``
     - Second run, ``iqc_top``
   * - setup at SS (ps)
     - +0.1
     - +13.7
     - +21.6
     - +7.8
   * - hold at FF (ps)
     - +8.2
     - +8.3
     - +10.5
     - +9.5
   * - cell area (um2)
     - 5,408
     - 5,238
     - 4,856
     - 4,871
   * - static drop
     - 
     - 0.37%
     - 
     - 1.39%
   * - utilization of the core (own check)
     - 62.36%
     - 61.27%
     - 74.58%
     - 74.59%
   * - worst port budget margin, function mode at SS (own check)
     - 
     - +2.0 ps
     - -27.0 ps
     - 
   * - flat setup and hold, function mode (own check)
     - +26.3, +10.5 ps
     - +15.1, +8.2 ps
     - 
     - 

The top's setup fell from +21.6 to +7.8 ps on the new partition views. Its
worst path runs from the ``tx_coef_ready`` port into the transmit stream
through hold buffers, as in the grid's record.

Third run
---------

Commit 97ab126, whose partition abstract states its symmetry about x and
whose continuous integration runs in lanes. Continuous integration and the
release bars ran beside it for part of the time.

.. code-block:: text

   PASS layout_group (501 s)
   PASS signoff_group (723 s)
   PASS layout_top (139 s)
   PASS signoff_top (1019 s)
   PASS own_checks (2197 s)
   PASS own_checks_bad (503 s)
   PASS scan_shift (6 s)
   PASS scan_shift_bad (2 s)
   PASS reset_xcheck_netlist (1 s)
   9 passed, 0 failed
   SIGNOFF PASS iqc_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iqc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 5,091 s. Every figure that it recorded, and every own check's line,
equals the second run's, so the stated symmetry left both layouts as they
were. ``signoff run --release`` on its databases passed at both levels (29
and 30 checks). The ECO stage came in after this run, so it was not taken
as the release.

Release run
-----------

Commit aac8aea, release 1.0, with the ECO stage between the detailed route
and the final views. Continuous integration ran beside it for the first ten
minutes.

.. code-block:: text

   PASS layout_group (390 s)
   PASS signoff_group (581 s)
   PASS layout_top (119 s)
   PASS signoff_top (931 s)
   PASS own_checks (2012 s)
   PASS own_checks_bad (487 s)
   PASS scan_shift (12 s)
   PASS scan_shift_bad (6 s)
   PASS reset_xcheck_netlist (1 s)
   9 passed, 0 failed
   SIGNOFF PASS iqc_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iqc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 4,539 s. The ECO stage read +7.2 ps of setup and +7.8 ps of hold in
the partition and +13.0 ps and +10.3 ps at the top, in the flow's own
reading, and kept both routed databases. Every recorded figure and every own
check's line equal the second and third runs'.

Surviving mutants
-----------------

Both mutant checks pass their bars: 29 of 30 and 19 of 20 in the partition,
29 of 30 and 18 of 20 at the top. The survivors and why the testbench does
not reach them from the pins:

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Why it is not seen
   * - top, 20
     - ``u_group1.u_ring_reset.stage[0]`` stuck at 1
     - partition 1 releases its ring reset one ``ring_clk`` edge early, but
       it only receives ring bytes from partition 0, which is still in reset
       on that edge and idle afterwards
   * - top, 94
     - the top's ring node does not go idle after the seventh byte
     - its input is partition 1's ring output, which only ever carries whole
       packets; trailing bytes are stopped at partition 0, which
       test=reset_ring checks
   * - top, 108
     - the register request of a ring node keeps no reset
     - the request can only be high in the first cycle of a reset, since the
       core is disarmed at the same edge, and all that it drives is in reset
       then
   * - partition, 18
     - ``corr_enabled`` keeps no reset
     - it falls one cycle late when reset is asserted, but the top's crossbar
       samples it into a register held in reset in the same cycles
   * - partition, 107
     - the coefficient cache fills during pass-through tones
     - pass-through tones still use the pass word and the cache is refilled
       at every bank switch, so only an extra memory read results, which the
       specification allows

Release bars
------------

``signoff run --release`` passed at both levels on the databases of the
second run, of the third and of the release run, each time in the same
clean checkout. On the release run's databases it gave 29 checks at the
partition and 30 at the top, the ``record`` check comparing every figure
with ``signoff.csv`` (18 of 18 items at each level).

.. code-block:: text

   SIGNOFF PASS iqc_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iqc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` then built the 33 views from the release run in 56 s.

Mutants after the reset-output check
------------------------------------

Partition mutant 18 removes the reset of ``corr_enabled``, which then falls
one cycle late when a core reset is asserted. The interface specification now
gives the value of every partition output from the edge at which a reset
takes effect to the end of the first cycle after it (Resets). The testbench
checks those values in every cycle of every reset that it applies, the one at
power-up included, but only where a partition output is also a pin of the
top: the tone links of all four partitions and the ring output of
``u_group3``. New in that check are ``ring_out_start`` and the first cycle
after a ring reset. The bad case ``ring_node_start_without_reset`` removes
the reset of ``ring_out_start`` and fails ``test=reset_ring``:

.. code-block:: text

   BENCH FAIL reset_ring: cycle 53324: ring_out start while the ring is in reset
   ring_node_start_without_reset: fired (ring_out start while the ring is in reset)

The check cannot see ``corr_done``, ``corr_enabled`` or ``corr_data``,
because these pins drive only the top's crossbar, and the sign-off command's
design check refuses a testbench that reads a signal inside ``dut``. A
scratch copy of the testbench that read ``dut.u_group0.corr_enabled`` gave:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 7 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/iqc_tb.sv:160 dut.u_group0

Checking ``corr_enabled`` and ``corr_done`` of the four partitions by
hierarchical name, that copy passed on the real design and failed
``test=reset_core`` on an RTL copy without the reset of ``corr_enabled``:

.. code-block:: text

   BENCH FAIL reset_core: cycle 13879: partition pins in a core reset: corr_enabled 1111, corr_done 0000

The committed testbench passes the same patched copy, so mutant 18 survives
and the value of ``corr_enabled`` in a reset stays unchecked. Only a
testbench whose design is ``iqc_group`` itself can reach it.

Both mutant checks ran with ``--only mutants`` on four cores, before the
change on an export of commit cb45175 (238 s and 596 s) and after it (277 s
and 638 s). The draw is the same, so the survivors compare one for one.

.. list-table::
   :header-rows: 1

   * - Level
     - Caught, all
     - Caught, control
     - Survivors
   * - ``iqc_group``, before
     - 29 of 30
     - 19 of 20
     - 18, 107
   * - ``iqc_group``, after
     - 29 of 30
     - 19 of 20
     - 18, 107
   * - ``iqc_group``, with ``iqc_group_tb``
     - 30 of 30
     - 19 of 20
     - 107
   * - ``iqc_top``, before
     - 29 of 30
     - 18 of 20
     - 20, 94, 108
   * - ``iqc_top``, after
     - 29 of 30
     - 18 of 20
     - 20, 94, 108

No pin and no rule of the specification sees the other four survivors. Top
mutant 20 releases the ring domain of ``u_group1`` one edge early, while its
input from ``u_group0`` is still held, so every pin of ``u_group1`` keeps the
same values. Top mutant 94 needs a byte without ``start`` right after a
seventh byte at the top's node, whose input is the ring output of
``u_group1``, and a partition only sends whole packets. Top mutant 108 can raise
the node's register request in the first cycle of a core reset, when the
registers that it drives are in reset too, and the request is no pin.
Partition mutant 107 fills the coefficient cache during pass-through tones,
which at most adds a memory read, and the specification lets tone reads go
ahead of waiting writes.

``--only design,bench`` passed at both levels with the new check (12 runs
each). On the partition's final netlist in place of the four partitions,
``test=reset_core``, ``reset_ring`` and ``reset_both`` passed in the simulator
from an unknown start. The sign-off netlist simulation was not run.

A testbench of the partition alone, ``tb/iqc_group_tb.sv``, now reaches the
crossbar pins. It is registered as an ``[[extra_bench]]`` of
``signoff/iqc_group.toml``, so it counts for the partition's coverage and
mutants. Its runs ``test=reset_core``, ``reset_ring`` and ``reset_both`` write
``ANTENNA_ENABLE`` over the ring and see ``corr_enabled`` rise, raise
``corr_done`` with one pilot symbol of antenna 0 and read a word over the
crossbar. Each run then applies nine resets at the minimum length, while tones
flow with a random egress stall and while a ring write is in flight, with the
fall stepped 23 clk cycles at a time over the life of the write. Every output
in the Resets table is checked in every cycle of every reset and of the first
cycle after it, and under a ring reset alone ``corr_enabled``, ``corr_done``,
``corr_data`` and the tone stream must stay as they were. In the first cycle
after a core reset a tone must transfer and a crossbar read must return zero,
and after a ring reset a register read must be answered from the fourth ring
edge. The runs take 5,399, 3,611 and 5,150 cycles. The new bad case
``corr_enabled_without_reset`` removes the reset of ``corr_enabled`` and names
the bench with a ``bench:`` line, which ``scripts/assertion_case.sh`` now
reads. ``make assertions-bad`` fired on all 17 cases:

.. code-block:: text

   BENCH FAIL reset_core: cycle 595: corr_enabled high while the core is in reset
   corr_enabled_without_reset: fired (corr_enabled high while the core is in reset)

``signoff run signoff/iqc_group.toml --only
lock,design,bench,coverage,mutants`` passed in 340 s on four cores. The draw
is the one above, and ``iqc_group_tb`` caught mutant 18 in
``test=reset_both``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 337 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 107 (control): rtl/iqc_coef_bank.sv:233: '~read_bypass' stuck at 1 in 'read_valid & ~read_bypass', in the logic of u_coef_bank.cache_fill

Coverage stays at 98.96% of lines and 96.58% of branches. An extra bench does
not count at a release, so the release bar still reads 29 of 30 for the
partition. ``--only design,bench`` of ``iqc_top`` passed unchanged (78 s).
The partition testbench runs in continuous integration only through its bad
case, so its pass on the real RTL is shown by the mutant check alone. It runs
on the RTL only, where ``scan_out`` is checked to be 0.

Mutants with the joint estimate
-------------------------------

With the joint estimate in the solver (commit 510ecd9), ``signoff run
signoff/iqc_top.toml`` passed its mutant check with four survivors and the
partition's with one (107, as above). The draw numbers moved with the design:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 684 s
         note: survivor 22 (all): rtl/iqc_solver.sv:365: u_solver.pending_address[4] stuck at 1
         note: survivor 27 (all): rtl/iqc_reset_sync.sv:11: u_group1.u_ring_reset.stage[0] stuck at 1
         note: survivor 94 (control): rtl/iqc_ring_node.sv:150: 'rx_index == 3'd6' stuck at 0
         note: survivor 105 (control): rtl/iqc_coef_bank.sv:113: bit 1 of ring_ahead inverted

Survivors 27, 94 and 105 are the release run's top 20, 94 and 103, with the
reasons given above. Survivor 22 sends a matrix write that waits for a solver
read to the wrong half of the matrix SRAM. A write waits only when it meets
one of the two read cycles at the end of a stream step, and at four array
multipliers a stream step is 8 ``clk`` cycles, exactly one ``ring_clk``
period of the testbench, so every ring write landed at the same phase of the
step and none waited. The matrix-during-frame run now repeats writes to group
15, which no pilot touches, with the ring clock slipped by an eighth of its
period each time; some wait, and a waiting write sent to group 31 instead
spoils the next frame's words. On a copy of the RTL with that bit held at 1
the run fails (``link 0 antenna 7 tone 1: output 3cf47fff, expected 64fb678f
before or 57986635 after the bank switch``), and it passes on the design.
The top's mutant check at c855d7f then caught it and left 27, 94 and 105 (29 of
30, 18 of 20).

Release 1.1 run
---------------

Commit 60b8399, with the joint estimate in the solver, the band redesigned
within the outline and the top's repairs that keep the partitions' port
budgets. ``make signoff`` ran in a fresh clone with an empty build folder,
four threads and ``SIGNOFF_ARGS=--record``, in 4,991 s:

.. code-block:: text

   PASS layout_group (392 s)
   PASS signoff_group (635 s)
   PASS layout_top (237 s)
   PASS signoff_top (1315 s)
   PASS own_checks (1774 s)
   PASS own_checks_bad (616 s)
   PASS scan_shift (15 s)
   PASS scan_shift_bad (5 s)
   PASS reset_xcheck_netlist (2 s)
   9 passed, 0 failed

Lines of the sign-off and own checks:

.. code-block:: text

   SIGNOFF PASS iqc_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iqc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS setup func SS: worst slack 37.0 ps, 0 endpoints failing, total 0.0 ps
   PASS hold func FF: worst slack 8.2 ps, 0 endpoints failing, total 0.0 ps
   PASS setup shift SS: worst slack 210.6 ps, 0 endpoints failing, total 0.0 ps
   PASS hold shift FF: worst slack 8.2 ps, 0 endpoints failing, total 0.0 ps
   PASS insertion SS: 427.2 ps at u_solver.u_registers.reg_rdata[23]$_DFFE_PP_/CLK, limit 595 ps
   PASS skew SS: 35.5 ps, from u_group1/u_correlator.u_writeback.write_request$_DFF_P_/CLK to u_solver.u_registers.reg_rdata[23]$_DFFE_PP_/CLK, limit 100 ps
   PASS budget max func SS u_group0: worst scan_in[2], outside 556.2 ps against 569.7 ps, margin 13.5 ps, 0 ports over
   PASS budget min func FF u_group2: worst tone_in_data[26], outside 2.2 ps against 0.0 ps, margin 2.2 ps, 0 ports over
   PASS vt_share iqc_top: SLVT 20.7% of 63376 cells, limit 35%
   PASS utilization iqc_top: 79.46% of the core, allowed 60% to 80%
   scan: PASS, 9 chains

The partition's final netlist, abstract and GDS (dates zeroed) have the
digests of release 1.0. The top's mutant survivors are 27, 94 and 105 and
the partition's 107, as above. ``signoff run --release`` at both levels on
the run's databases then passed (29 and 30 checks, ``record`` 18 of 18 at
each), and ``make handoff`` built its 38 views in 107 s.
