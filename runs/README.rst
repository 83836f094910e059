Layout runs
===========

Each row is one run of the flow from placement to GDS, with the sign-off
figures where the whole sign-off ran on it. Slacks are at SS for setup and
at FF for hold, in the function mode, with extracted parasitics. Overflow is
that of the final global route, and the DRC count is the router's own
markers after detailed routing (the kit's deck reports only rules that stock
blocks also break, which sign-off does not judge). Area is the standard cell
area without fillers, taps and macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``iqc_group``
     - first route, leaf-hung SRAM clocks replaced by own buffers
     - GDS, sign-off (15 checks failed)
     - +35.1
     - 0
     - +1.9
     - 0
     - 0
     - 5,159
   * - ``iqc_group``
     - port buffers, hold margin 20 ps, scan enable names
     - GDS, views, SIGNOFF PASS
     - +5.7
     - 0
     - +10.5
     - 0
     - 0
     - 5,356
   * - ``iqc_top``
     - band tree below the gate nets
     - clock tree, stopped
     - -102.9
     - -17,777
     - -121.8
     - not routed
     - not routed
     - 
   * - ``iqc_top``
     - band tree from a pin at the root, partitions' routed views
     - GDS, sign-off (scan_en slew up to 901 ps, limit 294 ps)
     - +24.3
     - 0
     - +9.5
     - 0
     - 0
     - 5,349
   * - ``iqc_top``
     - scan enable nets freed for repair
     - GDS, sign-off (rtl, crossings, equiv failed)
     - +22.0
     - 0
     - +3.1
     - 0
     - 0
     - 5,462
   * - ``iqc_group``
     - solver at two multipliers (commit c3670a9), same layout flow
     - GDS, views, SIGNOFF PASS
     - +5.7
     - 0
     - +10.5
     - 0
     - 0
     - 5,356
   * - ``iqc_top``
     - solver at two multipliers (commit c3670a9)
     - GDS, sign-off (mutants, gatesim, ir, record failed)
     - +34.7
     - 0
     - +10.0
     - 0
     - 0
     - 4,814
   * - ``iqc_top``
     - M7 straps at 5.4 um and M8 at 10.8 um (commit 5c476ba, see top_ir.rst)
     - GDS, sign-off power, ir, levels, routing, drc, lvs, slack (all pass)
     - +17.3
     - 0
     - +9.4
     - 0
     - 0
     - not read
   * - ``iqc_group``
     - hold margins by kind of endpoint (see group_utilization.rst)
     - GDS, views, sign-off (only record failed)
     - +13.7
     - 0
     - +8.3
     - 0
     - 0
     - 5,238
   * - ``iqc_group``
     - first clean checkout, commit 79cabfb
     - GDS, views, SIGNOFF PASS
     - +0.1
     - 0
     - +8.2
     - 0
     - 0
     - 5,408
   * - ``iqc_top``
     - first clean checkout, commit 79cabfb
     - GDS, sign-off (only record failed)
     - +21.6
     - 0
     - +10.5
     - 0
     - 0
     - 4,856
   * - ``iqc_group``
     - second clean checkout, commit 8b24180
     - GDS, views, SIGNOFF PASS
     - +13.7
     - 0
     - +8.3
     - 0
     - 0
     - 5,238
   * - ``iqc_top``
     - second clean checkout, commit 8b24180
     - GDS, SIGNOFF PASS
     - +7.8
     - 0
     - +9.5
     - 0
     - 0
     - 4,871
   * - ``iqc_group``
     - third clean checkout, commit 97ab126
     - GDS, SIGNOFF PASS, release bars
     - +13.7
     - 0
     - +8.3
     - 0
     - 0
     - 5,238
   * - ``iqc_top``
     - third clean checkout, commit 97ab126
     - GDS, SIGNOFF PASS, release bars
     - +7.8
     - 0
     - +9.5
     - 0
     - 0
     - 4,871
   * - ``iqc_group``
     - release 1.0, clean checkout, commit aac8aea
     - ECO kept the route, GDS, SIGNOFF PASS, release bars
     - +13.7
     - 0
     - +8.3
     - 0
     - 0
     - 5,238
   * - ``iqc_top``
     - release 1.0, clean checkout, commit aac8aea
     - ECO kept the route, GDS, SIGNOFF PASS, release bars
     - +7.8
     - 0
     - +9.5
     - 0
     - 0
     - 4,871
   * - ``iqc_top``
     - joint estimate at 28f37da, reduction unit in a region of the band
     - global route, stopped on overflow
     - -126.8 (placed), +7.4 (clock tree)
     - -3,304 (placed)
     - -10.9 (clock tree)
     - 48,834
     -
     -
   * - ``iqc_top``
     - joint estimate at 510ecd9, no region, band logic allowed into the strips beside rows 1 and 2
     - global route, stopped on overflow
     - -31.3 (clock tree)
     - -285.7 (clock tree)
     - +2.3 (clock tree)
     - 95,868
     -
     - 8,824 (placed, with taps)
   * - ``iqc_top``
     - joint estimate at f963b6b, reduction unit in the east strip beside the band and the middle partitions
     - global route, stopped on overflow
     - -62.1 (clock tree)
     - -5,698.4 (clock tree)
     - +1.4 (clock tree)
     - 228,643
     -
     -
   * - ``iqc_top``
     - joint estimate at 390e8a0, band of 103.68 um, reduction unit's flops in a region of 24.5 um across the band
     - global route, stopped on overflow
     - +5.5 (clock tree), -282.2 (global route)
     - -28,781.5 (global route)
     - -12.6 (global route)
     - 1,751
     -
     -
   * - ``iqc_top``
     - the same region, the east strip open for 50 um beside the band
     - global route, stopped on overflow
     - +10.8 (clock tree), -775.7 (global route)
     - -54,453.5 (global route)
     - -38.0 (global route)
     - 10,630
     -
     -
   * - ``iqc_top``
     - band of 103.68 um, no region
     - GDS, sign-off (levels failed on a restreamed partition GDS; own port budget missed by 6.7 ps)
     - +20.1
     - 0
     - +9.2
     - 0
     - 0
     - 9,413
   * - ``iqc_top``
     - the same, hold repair with the partitions' arcs scaled early to 0.62
     - GDS (port budget of ``scan_in[2]`` missed by 5.9 ps)
     - +13.4 (flow)
     - 0
     - +9.7 (flow)
     - 0
     - 0
     -
   * - ``iqc_top``
     - release 1.1 at 60b8399, the same with ``BUFx6f`` on the ``scan_in`` runs, clean checkout
     - GDS, SIGNOFF PASS, release bars
     - +37.0
     - 0
     - +8.8
     - 0
     - 0
     - 9,669
   * - ``iqc_top_eco``
     - ECO on the release 1.1 top, route list by cell outline, working build
     - GDS, sign-off failed on parasitics (new registers' names unescaped)
     - +28.9
     - 0
     - +8.4
     - 0
     - 0
     - 9,693
   * - ``iqc_top_eco``
     - route list by pin bar, working build
     - ECO timing stage stopped
     - -0.2 (flow)
     -
     - +8.9 (flow)
     - 0
     - 0
     -
   * - ``iqc_top_eco``
     - first cut of release 1.2 at 1b0af74, clean checkout
     - GDS, SIGNOFF OPEN (``nets_rerouted`` 601 against 580)
     - +28.9
     - 0
     - +8.4
     - 0
     - 0
     - 9,693
   * - ``iqc_top_eco``
     - route list by access point, 11 far-driver buffers, at 39ba339, clean
       checkout
     - GDS, SIGNOFF PASS (``nets_rerouted`` 353; ``corr_done`` budget +2.0)
     - +37.0
     - 0
     - +7.8
     - 0
     - 0
     - 9,694
   * - ``iqc_top_eco``
     - release 1.2 at c0173cc, clean checkout, 7 far-driver buffers
     - GDS, SIGNOFF PASS (``nets_rerouted`` 349)
     - +36.2
     - 0
     - +8.2
     - 0
     - 0
     - 9,694
   * - ``iqc_top``
     - release 1.3 flow, run 2 (spares, scan order, recovery), working
       build
     - GDS
     - -0.2 (flow)
     -
     - +8.9 (flow)
     - 0
     - 0
     -
   * - ``iqc_top``
     - release 1.3 flow, run 5, working build
     - GDS
     - +5.1 (flow)
     -
     - +8.5 (flow)
     - 0
     - 0
     -
   * - ``iqc_top``
     - release 1.3 flow at b6acc17, clean checkout
     - GDS, SIGNOFF PASS; classification and a bad input of the own checks
       failed on the spares
     - +12.7
     - 0
     - +8.4
     - 0
     - 0
     - 9,095
   * - ``iqc_top``
     - release 1.3 at 7867cc9 (layout of 08ebb4e), clean checkout, the
       partition with threshold swaps
     - GDS, SIGNOFF PASS, every own check
     - +10.4
     - 0
     - +8.3
     - 0
     - 0
     - 9,206
   * - ``iqc_group``
     - release 1.4 ECO at da12d56 on the rebuilt release 1.3 partition,
       clean checkout: 45 cells added, 124 nets rerouted
     - GDS, views, SIGNOFF PASS (``iqc_group_eco``)
     - +12.4
     - 0
     - +9.0
     - 0
     - 0
     - 5,187
   * - ``iqc_top``
     - release 1.4 at da12d56, the release 1.3 top frozen with the changed
       partition's GDS merged
     - GDS, SIGNOFF PASS (``iqc_top_eco``), every own check
     - +10.4
     - 0
     - +8.3
     - 0
     - 0
     - 9,206
   * - ``iqc_group``
     - release 1.5 RTL and port hold shift, work build and clean checkouts
       at 68624e9 and a2cd823 (byte-equal layouts)
     - GDS, views, SIGNOFF PASS
     - +6.2
     - 0
     - +8.4
     - 0
     - 0
     - 5,195
   * - ``iqc_top``
     - release 1.5 RTL, work build and clean checkouts at 68624e9 (top's
       gate-level and mutant runs failed on the testbench's ready draws)
       and a2cd823 (byte-equal layouts)
     - GDS, SIGNOFF PASS, every own check
     - +9.7
     - 0
     - +8.4
     - 0
     - 0
     - 9,176

Records
-------

- ``release15.rst``: the release 1.5 runs, the tests that fail before the
  mends, the hold padding at the partition's inputs before and after, the
  failure of the top's gate-level and mutant runs at 68624e9 and its cause,
  and the surviving mutants.
- ``release14.rst``: the release 1.4 run of ``make signoff`` at all four
  configurations, the ECO's sign-off and the own checks on the assembled
  result.
- ``eco_g1.rst``: the ECO of release 1.4, G1's cases on the release 1.3 RTL,
  the cells and nets that the patch changed, its trials and the figures
  before and after. ``iqc_group_eco.png`` (``make picture-eco-group``) shows
  the part of the partition that holds the new cells.

- ``release13.rst``: the release 1.3 runs of ``make signoff``, its own
  checks, its targets and the cells of the top by class before and after.
- ``recovery_r13.rst``: the five working runs of the release 1.3 flow and
  what each decided.
- ``classify_r12.rst``: the cells that the layout added to the release 1.2
  top, by cause, path class and place, and the flow-to-sign-off hold slack.
- ``budget_compare.rst``: the top's budget constraints against the port
  budget check on the release 1.2 layout, port by port
  (``budget_compare_r12.txt``).
- ``eco_k6.rst``: the ECO of release 1.2, its K6 run on the release 1.1 RTL
  and each trial of its stages.
- ``eco_route.rst``: the ECO route with every other net held, tried on the
  release 1.1 top.
- ``group_route.rst``: SRAM clocks, port buffers and the hold margin of the
  partition.
- ``top_trunk.rst``: how the band's tree is built below the top's trunk.
- ``top_backpressure.rst``: the back-pressure run that failed on the
  synthesis reading and the netlists, traced to a race in the testbench.
- ``top_ir.rst``: where the top's static drop accrued, and the grid that
  halved it.
- ``group_utilization.rst``: hold buffers by stage and the hold margins
  derived for each kind of endpoint.
- ``group_setup.rst``: the partition's twenty worst setup paths.
- ``clean_signoff.rst``: the runs of ``make signoff`` from a clean
  checkout, the last of them the release run.
- ``joint_estimate.rst``: the RTL designs of the joint estimate, the trial
  layouts of the top, the band redesigned within the outline and the
  repairs that keep the partitions' port budgets.
- ``handoff_sdc.rst``: the hand-off SDC views written as plain SDC and read
  back alone.
- ``eco.rst``: the ECO stage's repair path on a scratch copy of the routed
  partition.
- ``flat_timing.rst``, ``clock.rst``, ``port_budgets.rst`` and ``ir.rst``:
  the integration reports of flat timing, the core clock, the port budgets
  and the static drop through the hierarchy.

In the first top run that passed every layout check, the sign-off measured 396 ps of clock latency and 21 ps
of skew over the top's own registers, 40 ps of clock slew and 1.80% of
static drop. Its three failed checks were then listed as open.

The own checks read both sign-off runs. Flat timing of the function mode
across both levels gave +18.1 ps of setup at SS and +3.1 ps of hold at FF,
with no endpoint failing. The clock tree check found 405.1 ps of insertion
and 22.4 ps of skew at SS from the top's ``clk`` pin over 34,448 sinks, with
the band's mean 3.3 ps from the partitions' mean. The shift mode's flat
timing and the port budget check were not run on these layouts.

The last runs, with the solver at two multipliers, passed every layout and
timing check at both levels. The top's netlist simulation fails
``test=backpressure`` from every start, as the synthesis reading of the RTL
does, while the RTL itself passes in the simulator. Its mutant check could
not start for the same reason. Its power, drop and levels checks first failed
because the partition's run was emptying its folder at that moment. Run again
on their own with ``--only power,ir,levels``, power and levels passed, and the
static drop read 2.71% on VDD and 2.55% on VSS against the top's 2.0%, with
232 mW in all once each partition carries its own measured power.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 357 s
           fail drop/VDD: 2.7083 % (at most 2), 19 mV at u_group0 (71.451, 69.393)
           fail drop/VSS: 2.5453 % (at most 2), 17.8 mV at u_group3 (71.45, 559.419)

The second run of ``make signoff`` from a clean checkout, at commit 8b24180,
gave SIGNOFF PASS at both levels, and every own check, the scan shift
simulation and the four-state reset check passed with it
(``clean_signoff.rst``). Its figures are in ``signoff.csv``, written by that
run with ``--record``, and the layout pictures are of its routed databases.
The third run, at 97ab126, and the release run, at aac8aea, recorded the
same figures, and the release bars passed on the databases of each.

``iqc_top_route_full.png`` shows the routed top of release 1.5 (the clean
run's databases) whole, ``iqc_top_route_band.png`` its band between ``u_group1`` and
``u_group2``, and ``iqc_top_route_small.png`` the whole top at the README's
size, all drawn by ``make pictures-routed`` (the small one scaled down from
the whole one) from that run's build. ``iqc_top_route.png`` is the top of release 1.0.
