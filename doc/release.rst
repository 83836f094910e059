Solleret-IQC release notes
==========================

Release 1.5
-----------

Release 1.5 is the implementation of Solleret-IQC at commit a2cd823. It
mends two faults of the RTL and one of the partition's flow, and lays both
levels out again from their sources. The solver no longer starts a frame
within one symbol of the last frame end (design review G4), ``tone_in_ready``
stays high in the cycle after a tone that breaks a pair, and the partition's
hold repair pads the crossbar inputs to 6 ps of slack above their 10 ps
budget, as its settings state, instead of 16 ps. Release 1.4's correlator
change is now part of ``rtl/`` and ``model/``. The locked testbench is
unchanged, and the tests added since it was locked stand in
``patches/tb.patch``, which ``make`` applies to a copy.
One run of ``make signoff`` from a clean checkout at that commit gave
SIGNOFF PASS at ``iqc_group`` and ``iqc_top`` with every own check
(``runs/release15.rst``), and ``make handoff`` delivered all 38 views from
its databases. Later commits change documents, run records, a comment of
the testbench patch, and how CI's side-by-side lanes share the testbench copy
and the stage keys. Releases 1.4 and earlier are rebuilt from their own
commits; the ECO stages of releases 1.2 and 1.4 stay in the tree, outside the
build and CI.

The faults and their fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame end commits new words to every antenna, and each antenna switches
bank at its own next symbol start, up to a symbol later. The crossbar hid the
partitions' done flags within a symbol of a frame end only until a partition
released there was held again, which happens as soon as its enabled antennas
have each sent a pilot symbol, a few hundred cycles after the frame end. The
next frame could then write into banks that other antennas were about to
make active, and an active bank held the words of two frames. The crossbar
now hides every done flag for one symbol after each frame end, and its
assertion checks that no frame starts within that symbol.

Ingest kept ``tone_in_ready`` high only while the link register held no
first tone, on the assumption that the tone at the pins was that tone's
partner. A tone that breaks the pair is not, so ready could fall under it,
its own partner could not follow, and with short credits every later pair
broke the same way. Ingest now compares the tone at the pins with the first
tone in the link register, and keeps ready high after every first tone. This
is the second exception to registered partition inputs in the interface
specification.

The partition's hold repair is given each input port's margin by moving the
port's minimum input delay by the difference from the common margin. The
shift set the minimum to the difference outright, so the crossbar inputs,
whose budget states 10 ps, were repaired to 16 ps of real slack. The shift
now adds the difference to the port's own minimum.

Tests
~~~~~

``test=symbol_wait`` of the top's testbench checks that no frame starts
within a symbol of a frame end when a released partition is held again at
once (case A), and that an antenna which switches bank 20,000 cycles after a
frame end leaves with that frame's words (case B, a new reference model case
``tests/cases/symbol_wait``). ``test=broken_pair_credit`` sends lone first
tones followed at once by the first tone of a new pair while the egress is
ready half the time, and checks ready after every first tone, the dropped
tones and ``PAIR_ERRORS``. ``make faults-before`` runs each on its fault's
release 1.4 file and must see it fail, which it does (``runs/release15.rst``).
Release 1.4's checks of the correlator's release now run on ``rtl/`` and
``model/`` among the assertion cases and in ``make model-bad``. The
testbench's egress and coefficient ready draws also changed: in the top's
gate-level and mutant builds they had held the egress back far less than on
the RTL.

Figures
~~~~~~~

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

Release 1.4
-----------

Release 1.4 is the implementation of Solleret-IQC at commit da12d56. It
fixes design review finding G1 by a functional ECO of the routed release 1.3
partition, with the top's database frozen: a release now ends every pilot
symbol under way in the partition, so a partition whose last antenna was
disabled inside its symbol holds nothing of it after the frame end that
releases it, and the ring master needs no rule after disabling a
partition's last antenna. The partition's abstract (LEF) and port budgets,
the top's netlist, placement, clock tree, wiring and fill, and the locked
testbench are those of release 1.3.
One run of ``make signoff`` from a clean checkout at that commit gave
SIGNOFF PASS at ``iqc_group``, ``iqc_top``, ``iqc_group_eco`` and
``iqc_top_eco`` with every own check, and ``signoff run --release``
passed at both ECO levels on that run's databases (30 and 31 checks)
(``runs/release14.rst``). ``make handoff`` delivered all 38 views with the
changed partition's Liberty, netlist, parasitics and GDS, the unchanged LEF
and the top's merged GDS, each SDC read back in a fresh session. Later
commits change only documents, run records, the ECO's picture target and
the tools' notes.

