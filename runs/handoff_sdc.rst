Stand-alone SDC views in the hand-off
=====================================

The release 1.0 hand-off delivered ``iqc_group_func.sdc``,
``iqc_group_shift.sdc``, ``iqc_top_func.sdc`` and ``iqc_top_shift.sdc`` as
copies of ``constraints/``, beside the three files that they source. Those
files call the flow's own Tcl (``info script``, ``source``, an environment
variable) and the sign-off command's helper, whose ``at_mean_arrival`` gives
every port delay a reference pin at one register near the mean clock
arrival. The helper exists only on this machine, and the reference pin can
be resolved only in a session of the final layout, so chip integration could
not read the views.

Fix
---

``make handoff`` now writes the SDC views out of a session of each level's
final database at one corner, with the corner's extracted parasitics and the
flow's constraints read after the clock tree, and replaces every reference
pin by the arrival that the timer used there (``flow/handoff_sdc.tcl``).
Maximum input and minimum output delays take the late arrival, and the others
the early one. The result is one file for each level, mode and corner,
because the reference arrival moves by 127 ps (early) to 149 ps (late)
between SS and FF at the top. ``constraints/`` is unchanged.

Each file is then read by ``flow/handoff_sdc_check.tcl`` in a fresh session
that loads the kit's LEF and Liberty, the SRAM views, the delivered netlist
and SPEF, and at the top the delivered partition LEF and the partition
Liberty of the same mode and corner. The file runs in an interpreter that
knows only SDC commands, so any other command fails with its line, and a
warning while reading (a name that matches nothing) or a missing file fails
too. The session then reports the worst slack of every path from an input
port and to an output port and compares each with the flow's constraints on
the final layout. Inputs must agree within 0.01 ps, and outputs may not read
higher. The kit has one set of extraction rules, so the partition's TT check
reads the SS parasitics, which are identical to the TT ones.

Before and after
----------------

The first row is the check run on the release 1.0 views in
``/var/cache/rel10-build/handoff``, with
``make handoff-sdc-check SDC=FILE SDC_LEVEL=LEVEL SDC_MODE=MODE``.

.. list-table::
   :header-rows: 1

   * - Views
     - SDC files
     - Check
     - ``make handoff``
   * - release 1.0
     - 4, and 3 sourced files
     - all 4 fail at line 1 (``invalid command name "info"``)
     - 33 views, 57 s
   * - now
     - 12
     - all 12 pass
     - 38 views, 107 s

.. code-block:: text

   FAIL sdc iqc_group_func.sdc: line 1: invalid command name "info"
   FAIL sdc iqc_top_func.sdc: line 1: invalid command name "info"
   PASS sdc iqc_group_func_SS.sdc: 1150 port paths, inputs within 0.0002 ps, outputs up to 12.7205 ps below the flow's constraints
   PASS sdc iqc_group_func_TT.sdc: 1150 port paths, inputs within 0.0001 ps, outputs up to 15.9224 ps below the flow's constraints
   PASS sdc iqc_group_func_FF.sdc: 1150 port paths, inputs within 0.0001 ps, outputs up to 8.5829 ps below the flow's constraints
   PASS sdc iqc_top_func_SS.sdc: 1454 port paths, inputs within 0.0003 ps, outputs up to 38.9549 ps below the flow's constraints
   PASS sdc iqc_top_func_TT.sdc: 1454 port paths, inputs within 0.0002 ps, outputs up to 25.1790 ps below the flow's constraints
   PASS sdc iqc_top_func_FF.sdc: 1454 port paths, inputs within 0.0002 ps, outputs up to 20.9177 ps below the flow's constraints

The shift mode gives the same figures. Output paths read lower because a
plain delay earns no credit for the clock path that the reference register
shares with the register behind the port, which is longest at the top,
where the trunk is common. The worst port slacks stay positive:

.. list-table::
   :header-rows: 1

   * - Level, corner, check
     - Worst output port
     - Flow's constraints (ps)
     - Delivered SDC (ps)
   * - ``iqc_group``, SS, setup
     - ``tone_out_data[8]``
     - 45.0
     - 38.5
   * - ``iqc_group``, FF, hold
     - ``corr_data[122]``
     - 31.0
     - 27.8
   * - ``iqc_top``, SS, setup
     - ``tx_coef_index[0]``
     - 134.0
     - 95.0
   * - ``iqc_top``, FF, hold
     - ``tx_coef_data[5]``
     - 48.3
     - 27.3

The reference registers arrive at 148.1 ps early and 177.7 ps late in the
partition at SS, and at 367.7 ps and 424.2 ps at the top, from the clock
port.

Bad inputs
----------

``make handoff-sdc-bad`` reads each case in ``tests/cases/handoff/`` and a
file that does not exist against the partition's delivered views, and fails
unless every one fails with the message named in its first line:

.. code-block:: text

   flow-procedure: FAIL sdc flow-procedure.sdc: line 4: invalid command name "at_mean_arrival"
   sourced-helper: FAIL sdc sourced-helper.sdc: line 4: invalid command name "source"
   unmatched-port: FAIL sdc unmatched-port.sdc: 1 lines of warnings or errors while reading, see build/h1/handoff/work/case_unmatched-port/reports/unmatched-port.read.log
   absent: FAIL sdc absent.sdc: no file tests/cases/handoff/absent.sdc

Times
-----

The run used 4 threads on the release databases, with
``make handoff HANDOFF_FLOW=/var/cache/rel10-build/flow
HANDOFF_SIGNOFF=/var/cache/rel10-build/signoff HANDOFF=build/h1/handoff``.
Each SDC view took 2 s to 4 s for both sessions, 36 s for the twelve, and
the whole target 107 s against 57 s before. The bad inputs take 3 s. A
missing input still stops the target at the first view that needs it
(``handoff: no view build/h1/empty/iqc_group/final.gds``).

Not checked
-----------

The views were read by OpenSTA 3.1.0 as well (``iqc_group_func_SS.sdc``
only, with no warning, and ``tone_out_data[8]`` at 38.56 ps), but by no
other timer and not by the sign-off command. Paths between registers are not
compared, since their constraints are written unchanged. ``iqc_group_budget.tcl``
is still the flow's own file, which needs the sign-off command's helper to
be read.
