Joint estimate in the RTL
=========================

The solver computes the joint estimate of the Solleret-IQC specification
(Solver): a reduction unit one antenna behind the combining stage, a ring of
24 entries of 40 bits for each group's reduced system, the elimination run in
the rings between the two passes, and the array at its planned four
multipliers. Every word equals the reference model's, and the synthesized top
is within the sign-off's size limit of 51,000 cells (1.5 times the setting of
34,000), but it did not route in the band of the outline. Three designs were
made.

.. list-table::
   :header-rows: 1

   * - Design
     - Commit
     - Top cells
     - Registers
     - Synthesis estimate of the 814 ps clock
   * - release 1.0, separate ratios, 2 array multipliers
     - aac8aea
     - 20,194
     -
     - met
   * - release 1.0 logic at 4 array multipliers
     -
     - 22,401
     -
     -
   * - first joint RTL, four shared 24x25 multipliers
     - 30f3052
     - 55,344
     - 13,022
     - missed by 92 ps
   * - the same after an area pass
     - 19509dc
     - 55,255
     - 13,024
     - missed by 57 ps
   * - reduction unit rebuilt around the rings, lane pairs of 20x24
     - 4fe9433
     - 41,852
     - 11,509
     - solver met, tone_out port path missed by 15 ps
   * - the same with its operand selects decoded a cycle ahead
     - 317e98b
     - 42,360
     - 11,605
     - solver met, tone_out port path missed by 15 ps
   * - sign-off limit (1.5 x the setting 'cells')
     -
     - 51,000
     -
     -

