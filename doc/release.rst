Solleret-IQC release 1.0
========================

Release 1.0 is the implementation of Solleret-IQC at commit aac8aea: the
joint transmit and receive IQ imbalance compensator for a 32T32R radio unit,
built in ASAP7 at 1228.8 MHz as ``iqc_top`` with four placements of the
hardened partition ``iqc_group``. It is signed off. One run of
``make signoff`` from a clean checkout at that commit gave SIGNOFF PASS at
both levels with every own check passing, and ``signoff run --release`` on
the databases of that run passed at both levels. Later commits change only
documents and run records.

Contents
--------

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
-----------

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
-------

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
--------------

``make handoff`` built the 33 views of both levels from the release run in
56 s. The views are not part of the repository. They are rebuilt from a
checkout of the release commit by ``make signoff`` followed by
``make handoff``.

Open items
----------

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
------------------------------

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
