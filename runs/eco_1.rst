ECO run 1: shift-mode hold and post-route ECO
=============================================

This run tried two additions to the flow. ``flow/shift_hold.tcl`` repairs
hold in scan shift at the end of the post-tree step, after the functional
repair. ``flow/eco.tcl`` is a stage that takes a routed database and fixes the
last clock slew, functional and shift-mode misses in place. The first was
tried on the ring-buffer tree database of run main-5, the second on the
routed database of main run 4. Both ran at 4 threads.

Neither script was in the flow when this run was made. The shift-mode repair
went into the post-tree step for main run 7, split into ``flow/modes.tcl``
(the mode switch) and ``flow/shift_hold.tcl`` (the repair). The ECO script of
this run was replaced by the one of ECO run 2.

Shift-mode hold at the tree
---------------------------

Main run 4's sign-off found shift-mode hold misses from ``scan_in[*]`` into
the first flop of a chain (-75.8 ps at SS, -29.9 ps at FF), because the flow
repaired against the functional SDC only.

OpenROAD 26Q2 has OpenSTA's modes and scenes, and ``repair_timing`` does
work across them: in a session built for it, one ``repair_timing -hold``
over four scenes (both modes at SS and FF) took shift hold from -15.3 and
-14.1 ps to +25.7 and +5.2 ps and functional hold from -26.5 and -49.8 ps to
+20.7 and +5.0 ps, with 804 buffers. The flow's own session cannot be built
that way:

* ORFS binds its corners to the default mode. The first ``set_mode`` or
  ``read_sdc -mode`` deletes that mode with its constraints while the
  corners still point to it, so hold then reads INF and a later timing
  update crashes in ``Search::updateInvalidTns``.
* ``set_mode`` on a mode that exists does not make it the command mode, so
  an SDC read for an earlier mode lands in the last one made. Each SDC must
  be read right after its mode is created.
* A scene added after the first parasitics estimate crashes
  ``EstimateParasitics::setLayerRC``.
* The sign-off SDC helper keeps one record of input delays with a
  reference pin for the whole session, so it refuses the second mode's
  budgets on the same ports.
* ``repair_timing`` has no scene filter, so a setup repair would also chase
  the shift mode's ``reg_rst_n`` to ``reg_rdata`` miss (-2.09 ns).

The script therefore holds one mode at a time. It saves the parasitics,
clears the constraints with ``sta::clear_sta``, reads the parasitics back,
empties the helper's record and reads the other SDC. A dry cycle on the same
database, functional to shift and back with the repair left out, gave
functional constraints identical in all 2,828 lines that ``write_sdc``
writes and identical worst and total slack at both corners. The script
compares the two functional readings on every run, and they matched in
every later run. With one
``set_case_analysis`` on ``scan_en`` left behind on purpose, it stopped:

.. code-block:: text

   shift_hold: line 2815 was: set_timing_derate -early 0.9500
   shift_hold: line 2815 now: set_case_analysis 1 [get_ports {scan_en}]
   Error: shift_hold: the functional constraints read back differ from those before the shift repair

Two further findings shaped the repair:

* OpenSTA passes no rising edge through an ICG whose SE is held at 1. Under
  the shift SDC as written, 9,223 of the 9,970 register clock pins saw no
  rising clock edge, and only 2,196 hold endpoints were timed, against
  21,190 in functional mode. The scan_in paths of the sign-off report were
  among the untimed ones. The shift SDC is therefore read with ``scan_en``
  left free, which clocks every register and times SI as well as D.
* A hold buffer added in shift mode sees only that mode's 10 ns setup
  budget. On the routed block, 47 of them took functional setup at SS from
  -7.3 to -36.4 ps on the cluster ready paths. Nets whose driver has less
  than 30 ps of functional setup slack at SS (the 10 ps margin and one hold
  buffer) are now kept out of the shift repair.

Each figure below comes from a fresh session on the database before and
after, with placement parasitics, the SDC read after the estimate, and the
slow role's derate at both corners:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Shift hold, SDC as written, SS / FF
     - -16.0 / -14.5 ps (1 and 3 endpoints)
     - +25.0 / +5.2 ps
   * - Shift hold, ``scan_en`` free, SS / FF
     - -101.4 / -72.6 ps (37 and 698 endpoints)
     - +20.7 / +4.9 ps
   * - Functional setup, SS
     - -22.0 ps
     - -22.0 ps
   * - Functional hold, SS / FF
     - -7.1 / -33.4 ps (28 and 689 endpoints)
     - +20.7 / +4.9 ps
   * - Cells added
     -
     - 1,336 (1,334 in shift mode, 2 in functional mode)

The script took 482 s. At FF, 1 shift endpoint ended at -8.8 ps on a
guarded net (``u_index_scanner.scan[343]`` SI), and the functional hold
repair that followed cleared it.

Note that the functional hold misses before (-33.4 ps at FF, on the index
port paths) are not new. The post-tree step reads the SDC before its clock
slew repair, and its reference pin for the port budgets
(``u_index_scanner.scan[59]/CLK``) no longer sits at the mean once the tree
is repaired. Read again on the final tree, the SDC picks
``g_queue[0].u_cluster_queue.read_pointer[5]/CLK``, and the same paths miss.
The shift SDC has the same port budgets, so the shift repair cleared them as
well.