The first design spent most of its cells in wide parallel logic: 9,640 in the
elimination and about 10,900 in control and operand selection, against 4,606
in the two rings. The third keeps the elimination in the rings, which turn
once for each of its steps, and feeds the lanes from registers through narrow
selects. Synthesized alone, its reduction unit is 20,360 cells: the
elimination 4,492, the two lane pairs 2 x 3,105, the rings 2 x 1,081 and the
reciprocals 2 x 666. The rings, the four multipliers that the rate needs, the
two reciprocals that one antenna window needs and the per-antenna operands
(couplings, kappa, ratios, energies, nu) come to about 11,100 cells before any
sequencing, so with the rest of the top at about 20,600 cells no design of
this arithmetic comes much below 34,000. The first design was over the size
limit, and the third is 8,648 cells within it (sign-off's count, 42,352).

Function
--------

At commit 317e98b every receive and transmit word equalled the model's on
the six cases (imbalance at 0.2 and 0.1 on 3-tap channels, spread over every
group pair, partial, saturation with image-heavy antennas, one enabled
antenna, one channel for every antenna and stream), and all twelve testbench
runs passed. A group's
elimination takes 234 cycles (26 when it falls back at once), a pair that
falls back 2,201 cycles, and the workload's frame 35,710 against 43,868. The
spread case puts its pilots in every group pair, so every pair solves; its
frame takes 41,956 cycles, and its words too match the model's. It was added
after the first four cases, which touch one pair only, and on its first run it
failed: the testbench loaded the matrices of groups 0 and 31 alone, so the
later pairs solved with the identity matrices left by an earlier scenario.
Loading every group's matrix for that case made it pass, with no change to
the RTL. Twenty-two patched
designs, six of them on the pass order, the fallback cause, the receive
writes, the ratio reads and the ring clearing, each stopped on its assertion.

The equivalence check proved the top's synthesized netlist (RTL of 317e98b)
equal to its RTL with the scan enable held low, with registers free rather
than paired one to one (its log lines are in ``tools/logs``).

Trial layout of the top
-----------------------

The third design (commit 28f37da, the same logic as 4fe9433) was placed with
the reduction unit's flops held in a region of the band between the matrix
SRAMs and the transmit SRAMs, by the data flow. Placement reached 78% of the
core, and its slow corner showed 20 failing paths, worst -126.8 ps, all from
the elimination's counters through the operand decode into the lanes:

.. code-block:: text

   Startpoint: u_solver.u_reduce.u_hermitian.position[2]$_DFFE_PP_
   Endpoint: u_solver.u_reduce.g_lanes[0].u_lanes.u_first.multiplicand_q[13]$_DFF_P_
                               -126.8   slack (VIOLATED)

Commit 317e98b decodes those selects a cycle ahead, which was not placed
again. The clock tree met setup (+7.4 ps) but global routing did not converge:

.. code-block:: text

   Total          7016647       1664642           23.72%            36 / 25 / 48834
   [WARNING GRT-9012] 12% of the die asks for more than detailed routing can fill,
   up to 453% near (87.8, 319.2) um.

The crowding sits at the region's west edge, where the combining stage's
buses cross into the reduction unit. A region that reached the east edge left
too little of the band for the rest (150% of the remaining area at global
placement). A third trial (commit 510ecd9, the selects decoded ahead) dropped the
region and let the band's logic into the strips beside the two middle
partitions. The clock tree stage reached -31.3 ps, but global routing left
95,868 tracks of overflow, worst at (132.2, 385.3) um, at the east edge of
``u_group2``, where only M7 crosses the partition.

A fourth trial (commit f963b6b) kept the band for the rest of the top and
held the reduction unit in the east strip beside the band and the two middle
partitions, 23 um wide and 341 um tall. The clock tree stage reached -62.1 ps
and global routing left 228,643 tracks of overflow, worst at the corner of
``u_group1`` where the strip meets the band, which every wire between the
reduction unit and the band must pass.

The area explains all three. The placed top holds 8,824 um2 of cells with its
taps, against 4,871 um2 of cells in the release run. The band between the
two middle partitions is 157.7 x 87.5 um, and after its four SRAMs and
their halos about 9,300 um2 of it takes cells, so the release logic filled
about half of it and the joint estimate fills it almost whole before the
clock tree and repair. At the 60% to 65% at which the release's band routed,
the top's logic needs about 14,000 um2, which the band and the strips beside
the middle partitions (about 6,000 um2 east and 2,000 um2 west) hold only if
the wires between them can cross where the partitions leave M7 alone, and
the trials show that they cannot. Three placements within the outline have
failed, the best with 48,834 tracks of overflow, so the top needs a larger
band, which moves the outline's die area goal, or an estimate with fewer
cells.

Band redesigned within the outline
----------------------------------

The outline stays at 159.9 x 626.16 um. The channels between rows 0 and 1
and between rows 2 and 3 carry nothing that the west strip cannot, so they
shrank from 10 um to the two partitions' halos (4 um), and the south strip
from 8 um to 3.8 um. The band grew from 87.48 um to 103.68 um. The matrix
SRAMs now stand one above the other at the band's west end, both mirrored so
that their pins face the band, and the transmit SRAMs at its east edge beside
the ``tx_coef`` pins, which leaves one open block of rows between them.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - band
     - 157.7 x 87.48 um
     - 157.7 x 103.68 um
   * - rows of the band free of SRAMs and halos
     - about 9,300 um2
     - about 11,000 um2
   * - channels between rows, south strip
     - 10 um, 8 um
     - 4 um, 3.8 um
   * - matrix SRAMs
     - side by side, pins facing a 16 um channel
     - stacked at the west end, pins to the east
   * - transmit SRAMs
     - stacked at x = 118.2 um
     - stacked at the east edge, x = 140.1 um
   * - utilization of the top's core at placement (own bound 80%)
     - 78% (first trial)
     - 78.0%

Three placements were made of the same netlist (commit 390e8a0's RTL), with
the top's global placement also driven by its congestion estimate. They differ
only in where the reduction unit may go.

.. list-table::
   :header-rows: 1

   * - Reduction unit
     - Setup after the tree (ps)
     - Overflow at global route
     - Setup at global route (ps)
   * - its flops in a region of 24.5 x 99.7 um across the band, at 75% density
     - +5.5
     - 1,751 tracks, up to 145% at (86.6, 319.2) um
     - -282.2
   * - the same region, and the east strip open for 50 um beside the band
     - +10.8
     - 10,630 tracks, up to 356% at (132.2, 365.9) um
     - -775.7
   * - no region, placed by wire length
     - +0.6
     - 0
     - -11.1

The placer closes a region that holds cells to every other cell, so a region
wide enough for the reduction unit took rows from the combining stage, whose
1,321-bit interface then crossed the region's edges. Without a region, the
placer spreads the solver between the matrix SRAMs' pins at x = 41 um and the
crossbar beside the partitions' pins, with the reduction unit in the middle
(the median x of each unit's cells in the final DEF):

.. code-block:: text

   u_solver.u_combine      2105 cells  x median  70.5 um
   u_solver.u_reciprocal    641 cells  x median  76.5 um
   u_solver.u_reduce       5080 cells  x median  93.3 um
   u_solver.u_array         928 cells  x median 101.6 um
   u_crossbar              1527 cells  x median 132.4 um
   u_tx_coef                215 cells  x median 152.6 um

The layout without a region was routed. Global routing left no overflow, the
router ended with no violation, and the ECO stage found no endpoint to mend:

.. code-block:: text

   eco: routed slack setup 14.7 ps at SS, hold 10.1 ps at FF
   eco: no endpoint below the aim, the routed database is kept

Port budgets of the partitions
------------------------------

The first routed layout of the redesigned band passed the whole sign-off of
the top apart from ``levels`` (the partition's GDS had been streamed again
after its last own run) and ``record``, but the own port budget check failed
on 83 outputs of ``u_group1`` at FF, in both modes:

.. code-block:: text

   FAIL budget min func FF u_group1: worst scan_out[1], outside -6.7 ps against 0.0 ps, margin -6.7 ps, 83 ports over

The crossbar now lies beside the ``corr_`` pins of ``u_group1``, so its
capturing registers sit a short wire from them. The top's hold check met its
10 ps on those paths (hold slacks from 27.7 ps), but it counts the time from
the partition's mean register clock to the pin, 38 to 48 ps at FF (10th to
90th percentile over every output), which the partition's budget does not
grant the top. Two ways of giving the top's hold repair the budget were
tried on the routing stage:

.. list-table::
   :header-rows: 1

   * - During the hold repair
     - Hold buffers
     - Setup after the route (SS)
     - Budget, min at FF
   * - a hold uncertainty of 60 ps at the capturing registers' clock pins
     - about 5,500, most on the scan inputs of the same registers
     - -95.2 ps
     - not measured, stopped
   * - the partitions' arcs scaled early from 0.95 to 0.62
     - 6,021 in all, against 4,357 before
     - +13.4 ps
     - every placement met, worst +2.8 ps (``u_group2``)

The second is in the flow. It adds 0.15 points of utilization (79.35% of the
core against the own bound of 80%). The top's output ports are left out of
it, since their own budget is the detector's.

While this was measured, the port budget check read the inputs of
``u_group0`` as infinite times and passed them with an infinite margin: the
timer finds arrivals only when a report asks for them, and the check read the
first partition's input pins before any report had. The check now times the
whole design first and takes only finite times, so that a port without one
fails; before the first of those changes it failed 50 inputs of ``u_group0``
with "no max time at the partition's cells". Earlier runs of the check may
have passed those inputs unmeasured in the same way.

Measured, the maximum budget of ``scan_in[2]`` of ``u_group0`` in the
function mode missed by 5.9 ps (575.6 ps against 569.7 ps). Those inputs run
about 125 um up the west strip from the south pins through two repeaters
(``BUFx2``, 54 ps and 49 ps at SS), and the top's own timing gave the path
83 ps of slack, since the partition's view counts its short path inside
rather than the 30% that the budget leaves it, so no repair strengthens it.
The clock tree stage now makes the repeaters of every ``scan_in`` run
``BUFx6f``.

Partition reused
----------------

The partition's RTL, constraints and layout scripts do not change with the
solver. A rebuild of its flow from the same inputs beside this RTL gave the
same final netlist and abstract as the release run at aac8aea, and the same
GDS apart from the dates that the GDS records carry
(``scripts/gds_digest.py`` sets those to zero before hashing, and gives
another digest for a copy with one byte changed):

.. code-block:: text

   3556296e29a07efc92e6aff6aa4e8757e50c4e10bbe784ff8ab7702eedd9078c  final.v (both)
   dbab5436f2af17bc661bcfc917911c595be24c4322b903a314d481e10c3781a1  iqc_group.lef (both)
   8b74b7ff0bacd75a75ae8427c95486abb7cd9fe61934e69bee0d8f58c4b2987d  final.gds, dates zeroed (both)

Not run
-------

The top was not routed, so none of its layout checks, the flat timing, the
clock tree and port budget checks, the scan shift simulation of the top or
the release bars ran on this design.
