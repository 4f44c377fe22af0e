Own sign-off checks
===================

``make signoff-checks`` runs the project's own checks on the final layout, and
``make signoff`` runs them before the sign-off tool. ``scripts/own_check.sh``
runs each check under its key. A check that names a target can report a miss
of that target alone, by writing it to the file that ``OWN_CHECK_MISSES``
names and exiting 0. Such a miss is open when ``signoff/pending`` lists the
key, and fails the target otherwise. Any other fault (a crash, a missing
input, an unreached pin, a view that cannot be read) fails the target whatever
``signoff/pending`` says. Every check runs whatever the others give, and
``scripts/signoff_summary`` prints a table of all of them at the end and
decides the target.

.. list-table::
   :header-rows: 1

   * - Key
     - Script
     - Holds the layout to
   * - ``floorplan``
     - ``scripts/check_floorplan.tcl``
     - utilization, keep-out, pins, SRAM orientation and layers
   * - ``clock_slew``, ``clock_slew_ss``
     - ``scripts/check_clock_slew.tcl``
     - 45 ps at every pin of both clock trees (buffers, gates, SRAM and flop
       clock pins), in both modes on the extracted parasitics, at TT and FF
       under ``clock_slew`` and at SS under ``clock_slew_ss``. Pins over 45 ps
       are the target miss. A pin that the timer does not reach, or no clock
       pin at all, is a fault
   * - ``clock_layers``
     - ``scripts/check_clock_layers.py``
     - at least 95% of the clock wire above the leaf level on M6 and M7,
       ``core_clk`` and ``reg_clk`` together, from the routed DEF. A share
       under 95% is the target miss. A DEF that cannot be read, a missing
       port, a logic gate or data pin on a tree, or a clock with no routed
       trunk is a fault. A leaf
       net reaches a register or SRAM clock pin; every other net of a tree,
       those that feed only clock gates among them, is trunk. Until main run
       10 the check measured ``core_clk`` alone and took a net with a clock
       gate among its loads for a leaf net
   * - ``slvt_share``
     - ``scripts/check_vt_share.tcl``
     - at most 25% SLVT among the logic cells (fill, decap, taps and SRAMs
       left out)
   * - ``derated_timing``
     - ``make derated-timing``: ``scripts/report_derated_timing.tcl`` and
       ``scripts/report_derated_timing.py``
     - writes the derated setup report at SS: the worst path of each clock
       (``core_clk``, ``reg_clk``) in each mode (functional, shift), each
       mode in a tool session of its own, with every arc's delay without and
       with the SDC's derates and their ratio. It fails where a path is
       missing or unreadable, where the timing without derates follows other
       pins, or where an arc of 2 ps or more on the launch side (launch
       clock, clock to output, data) lacks the late derate that the
       requirements set: 1.05 x 1.06 on cells, 1.05 on wires, 1.10 x 1.06 on
       the SRAMs, within 0.5% plus the rounding of the JSON clock arrivals.
       Capture clock arcs are shown and not judged, since at a port the
       capture edge is the budget's reference register, timed late
   * - ``scan_shift``
     - ``scripts/scan_shift_check``
     - shifts a pattern through all nine chains of the final netlist in
       Icarus and compares each chain with the list that stitching wrote
   * - ``reset_xprop``
     - ``scripts/xprop_check``
     - a four-state simulation of the final netlist from an unknown start, in
       which no control output may be unknown after the resets
   * - ``views``
     - ``make views VIEW_TIMING_CORNERS="tt ff"``
     - every view of the block for the SoC is written and reads back in a
       fresh session, with the netlist and model timing at TT and FF (see
       Block views below). It names no target, so every miss is a fault
   * - ``views_ss_offset``
     - ``make views-ss``
     - the netlist and model timing at SS. A clock's output setup offset more
       than 20 ps from its input setup offset is the target miss. Every other
       comparison, and any view or report that cannot be read, is a fault

