ECO route trial on the release 1.1 top
======================================

Release 1.2 adds a few dozen cells to the routed release 1.1 top, and design
review finding E5 asks that only the changed nets are routed again, with every
neighbour and the clock trunks left as they are. ``flow/eco_route.tcl`` does
this, and ``scripts/eco_wires_held.py`` proves it on the DEFs before and after.

Trial
-----

``tests/cases/eco_route/trial_edit.tcl`` starts from ``final.odb`` of the top.
It takes the wires off the 30 signal nets of the crossbar's cells that lie
nearest the crossbar's centre in the band, and splits three longer crossbar
nets (15 um or more) with a ``BUFx2_ASAP7_75t_R`` each. That leaves 36 nets
without wires, three of them new.

The fillers fill every row gap of the routed top, so each buffer is placed on
the nearest run of filler and decap sites that is wide enough for it. Only the
fillers under the buffer are removed (four in the trial), and
``filler_placement -prefix ECO_TRIAL_FILL_`` fills the gaps left beside it
(seven new cells). The prefix is needed because the default one would
give a new filler the name of a removed one on another master. A comparison
of the COMPONENTS sections of the start and end showed no other cell moved,
renamed or resized.

The route ran with the flow's layers (signals M2 to M7, clocks M4 to M7), its
layer adjustments and both corners' timing loaded, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Nets routed
     - Other nets changed
     - Rule check
     - Detailed route
   * - Plain global and detailed route
     - 36
     - 39
     - 0 violations
     - 1.5 s
   * - Other nets dont_touch
     - 36
     - 39
     - 0 violations
     - 1.6 s
   * - Other nets' wires FIXED (``eco_route.tcl``)
     - 36
     - 0
     - 0 violations, 0 wiring faults
     - 1.8 s

The whole script took 7.4 s of wall time and 1.5 GB. Of that, the global
route took 1.4 s and the detailed route 1.8 s, and the rule check of the whole
layout took 0.8 s. The detailed route started from 56 violations and had none
after its first repair iteration. Against the release DEF, 25 of the 36 nets have
new wiring, and the router put the other 11 back exactly as they were.

Cause and fix
-------------

The router loads routed nets and moves them where a new wire needs room, and a
dont_touch net is no exception. In the first run it moved 39 nets around the
crossbar (for example ``_04829_``, whose M2 jog moved from x = 126.441 to
126.405 um). A wire of type FIXED stays where it is, so the script sets every
other net's wires to FIXED for the route and gives each net its own wire type
back afterwards. With FIXED wires alone the geometry was already held, but the
DEF then read ``+ FIXED`` for every held net, which the check counts as a
change.

Check
-----

``eco_wires_held.py`` compares each net's wires, vias and patches as a set,
in NETS and SPECIALNETS. On the trial it passed against the unrouted start and
against the release DEF:

.. code-block:: text

   listed nets: 36, rerouted nets: 36
   PASS every net outside the list keeps its wiring

On a copy of the end in which ``move_held_wire.py`` had moved the first point
of the clock net ``clknet_leaf_3_clk`` by 36 nm, and on one in which a listed
net had lost its wiring, it failed:

.. code-block:: text

   FAIL held net changed: 1: clknet_leaf_3_clk
   FAIL listed net unrouted: 1: eco_trial_net122361

Open
----

New wires keep the plain spacing, but not the clock rule's wider one
(``CTS_NDR_0``), beside held clock wires. The rule check reports none of them
as violations, but the router's own note counts 50 such places (DRT-9801),
where the release layout has none. Two cures were tried. The first gave the
changed nets the clock rule's spacing for the route, which left 967 violations
at their pins. The second put blockages beside the held clock wires on M4 to
M7. They overlapped the held wires and the router stopped with 17,215
violations, although 7 places were left once the blockages were removed. The
coupling of these places is covered by the sign-off timing on extracted
parasitics.

A changed net loses all of its wires, so a clock leaf net that gains a new
flip-flop is routed again as a whole. The trial has no such net.
