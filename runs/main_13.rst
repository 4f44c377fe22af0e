Main run 13: clock slew repaired by copies of the drivers
=========================================================

Main run 12 met the clock slew limit at every corner but failed sign-off on
shift-mode hold at SS and FF, on port register skew at SS and on one V1.S.2
marker. Its clock slew repairs put a buffer below each net that they edited,
on that branch only, so the sinks of ``core_clk`` sat 8 to 12 cells below the
port where the tree gives every sink 7, and those of ``reg_clk`` at 3 and 4.
The scan input of chain 7 reached a first flop clocked at 375.0 ps at SS,
against a reference register clocked at 276.6 ps.

This run changed the tree stage, the two global-route stages and the stages
after the route (commits ebdb877, b32db2d and 39162fc):

- a clock net over its target gets a larger driver where the driver itself
  is slow, and otherwise its loads are shared among the driver and copies of
  the driver on the same input net (``flow/clock_slew.tcl``), so no cell is
  put in series. A copy that drives tree cells is placed beside its driver,
  one that drives registers at the centre of its group, and the root buffer
  is never copied;
- the global-route repair makes up to eight passes;
- the tree stage and the global-route stage stop if the sinks of a clock sit
  at more than one depth (``flow/clock_depth.tcl``), and the own check
  ``clock_depth`` reads the final layout;
- the global-route repair stage repairs shift-mode hold at both corners after
  the clock slew repair;
- the ECO's sessions read the shift SDC with ``scan_en`` free and print the
  worst hold at SS and FF in both modes;
- a V1 corner ECO stage (``flow/eco_v1.tcl``) follows the threshold-voltage
  round.

A first build of this run, from the tree stage on main run 12's placed
database, was cut off in detailed routing when its machine was shut down, and
its build folder was lost with the machine. ``make final`` then built the run
at commit 39162fc from an empty build folder on a new machine, with stages at
8 threads and the routes at 12; the flow inputs are unchanged since. Up to the
global route, which both builds completed, the second gave the same figures
as the first: the same 42 nets shared after the tree, the same depths, and
the same global-route passes and copies below. Every figure below is from the
second build.

Checks seen to fail on main run 12
----------------------------------

``scripts/check_clock_depth.tcl`` on main run 12's final database:

.. code-block:: text

   clock depth: final: core_clk: 1592 sinks 8 cells below the port
   clock depth: final: core_clk: 4285 sinks 9 cells below the port
   clock depth: final: core_clk: 2525 sinks 10 cells below the port
   clock depth: final: core_clk: 1246 sinks 11 cells below the port
   clock depth: final: core_clk: 217 sinks 12 cells below the port
   clock depth: final: core_clk: FAIL, its sinks sit at 5 depths
   clock depth: final: reg_clk: 66 sinks 3 cells below the port
   clock depth: final: reg_clk: 40 sinks 4 cells below the port
   clock depth: final: reg_clk: FAIL, its sinks sit at 2 depths

The ECO's session script (``flow/eco_size.tcl``) on main run 12's final
database with the sign-off run's parasitics, shift mode. Before the change it
read the shift SDC with its case value on ``scan_en``, under which the kit's
clock gates pass no clock, so the registers behind them were untimed and the
ECO read +6.6 ps at FF. With ``scan_en`` free it reads the sign-off run's
figures and endpoints:

.. code-block:: text

   eco: shift mode at the slow corner: hold -8.6 ps before the swaps, 3 endpoints below 0 ps,
        worst from scan_in[7] to u_reuse_table.g_entry[2].stored_value[13]$_DFF_P_/SI
   eco: shift mode at the fast corner: hold -2.5 ps before the swaps, 2 endpoints below 0 ps,
        worst from scan_in[5] to u_index_intake.u_buffer.skid_data[167]$_DFF_P_/SI

A scan of every V1 cut (``flow/v1_scan.tcl``) found five pairs under 23 nm
corner to corner on main run 12's routed, ECO and final databases alike,
each a routed ``VIA12`` beside the V1 cut inside an ``ICGx8DC`` clock pin of
the same net: four at 20.6 nm and one at 18.4 nm. The sign-off run's DRC
checks 68 windows of 10 um, about a fifth of the die, and they held the marker at (65.72, 27.71) um
and the 18.4 nm pair, which it counts under the stock rule V1.S.4. The
router's technology LEF has only ``SPACING 0.018`` on V1, so the router saw
none of them. On a copy of main run 12's ``eco_vt.odb`` the V1 corner ECO
routed the five nets again with an obstruction over each old cut, ended with
no router violation and no pair, and took 34 min at 4 threads; the router
now enters each pin on its M2 shape.