Post-route ECO
--------------

The stage reads the routed database with its fillers taken out, opens an
incremental global route, extracts with the platform's OpenRCX rules and
reads the SPEF at both corners. It then fixes the clock slew, repairs
functional setup at SS and hold at FF, sources ``flow/shift_hold.tcl``,
legalizes only the new, moved and resized cells, destroys the wires of every
edited net, closes the incremental route, routes in detail, places the
fillers again and writes the database.

The 65 clock pins over 45 ps at SS sat on leaf nets of ``g_queue[1]`` and
``g_queue[2]`` that cross an SRAM. The router took them round it on M2 to
M5: ``clock_split_23_057550`` spans 45 um and has 222 um of wire, 9.1 kOhm
and 38 fF, which gave 422 ps at ``g_header[14].stored[0]/CLK`` and at the
dummy load ``clkload400``. A driver whose own output is slow is upsized.
Otherwise the far loads get a copy of their driver beside them, fed from the
driver's input, or the driver moves to its loads when all of them are far, so
that the crossing moves up to a net between tree buffers. Dummy loads on the
edited nets are dropped. In this run, 38 nets were over 40 ps: 12 drivers
were upsized, 11 copied and 14 moved, and 8 dummy loads were dropped.

Several tool traps were met on the way:

* ``repair_timing`` on a routed database estimates from the global routes
  kept in it, and stopped with RSZ-0074 on a net whose guides reach one of
  its nine pins. The edited nets lose their wires first, which keeps the
  placement estimate.
* The resizer refuses to start while nets edited in the database wait for
  parasitics (EST-0104). The stage estimates the whole design and reads the
  SPEF back over it.
* Estimating one net crashed (signal 11) until a whole estimate had run.
* A buffer removed inside the incremental route stopped the router with
  GRT-0703, so the repair skips buffer removal.
* The first detailed route started with 24 GB free while another router had
  just started beside it, and was stopped six minutes in at 23 GB. The stage
  now waits until 24 GB stay free for ten minutes.

The detailed route failed. It started once 24 GB had stayed free for ten
minutes, spent 7 minutes on pin access, then passed 37 GB within 14 minutes
of its first pass and reported 1,465,489 violations at 30%. It was stopped
there, since the machine had no memory left, and no ECO database was
written. The count suggests that the router routed every net again over
the wires it kept, rather than only the 1,329 edited nets, but this was not
investigated. The stage must not be added to the flow until its route is
understood and fits in memory.

The figures below are therefore the stage's own, in session, before the
detailed route:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (routed database, extracted)
     - After the repairs (in session, not routed)
   * - Clock pins over 45 ps at SS
     - 65, worst 422.1 ps
     - not measured (see Not checked)
   * - Functional setup at SS
     - -47.2 ps
     - -27.3 ps after the functional repair, -89.2 ps read again
   * - Functional hold at FF
     - -26.7 ps
     - +4.2 ps
   * - Shift hold, ``scan_en`` free, SS / FF
     - -79.3 / -51.2 ps (8 and 134 endpoints)
     - +10.4 / +4.2 ps
   * - Router violations
     - 4
     - not routed
   * - Cells added
     -
     - 904 (11 clock copies less 8 dummy loads, 406 in the functional
       repair, 495 in shift mode)
   * - Run time, peak memory
     -
     - 31 min and 4.7 GB to the route; the route passed 37 GB

The functional repair took 585 s and left RSZ-0062 (setup at SS on the
cluster ready paths, which main run 4 already traced to the RTL). The shift
repair took 336 s and kept 4,968 nets out as guarded, and left RSZ-0064 on
one guarded path. The shift misses before were the sign-off ones:
``scan_in[1]`` into ``u_index_intake.u_buffer.skid_data[8]`` SI at
-77.5 ps at SS, against -75.8 ps in sign-off, and 8 endpoints in all.

Not checked
-----------

* The in-session timing of edited nets on the routed database is not to be
  trusted. The extracted parasitics are read over the whole design, and the
  moved driver of ``g_header[13]`` still read 278 ps after its net had been
  estimated on its own. After the repairs, reading the functional SDC again
  gave -89.2 ps of setup at SS. Only figures from a routed ECO database,
  extracted afresh, would count, and there is none yet.
* The edited nets include those of cells that only changed threshold
  voltage, so their wires were destroyed although the footprint is the
  same. Of 2,222 edited nets, 1,244 had wires.
* The repair runs with ``scan_en`` free, not with the SDC's case value, so a
  miss that exists only with SE held at 1 is not seen by the flow.
* OpenSTA crashes some time after an input delay with a reference pin is
  deleted, as the sign-off SDC helper warns. The clear deletes all of them
  at once. No crash was seen in eight sessions that cleared them, but that is no
  proof.
* The script empties a variable of the sign-off SDC helper
  (``::clock_arrival::referenced``) and stops if it is missing.
* The FF figures use the slow role's derate, as the functional repair does,
  where sign-off uses the fast one.
