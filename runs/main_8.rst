Main run 8: the slew ECO on main run 7's route
===============================================

This run is ``make signoff`` at commit ba1d32e on main run 7's build folder.
The flow inputs of every stage up to the detailed route are unchanged by
content since main run 7 (commit 2ebc784, run from an empty build folder), so
their stamps matched and make rebuilt none of them. It ran the new ECO stage
(``make eco``, runs/eco_3.rst), the final stage (fill, extraction, GDS), the
timing reports, the views, the own checks and the whole sign-off run. Stages
ran at 8 threads. The layout differs from main run 7 in seven cells and two
nets, so main run 7's pictures (``main_7_layout.png``, ``main_7_clock.png``,
``main_7_congestion.png``) stand for it, and no new ones were drawn.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - ECO
     - 55 min, 48 of them in the detailed router (two passes, 31.4 GB peak)
     - 7 drivers swapped: 6 to SLVT, ``wire55659`` from BUFx2 to BUFx3 at
       SLVT and its 2 nets routed again; no router violation on or beside
       them
   * - Final stage, GDS, timing reports
     - 5 min
     - setup +11.6 ps at SS, hold +5.5 ps at FF (``flow/report_timing.tcl``)
   * - Own checks
     - 16 min, beside the sign-off run
     - all passed but ``clock_layers``, open on its pending row
   * - Sign-off run
     - 36 min at 4 cores
     - see below

Results
-------

The first sign-off run (commit ba1d32e) failed only ``electrical``, and only
because nothing failed under its pending row any more:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1081 s
           fail pending/slew/*: nothing fails under the pending row batch_splitter:electrical:slew/*: remove the row
   SIGNOFF FAIL batch_splitter (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The row was taken out (commit 59a0434) and ``make signoff`` ran again on the
same build with ``--record``, which rebuilt no stage:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1321 s
   PASS  slack        42 of 42 items passed, 1322 s
   PASS  clocks       16 of 16 items passed, 1869 s
   PASS  drc          3 of 3 items passed, 2111 s
   SIGNOFF PASS batch_splitter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   summary: clock_layers     own       open             5
   summary: passed: no own check failed outside signoff/pending, and the sign-off run passed or is open

``signoff run signoff/batch_splitter.toml --release`` ran beside it on the
same build, with its own ``--out`` folder, and passed as well (``SIGNOFF PASS
batch_splitter: 29 passed``, its record check comparing the figures with
``runs/signoff.csv``). The full lines are in runs/signoff_main_8.txt.

.. list-table::
   :header-rows: 1

   * - Check
     - Main run 7
     - Main run 8
   * - Sign-off verdict
     - SIGNOFF OPEN (electrical open)
     - SIGNOFF PASS (``--release`` passes too)
   * - Setup at SS, aging derate (sign-off)
     - +11.8 ps
     - +11.6 ps
   * - Hold, every mode and corner (sign-off)
     - +5.5 ps
     - +5.5 ps
   * - Data pins over 70 ps at SS
     - 2, worst 72.4 ps
     - 0, worst 67.6 ps
   * - Clock pins over 45 ps at SS / TT / FF (``clock_slew``)
     - 0 / 0 / 0, worst 36.4 / 30.1 / 27.7 ps
     - 0 / 0 / 0, worst 36.4 / 30.1 / 27.7 ps
   * - Clock trunk on M6 and M7 (``clock_layers``, corrected)
     - 79.2% of 9,923 um (81.8% of 9,526 um as first counted)
     - 79.2% of 9,923 um
   * - SLVT share (``slvt_share``)
     - 10.0% (7,454 of 74,506)
     - 10.0% (7,460 of 74,506)
   * - Power at TT
     - 55.8 mW
     - 55.8 mW
   * - Wire length
     - 615,373 um
     - 615,373 um

The worst data pins were read in a session at SS on the sign-off run's own
layout and SS parasitics, with the functional SDC: ``place41647/A`` 67.6 ps
(its driver ``_71335_`` is an OA211x2 at SLVT, the largest of its family, so
the ECO left it), then ``wire55901/A`` 65.9 ps; the two pins of main run 7 read
64.7 ps (``place54291/A``) and 52.0 ps (``wire55658/A``).

Sign-off again at commit 7932e90
--------------------------------

Commit 7932e90 replaced the derated timing report (``make derated-timing``,
runs/derated_timing_main_8.txt) and changed no flow input, so ``make
signoff`` on the same build rebuilt no stage and ran the own checks and the
whole sign-off run with ``--record`` again; ``signoff run
signoff/batch_splitter.toml --release`` ran after it on the same build.

.. code-block:: text

   summary: derated_timing   own       passed         101
   summary: clock_layers     own       open             4
   SIGNOFF PASS batch_splitter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   summary: passed: no own check failed outside signoff/pending, and the sign-off run passed or is open
   (--release) PASS  record       22 of 22 items passed, 0 s
   (--release) SIGNOFF PASS batch_splitter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The recorded figures in ``runs/signoff.csv`` came out equal to those of the
run at 59a0434, so the file did not change.

Not checked
-----------

No stage before the ECO ran in this run: the routed database is main run
7's, and ``make signoff`` from an empty build folder was last run for main run
7 (commit 2ebc784). The detailed router's 1,028 violations on reading the
routed wires back were not traced to a cause in this run; a later reading of
its router report found that each names a clock net with the tree builder's
double-spacing rule (runs/eco_3.rst, What the router reads back). The sign-off
``drc``, ``routing`` and LVS checks passed on the layout. The ECO route ran
two router passes, not the one that ``flow/eco.tcl``'s comment names.
