ECO of release 1.4
==================

Release 1.4 fixes design review finding G1 by a functional ECO of the routed
release 1.3 partition. A release now ends every pilot symbol under way: the
correlator's collecting bits, the open sums' whole state, the front stage's
tone and every queued or in-flight write-back are dropped in the release
cycle (Solleret-IQC specification, Collection and ``corr_done``). The patch
in ``eco/rtl.patch`` changes ``iqc_correlator`` and
``iqc_correlator_writeback`` alone, and the stages in ``flow/eco_group.mk``
lay it into the release 1.3 partition that ``make`` rebuilds from the
unchanged sources. The top's database is used as released, and only its GDS
takes the changed partition.

The frozen sources
------------------

``rtl/``, ``tb/``, ``model/``, the constraints and the scripts of every
release 1.3 stage are byte-equal to 7867cc9, so the command below prints
nothing. The Makefile gained one line that includes the partition's ECO.

.. code-block:: text

   $ git diff --stat 7867cc9 -- rtl tb model constraints tools/synth.tcl \
       tools/tools.mk tools/repair_hook.tcl flow/settings_*.tcl flow/scan_*.tcl \
       flow/floorplan_*.tcl flow/pdn_*.tcl flow/place*.tcl flow/cts_*.tcl \
       flow/route.tcl flow/eco.tcl flow/recover.tcl flow/finish.tcl \
       flow/abstract.tcl flow/spares.tcl flow/gds_merge.py

In the release run the rebuilt partition had release 1.3's digests
(``make eco-group-start``, before the patch stage), and the top's sign-off of
release 1.3 passed again on the same build.

G1 on the release 1.3 RTL
-------------------------

``make eco-g1-release13`` runs G1's two cases with the patched testbench and
model on the release 1.3 RTL. In the partition's run the last antenna is
disabled early in its pilot symbol and the partition is released, and the
antenna is enabled again before a later frame end. The release 1.3 RTL
accumulates the rest of the symbol into the cleared memories, sets the
antenna's complete bit and raises ``corr_done`` at once on part of a symbol:

.. code-block:: text

   BENCH FAIL release_in_symbol: cycle 904: STATUS after the dropped symbol (nothing complete) reads 0400ff00, expected 00000000 under mask ff000003
   BENCH FAIL release_in_symbol: cycle 1982: corr_done rose in cycle 1576, before the later symbol's last tone in cycle 1944
   BENCH FAIL release_in_symbol: cycle 2575: later symbol after the dropped one: 10 of 256 words differ from the model
   BENCH FAIL release_in_symbol: 9 checks failed
   BENCH FAIL dropped_symbol: cycle 49873: STATUS of partition 2 after the dropped symbol (nothing complete) at hop 3 reads 0100ff00, expected 00000000 under mask ff000003
   BENCH FAIL dropped_symbol: cycle 90783: transmit stream: word 0 is 40000000043b031c, expected 400000000443031f
   BENCH FAIL dropped_symbol: 41 checks failed

The top's run (``test=commit_mid_symbol +then=dropped_symbol``) does the
same through ``ANTENNA_ENABLE`` writes over the ring and real frame ends. On
the patched RTL both pass with every word equal to the model's, in the
sign-off testbench of both ECO configurations and in their gate-level runs.

The other new runs are the release in each cycle around a symbol's first
and last tone, a flush and a queued write (``release_window``), a release
with both sums open followed by another antenna's symbol and the same
antenna again in the same group (``open_sums``, design review B1), and an
enable in each cycle from F-3 to F+3 with the first pilot tone in each cycle
up to F+3 (``enable_window``, B2). ``make eco-release-bad`` undoes each
clearing and the count one at a time in a copy of the patched RTL, and a run
or an assertion catches every one of the ten cases.

The patch in the partition
--------------------------

The cone stage found 33 changed register inputs and no new register. Each
new value is the released one ANDed with the inverted release (32 inputs) or
ORed with the dropped-symbol term (``symbol_skipped``), so every released
cone is kept and one gate joins each register pin.

