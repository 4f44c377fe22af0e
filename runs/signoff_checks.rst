Own sign-off checks
===================

``make signoff-checks`` runs the project's own checks on the final layout, and
``make signoff`` runs them before the sign-off tool. Each one fails the target
unless ``signoff/pending`` lists its key. ``scripts/own_check.sh`` runs a
check and reads that list.

.. list-table::
   :header-rows: 1

   * - Key
     - Script
     - Holds the layout to
   * - ``floorplan``
     - ``scripts/check_floorplan.tcl``
     - utilization, keep-out, pins, SRAM orientation and layers
   * - ``clock_slew``
     - ``scripts/check_clock_slew.tcl``
     - 45 ps at every pin of both clock trees (buffers, gates, SRAM and flop
       clock pins), in both modes at SS, TT and FF, on the extracted
       parasitics; a pin that the timer does not reach fails
   * - ``clock_layers``
     - ``scripts/check_clock_layers.py``
     - at least 95% of the ``core_clk`` wire above the leaf level on M6 and
       M7, from the routed DEF
   * - ``slvt_share``
     - ``scripts/check_vt_share.tcl``
     - at most 25% SLVT among the logic cells (fill, decap, taps and SRAMs
       left out)
   * - ``derated_timing``
     - ``scripts/report_derated_timing.tcl``
     - writes the derated setup report at SS, with the factor that the
       derates give each of the 20 worst paths; fails only if it cannot run
   * - ``scan_shift``
     - ``scripts/scan_shift_check``
     - shifts a pattern through all nine chains of the final netlist in
       Icarus and compares each chain with the list that stitching wrote
   * - ``reset_xprop``
     - ``scripts/xprop_check``
     - a four-state simulation of the final netlist from an unknown start, in
       which no control output may be unknown after the resets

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
     - a small DEF whose trunk runs on M4
     - failed: 27.6% of the trunk on M6 and M7
   * - ``slvt_share``
     - a tree database with every second LVT cell swapped for its SLVT twin
     - failed: 55.2% SLVT
   * - ``derated_timing``
     - a SPEF path that does not exist
     - failed: cannot read the file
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
     - not run here; the check came with the placement flow, where its
       failure on a bad pin placement was logged (``bad_pin.log``)
     - only its use on the final database is new

The same scripts passed on a good input: the slew check found 14,912 clock
pins with a worst of 31.6 ps (functional mode, SS) and 21.8 ps (shift mode,
TT) on a trial tree, with parasitics estimated from placement rather than
extracted, and the SLVT check found 10.3% on that tree. Those figures are not
sign-off figures.