Each script was run once on a bad input before it was used, in a scratch work
area:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``clock_slew``
     - the placed database, with no clock tree, and its estimated parasitics
     - failed: 10,220 of 10,268 clock pins over 45 ps, worst 4,880 ps
   * - ``clock_layers``
     - a small DEF whose trunk runs on M4; after the driver fix, main run
       7's final DEF; for the present rule, ``scripts/test_clock_layers.py``
       (14 synthetic layouts, run in CI)
     - failed: 27.6% of the trunk on M6 and M7; failed: 79.2% of 9,923 um
       (1,008 trunk nets, against 740 before the fix); a layout whose net
       feeding only clock gates runs on M3 fails at 73.7%, and with the old
       rule put back the test fails 4 of its 14 cases
   * - ECO router report (``flow/eco_drc.tcl``)
     - copies of a router report of main run 7 with a violation added that
       names a rerouted net, one added within 1 um of a rerouted net's pins,
       and a line of no known kind
     - counted 1 touching violation in each of the first two, and stopped
       with ``cannot read the router report line`` on the third; the
       unchanged report gave 4 violations, none touching
   * - ``scripts/count_clock_trunk.tcl`` (a report)
     - main run 7's synthesized database, which has no clock tree
     - failed: ``core_clk has no trunk net``
   * - ``slvt_share``
     - a tree database with every second LVT cell swapped for its SLVT twin
     - failed: 55.2% SLVT
   * - ``derated_timing``
     - a SPEF path that does not exist (the first version, which reported
       the 20 worst functional paths); for the present version, main run
       8's final layout timed with a copy of the functional SDC whose aging
       factor is 1.0, and the report's inputs with one file removed
     - failed: cannot read the file; failed with 23 arcs of the functional
       ``core_clk`` and ``reg_clk`` paths at a derate of 1.050 where 1.113
       is due; failed: ``mode shift clock reg_clk: no path read``. The true
       SDC on the same layout passed (runs/derated_timing_main_8.txt)
   * - ``scan_shift``
     - the clock tree database of main run 4 with a chain list in which two
       neighbours of chain 3 (positions 500 and 501) are swapped
     - failed: ``chain 3: the netlist holds 1231 flops and the list 1231, 2
       positions differ, first at [500, 501]``; with the true list the same
       database passed (9 chains, 9,946 flops, 433 s)
   * - ``reset_xprop``
     - main run 4's synthesized netlist with the driver of ``index_ready``
       moved to another net
     - failed: ``index_ready did not rise`` and ``index_ready is unknown in
       111 of 111 samples``
   * - ``floorplan``
     - main run 9's floorplan, rebuilt from commit d3caa59, which has
       ``core_clk`` on the north edge
     - failed: ``every pin on its side and layer {core_clk (north on M5,
       want south on M5)}``, with every other item passing
   * - ``scripts/own_check.sh``
     - ``scripts/test_own_check.sh`` (run in CI): ten stand-in checks in a
       scratch folder with one listed key, among them a listed check that
       fails, that is killed, that exits 3, or that reports a miss and then
       fails
     - the runner as it stood before target misses were kept apart gave
       ``open`` for 4 of the 10 cases where ``FAILED`` is due; the present
       runner gives the expected result in all 10
   * - ``clock_layers`` target miss
     - ``scripts/test_clock_layers.py`` with a miss file: the M3 layout, a
       logic gate on the clock, and a cut DEF
     - the M3 layout records its 73.7% as a miss and exits 0, the other two
       fail and record nothing; with the miss file ignored by the check, the
       M3 case fails the test
   * - ``views`` (SS view aging)
     - a tree-stage database's SS model written without the aging, read
       against the netlist timed with it
     - failed: ``index_outputs setup offset differs from that of
       index_inputs by -45.6 ps``; the aged model passed

The same scripts passed on a good input: the slew check found 14,912 clock
pins with a worst of 31.6 ps (functional mode, SS) and 21.8 ps (shift mode,
TT) on a trial tree, with parasitics estimated from placement rather than
extracted, and the SLVT check found 10.3% on that tree. Those figures are not
sign-off figures.

Block views
-----------

``make views`` writes the views that the SoC takes of the block into
``build/batch_splitter/views/`` from the final database, then reads each one
back in a fresh tool session. ``make signoff-checks`` runs it as the own checks
``views`` and ``views_ss_offset``, so a view that is missing or cannot be read
fails them.
Nothing in the folder is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Written by
     - Read back
   * - ``batch_splitter.gds``
     - a copy of the final GDS
     - KLayout, which must find one top cell, ``batch_splitter``, that spans
       the LEF outline
   * - ``batch_splitter.lef``
     - ``flow/write_views.tcl``
     - ``scripts/check_lef_view.tcl``, into an empty database with the kit's
       technology LEF, against the final database: the outline, every pin
       with its direction, use, layer and shapes on an edge, and obstructions
       that cover M1 to M7 everywhere except a spacing round each pin and the
       monitor keep-out on M1 to M5
   * - ``batch_splitter.v``, ``batch_splitter_pg.v``
     - ``flow/write_views.tcl``, without and with supply pins, both without
       physical-only cells
     - the first in OpenSTA at each corner with that corner's SPEF, where a
       reader warning fails; the second by ``scripts/check_pg_netlist.tcl``
       against the cells' LEF, where every supply pin must be on VDD or VSS
       and the cell counts must equal the final database's
   * - ``batch_splitter_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``flow/write_timing_model.tcl``, one corner a session, from the
       functional SDC without ``set_driving_cell``
     - ``scripts/check_view_timing.tcl`` in OpenSTA, port by port against the
       netlist, as below
   * - ``batch_splitter_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - copies of the final SPEF, since the kit has one set of extraction rules
     - with the netlist, where every driver with loads must be annotated
   * - ``batch_splitter_func.sdc``, ``_shift.sdc``
     - copies of the mode SDCs
     - on the TT model, where a reader warning fails

