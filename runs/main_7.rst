Main run 7: slew, shift hold and the clock ports
================================================

This run took the RTL of main run 6 and the flow of commit 2ebc784 through
``make signoff``, in a checkout of its own with an empty build folder. Against
main run 6 it buffers the ``scan_mode`` port, repairs data slew with a margin,
repairs hold in scan shift after the tree, buffers both clock ports at their
pins, repairs clock slew again on the global routes, and repairs slew once
more after the global route's timing repair. Stages ran at 8 threads and
detailed routing at 12. Until the detailed route the machine also carried the
global-route trials of the clock trunk and ECO run 2 at 4 threads each, so the
stage times before it are longer than alone.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 3 min
     - 55,965 cells with the eight SRAMs, as main run 6
   * - Floorplan to detailed placement
     - 15 min
     - ``scan_mode`` buffered at its pin; repair after placement found 1,554
       slew violations at the 56 ps target and inserted 2,506 buffers;
       setup -8.6 ps at SS (placement parasitics, main run 6 +28.1 ps)
   * - Clock tree, chains and repair
     - 33 min
     - 55 of 163 gates copied (111 copies, 3,052 registers moved); clock
       ports buffered by BUFx16f; 5 clock drivers upsized and 1 net split;
       3,434 functional hold buffers; shift-mode repair 19 buffers; flow
       session +8.0 / +5.0 ps
   * - Global route and repair
     - 44 min
     - no overflow, 31.04% usage; two clock slew passes (7 drivers upsized,
       12 nets split or buffered)
   * - Slew repair on the global routes
     - 6 min
     - 84 slew violations, 37 buffers; then setup repair without buffer
       removal; flow session +10.3 / +5.1 ps
   * - Detailed route
     - 1 h 53 min, 38.2 GB peak
     - 23,482 violations after the first pass, 4,204 after the first
       optimization, none after the sixth iteration
   * - Fill, extraction, reports and GDS
     - 10 min
     - setup +11.8 ps at SS, hold +5.5 ps at FF (``flow/report_timing.tcl``)

Changes by class
----------------

Shift-mode hold. The post-tree step (``flow/cts_repair.tcl``) now reads the
functional SDC again once the clock slew repair is done, repairs functional
setup and hold, and then runs ``flow/shift_hold.tcl``. That script holds one
mode at a time in the session (``flow/modes.tcl``), as ECO run 1 worked out,
times the shift SDC with ``scan_en`` free, repairs hold on nets with at least
30 ps of functional setup slack, and reads the functional SDC back, checking
that it is the same line for line:

.. code-block:: text

   shift_hold: shift before           slow  setup     525.0 ps (TNS        0.0), hold   -47.0 ps (TNS    -131.7)
   shift_hold: shift before           fast  setup     817.5 ps (TNS        0.0), hold   -32.8 ps (TNS    -102.7)
   shift_hold:     -47.0 ps  u_index_intake.u_buffer.out_data[43]$_DFF_P_/SI from scan_in[2]
   shift_hold: shift after            slow  setup     525.0 ps (TNS        0.0), hold    13.7 ps (TNS       0.0)
   shift_hold: shift after            fast  setup     817.5 ps (TNS        0.0), hold     5.0 ps (TNS       0.0)
   shift_hold: functional constraints read back are identical, 2791 lines
   shift_hold: functional timing is no worse, so no functional repair

Data slew. Main run 6 ended with 477 pins over 70 ps at SS. The worst,
111.2 ps, was on the ``scan_mode`` net, which ``buffer_ports`` passes over
because the functional SDC holds it by case analysis, and which the repair
then never saw, since a constant net has no slew in the timer.
``flow/pre_resize.tcl`` now lifts the case value around the repair after
placement and puts a BUFx4 at the port. The rest were nets that the repairs
had left just under 70 ps on estimated wires, so every ``repair_design`` now
aims at 56 ps (``SLEW_MARGIN`` 20).

On the global routes this run first had 157 pins over 70 ps, worst 108.9 ps,
against 9 in main run 6, although its repairs had the margin. The global
route stage's ``repair_timing`` had removed 14 buffers after its last
``repair_design``, and hung their loads on the drivers above:

.. code-block:: text

   [INFO RSZ-0059] Removed 14 buffers.
   net49252 (BUFx6f place49254, 55 loads): 108.9 ps at _68477_/A

A stage of its own (``flow/global_route_repair.tcl``) now repairs slew on the
global route's database inside an incremental route. Its first version took
setup at SS to -48.3 ps on 10 endpoints, because the 37 new buffers sat on
critical nets, so it now repairs timing after them with buffer removal off.
It leaves no pin over 70 ps on the global routes, at +10.3 ps of setup and
+5.1 ps of hold in the flow session.

