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
     - FIGURE
     - FIGURE
   * - Fill, extraction, reports and GDS
     - FIGURE
     - FIGURE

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

FIGURE

Not checked
-----------

FIGURE
