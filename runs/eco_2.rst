ECO run 2: post-route slew ECO, routed incrementally
====================================================

The script described here is ``flow/eco.tcl`` as of commit dc7c195. ECO run 3
(eco_3.rst) replaced it with the stage that the flow now runs.

``flow/eco.tcl`` is written as a stage between detailed route and the final
stage, and is not yet in the flow. It takes main run 6's routed database
(``routed.odb``, with fillers), repairs the data slew over 70 ps and the clock
slew over 45 ps at SS, repairs the hold that the edits move, legalizes only
the new and resized cells, routes the edited nets incrementally, refills and
writes ``eco.odb``. Every step ran at 4 threads, except the detailed route at
6.

Why the first ECO route failed
------------------------------

ECO run 1 reported 1,465,489 router violations at 30% of the first pass and
passed 37 GB. Its session extracted the routed database with OpenRCX before
the edits. ``extract_parasitics`` rewrites the wires of every net that it
reads. On main run 6's database, a session that counted each net's wire
before and after the extraction found:

.. code-block:: text

   rcx_probe: before 8751455 entries, 3918763 dbu
   rcx_probe: after 3862176 entries, 720767 dbu
   rcx_probe: 73378 nets changed

(the second figure is the wire shape count). All 73,378 nets had their wires
rewritten, with about a fifth of the shapes left, so the router of ECO run 1
started from rewritten wires. No route was run with an extraction in the
session to confirm this as the cause.

The same database, with five repair buffers upsized (BUFx3 to BUFx4) and
their 10 nets' wires destroyed, was routed without any extraction in the
session. The router kept every other wire, as it does for nets that hold a
routed wire on entry, and its first pass ended near a thousand:

.. code-block:: text

   Completing 10% with 0 violations.
   Completing 30% with 462 violations.
   [INFO DRT-0199]   Number of violations = 1081.
   [INFO DRT-0267] cpu time = 03:37:59, elapsed time = 00:37:55, memory = 28473.52 (MB), peak = 29697.70 (MB)

The 1,081 are metal spacing on M1 (244), M2 (829) and M3 (3), and 5 shorts,
spread over the die. That trial was stopped at the start of the second pass, to
free memory for the stage itself.

The stage therefore extracts in a session of its own (``flow/eco_extract.tcl``,
started by ``flow/eco.tcl``) and reads the SPEF into the session that edits
and routes. Note that the router's first pass still covers the whole die,
however small the edit: pin access took 4 min and the first pass 38 min at
6 threads, with a peak near 30 GB.

The repairs
-----------

The session loads both corners, reads the functional SDC and the SPEF, and
counts the pins as the flow's timer sees them (both corners with the slow
derate):

.. code-block:: text

   eco: before: 474 data pins over 70 ps, worst 111.2 ps at _89359_/A1
   eco: before: 17 clock pins over 45 ps, worst 72.7 ps at clkbuf_0_core_clk/A
   eco: before: setup at SS 22.9 ps, hold at FF -0.2 ps

The targets are 65 ps for data and 40 ps for clock pins, 5 ps under the
limits for the rerouted wires. The repairs run in this order:

#. The driver of every data pin over 65 ps is upsized one step within its
   family, in up to four rounds (348 swaps). Since every net keeps its
   extracted wire, the slews read after a swap are those of the routed net.
   This left 103 data pins over 70 ps, whose slew comes from the wire.
#. Clock drivers are upsized up to BUFx16f. Three were, and the other nets
   over the target were already driven by a BUFx16f.
#. Every net is estimated by placement and the SPEF is read back over it,
   so that the resizer estimates only what it adds. ``repair_design
   -slew_margin 10`` then inserted 338 buffers in 251 nets.
#. The clock port's net (``core_clk``, driven by the SDC's BUFx2 driving
   cell) gets a BUFx16f beside the port. Five tree nets were split
   in two, each half behind a BUFx12f, and three nets still over the target
   got a BUFx12f halfway to their loads.
#. ``repair_timing -hold -hold_margin 0 -setup_margin 10`` inserted 316 hold
   buffers.

.. code-block:: text

   eco: after sizing: 103 data pins over 70 ps, worst 111.2 ps at _89359_/A1
   eco: after buffering: 7 data pins over 70 ps, worst 111.2 ps at _89359_/A1
   eco: after buffering: no clock pins over 45 ps
   eco: after buffering: setup at SS 12.6 ps, hold at FF -27.8 ps
   eco: after hold repair: setup at SS 12.6 ps, hold at FF 0.0 ps
   eco: 304 cells resized, 2156 nets edited, 1488 wires destroyed

Of the 7 data pins left, 5 are on the ``scan_mode`` port's net, which is
repaired upstream and left alone here. The other two are the QN outputs of
``u_index_scanner.scan[406]`` and ``scan[409]`` (71.4 and 71.1 ps), which
neither the sizing nor ``repair_design`` changed. The worst clock pin read
43.7 ps (``clkload7/A``), and at least nine more were over 40 ps, so the
clock target was not met everywhere.