Clock slew. Main run 6's worst clock pins were the root buffer and a delay
buffer on the ``core_clk`` port net (72.7 ps at SS): the SDC drives the port
as a BUFx2, and the root buffer sat 73 um away. The post-tree step now puts a
BUFx16f at each clock port before the first estimate. Timed on main run 6's
global routes, 26 clock pins were over 45 ps at SS; the tree's repair uses
placement estimates with clock wires on M5. ``flow/post_global_route.tcl``
now runs the same repair (``flow/clock_slew.tcl``) twice on the global
routes inside incremental routes, then repairs timing. On this run's global
routes, timed in a fresh session at SS, no clock pin was over 40 ps (worst
38.9 ps).

Clock tree. With the port buffers the tree measured after the post-tree step
(``flow/report_clock_tree.tcl``, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Tree
     - Levels
     - Insertion at SS, min / mean / max
     - Skew SS / FF
     - Port flops from the mean, SS
   * - main run 6
     - 11 to 15
     - 375.1 / 419.8 / 477.9 ps
     - 102.8 / 53.9 ps
     - 37.7 ps
   * - main run 7
     - 12 to 14
     - 343.5 / 376.4 / 408.6 ps
     - 65.1 / 36.5 ps
     - 28.7 ps

Clock trunk layers. Not changed in this run. The global-route trials
(runs/grt_trunk.rst) traced the trunk wire below M6 to the first route's layer
assignment under the power straps, and found that the detailed router puts
about 14% of even a fully guided trunk below M6 in the climb from the pins.

Results
-------

``make signoff`` first ran in the run's own checkout (commit 2ebc784). The
sign-off tool found no lock beside that checkout, so it did not compare the
lock or record the run. It passed 24 checks, and failed slack and clocks
only on pending rows under which nothing failed any more:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst place54291/A 0.07239 ns (at most 0.07), wire55658/A 0.07174 ns (at most 0.07)
   FAIL  slack        42 of 43 items passed
           fail pending/hold/shift/*: nothing fails under the pending row batch_splitter:slack:hold/shift/*: remove the row
   FAIL  clocks       16 of 17 items passed
           fail pending/slew/*: nothing fails under the pending row batch_splitter:clocks:slew/*: remove the row
   SIGNOFF FAIL batch_splitter (not signed off): 24 passed; failed: slack, clocks; open: electrical

Those rows were taken out (commit 3c4eb9f), and ``make signoff`` ran again on
the same build from the project's checkout, with the lock beside it and
``--record``. It ended in SIGNOFF OPEN, with 27 checks passed and the data
slew of ``electrical`` open on its pending row (runs/signoff_main_7.txt).
Among the own checks, scan shift, the four-state reset simulation, the
floorplan, clock slew, the SLVT share (10.0%), derated timing and the views
passed, and clock layers is open on its pending row.

.. list-table::
   :header-rows: 1

   * - Check
     - Main run 6
     - Main run 7
   * - Setup at SS, aging derate (sign-off)
     - +22.9 ps
     - +11.8 ps
   * - Hold, every mode and corner (sign-off)
     - -48.5 ps (shift, SS)
     - +5.5 ps
   * - Data pins over 70 ps at SS
     - 477, worst 111.2 ps
     - 2, worst 72.4 ps
   * - Clock pins over 45 ps at SS / TT / FF (``clock_slew``)
     - 17 / 5 / 2, worst 72.7 ps
     - 0 / 0 / 0, worst 36.4 / 30.1 / 27.7 ps
   * - Clock trunk on M6 and M7 (``clock_layers``)
     - 81.2% of 9,099 um
     - 81.8% of 9,526 um
   * - Cell area, power at TT
     - 11,140.5 um2, 55.4 mW
     - 11,323.9 um2, 55.8 mW
   * - Wire length
     - 611,804 um
     - 615,373 um
   * - Detailed route
     - 1 h 44 min, 33.7 GB
     - 1 h 53 min, 38.2 GB

Setup at SS fell by 11 ps but is met with margin. The two data pins over the
limit are on nets of repair buffers that the placement and global-route
repairs had put under 56 ps.

Not checked
-----------

The ECO stage (runs/eco_2.rst) was not run on this layout. The route guide
file of the global-route stage is written before the clock slew passes of
``flow/post_global_route.tcl``, so ``scripts/report_clock_trunk.py --guides``
refuses it (18 trunk nets have no guide in it). The guides in the database,
which the detailed router reads, are those of the incremental routes. The
global-route share of the trunk was therefore not measured for this run.
