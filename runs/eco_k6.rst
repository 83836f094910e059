ECO of release 1.2
==================

Release 1.2 fixes design review finding K6 by a functional ECO of the routed
release 1.1 top. The patch in ``eco/rtl.patch`` changes the crossbar alone
(Solleret-IQC specification, Taking part in a frame and ECO of release 1.2),
and the ECO's stages in ``flow/eco_top.mk`` lay it into the release 1.1
database that ``make`` rebuilds from the unchanged sources.

The frozen sources
------------------

``rtl/``, ``tb/``, ``constraints/``, the sign-off configurations of release
1.1 and the scripts of every release 1.1 stage are byte-equal to release 1.1.
The command below prints nothing; the Makefile gained only the two lines that
include the ECO's make files.

.. code-block:: text

   $ git diff --stat 60b8399 -- rtl tb constraints sim designs/iqc_top.json \
       designs/iqc_group.json signoff/iqc_top.toml signoff/iqc_group.toml \
       signoff/iqc_crossings.toml flow/settings_*.tcl flow/scan_procs.tcl \
       flow/floorplan_*.tcl flow/scan_swap.tcl flow/pdn_*.tcl flow/scan_stitch.tcl \
       flow/place*.tcl flow/cts_*.tcl flow/route.tcl flow/eco.tcl flow/finish.tcl \
       flow/abstract.tcl flow/gds_merge.py tools/synth.tcl tools/tools.mk

The top's stages rebuilt from them in this build gave a final netlist equal
to the clean release 1.1 run's (MD5 ``fbcca3de...`` for both).

K6 on the release 1.1 RTL
-------------------------

The new run ``test=late_enable +then=taking_part`` was first run on the release
1.1 RTL with the patched testbench. Partition 3's first antenna is enabled
during a frame and its pilot symbol runs 79 pairs across the frame end; the
frame end released every partition, so the next frame's words are those of a
partial symbol:

.. code-block:: text

   note late_enable: cycle 49747: pilot symbol of partition 3 from cycle 41935 to 49734, 79 pairs before the frame end at 49421
   BENCH FAIL late_enable: cycle 90430: transmit stream: word 0 is 40000000fcad03c5, expected 40000000fcad03c6
   BENCH FAIL late_enable: cycle 90462: transmit stream: word 32 is 400000000358fdfd, expected 400000000356fdfa
   BENCH FAIL late_enable: 41 checks failed

On the patched RTL every word of the run's five frames equals the model's.

Trials of the ECO stages
------------------------