Release 1.3 is rebuilt from its own commit, and ``make`` at release 1.4 also
rebuilds it, since ``rtl/``, ``tb/``, ``model/``, the constraints and the
release 1.3 stage scripts are unchanged.

The fault and its fix
~~~~~~~~~~~~~~~~~~~~~

A release cleared ``corr_done``, the complete bits and the first-touch bits
but left the correlator's collecting bit, its open sums, the front stage and
the write-back queue, so the rest of a symbol under way was accumulated into
the cleared memories and set its antenna's complete bit. In release 1.4 the
release cycle clears every collecting bit and the open sums' whole state
(valid bits, address trackers and the pending flush, design review B1), and
drops the front stage's tone, the tone on the pair stream and every queued
or in-flight write-back, so no write reaches a correlation memory after its
first-touch bits clear. A symbol of an enabled antenna that a release ends
counts in ``SKIPPED_SYMBOLS``, which covers an antenna enabled from one cycle
before to two cycles after a frame end (B2). The outcomes by the cycle of
the release are tabled in the specification (Collection and ``corr_done``,
Taking part in a frame).

G1's cases fail on the release 1.3 RTL (``make eco-g1-release13``: 9 checks
at the partition, 41 at the top) and pass on the patched RTL. Design review
findings B1 to B5 are in ``doc/design_review.rst``.

How it was made
~~~~~~~~~~~~~~~

The change is ``eco/rtl.patch``, ``eco/tb.patch`` and ``eco/model.patch``,
which ``make`` applies to a copy. The patched partition is synthesized with
the release's script, and each of its 33 changed register inputs is gated on
the released net that carries its old value, so the released cones stay and
45 cells are added in free sites beside their loads with every start cell
locked. The changed nets are routed with every other net held, and timing
is repaired in both modes at SS and FF against the partition's own
constraints and budgets (``flow/eco_group.mk``, Solleret-IQC specification,
ECO of release 1.4). The LEF written from the changed layout is byte-equal
to release 1.3's. Its Liberty views, netlist, parasitics and GDS are new,
with their own digests (``signoff/iqc_group_eco.digests``). The top's GDS is
the release 1.3 top merged with the changed partition's GDS.
``runs/eco_g1.rst`` records the trials.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Source
   * - partition cell area
     - 5,182.6 um2
     - 5,187.1 um2 (45 cells added)
     - sign-off of ``iqc_group``, ``iqc_group_eco``
   * - partition power on the workload, TT
     - 47.370 mW
     - 47.371 mW, goal 47.448
     - same (estimate)
   * - partition setup at SS, hold at FF
     - +12.4 ps, +9.0 ps
     - +12.4 ps, +9.0 ps
     - same, slack
   * - top cell area
     - 9,205.9 um2
     - 9,205.9 um2, limit 9,669
     - sign-off of ``iqc_top_eco``, goals
   * - top power on the workload, TT
     - 237.587 mW
     - 237.592 mW, limit 237.9
     - same (estimate)
   * - top setup at SS, hold at FF
     - +10.4 ps, +8.3 ps
     - +10.4 ps, +8.3 ps
     - same, slack
   * - flat timing on the assembled result, function and shift modes
     - +10.9/+8.3 ps, +96.1/+8.3 ps
     - +10.9/+8.3 ps, +96.1/+8.3 ps
     - own check
   * - port budgets, tightest maximum and minimum margin
     - +28.7 ps, +11.9 ps
     - +28.3 ps, +11.9 ps
     - own check
   * - the ECO's cells added, removed, moved; nets rerouted
     - (none)
     - partition 45, 0, 0; 124. top 0, 0, 0; 0
     - sign-off, frozen and goals
   * - utilization of the partition's core
     - 60.91%
     - 60.94%
     - own check