The netlist session times every port that has a budget in the functional SDC
and keeps each port's setup and hold slack without derates. The model session
puts the model under a top with the netlist's ports and times the same ports.
Budgets count from the clock arrival at the register nearest the mean, which
the model's top does not have, so each group of ports (index, cluster and
register inputs and outputs) differs from the netlist by one offset. The check
fails when a port is timed in only one view, when the offsets of a group
spread by more than 20 ps, or when a clock's output setup offset differs from
its input setup offset by more than 20 ps. The last is the target miss that
``views_ss_offset`` can report at SS. Output hold is not compared, as
explained below.

On the final database of main run 4 every view was written and read back.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival, ``core_clk`` (ps)
     - Input setup offset (ps)
     - Cluster output setup offset and spread (ps)
     - Output hold spread, not judged (ps)
   * - SS
     - 588.9
     - -582.2
     - 595.9, 10.2
     - 179.8
   * - TT
     - 426.0
     - -430.7
     - 439.9, 6.3
     - 143.7
   * - FF
     - 342.9
     - -347.7
     - 354.3, 4.2
     - 125.9

The LEF has 918 pins (540 on M4 east, 279 on M4 west, 97 on M5 south, and VDD
and VSS on the M9 straps), and 534 drivers without parasitics, every one a
clock tree dummy load that drives nothing. The views took the times below on
four threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - LEF abstract, netlists and the model SDC
     - 6
   * - Timing model at SS, TT and FF
     - 82, 74, 78
   * - Read-back of the LEF, supply netlist and GDS
     - 3, 10, 3
   * - Read-back of the netlist and SPEF at SS, TT and FF
     - 75, 75, 67
   * - Read-back of the models and of the two mode SDCs
     - 1 or less each, 6 each
   * - Whole ``make views``, wall clock
     - 501

These limits of the views were found on the way:

- ``write_timing_model`` leaves out every ``set_timing_derate``. The SS model
  written with the SDC's derates and one written after
  ``unset_timing_derate`` were identical, so the SS model carries neither the
  5% variation nor the 6% aging derate, and a top that reads it must derate
  the block's arcs itself.
- Each clock-to-output arc of the model holds one table, the late one. Hold at
  the block's outputs read from the models is therefore optimistic by up to
  the spreads in the table above.
- The three SPEF files are equal, because the kit has one set of extraction
  rules.
- The GDS read-back checks only the top cell and its extent.

Each read-back, and the summary that ``make signoff`` prints, was run once on
a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - LEF
     - the abstract cut to half its bytes, in a whole ``make views``
     - failed with ``ODB-0292 LEF data ... is discarded due to errors``, while
       the other read-backs ran and passed and make stopped with an error
   * - LEF
     - the abstract without its obstructions
     - failed: no obstruction on M1 to M7
   * - LEF
     - the abstract without the pin ``index_valid``
     - failed: ``port index_valid has no pin``
   * - LEF
     - M3 obstructed over the keep-out
     - failed: ``an obstruction on M3 enters the keep-out``
   * - LEF
     - a 0.5 um strip of M6 left open
     - failed: ``M6 is open from x 0 to 192414 at y 80250.0``
   * - Liberty
     - an FF model written with the SS and FF corners loaded in one session,
       whose clock-to-output for ``index_ready`` was 877.9 ps (519.6 ps from
       FF alone)
     - failed: cluster output offsets spread by 113.1 ps, and each clock's
       output setup offset differed from its input offset by 166.9 to
       369.6 ps
   * - Summary
     - results with ``slvt_share`` failed, with ``views`` missing, and with an
       unparsed line, then main run 4's sign-off log (SIGNOFF FAIL) and the
       same log cut before its verdict
     - failed in every case, and the same log with its verdict edited to
       SIGNOFF OPEN passed
   * - ``make signoff``
     - main run 4's final database, with the sign-off run cut down to its
       lock check (``SIGNOFF_FLAGS="--only lock"``)
     - every own check ran and reported (``clock_slew`` and ``clock_layers``
       open in ``signoff/pending``, the rest passed, 18 min 49 s in all), the
       run ended in SIGNOFF FAIL because it judged nothing, and the target
       failed
