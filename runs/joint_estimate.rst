Joint estimate, first RTL
=========================

The joint estimate of the Solleret-IQC specification (Solver) was written as
RTL in the top's solver: a reduction unit one antenna behind the
combining stage, two 40-bit accumulator rings for the reduced systems of a
group pair, a sequential elimination between the two passes, and the array at
its planned four multipliers. It is not in the design, because its first
synthesis is far over the top's cell limit.

Function
--------

Every receive and transmit word equalled the model's (``Top(joint=True)``) on
the five cases of that document: imbalance at 0.2 and 0.1 on 3-tap channels,
partial, saturation with image-heavy antennas, one enabled antenna and one
channel for every antenna and stream. All twelve testbench runs passed in the
simulator, and the sign-off command's checks passed at both levels on that
RTL:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 84 s
   figures: bench_solve_cycles=34993 bench_tones_per_kcycle=1000 bench_tone_latency_cycles=9
   PASS  coverage     3 of 3 items passed, 103 s
   PASS  mutants      2 of 2 items passed, 358 s
         note: survivor 97 (control): rtl/iqc_solver_hermitian.sv:501: the case match for
         'if (result_tag[0]) begin' stuck at 1, in the logic of u_solver.u_reduce.u_hermitian.piece_high

Twenty patched designs, four of them on the new pass order, fallback and
write rules, each stopped on its assertion. A group pair took 2,157 cycles
and the workload's frame 34,993 against 43,868.

Synthesis
---------

.. code-block:: text

   55344 cells, 13022 of them registers, area 12147.9; the clock of 814 ps is missed by 92 ps

.. list-table::
   :header-rows: 1

   * - Top's own logic
     - Cells
     - Registers
   * - release 1.0, 2 array multipliers
     - 20,194
     -
   * - release 1.0 at 4 array multipliers
     - 22,401
     -
   * - joint estimate, first RTL
     - 55,344
     - 13,022
   * - sign-off limit
     - 34,000
     -

By register names the reduction unit holds about 6,420 flip-flops and the
combining stage about 2,085, against about 1,900 bits that the two reduced
systems need. Most of the rest are operand and result stages around four
24x25 multipliers, which are that wide because the elimination shares them.
The slowest path runs through the chain of the first reciprocal's remainder.

Area pass
---------

A second pass kept the structure and took the reciprocal's remainder compare
apart. It moved the synthesis estimate from -92 ps to -57 ps but left the top
at 55,255 cells. Synthesized alone, the units are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - reduction unit, of which
     - 34,652
   * - elimination (4x4 solves)
     - 9,640
   * - four shared 24x25 multipliers with their adders
     - 8,035
   * - two accumulator rings
     - 4,606
   * - two reciprocals
     - 1,436
   * - control and operand selection
     - about 10,900
   * - combining stage
     - 7,193
   * - multiplier array at four multipliers
     - 5,127

Narrower multipliers would save 1,200 to 2,100 cells and fewer staging
registers cost logic to hold timing, so the structure itself has to change:
the elimination and the operand selection are wide parallel logic where a
sequential datapath around the rings would do. The rings, about 1,920 bits of
accumulator, and the four multipliers that the rate needs are the floor of any
design of this arithmetic.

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

Not run and open
----------------

No layout, netlist simulation or equivalence check was run on this RTL. A
bench gap was seen: a reduced system left uncleared after the first group
pair goes unnoticed, because every case puts pilots in one pair only. The next
step is an area pass (narrow multipliers for the reduction, one operand stage,
a reciprocal of two bits per cycle) with a case that spans several pairs,
before the top is placed again.