Each row is one run of the ECO's stages on the release 1.1 top, in the flow's
own timing (SS setup, FF hold, function mode with ``scan_en`` free) or in a
sign-off run of ``signoff/iqc_top_eco.toml``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Outcome
     - Cause and fix
   * - first patch, route with every other net fixed
     - route stopped: no access point for the pins of a new AO332 and of an
       existing inverter (DRT-0073)
     - fixed M1 and M2 wires of held nets lay over the new cells' pins; the
       nets whose M1 and M2 wires cross a new cell are listed and rerouted
       too (``flow/eco_blockers.py``), 0 router violations
   * - the wait of one symbol as a 16-bit count compared with zero
     - setup -136.0 ps at SS, ``symbol_wait`` through a chain of six AND
       gates into ``partition_done``
     - a flag that falls with the count's last step hides the partitions
   * - the latch fed by the solver's start condition
     - setup -56.3 ps at SS, ``partition_done`` through the copied start
       condition into ``frame_member``
     - the latch takes a copy of the previous cycle when the solver's
       ``frame_start`` register follows the start cycle; +2.9 ps
   * - first sign-off run
     - equiv: 29 new registers differ from synthesis; the workload fails on
       the final netlist; hold -3.7 ps at FF on the new chain's last link;
       slew 0.41 ns on a new gate's input; ``[frozen]`` except listed names
       that its views do not count
     - the new flops had taken the clock of the nearest flop, a gated
       branch, and now take the nearest leaf of the free-running tree; a
       buffer on each new scan link; new gates of drive x1 take x2; the
       except list holds the 29 new clock sinks and the 32 swept gates
   * - second sign-off run
     - parasitics: 98 rerouted nets without parasitics on some pins
     - the new registers' names lacked the escaped bus brackets that the
       released registers carry, so extraction and the netlist named their
       pins differently; the names are escaped
   * - third sign-off run
     - every check passed but the ``nets_rerouted`` goal, 601 against at most
       580 (569 nets with new wiring and the 32 nets of the swept gates), and
       the checks that read the partition's own report, which this build
       lacked; mutant 105 (the wait's last-step compare inverted) survived
     - the goal is a target set before the first sign-off run, so the route
       list was narrowed instead (next rows)
   * - route list by pin bar: M2 only where it runs over a pin, and over the
       whole outline of a flop
     - 510 nets listed, route clean, but setup -0.2 ps in the flow:
       ``partition_done[2]`` drove 18.4 fF (0.6 fF in the release) to a new
       gate placed 56 um away
     - the stage stops on a miss
   * - buffers on the released outputs that the cones load, beside their
       drivers, and new flops beside the register they sample
     - held clock leaves shorted the new scan-enable wiring over a new flop
       on M2; with those leaves freed, setup -11.0 to -40.3 ps, since the
       rerouted leaves moved the latency of their other flops
     - left; the first cut of release 1.2 (1b0af74) took the third sign-off
       run's layout, with the goal in the pending list at 601
   * - route list by access point, M2 judged at the pins' access points
       alone
     - 39 held nets listed; the route ended with 42 violations (26 shorts,
       end-of-line and corner spacing) at the new flops' M2 pins and
       obstructions
     - the held M2 within 40 nm of a new cell's own M2 shapes is listed too
   * - route list by access point: a held net is listed where its M1 lies
       over a new cell, its M2 comes within 40 nm of a new cell's own M2
       shapes (a flop's pins and obstructions), or a new pin would keep
       fewer than two free access points (a via to an M2 track with no held
       M2 shape within the spacing of its landing); new cells more than
       30 um from the driver of a released net that they load hang behind a
       buffer placed beside the driver
     - 325 nets listed (248 new or changed, 77 held), route clean; setup
       +20.7 ps at SS in the flow (``partition_done[2]`` now drives a
       buffer beside it). The clean ``make signoff`` run at 39ba339 gave
       SIGNOFF PASS at both levels with ``nets_rerouted`` 353, but four of
       the eleven buffers sat on the partitions' ``corr_done`` nets, whose
       released loads had all been swept, and the maximum port budget of
       ``corr_done`` at ``u_group3`` fell to +2.0 ps (+12.3 ps at
       ``scan_in[2]`` in the first cut)
     - a buffer only where the driver's net keeps released loads
   * - as above, seven buffers
     - 321 nets listed (244 new or changed, 77 held), route clean; setup
       +20.8 ps at SS and hold +9.0 ps at FF in the flow; on the work build
       sign-off gave ``nets_rerouted`` 349, setup +36.2 ps, hold +8.2 ps,
       and the own port budgets +13.1 ps (max) and +3.6 ps (min)
     - the release takes this layout (commit c0173cc)

Mutant 105
----------

The release run's mutants check left mutant 105 alive: the wait's last-step
compare inverted, so the wait of one symbol ends after one cycle. No run had
a frame end that leaves only an unreleased, held partition enabled. Commit
6f805db adds such a frame end to ``test=taking_part`` (a fourth frame with
partition 0 alone, partition 1 collecting during it and left held, and a fifth
frame that must not start within a symbol). On the mutant, applied by hand to
a copy of the patched RTL with its assertions removed, the run fails:

.. code-block:: text

   BENCH FAIL taking_part: cycle 271088: link 0 antenna 2 tone 0: output fc2c09e3, expected fd8809dd (x fc2c09e3, partner fc2c09e3,  compensated)
   BENCH FAIL taking_part: 40 checks failed

The failures come from the early fifth frame's words; the status read that
checks the wait itself was not reached on that copy. The whole bench passes
on the patched RTL (16 of 16 items). The sign-off mutants check was not run
again after the change.

Figures
-------

The ECO column is the release 1.2 run at c0173cc; the first cut at 1b0af74
is given where it differs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 top
     - ECO
   * - cells added
     -
     - 193 (29 scan flops, 127 gates, 30 scan-link buffers, 7 buffers
       beside far drivers), and the fillers in the gaps beside them; 186 in
       the first cut
   * - cells removed
     -
     - 32 gates swept, and the fillers under new cells
   * - cells moved
     -
     - 0
   * - nets listed for the route
     -
     - 321 (244 new or changed, 77 held); 642 in the first cut (237 and 405)
   * - nets rerouted (sign-off, with the 32 removed)
     -
     - 349 (goal at most 580); 601 in the first cut
   * - setup at SS, sign-off
     - +37.0 ps
     - +36.2 ps; +28.9 ps in the first cut
   * - hold at FF, sign-off
     - +8.8 ps
     - +8.2 ps; +8.4 ps in the first cut
   * - setup at SS, flow
     - +21.9 ps
     - +20.8 ps; +4.7 ps in the first cut (``partition_done[2]`` loaded by
       a new gate 67 um away)
   * - hold at FF, flow
     - +9.1 ps
     - +9.0 ps

Picture
-------

``make picture-eco`` draws the part of the band that holds the new registers,
from the release 1.2 run's final DEF. New registers are dark red, new gates
and buffers red and the other cells grey; the wiring of the nets that the ECO
routed again is drawn by layer (M2 blue, M3 green, M4 orange, M5 purple, M6
brown, M7 cyan), and the held wiring is left out. The area spans x = 66.3 to
124.3 um and y = 251.8 to 333.8 um; 11 of the 193 new cells (buffers beside
far drivers and scan-link buffers) lie outside it.

.. image:: iqc_top_eco_band.png