The incremental route
---------------------

The stage destroyed the wires of the 2,156 nets on a new, resized or moved
cell (1,488 of them had wires) and closed the incremental global route. The
detailed router then ran at 6 threads:

.. code-block:: text

   [INFO DRT-0267] cpu time = 00:25:12, elapsed time = 00:04:14, memory = 4103.73 (MB), peak = 4136.57 (MB)
   [INFO DRT-0199]   Number of violations = 8435.
   [INFO DRT-0267] cpu time = 03:32:45, elapsed time = 00:36:41, memory = 29155.58 (MB), peak = 30838.87 (MB)

The first pass ended with 8,435 violations, against 1,081 for the five-cell
trial, so the count stays in the thousands rather than the millions. Among
them are 3,205 shorts on M2 to M5, between the rerouted nets and the kept
wires. The second pass was at 6,633 violations at 40% when the session was
stopped, 64 minutes after the start and at 32.1 GB of peak memory, to free the
memory for main run 7's detailed route:

.. code-block:: text

   Completing 30% with 6633 violations.
   Completing 40% with 6633 violations.
   Terminated
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:04:05
   Maximum resident set size (kbytes): 32069304

No ``eco.odb`` was written. The second pass had taken about 13 minutes to
reach 40%, since the violations lie all over the die and nearly every region
of it is routed again. How many passes the route would have needed is not
known.

Results
-------

The figures before come from fresh sessions on ``routed.odb`` at one corner
each, with the stage's own extraction and the corner's derate, as the
sign-off runs it. The slew figures match main run 6's sign-off. The figures
after are the stage's own, in session and before the route, because no routed ECO
database exists.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (routed, extracted)
     - After the repairs (in session, not routed)
   * - Data pins over 70 ps at SS
     - 477, worst 111.2 ps (``_89359_/A1``)
     - 7, worst 111.2 ps, 5 of them on the ``scan_mode`` port's net
   * - Clock pins over 45 ps at SS / TT / FF
     - 17 / 5 / 2, worst 72.7 / 49.8 / 46.6 ps
     - 0 at SS (worst 43.7 ps), TT and FF not timed
   * - Functional setup at SS
     - +22.9 ps
     - +12.6 ps
   * - Functional hold at FF
     - +6.2 ps (-0.2 ps with the flow's slow derate)
     - 0.0 ps with the slow derate
   * - Router violations
     - 0 at the end of main run 6's route
     - 8,435 after the first pass, not routed to the end
   * - Cells added and resized
     -
     - 668 added (338 slew, 316 hold, 14 clock), 306 resized
   * - Run time and peak memory
     -
     - About 10 min to the route, 4 min of pin access, 37 min of first
       pass, stopped in the second; 32.1 GB

Note that the setup figure after includes the latency that the clock
repeaters add. The probe that left out the second pass of clock buffers kept
setup at +22.9 ps but left one clock pin at 55.2 ps.

Running the stage
-----------------

The stage runs in the flow's environment, as the post-tree repair does:

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow NUM_CORES=4 \
     run RUN_SCRIPT=$PWD/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_ROUTE_CORES=6 \
     ECO_INPUT=$PWD/build/batch_splitter/routed.odb ECO_OUTPUT=$PWD/build/batch_splitter/eco.odb

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``ECO_INPUT``
     - Routed database with fillers
   * - ``ECO_OUTPUT``
     - Database written after the route, the fill and ``global_connect``
   * - ``ECO_ROUTE_CORES``
     - Threads of the detailed route, ``NUM_CORES`` if unset
   * - ``FUNCTIONAL_SDC``
     - Functional constraints, set in ``flow/cts.mk``

The stage refuses to start the detailed route with less than 24 GB free or
while another ``detail_route.tcl`` runs. ``flow/eco_report.tcl`` gives the
data slew, setup and hold of a routed database at one corner
(``CHECK_ODB``, ``CHECK_SPEF``, ``CHECK_CORNER``), and stops on any report
line that it cannot read or on a slew limit other than 70 ps. With an SDC
that added a 50 ps limit on ``scan_mode`` it stopped as intended:

.. code-block:: text

   Error: eco_report.tcl, 63 report: scan_mode has a slew limit of 50.0 ps

Not checked
-----------

* The stage has never run to the end. The route, the antenna check, the
  fill, ``global_connect`` and the write are untested, and so is the router
  violation count read from ``eco_route_drc.rpt``.
* No figure after the ECO comes from a routed and extracted database. The
  in-session figures of the edited nets rest on placement estimates (clock
  wires on M5), and a rerouted net can come out longer.
* The 1,081 violations of the five-cell trial lie far from its edits, on
  M1 and M2 all over the die, on wires that the main route had left clean.
  Their cause was not found. They make every later pass cover the whole die.
* The hold repair ran with the slow derate at FF, as the flow does, and
  the shift mode was not repaired or timed.
* The clock buffers change the tree's latency. Skew, the clock layer rules
  and the port budgets that follow the tree were not checked after them.