Tree and global route
---------------------

The tree stage's repair shared 42 nets over 40 ps (20 gates, 20 taps and 2
level buffers) among 42 copies, and every sink sits at one depth:

.. code-block:: text

   clock depth: after the tree repairs: core_clk: 9865 sinks 7 cells below the port
   clock depth: after the tree repairs: reg_clk: 106 sinks 3 cells below the port

The first global route with the copies placed at their groups' centres was
stopped. Each pass loaded the nets above the ones it edited, and after four
passes 8 clock pins were over 45 ps, the worst at 351.0 ps on the input of a
fourth-pass copy. That repair did not print which drivers it copied, so the
cause is inferred from the names and slews, not read: the repair had climbed
to the root buffer, whose copies hung on the port net. Copies of drivers of
tree cells now stay beside their driver, and the root buffer is never copied.
The second global route converged in five passes:

.. code-block:: text

   clock slew: global route, before pass 1: 3402 clock pins over 38.0 ps, worst 57.2 ps
   Clock slew repair: 214 nets over 38.0 ps, 0 drivers upsized, 214 nets shared among 235 copies
   clock slew: global route, before pass 2: 433 clock pins over 38.0 ps, worst 61.6 ps
   Clock slew repair: 60 nets over 38.0 ps, 0 drivers upsized, 60 nets shared among 111 copies
   clock slew: global route, before pass 3: 133 clock pins over 38.0 ps, worst 54.6 ps
   Clock slew repair: 11 nets over 38.0 ps, 0 drivers upsized, 11 nets shared among 16 copies
   clock slew: global route, before pass 4: 15 clock pins over 38.0 ps, worst 49.7 ps
   Clock slew repair: 3 nets over 38.0 ps, 0 drivers upsized, 3 nets shared among 3 copies
   clock slew: global route, before pass 5: 3 clock pins over 38.0 ps, worst 40.1 ps
   Clock slew repair: 1 nets over 38.0 ps, 0 drivers upsized, 1 nets shared among 1 copies
   clock slew: global route, before pass 6: 0 clock pins over 38.0 ps, worst 37.6 ps
   clock depth: global route, after the clock slew repair: core_clk: every sink at the same depth
   clock depth: global route, after the clock slew repair: reg_clk: every sink at the same depth

Pass 1 shared 180 gates, 25 taps, 6 leaf buffers and 3 level buffers; the
later passes mostly taps and level buffers whose loads the copies below had
raised. The repair added 366 copies (main run 12: 464 buffers). The global
route had no overflow. The repair stage's shift-mode hold repair read
+16.1 ps at SS and +0.3 ps at FF before it and added 45 cells for its 5 ps
margin at FF; the stage ended at setup +10.4 ps at SS and hold +5.0 ps at FF
on the global-route parasitics.

The tree report (``flow/report_clock_tree.tcl``, placement parasitics with
clock wires on M5) on the global-route database, in a scratch session:

.. code-block:: text

   clock report: 9857 flops, arrival 262.8 to 306.8 ps, mean 279.9 ps
   clock report: 2195 port flops, worst 26.8 ps from the mean, 0 over 58.8 ps

Main run 12's global-route database gave 271.1 to 394.8 ps and port flops
within 53.5 ps of the mean.

Detailed route and the slew ECO
-------------------------------

The detailed route ended with no violation in 38 min at 12 threads, 15.2 GB
at its peak, with 605,975 um of wire. The slew ECO's extraction of the routed
database then read, in the ECO's own sessions (``flow/eco_size.tcl``, each
corner and mode alone with the corner's derates):

.. code-block:: text

   eco: func mode at the slow corner: hold -5.2 ps before the swaps, 1 endpoints below 0 ps,
        worst from g_queue[2].u_cluster_queue.buffer_count[3]$_SDFF_PN0_/QN to
        g_queue[0].u_cluster_queue.fetch_word[7]$_SDFFE_PP0P_/SI
   eco: func mode at the slow corner: 8 data pins over 66.0 ps before the round, worst 75.9 ps at wire60024/A
   eco: func mode at the slow corner: 3 clock pins over 41.0 ps before the round, worst 43.2 ps at core_clk_level4_0/A
   eco: func mode at the slow corner: setup 3.3 ps
   eco: func mode at the fast corner: hold -14.9 ps, 76 endpoints below 0 ps
   eco: shift mode at the fast corner: hold -14.9 ps, 78 endpoints below 0 ps