Release 1.3
-----------

Release 1.3 is the implementation of Solleret-IQC at commit 7867cc9. It is a
full rebuild of the top with the K6 change of release 1.2 in its sources, and
removes area and power that the release 1.2 top carried, whose cause was the
top's repair being blind to the partitions' port budgets (design review P1).
It also adds spare cells for metal-only changes. The function, the RTL of
release 1.2 and the locked testbench are unchanged. One run of ``make
signoff`` from a clean checkout at that commit gave SIGNOFF PASS at
``iqc_group`` and ``iqc_top`` with every own check, and ``signoff run
--release`` passed at both levels on its databases (``runs/release13.rst``).
Later commits change only documents, run records and the hand-off scripts.
At 7867cc9 ``make handoff`` stopped at the top's first SDC view, since the
top's settings now read four timing scenes and each hand-off session reads
one; a3bc503 gives those sessions the plain reading, and ``make handoff``
then delivered all 38 views from the release run's databases in 139 s, each
SDC read back in a fresh session.

What changed
~~~~~~~~~~~~

* Sources: the release 1.2 patches are folded into ``rtl/`` and ``tb/``; the
  ECO's configuration and patches are gone, and the ECO stages stay for the
  next late change (``flow/README.rst``, Late changes).
* Budgets: a partition's minimum budgets state what each side guarantees at
  FF: registered ``clk`` outputs change no earlier than 30 ps after the
  partition's mean register clock and ``ring_clk`` outputs 55 ps, and the
  crossbar's inputs 10 ps. The top's flow times every partition pin against
  its budget, in the function and shift modes at SS and FF, from the copy's
  own mean register clock at that corner (Solleret-IQC specification,
  Release 1.3 budgets, margins and targets). The early derate of the
  partitions' arcs and the swap of the ``scan_in`` repeaters by name are
  gone.
* Hold: the flow's hold margin is 8 ps, from the largest amount by which
  its routed hold slack exceeded the sign-off's on the release 1.2 layout.
  The band's scan chains are ordered by clock leaf, and the scan links'
  shift-mode hold is padded with delay cells in the shift scenes alone.
* Recovery: the top narrows cells with slack to spare before fill and the
  detailed route, and both levels swap SLVT cells to LVT or RVT after
  routing, each set kept only when slack, the partitions' budgets and the
  clock arrivals pass a guard again.
* Spare cells: 33 groups, 627 spares and 66 tie cells (75.5 um2) in the band,
  which take a change of K6's size within 50 um of its loads (Solleret-IQC
  specification, Spare cells).
* The partition is rebuilt: its eased input hold and the threshold swaps
  change its layout (new digests), and its LEF is unchanged.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Source
   * - top cell area
     - 9,694 um2
     - 9,206 um2, limit 9,669
     - sign-off, goals
   * - top power on the workload, TT
     - 238.03 mW
     - 237.59 mW, limit 237.9
     - sign-off, goals (estimate)
   * - top leakage
     - 0.755 mW
     - 0.630 mW, target 0.70
     - sign-off, power
   * - partition cell area, power
     - 5,238.3 um2, 47.42 mW
     - 5,182.6 um2, 47.37 mW
     - sign-off of ``iqc_group``
   * - setup at SS, top
     - +36.2 ps
     - +10.4 ps
     - sign-off, slack
   * - hold at FF, top
     - +8.2 ps
     - +8.3 ps
     - sign-off, slack
   * - utilization of the top's core
     - 79.49%
     - 78.99%, target 79.3%
     - sign-off, placement
   * - placed cells of the top
     - 63,537
     - 58,648
     - sign-off, placement

The release's own targets, the flat timing, the clock tree, the port
budgets and the class-by-class comparison are in ``runs/release13.rst`` and
the README.

Release 1.2
-----------