.. list-table::
   :header-rows: 1

   * - Cells added
     - Count
   * - AND2 on register inputs
     - 32
   * - OR2 on ``symbol_skipped``
     - 1
   * - dropped-symbol term (10 of its inputs on released nets)
     - 11
   * - buffer beside ``release_pin``
     - 1
   * - total, 44 in RVT and 1 in LVT
     - 45

No gate was swept and no start cell moved. 124 nets were routed again: 113 on
new or changed pins and 11 held nets beside new cells. The picture
(``runs/iqc_group_eco.png``, ``make picture-eco-group``) shows the part of
the partition that holds the new cells, with the wiring of those nets.

.. image:: iqc_group_eco.png
   :width: 600

Trials
------

Each row is one run of the partition's ECO stages on the release 1.3
partition, in the flow's own timing (SS setup, FF hold) or in a sign-off run
of ``signoff/iqc_group_eco.toml``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Outcome
     - Cause and fix
   * - whole new cones copied
     - 197 cells
     - The cone stage now keeps a released cone where the new value is the
       released one gated by one value, and puts one gate on the pin (45
       cells).
   * - gates matched at 4,096 patterns
     - ``flush[1:0]`` matched an ``antenna_enable`` bit
     - A gate is taken only where at least 64 patterns tell the candidates
       apart; ``flush`` is compared again on 64 times as many patterns.
   * - new cells placed at the mean of all their nets
     - setup -52 ps at SS after routing
     - The AND gates stood at the centre of ``release_pin``'s loads. Nets of
       more than 8 pins are now left out of a cell's target.
   * - placement by the cells' own nets
     - setup -1.8 ps at SS (``u_ingest.ts_antenna[1]`` to
       ``u_correlator.collecting[1]``)
     - The timing stage's repair moved one new gate to LVT: +3.6 ps.
   * - repair with the released nets kept from it
     - the repair took released loads behind new buffers in one run
     - The repair ignored the nets' setting; it is dropped, released cells
       stay locked and are checked unchanged, and a rewired released net is
       routed again and listed.
   * - first sign-off run, work build
     - 28 passed, ``record`` failed
     - ``runs/signoff.csv`` had no row for ``iqc_group_eco``; the release run
       writes it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Source
   * - partition cell area
     - 5,182.6 um2
     - 5,187.1 um2
     - sign-off of ``iqc_group`` and ``iqc_group_eco``
   * - partition power, workload at TT
     - 47.370 mW
     - 47.371 mW, goal 47.448
     - same
   * - partition setup at SS, hold at FF
     - +12.4 ps, +9.0 ps
     - +12.4 ps, +9.0 ps
     - same
   * - ECO flow timing, function mode
     - (none)
     - +3.6 ps SS setup, +8.7 ps FF hold
     - ``9_eco_check.txt``
   * - ECO flow timing, shift mode
     - (none)
     - +454.7 ps SS setup, +8.7 ps FF hold
     - ``9_eco_check.txt``
   * - cells after synthesis
     - 26,775
     - 26,867
     - sign-off, size
   * - cells added, removed, moved; nets rerouted
     - (none)
     - 45, 0, 0; 124 (goals 60, 0, 0; 160)
     - sign-off, frozen
   * - top cell area
     - 9,205.9 um2
     - 9,205.9 um2, limit 9,669
     - sign-off of ``iqc_top`` and ``iqc_top_eco``
   * - top power, workload at TT
     - 237.587 mW
     - 237.592 mW, limit 237.9
     - same (each copy counts with its own run's power)
   * - top setup at SS, hold at FF
     - +10.4 ps, +8.3 ps
     - +10.4 ps, +8.3 ps
     - same
   * - flat timing, function mode, SS setup and FF hold
     - +10.9 ps, +8.3 ps
     - +10.9 ps, +8.3 ps
     - own check on the assembled result
   * - port budgets, tightest maximum and minimum margin
     - +28.7 ps, +11.9 ps
     - +28.3 ps, +11.9 ps
     - own check on the assembled result
   * - top cells and nets changed
     - (none)
     - none: frozen 25 of 25 items with 0 changes
     - sign-off of ``iqc_top_eco``, frozen

The release 1.3 column is the same run's release sign-off and own checks of
the rebuilt release 1.3 levels, which equal the release 1.3 run's
(``runs/release13.rst``). The release run is in ``runs/release14.rst``.