The ECO chose 8 swaps: 6 data drivers to SLVT, one data buffer one size up,
and the root buffer of ``core_clk`` to SLVT, since ``core_clk_level4_0/A`` read
43.2 ps and the root was already a ``BUFx24``. Its rule then stopped the
stage: a swapped clock driver moves every register below it, so the whole
design had to meet hold at FF, and it did not. The misses were there before
any swap.

With the rule changed so that the slew rounds leave a whole-design miss to
the hold ECO that follows them (commit 247b7b0), the slew ECO ran again on
the same routed database, chose the same 8 swaps, routed the resized
buffer's nets in its first attempt and took 41 min. The threshold-voltage
round found nothing to swap in 6 min: no data pin over 66 ps, and 3 clock
pins over 41 ps at SS, the worst 42.2 ps at ``core_clk_level4_0/A``, below the
root buffer, now ``BUFx24`` in SLVT, and one at 41.2 ps below a clock gate,
whose kind the ECO does not change. Setup at SS read +3.3 ps, hold at FF
-14.9 ps in both modes.

Hold after the route
--------------------

The global-route stage had ended at +5.0 ps of hold at FF on its estimates,
so the route moved the clock arrivals. A scratch session on the routed
database with the ECO's extraction, at FF with the slow corner's derates as
the flow's repairs use them, gave the worst path (``report_checks
-format full_clock_expanded``):

.. code-block:: text

   launch  core_clk_root -> clock_route_split_2_59_1 -> clock_route_split_5_0_0 -> clock_split_41_1
           -> core_clk_level1_13 -> core_clk_tap_51 -> core_clk_leaf_22
           -> g_queue[2].u_cluster_queue.buffer_count[3]/CLK at 138.2 ps
   capture core_clk_root -> core_clk_level4_0 -> core_clk_level3_0 -> core_clk_level2_1
           -> core_clk_level1_5 -> core_clk_tap_26 -> core_clk_leaf_9
           -> g_queue[0].u_cluster_queue.fetch_word[7]/CLK at 197.8 ps
   data    46.3 ps through one buffer; slack -22.4 ps

Both registers sit 7 cells below the port, but the launch branch runs
through three copies that each drive one or two tree cells beside them (4.3
to 6.5 fF), at 14 to 20 ps a stage, where the tree's own level buffers drive
17 to 23 fF at 22 to 24 ps. The copies keep the number of buffers from the
port equal and the clock pins under their slew target, but not the delay: a
branch that the repair shared on several levels runs early. The tree report
(``flow/report_clock_tree.tcl`` with the routed extraction in place of its
placement estimate, SS, no derates) gave:

.. code-block:: text

   clock report: 9857 flops, arrival 208.7 to 281.1 ps, mean 245.5 ps
   clock report: 2195 port flops, worst 32.2 ps from the mean, 0 over 58.8 ps
   clock report: 0 clock pins over 45.0 ps, worst 43.2 ps

So the port registers stay within their budget, and the spread of 72.4 ps
reaches registers that a short scan link or an input port path joins. The
global-route estimate had given 262.8 to 306.8 ps on the same tree, with the
placement estimate's clock wires on M5, and the global-route stage repaired
hold to +5.0 ps at FF on the global route's parasitics. Which nets of the
tree differ most between those estimates and the routed extraction was not
examined in this run.

Hold ECO
--------

A new stage, ``flow/eco_hold.tcl``, follows the threshold-voltage round. It
is the stage after the last clock edit, so it repairs the whole design's
hold at SS and FF in both modes on the routed extraction, routes the new
cells and reads hold again, failing on any miss; the slew rounds now leave a
whole-design miss after a clock swap to it (commit 247b7b0). On a copy of
the routed database, before its route, its repair (``flow/shift_hold.tcl`` on
the extraction, margin 5 ps) gave:

.. code-block:: text

   shift_hold: shift before, fast: 165 hold endpoints below 0 ps
   shift_hold:     -22.4 ps  g_queue[0].u_cluster_queue.fetch_word[7]$_SDFFE_PP0P_/SI from g_queue[2].u_cluster_queue.buffer_count[3]$_SDFF_PN0_/QN
   shift_hold:     -16.5 ps  u_index_intake.u_buffer.out_valid$_SDFF_PN0_/D from index_valid
   shift_hold: shift after            slow  setup     383.8 ps (TNS        0.0), hold    20.9 ps (TNS       0.0)
   shift_hold: shift after            fast  setup     738.5 ps (TNS        0.0), hold     5.0 ps (TNS       0.0)
   shift_hold: 395 cells added in shift mode
   shift_hold: functional after       slow  setup       3.3 ps (TNS        0.0), hold    20.9 ps (TNS       0.0)
   shift_hold: functional after       fast  setup     243.7 ps (TNS        0.0), hold     3.0 ps (TNS       0.0)

