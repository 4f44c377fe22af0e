Implementation runs
===================

Each run of the flow that reached a stage or decided something is listed
below, oldest first. Trial runs used the first synthesis (``TABLE_DEPTH`` of 32)
in a work area of their own. The ``ci`` and ``place`` runs used ``build/`` and
the RTL at a depth of 24. Timing is at SS for setup and at FF for hold, with
ideal clocks and placement parasitics, from ``flow/report_timing.tcl``.
Overflow is the global placer's final overflow (it stops below 0.10) and its
routing congestion estimate, and from global route on the router's overflow. Runs
that stopped before detailed routing have no DRC count. From the clock tree on
the clocks are propagated. Figures marked "flow session" are the repair step's
own, with both corners loaded in one session, and the others come from
``flow/report_timing.tcl``, one corner a session. Area is the
standard cell area after placement and the utilization of the core with the
SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS / TNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - trial-1
     - power grid, failed (``PDN-0179``), 60 end caps in the keep-out
     -
     -
     -
     -
     -
     -
     - ``trial_floorplan.rst``
   * - trial-2
     - power grid, failed (``PDN-0179``), keep-out empty
     -
     -
     -
     -
     -
     -
     - ``trial_floorplan.rst``
   * - trial-3
     - floorplan with grid and scan swap
     -
     -
     -
     -
     -
     -
     - ``trial_floorplan.rst``
   * - trial-4
     - global placement, stopped by hand after 8 min in repair of ``scan_en``
     -
     -
     -
     -
     -
     -
     - ``trial_place_scan_enable.rst``
   * - trial-5
     - global placement, failed (``RSZ-3006``)
     -
     -
     -
     -
     -
     -
     - ``trial_place_scan_enable.rst``
   * - trial-6
     - detailed placement
     - -971.2, then -9.4 with the reset exception
     - -984.1, then -12.9
     - -19.3 / -1037.2
     - 0.10 / 1.025
     - not routed
     - not recorded
     - ``trial_place_timing.rst``
   * - ci-1
     - global placement, failed (a hook script renamed during the run)
     -
     -
     -
     - 0.10 / 1.026
     -
     -
     -
   * - ci-2
     - CI checks, failed (``PSM-0069`` on unplaced rows)
     -
     -
     -
     - 0.10 / 1.006
     -
     -
     - ``ci_supplies.rst``
   * - ci-3
     - CI checks, failed (3 SRAM stripes a net without a via)
     -
     -
     -
     - 0.10 / 1.006
     -
     -
     - ``ci_supplies.rst``
   * - ci-4
     - CI checks, passed
     -
     -
     -
     - 0.10 / 1.004
     -
     -
     - ``ci_supplies.rst``
   * - place-0
     - detailed placement (from ci-4)
     - -45.2
     - -104.3
     - -18.0 / -794.7
     - 0.10 / 1.004
     - not routed
     - 10,961 um2, 57.4%
     - ``place_1.rst``
   * - place-1
     - CI checks passed, detailed placement
     - 0.0 (worst slack +37.5)
     - 0.0
     - -18.2 / -921.7
     - 0.10 / 1.007
     - not routed
     - 10,934 um2, 57.3%
     - ``place_1.rst``
   * - cts-trials
     - clock tree in scratch, from place-1's placement, several settings
     - not timed (slew trials)
     -
     -
     -
     -
     -
     - ``cts_1.rst``
   * - cts-t14
     - clock tree and repair in scratch (settings as committed)
     - -38.1 (flow session)
     -
     - +3.2 (flow session)
     -
     - not routed
     - 1,610 hold buffers
     - ``cts_1.rst``
   * - grt-t1
     - global route and repair in scratch, failed at the congestion
       picture (``GUI-0019``)
     - -51.6 (flow session)
     -
     - +5.0 (flow session)
     - 0 after extra iterations
     - not routed
     -
     - ``cts_1.rst``
   * - main-2
     - global route, stopped by hand after 180 extra iterations with
       overflow left
     - -980.1
     - -7482.4
     - -17.3 / -525.2
     - 0.19 / overflow not cleared
     - not routed
     - 11,913 um2, 60.3%
     - ``route_1.rst``
   * - grt-diag
     - global route only, on main-2's tree, ten iterations a round
     -
     -
     -
     - 0 (28.9% usage)
     - not routed
     -
     - ``route_1.rst``
   * - place-2
     - detailed placement on a clean clone (commit 2dddb5d)
     - 0.0 (worst slack +26.6)
     - 0.0
     - -19.7 / -921.9
     - 0.10 (placement)
     - not routed
     - 11,008 um2, 57.4%
     - ``place_2.rst``
   * - main-3
     - ``make signoff`` from synthesis, started at 03:48 on the RTL of that
       time; stopped with the session before it was timed, no figures
     -
     -
     -
     -
     -
     -
     -
   * - main-4
     - ``make signoff`` to GDS and a whole sign-off run (RTL 00df6f3, flow
       84df8f3)
     - -47.3
     - -1,922.6
     - -25.8 / -56.7
     - 0 at global route (29.8% usage)
     - 4 (router), sign-off DRC passed
     - 11,920 um2 at global route, 59.5%
     - ``main_4.rst``
   * - main-5
     - global route, ring buffer RTL after the freeze, 4 threads
     - -22.7 (8 port paths)
     - -122.8
     - +6.9 / 0
     - 0 (27.96% usage)
     - not routed
     - 11,261 um2, 57.2%
     - ``main_4.rst``
   * - main-5 (cont.)
     - detailed route, fill and extraction of main-5, 8 threads
     - -15.1 (5 port paths)
     - -39.6
     - +6.7 / 0
     - 0 (27.96% usage)
     - 4 (router)
     - 11,261 um2, 57.2%
     - ``main_5.rst``
   * - cts-2
     - clock tree and repair on main-5's placement, with clock gate copies,
       4 threads
     - 0.0 (worst slack +1.8)
     - 0.0
     - -20.2 / -208.9
     -
     - not routed
     - 11,170 um2, 56.9%
     - ``cts_2.rst``
   * - main-6
     - ``make final`` and ``make signoff`` (commit e0513c4): port reset stages,
       gate copies, core_clk on the north edge, column gap, new grid, layer
       adjustments; 12 router threads
     - 0.0 (worst slack +22.9)
     - 0.0
     - +6.2 / 0
     - 0 (30.95% usage)
     - 0 (router)
     - 11,252 um2 at global route, 57.2%
     - ``main_6.rst``
   * - grt-trunk-0 to 2
     - global route stage on main-6's tree, 4 threads: as main-6, with a
       default-width rule on the clock trunk, and with M6 and M7 at
       adjustment 0 (whole stage)
     - 0.0 (worst slack +10.0, grt-trunk-2)
     - 0.0
     - +7.2 / 0 (grt-trunk-2)
     - 0 (27.98% usage, grt-trunk-2)
     - not routed
     -
     - ``grt_trunk.rst``
   * - eco-1
     - shift-mode hold repair on main-5's tree, post-route ECO on main run
       4's routed database, 4 threads
     - -27.3 (in session, before the route)
     -
     - +4.2 / 0 (in session)
     -
     - route stopped at 1.47 million
     -
     - ``eco_1.rst``
   * - eco-2
     - post-route slew ECO on main-6's routed database, extraction in a
       session of its own, 4 threads and 6 for the route
     - 0.0 (worst slack +12.6, in session)
     - 0.0
     - 0.0 / 0 (in session)
     -
     - route stopped at 6,633
     -
     - ``eco_2.rst``
   * - main-7
     - ``make signoff`` (commit 2ebc784): ``scan_mode`` buffer, slew margin
       20%, shift-mode hold repair, clock port buffers, clock slew repair and
       a slew stage on the global routes; 12 router threads
     - 0.0 (worst slack +11.8)
     - 0.0
     - +5.5 / 0
     - 0 (31.04% usage)
     - 0 (router)
     - 11,323.9 um2 at sign-off, 57.8% at global route
     - ``main_7.rst``
   * - tree-coarse
     - clock tree and global route stages on main-7's placement, 4 threads:
       clusters of 24 within 25 um, buffers every 40 um, branch buffers at
       20 um, M6 and M7 at adjustment 0
     - -24.3
     - -157.3
     - +2.1 / 0
     - not read
     - not routed
     - 11,265.4 um2 at global route, 57.2%
     - ``tree_trunk.rst``
   * - eco-3
     - ``make eco`` on main-7's routed database (commit ba1d32e), 8 threads:
       7 drivers swapped, one resized and its 2 nets routed again
     - 0.0 (worst slack +11.8, in session)
     - 0.0
     - +5.5 / 0 (in session)
     -
     - 1,028 on untouched nets, none at the rerouted ones (router)
     -
     - ``eco_3.rst``
   * - main-8
     - ``make signoff`` (commit ba1d32e) on main-7's build: stages to the
       route unchanged by content, then the ECO, final stage, views, own
       checks and the whole sign-off run
     - 0.0 (worst slack +11.6)
     - 0.0
     - +5.5 / 0
     - as main-7
     - 0 (sign-off ``drc``); the ECO's router read 1,028 on untouched nets
     - as main-7 but seven cells
     - ``main_8.rst``
   * - main-9
     - ``make final`` from an empty build folder in a fresh clone (commit
       7932e90, flow of ba1d32e), then ``make signoff`` at d949609: main-8's
       layout rebuilt byte for byte (``scripts/compare_builds.py``)
     - 0.0 (worst slack +11.6)
     - 0.0
     - +5.5 / 0
     - as main-7
     - 0 (sign-off ``drc``)
     - as main-8
     - ``main_9.rst``
   * - main-10
     - ``make final`` from the floorplan (commit ce2cbda): ``core_clk`` on
       the south edge, both clock trees built by ``flow/clock_tree.tcl``.
       An ECO that split the clock nets over 42 ps left its new nets
       unrouted twice and was taken back. Rebuilt by ``make final`` from an
       empty build folder at 7e0eaa6 with the same printed figures, then
       ``make signoff`` at c9d1f0d: SIGNOFF PASS, three own targets missed
     - 0.0 (worst slack +28.4, sign-off)
     - 0.0
     - +3.8 / 0 (sign-off)
     - 0 at global route
     - 0 (router, also in the ECO route)
     - 57.2% after global route
     - ``main_10.rst``
   * - main-11
     - main run 10 rebuilt to the route from an empty build folder (same
       printed figures), then the ECO with clock drivers resized (commit
       c3cabf4: 12 buffers to ``BUFx24``, routed in a second attempt after
       DRT-1231) and a round by threshold voltage (8c76203: 4 buffers to
       SLVT); ``make signoff`` at d6fe837: sign-off run SIGNOFF PASS, own
       clock slew checks failed (10 pins over 45 ps at SS, 1 at FF)
     - 0.0 (worst slack +29.0, sign-off)
     - 0.0
     - +1.8 / 0 (sign-off)
     - 0 at global route
     - 0 (router, also in the ECO route)
     - 57.3% (sign-off)
     - ``main_11.rst``
   * - main-12
     - every stage from an empty build folder at commit 735d117, with the
       global-route clock slew repair cutting nets over 20 fF into groups
       and repeating until none is over 38 ps; ``make signoff`` at 735d117:
       own clock slew checks passed (38.1 ps at SS), sign-off run SIGNOFF
       FAIL (shift-mode hold -8.6 ps at SS, port skew 58.86 ps, one V1.S.2
       marker)
     - 0.0 (worst slack +31.8, sign-off)
     - 0.0
     - -8.6 / -16.8 (sign-off, shift mode at SS)
     - 0 at global route
     - 0 (router, also in the ECO route); 1 marker at sign-off
     - 57.5% (sign-off)
     - ``main_12.rst``
   * - main-13
     - every stage from an empty build folder at commit 39162fc through the
       detailed route, with the clock slew repairs sharing loads among
       copies of the driver; the slew ECO stopped on hold at FF after it
       swapped the root buffer of ``core_clk``; with the hold ECO of commit
       247b7b0 the slew rounds and the hold ECO ran (389 cells, hold +20.9
       at SS and +6.4 at FF after their route); V1 corner ECO: 1 pair,
       none left; final layout: ``clock_depth`` passed, trunk 81.4% on
       M6 and M7 (under 84.0%); sign-off not run in this record
     - +3.3 (flow extraction, SS, after the hold ECO)
     - 0.0
     - +6.4 / 0 (flow extraction, FF, after the hold ECO; -14.9 before it)
     - 0 at global route
     - 0 (router)
     - not read
     - ``main_13.rst``

place-1 was repeated with the same results (``place_1.rst``). Between place-0
and place-1 only the functional SDC changed: its false paths
on the unstitched scan ports, which matched no path, were taken out. That
reran the flow from the netlist database, and the new placement met setup.