Release 1.2 is the implementation of Solleret-IQC at commit c0173cc. It fixes
design review finding K6 by a functional ECO of the release 1.1 top, so the
partition, the floorplan, the clock tree and every unchanged wire stay as in
release 1.1. It is signed off: one run of ``make signoff`` from a clean
checkout at that commit gave SIGNOFF PASS at ``iqc_group`` and
``iqc_top_eco`` with every own check, and ``signoff run --release`` passed at
both levels. A first cut at 1b0af74 gave SIGNOFF OPEN at ``iqc_top_eco`` on
the ECO's own target on rerouted nets (601 against at most 580); its route
list took every held M1 and M2 wire near a new cell, where the release takes
only those that would shut in a new cell's pins.

Later commits fold the ECO's patches into ``rtl/`` and ``tb/`` and remove
the ECO's configuration, so release 1.2 is rebuilt from its own commit:
``git checkout c0173cc`` and ``make signoff``.

The fault and its fix
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 pulsed ``corr_release`` to every partition at every frame end. A
partition with no enabled antenna at the start of a frame that had one
enabled during it lost its first-touch bits inside its pilot symbol and
read a partial symbol in the next frame. In release 1.2 a partition takes
part in a frame when it is held in the start cycle; the crossbar latches
those partitions, reads zero words for the others for the whole frame, and
releases at the frame end only the partitions that took part and those with
no enabled antenna. Within one symbol after a frame end, no partition is
shown as held until one released there is held again, so that the next
frame's writes never meet the bank switches that the last commit left
pending (design review G4). The outcomes of an enable and a disable in each
phase of a frame are tabled in the specification (Taking part in a frame).

The testbench run ``test=late_enable +then=taking_part`` fails on the release
1.1 RTL (41 words differ) and passes on the patched RTL, on the patched
synthesized netlist and on the ECO's final netlist (sign-off ``bench`` and
``gatesim``). Design review findings E1 to E5 and G1 to G7 are in
``doc/design_review.rst``; K6 is fixed, G1 and K9 stay open.

How it was made
~~~~~~~~~~~~~~~

``rtl/``, ``tb/``, the constraints and the scripts of the release 1.1 stages
are unchanged, so ``make`` rebuilds the release 1.1 top database. The change
is ``eco/rtl.patch`` and ``eco/tb.patch``, which ``make`` applies to a copy.
The patched copy is synthesized with the release's script; the changed
register inputs are found by value under random patterns; their cones are
laid into the release 1.1 database with register names kept, the gates left
without loads are swept, the new cells take free sites with every start cell
locked, a new cell far from the driver of a released net hangs behind a
buffer beside that driver, and the changed nets are routed with every other
net's wiring fixed, together with the held nets that would leave a new cell's
pins without access (``flow/eco_top.mk``). ``runs/eco_k6.rst`` records each
trial of the stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 top
     - Release 1.2 ECO
     - Source
   * - cells added
     -
     - 193 (29 scan flops, 127 gates, 30 scan-link buffers, 7 buffers
       beside far drivers), target 360
     - sign-off, frozen
   * - cells removed
     -
     - 32, target 290
     - sign-off, frozen
   * - cells moved
     -
     - 0, target 0
     - sign-off, frozen
   * - nets rerouted
     -
     - 349, target 580
     - sign-off, frozen
   * - ``[frozen]``: ports, pins, pin order, outline, placement, clock tree
     -
     - 7 of 7 passed, except the 32 swept gates and the 29 new clock sinks
     - sign-off, frozen
   * - setup at SS, function mode
     - +37.0 ps
     - +36.2 ps
     - sign-off, slack
   * - hold at FF
     - +8.8 ps
     - +8.2 ps
     - sign-off, slack
   * - cells after synthesis
     - 42,352
     - 42,373
     - sign-off, size
   * - utilization of the core
     - 79.46%
     - 79.49%
     - sign-off, placement
   * - static IR drop
     - 1.57%
     - 1.57%
     - sign-off, ir
   * - power on the workload, TT
     - 237.9 mW
     - 238.0 mW
     - sign-off, power (estimate)