Both corners are timed there with the slow corner's derates, as in every
repair of the flow, which reads hold at FF more pessimistically than the
sign-off run's FF derates do. The misses were scan links between registers on branches of different
delay, input port paths into the index skid buffer, and SRAM write data
pins. The repair left every net of its 395 cells without a wire, the nets
that it split included, so the route guides and routes all 790 of them.

In the flow, on the threshold-voltage round's database, the hold ECO read
the same misses before its repair (functional -5.2 ps at SS on 1 endpoint,
-14.9 ps at FF on 76; shift mode -14.9 ps at FF on 78), and its repair
added 389 cells, ending, before their route, at the same readings as on the
copy: shift mode +20.9 ps at SS and +5.0 ps at FF, functional +3.0 ps at FF,
setup +3.3 ps at SS.

The new cells' 775 nets routed in the first attempt with no router
violation, and the stage took 47 min. Its reading on the new extraction,
each corner and mode in a session of its own with the corner's own derates:

.. code-block:: text

   eco: after the hold repair, func mode at the slow corner: hold 20.9 ps, 0 endpoints below 0 ps
   eco: after the hold repair, func mode at the slow corner: setup 3.3 ps
   eco: after the hold repair, shift mode at the slow corner: hold 20.9 ps, 0 endpoints below 0 ps
   eco: after the hold repair, func mode at the fast corner: hold 6.4 ps, 0 endpoints below 0 ps,
        worst from u_record_buffer.out_data[190]$_DFF_P_/QN to u_record_buffer.skid_data[264]$_DFF_P_/SI
   eco: after the hold repair, shift mode at the fast corner: hold 6.4 ps, 0 endpoints below 0 ps

V1 corner ECO
-------------

The V1 scan of the hold ECO's database found one pair under 23 nm corner
to corner, where main run 12 had five:

.. code-block:: text

   eco: V1 scan: 223238 routed, 2331891 power and 155926 cell cuts, 1 corner pairs under 23 nm, 119 s
   eco: pair: 18.4 nm, route core_clk_tap_94_net VIA12 (132.732 126.540) pin core_clk_tap_94_net
        u_batch_writer.g_vertex_entry\[0\].u_gate.u_icg/CLK (132.710 126.504)

The stage routed that net again with an obstruction over the old cut, in
29 min at 12 threads (19.8 GB at the router's peak), and scanned again:

.. code-block:: text

   eco: 0 router violations after the route, 0 on or beside the 1 rerouted nets
   eco: V1 scan: 223237 routed, 2331891 power and 155926 cell cuts, 0 corner pairs under 23 nm, 131 s
   eco: core_clk_tap_94_net wire 1.170 um before, 1.368 um after (+16.9%)
   eco: 0 other nets changed length

Final layout
------------

The final stage wrote the database, GDS and extraction. Two own checks were
run by hand on it, outside ``make signoff``, and the flow's final timing
reports were read:

.. code-block:: text

   check: clock depth: every clock's sinks at one depth
   check: core_clk: 333 trunk nets, 758 leaf nets, trunk 81.5% of 4709.0 um on M6 and M7
   check: reg_clk: 3 trunk nets, 9 leaf nets, trunk 77.1% of 61.1 um on M6 and M7
   check: all clocks, trunk 81.4% of 4770.1 um on M6 and M7, report in build/batch_splitter/reports/clock_layers.rpt
   check: clock layers FAILED, under 95%
   final_setup.rpt: Worst slack 3.3 ps
   final_hold.rpt: Worst slack 6.4 ps

The trunk share fell to 81.4%, below the 84.0% that main run 10 had and
that the repair must keep; the trunk is shorter than main run 12's (4,770
against 6,264 um). Where the trunk's wire below M6 lies, and how many trunk
pins the tree has now, was not read in this record.

Not done in this record
-----------------------

The other own checks and the sign-off run had not run on main run 13 at the
time of this record, so it has no sign-off figures: no sign-off slack, port
skew, DRC, power or drop. Setup at SS is thin on the flow's extraction
(+3.3 ps with the aging derate, where main run 12's sign-off read +31.8 ps); whether the sign-off
run's extraction agrees was not read.
