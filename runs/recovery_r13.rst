Release 1.3 flow runs
=====================

Release 1.3 rebuilds the top with the partition's new minimum budgets, the
budgets timed in the top's repairs, scan chains ordered by clock leaf, spare
cells and leakage and drive recovery. Five runs of the changed flow were made
on working builds before the release run, each from the placed top onward
with the same partition. Figures are the flow's own, with global-route
parasitics in the routing stage and extracted ones in the ECO stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers and delay cells
     - Flow setup, hold (ps)
     - Outcome
   * - 1
     - budgets in all four scenes with both sides, no spares, scan order or
       recovery
     - 2,150 at the tree, 5,001 on the global routes
     - stopped in the ECO stage
     - SS-scene minimum budgets too strict
   * - 2
     - budget sides by corner; spares, scan order, shift-mode hold,
       recovery
     - 3,683 and 329
     - -0.2, +8.9
     - hold padding kept in hand; tone output budgets too strict
   * - 3
     - padding only below the margin, also at the tree; tone outputs left to
       the port constraints
     - stopped in the routing stage
     - -107.6 on the global routes
     - setup repair taken back whole
   * - 4
     - the tree keeps its padding
     - 2,064 more in the ECO stage
     - +7.8, +10.2
     - ECO stage padding kept in hand
   * - 5
     - padding only below the margin in the ECO stage too
     - 1,164 and 345
     - +5.1, +8.5
     - taken for the release

Run 1
-----

The first run timed every partition pin against both its maximum and its
minimum budget in all four scenes. The routing stage's hold repair then
inserted 5,001 buffers on 433 ends. On the global routes the crossbar's
``corr_word`` registers behind ``u_group2`` missed hold by up to 23.5 ps in
the SS scene:

.. code-block:: text

   u_crossbar.corr_word[673]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  494.9  471.4  -23.5 (VIOLATED)
   u_crossbar.corr_word[595]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  496.6  476.2  -20.4 (VIOLATED)

A minimum budget states the earliest change at FF. At SS the partition's
outputs change no earlier than 78.9 ps after its mean clock, against 30 ps in
the budget, so timing the budget there padded paths that never miss. Each
scene now takes the minimum budgets at FF and the maximum ones at SS, as the
port budget check measures them.

Run 2
-----

The spares, the scan order by clock leaf, the shift-mode hold repair with
delay cells and both recovery steps came in. The scan order cut the links
that cross a clock leaf from 10,430 to 1,044 of 11,590. The clock tree stage
then inserted 651 hold buffers and 78 delay cells. The routing stage's hold
repair inserted 2,672 buffers although only 136 ends lay below the margin,
at a worst of -1.7 ps, since the repair also pads ends that meet the margin
for the wires to come. The routed setup read -3.9 ps at the ``tone_out``
ports of ``u_group2`` and ``u_group3``, against the partitions' maximum output
budgets. On those pins the flow reads 47 ps to 53 ps stricter than the port
budget check (``budget_compare.rst``), since the top's port constraints take
a band register as their reference in the flow. The threshold recovery swapped
4,863 cells and brought the SLVT cells to 5.7% of the flow's count, with the
worst setup held at its start value of -0.2 ps.

Fixes: hold repair on the global routes pads only ends below the margin, and
the tone outputs and ``tone_in_ready`` are left to the top's port
constraints, which time the same paths to the FFT's and detector's budgets.

Run 3
-----

With padding only below the margin at the clock tree stage too, that stage
inserted 468 hold buffers, and the routing stage's setup repair, which also
watches hold, took all its changes back:

.. code-block:: text

   [INFO RSZ-9930] The repair is taken back (WNS -0.561, TNS -14.8, area +0.0%): it cost hold slack.

The global routes kept -107.6 ps of setup at ``scan_out[1]``. The clock tree
stage keeps its padding since.

Run 4
-----

The routing stage ended at +18.3 ps of setup before recovery and inserted
134 hold buffers. The drive recovery narrowed 7,018 cells in 29 sets and
left +3.6 ps on the global routes. Extracted, the routed hold read +4.1 ps
at 5 ends below the 8 ps aim, and the ECO stage's repair inserted 2,064
buffers for them, padding again ends that met the aim.

Run 5
-----

The ECO stage pads only ends below the aim: 6 buffers, hold +8.3 ps. The
threshold recovery then swapped 4,621 cells in 20 sets within 400 trials
(1,832 dropped by the guard), from +7.8 ps to +5.1 ps of setup, and the
typical Liberty leakage of the top's own cells fell from 182.8 uW to
123.5 uW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Run 5
   * - hold buffers, delay cells
     - 6,083, 0
     - 1,164, 345
   * - scan links crossing a clock leaf
     - 10,430 of 11,590
     - 1,044
   * - flow setup at SS, hold at FF (ps)
     - +20.8, +9.0
     - +5.1, +8.5
   * - design area of the flow with macros (um2)
     - 78,231
     - 77,632
   * - spares
     - none
     - 665 and 70 tie cells

Release 1.2's flow figures are those of the final stage of its release run. The
release run's sign-off figures, the classification of its cells and the
before-and-after table by class are in ``release13.rst``.

Not run on these builds: the sign-off command, the own checks and the
classification, which the release run makes.