Release run
~~~~~~~~~~~

``make signoff`` ran in a fresh clone at c0173cc with an empty build folder,
four threads and ``SIGNOFF_ARGS=--record``. It rebuilt the partition, the
release 1.1 top and the ECO, signed off the partition and the ECO, and ran
the own checks on the ECO's layout.

.. code-block:: text

   PASS layout_group (255 s)
   PASS layout_top (323 s)
   PASS layout_eco (190 s)
   PASS signoff_group (687 s)
   PASS signoff_eco (1580 s)
   PASS own_checks_eco (960 s)
   PASS own_checks_bad_eco (364 s)
   13 passed, 0 failed
   SIGNOFF PASS iqc_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iqc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The run took 3,851 s. The partition's final netlist, LEF and GDS (dates zeroed) have
release 1.1's digests. On the ECO's layout the own checks gave flat setup
+37.0 ps at SS and hold +8.2 ps at FF in the function mode (+210.6 and +8.2 ps
in shift), 433.5 ps of insertion and 41.8 ps of skew from the ``clk`` pin
(427.2 and 35.5 in release 1.1, since the new flops hang on the nearest
leaf), port budgets in all four placements with +13.1 ps (max, ``scan_in[2]``
of ``u_group0``) and +3.6 ps (min, ``tone_in_data[26]`` of ``u_group2``) at
worst, 20.6% SLVT and 79.49% utilization; the scan shift ran through all nine
chains and the four-state reset check passed. The mutants check caught 29 of
30 and 18 of 20. ``make handoff`` built the 38 views, the top's from the ECO,
in 109 s and read every SDC back in a fresh session. ``signoff run --release``
on the run's databases passed at ``iqc_group`` (29 checks) and
``iqc_top_eco`` (31 checks) (``runs/clean_signoff.rst``). The unpatched
top, the ECO's start, which the run rebuilds from the release 1.1 sources,
gave SIGNOFF PASS (30 checks, its record figures within 2% of release 1.1's)
in a sign-off run of its own on the same build.

Not run or not met
~~~~~~~~~~~~~~~~~~

* Mutants 27, 94 and 106 survive within the bars, as in release 1.1.
* The testbench took 46 s in the run at 39ba339 and 49 s in the release
  bars' run, over the 40 s that sign-off aims at.
* Design review G1 (a release does not end a pilot symbol under way) and K9
  need changes in the partition or at the pins, which an ECO of the top
  cannot make.

Release 1.1
-----------

Release 1.1 is the implementation of Solleret-IQC at commit 60b8399. Its
top's solver computes the joint least-squares estimate of the receive and
transmit imbalance (Solleret-IQC specification, Solver) in place of the two
separate ratios of release 1.0, which fixes design review finding M2. The
partition is unchanged. It is signed off: one run of ``make signoff`` from a
clean checkout at that commit gave SIGNOFF PASS at both levels with every own
check passing, and ``signoff run --release`` on the databases of that run
passed at both levels. Later commits change only documents and run records.

What changed
~~~~~~~~~~~~

With both imbalances present, each separate ratio also collected the other
side's imbalance, so release 1.0 stopped near 28 dB (receive) and 32 dB
(transmit) and a quarter turn of every channel moved words by up to 1,331 and
604 LSB. The joint estimate eliminates the antennas' diagonal block to one
4x4 Hermitian system per group, solves it for the four transmit unknowns, and
back-substitutes each receive unknown in a second pass over the crossbar
words. Groups whose system is too weak fall back to the separate ratios.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - worst antenna and stream, \|beta\| 0.2 and \|nu\| 0.1, flat channels (model)
     - 21.8 dB, 25.2 dB
     - 55.1 dB, 52.6 dB (target 45 dB)
   * - the same at d = 0.97, and on 3 taps (model)
     -
     - 48.7 dB and 52.5 dB, 47.6 dB and 52.1 dB (target 40 dB)
   * - largest word movement under a quarter turn (model)
     - 1,331 LSB (receive), 604 LSB (transmit)
     - 36 LSB, within each word's bound (smallest 81 LSB)
   * - ``SOLVER_MULTIPLIERS``
     - 2
     - 4
   * - solve frame, workload (testbench)
     - 32,848 cycles
     - 35,710 cycles, and 41,956 with every pair solving (limit 43,868)
   * - top cells after synthesis
     - 20,194
     - 42,352 (limit 51,000)
   * - band between rows 1 and 2
     - 87.48 um high, channels 10 um, south strip 8 um
     - 103.68 um high, channels 4 um, south strip 3.8 um

The top's logic doubled, so the band was redesigned within the same outline
(159.9 x 626.16 um, die area goal unchanged). The channels between rows and
the south strip shrank, the matrix SRAMs stand stacked at the band's west end
with their pins to the east and the transmit SRAMs at its east edge. A
placement region for the reduction unit was tried and rejected, since the
placer closes a region to every other cell and global routing then
overflowed, so the solver's units are placed by wire length between the
matrix SRAMs and the crossbar. The top's hold repair now keeps the
partitions' minimum output budgets, and the ``scan_in`` runs up the west
strip use strong repeaters, so that every port budget holds in all four
placements. ``runs/joint_estimate.rst`` records the RTL designs, the trial
layouts and these fixes.

Design review findings H1 to H3 of the release 1.0 review are in: the
hand-off SDC views stand alone as plain SDC, a partition-level testbench
checks every partition output through each reset (partition mutant 18 is now
caught), and ``runs/`` holds legible pictures of the routed top.

Partition reused
~~~~~~~~~~~~~~~~

The partition's RTL, constraints and layout scripts did not change. The
release run rebuilt it from a clean checkout, and its final netlist and
abstract equal those of release 1.0 bit for bit, and its GDS with the
records' dates zeroed (``scripts/gds_digest.py``):

.. code-block:: text

   3556296e29a07efc92e6aff6aa4e8757e50c4e10bbe784ff8ab7702eedd9078c  final.v
   dbab5436f2af17bc661bcfc917911c595be24c4322b903a314d481e10c3781a1  iqc_group.lef
   8b74b7ff0bacd75a75ae8427c95486abb7cd9fe61934e69bee0d8f58c4b2987d  final.gds, dates zeroed

Release run
~~~~~~~~~~~

``make signoff`` ran in a fresh clone at 60b8399 with an empty build folder,
four threads for synthesis and layout and ``SIGNOFF_ARGS=--record``. It took
4,991 s, with continuous integration running beside it for the first ten
minutes.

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
   SIGNOFF PASS iqc_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iqc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ECO stage found no violation at either level and kept both routed
databases. The run's top layout equals, digest for digest, the layout that
the same commit's flow gave in the working build before the run.

``signoff run --release`` then ran on the databases of that run, in the same
checkout, each level with its own output folder. Its ``record`` check
compared every figure with ``signoff.csv`` (18 of 18 items at each level):

.. code-block:: text

   SIGNOFF PASS iqc_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iqc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` then built the 38 views of both levels from the run in
107 s, and read each delivered SDC back in a fresh session. Continuous
integration (``make ci``) passed its ten steps at 60b8399 in 9.6 minutes
from a clean clone with an empty home folder.

Figures
~~~~~~~

The README's table of targets gives every figure of the release run against
its limit. The main ones are:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``iqc_group``
     - ``iqc_top``
     - Source
   * - setup at SS, hold at FF
     - +13.7 ps, +8.3 ps
     - +37.0 ps, +8.8 ps
     - sign-off
   * - flat setup at SS and hold at FF, function mode
     - +37.0 ps, +8.2 ps
     -
     - own check
   * - insertion delay and skew from the ``clk`` pin
     - 427.2 ps, 35.5 ps
     -
     - own check
   * - port budgets, worst maximum and minimum margin
     - +13.5 ps, +2.2 ps
     -
     - own check
   * - static IR drop, VDD and VSS
     - 0.37%, 0.30%
     - 1.57%, 1.31%
     - sign-off (estimates)
   * - power on the workload, TT
     - 47.4 mW
     - 237.9 mW
     - sign-off (estimates)
   * - cells after synthesis
     - 26,775
     - 42,352
     - sign-off
   * - utilization of the core after routing
     - 61.27%
     - 79.46%
     - own check
   * - SLVT share of cells
     - 14.6%
     - 20.7%
     - own check

Open items
~~~~~~~~~~

Nothing is open against the specification's limits. The following are known
and stay open:

* Design review findings K6 and K9, which do not depend on the joint
  estimate: a partition that joins during a frame has its first-touch bits
  cleared by that frame's release, and a core reset during a held transmit
  stream leaves the detector with words of two frames.
* The top fills 79.46% of its core after routing, against its own bound of
  80%, and the tightest minimum port budget (``tone_in_data[26]`` of
  ``u_group2``) holds by 2.2 ps. The top's hold repair pads every path from
  a partition output to the partitions' minimum output budget, which took
  6,021 hold buffers in the band against 4,357 without it.
* The reduction unit is placed by wire length, not in a region of its own,
  since a region left global routing with overflow.
* Three mutants survive at the top (27, 94, 105) and one in the partition
  (107), within the bars, each with its reason in the run records.
* The port budget check could, before this release, pass an input whose
  arrival the timer had not found yet; budget figures of release 1.0 may
  rest on that.

Estimates and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every path into or out of an SRAM, the power of each level, and the
  static drop of each level and its sum rest on the kit's abstract,
  typical-only SRAM models and the specification's macro power, and are
  estimates.
* The kit has no layout for its SRAM macros, so they are empty cells in
  both GDS files, and DRC and LVS treat them as black boxes.
* Timing is signed off at SS (setup) and FF (hold). No limit is judged at
  TT.
* The kit has no antenna rules, so no antenna check ran.
* The ECO stage's repair path did not run in the release run, which had
  nothing to repair.
* The integration notes' flat means of the tone registers and the reference
  arrivals of the SDC views were not measured again for this release.
* The gate-level simulations of the sign-off command run without delay
  annotation.

Release 1.0
-----------

Release 1.0 is the implementation of Solleret-IQC at commit aac8aea: the
joint transmit and receive IQ imbalance compensator for a 32T32R radio unit,
built in ASAP7 at 1228.8 MHz as ``iqc_top`` with four placements of the
hardened partition ``iqc_group``. It is signed off. One run of
``make signoff`` from a clean checkout at that commit gave SIGNOFF PASS at
both levels with every own check passing, and ``signoff run --release`` on
the databases of that run passed at both levels. Later commits change only
documents and run records.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - the SystemVerilog RTL of both levels, one module per file, with the
       SRAM, clock gate and synchronizer wrappers
   * - ``tb/``
     - the self-checking testbench and its runs, written from the interface
       specification, and the scan shift and four-state reset benches
   * - ``sim/macros/``
     - behavioural models of the four SRAM macros for simulation
   * - ``designs/``
     - the file list, clocks and resets of each level for the sign-off
       command
   * - ``model/``
     - the bit-exact reference model and its self-checks
   * - ``constraints/``
     - the SDC of each level and mode, the partition's port budget and the
       clock-domain crossing list
   * - ``flow/``
     - the layout flow from floorplan through the ECO stage to GDS and the
       partition's views, the hand-off target and the make includes of the
       checks
   * - ``scripts/``
     - the own checks (flat timing, clock tree, port budgets, Vt share,
       utilization, floorplan, scan shift, four-state reset) and the
       continuous-integration and sign-off drivers
   * - ``signoff/``
     - the sign-off configuration of each level with the specification's
       limits, and the list of open items, which is empty
   * - ``tests/cases/``
     - the bad inputs on which each own check must fail
   * - ``tools/``
     - the synthesis script and the tool-specific make include
   * - ``doc/``
     - the specification, interface specification, integration notes,
       design review, model notes and these notes
   * - ``runs/``
     - the table of layout runs, the records of the runs that decided
       something and the figures recorded by the release run

The RTL is the frozen RTL of commit c3670a9 with the pilot generator of
design review finding M1 and the restored assertions. The outline of each
level is the one fixed at the RTL freeze.

Release run
~~~~~~~~~~~

``make signoff`` ran in a fresh clone at aac8aea with an empty build folder,
four threads for synthesis and layout and ``SIGNOFF_ARGS=--record``. It took
4,539 s, with continuous integration running beside it for the first ten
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

The ECO stage found no violation at either level and kept both routed
databases. The figures that the run recorded in ``runs/signoff.csv``, and
every own check's line, equal those of the earlier clean runs at commits
8b24180 and 97ab126, so the layouts repeat exactly from a clean checkout.

``signoff run --release`` then ran on the databases of that run, in the same
checkout. Its ``record`` check compared every figure with ``signoff.csv``
(18 of 18 items at each level):

.. code-block:: text

   SIGNOFF PASS iqc_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iqc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Continuous integration (``make ci``) passed its ten steps at the release
commit in 9.6 minutes from a clean clone with an empty home folder.

The checks marked not applicable have nothing to judge in this design. No
view is frozen and none is rebuilt from another, the kit has no antenna
rules, no fault is injected, and the partition holds no hardened block.

Figures
~~~~~~~

The README's table of targets gives every figure of the release run against
its limit. The main ones are:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``iqc_group``
     - ``iqc_top``
     - Source
   * - setup at SS, hold at FF
     - +13.7 ps, +8.3 ps
     - +7.8 ps, +9.5 ps
     - sign-off
   * - flat setup at SS and hold at FF, function mode
     - +15.1 ps, +8.2 ps
     -
     - own check
   * - insertion delay and skew from the ``clk`` pin
     - 404.4 ps, 29.8 ps
     -
     - own check
   * - static IR drop, VDD and VSS
     - 0.37%, 0.30%
     - 1.39%, 1.25%
     - sign-off (estimates)
   * - power on the workload, TT
     - 47.4 mW
     - 232.2 mW
     - sign-off (estimates)
   * - cells after synthesis
     - 26,775
     - 20,194
     - sign-off
   * - utilization of the core after routing
     - 61.27%
     - 74.59%
     - own check

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` built the 33 views of both levels from the release run in
56 s. The views are not part of the repository. They are rebuilt from a
checkout of the release commit by ``make signoff`` followed by
``make handoff``.

Open items
~~~~~~~~~~

Nothing is open against the specification's limits. The following are known
and stay open:

* Design review finding M2. With both imbalances present, receive
  compensation reaches about 28 dB of image rejection and transmit
  precompensation about 32 dB, because each ratio also collects the other
  side's imbalance. A quarter turn of every channel moves receive words by
  up to 1,319 LSB and transmit words by up to 603 LSB in the model. A joint
  solve of both imbalances for each group pair would remove it, but changes
  the solver and is not built.
* The tightest port budget, ``scan_in[2]`` of ``u_group0`` in the function
  mode, holds by 2.0 ps, and the tightest minimum budget, ``tone_in_data``
  of ``u_group0``, by 2.9 ps. The top's setup margin, 7.8 ps, is on a path
  from the ``tx_coef_ready`` port through hold buffers into the transmit
  stream.
* Five mutants survive, three at the top and two in the partition, within
  the bars. The run records give the reason for each.

Estimates and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every path into or out of an SRAM, the power of each level, and the
  static drop of each level and its sum rest on the kit's abstract,
  typical-only SRAM models and the specification's macro power, and are
  estimates.
* The kit has no layout for its SRAM macros, so they are empty cells in
  both GDS files, and DRC and LVS treat them as black boxes. Chip
  integration must replace them with the memories' own layout and repeat
  both checks.
* Timing is signed off at SS (setup) and FF (hold). The TT views are
  written for integration but no limit is judged at TT.
* The kit has no antenna rules, so no antenna check ran.
* The ECO stage's repair path ran once, on a scratch copy of the routed
  partition with raised aims (see the ECO record in the runs), and not in
  the release run, which had nothing to repair.
* The gate-level simulations of the sign-off command run without delay
  annotation. Timing rests on static analysis alone.
