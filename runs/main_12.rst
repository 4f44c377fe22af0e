Main run 12: clock slew repaired on the global routes by load
==============================================================

Main run 11 left 10 clock pins over the SDC's 45 ps clock path limit at SS
(worst 48.3 ps) and 1 at FF (45.1 ps), the sign-off items
``batch_splitter:electrical:slew/func/SS``, ``slew/shift/SS``,
``slew/func/FF`` and ``slew/shift/FF``. Main run 10 had 63 at SS, worst 59.5
ps. Every such pin on main run 10 hung on a ``BUFx12f`` that the second pass
of the global-route clock slew repair had put above eight ``ICGx8DC`` gates:
46 fF of clock pins, for which the kit's SS table gives a ``BUFx12f`` 54 ps.
The flow made two passes and did not time the nets that the second one made,
so they reached the route unchecked, and main run 11's post-route resizing of
their buffers moved them in legalization.

This run changed the global-route stage only (commit 735d117,
``flow/clock_slew.tcl``, ``flow/post_global_route.tcl``,
``flow/global_route_repair.tcl``):

- a net over the target whose load pins add up to more than 20 fF is cut
  into as many groups of near loads as that needs, each behind a
  ``BUFx16f`` at the group's centre (the kit's SS table gives a ``BUFx16f``
  26 ps into 23 fF);
- upsizing goes on to ``BUFx24``, whose input capacitance equals that of a
  ``BUFx12f`` and a ``BUFx16f`` in the kit's libraries;
- passes repeat on fresh global-route parasitics until no net is over the
  target, up to four, and the target is 38 ps in place of 40 ps;
- both global-route stages print the count of clock pins over 38 and 45 ps.

The tree stage's repair is unchanged (42 nets over 40 ps, as in main runs 10
and 11). The build folder was empty, so ``make final`` ran every stage from
synthesis at commit 735d117, stages at 8 threads and the detailed route at 12.

Global route
------------

.. code-block:: text

   clock slew: global route, before pass 1: 3492 clock pins over 38.0 ps, worst 63.5 ps at
               g_queue\[1\].u_cluster_queue.g_header\[0\].u_gate.u_icg/CLK
   Clock slew repair: 221 nets over 38.0 ps, 37 cut into groups of up to 20.0 fF, 0 drivers upsized,
               184 nets split or buffered
   clock slew: global route, before pass 2: 0 clock pins over 38.0 ps, worst 38.0 ps at
               u_index_intake.u_buffer.u_skid_gate.u_icg_clone_9/CLK
   clock slew: global route, after the slew and timing repairs: 0 clock pins over 45.0 ps, worst 38.0 ps

The repair added 464 buffers (96 ``BUFx16f`` in the groups, 368 ``BUFx12f``
in the halves); main run 10's two passes found 167 and 13 nets over 40 ps. The global
route had no overflow (M6 20.6%, M7 3.7%). Setup +11.9 ps at SS and hold
+5.0 ps at FF on the global-route parasitics (``flow/report_timing.tcl``;
main run 10: -1.7 and 0.0 ps).

The extra buffer level on the split branches moved the tree. The tree report
(``flow/report_clock_tree.tcl``, placement parasitics with clock wires on
M5) on the global-route database, in a scratch session:

.. code-block:: text

   clock report: 9857 flops, arrival 271.1 to 394.8 ps, mean 325.6 ps
   clock report: 2195 port flops, worst 53.5 ps from the mean, 0 over 58.8 ps
   clock report: 0 clock pins over 45.0 ps, worst 40.2 ps

Main run 10's tree database gave a mean of 295.5 ps and port flops within
48.7 ps of the mean.

Route and ECO
-------------

The detailed router ended with no violation (21,628, 3,584, 2,674, 89, 8, 8,
0 by pass) in 28 min 32 s at 15.5 GB. On its extraction the ECO found no clock
pin over 41 ps at SS in either mode, and swapped only data drivers:

.. code-block:: text

   eco: func mode at the slow corner: 14 data pins over 66.0 ps before the round, worst 76.7 ps at wire60477/A
   eco: func mode at the slow corner: 0 clock pins over 41.0 ps before the round, worst none
   eco: func mode at the slow corner: 0 data pins over 66.0 ps after the swaps, worst none
   eco: func mode at the slow corner: setup 31.8 ps
   eco: func mode at the fast corner: hold 5.1 ps, 28.4 ps through the swapped cells
   eco: shift mode at the fast corner: hold 6.6 ps, 90.7 ps through the swapped cells
   eco: 10 cells swapped, 1 of them to a larger size
   eco: routed in attempt 1
   eco: done in 22 min

The round by threshold voltage found nothing over its targets and swapped
nothing. The final stage's reports gave setup +31.8 ps at SS and hold +5.1 ps
at FF.

Sign-off
--------

``make signoff`` at commit 735d117 ran on this build (runs/signoff_main_12.txt,
sign-off tool 1.6d). Every own check passed but ``clock_layers``, which misses
its target under its row in ``signoff/pending``; the clock slew checks read
every pin of both trees on the flow's extraction:

.. code-block:: text

   check: clock slew, func mode, slow corner, limit 45.0 ps
   check: 12443 clock pins, worst 38.1 ps, 0 over, 0 untimed
   check: clock slew, func mode, typical corner, limit 45.0 ps
   check: 12443 clock pins, worst 30.5 ps, 0 over, 0 untimed
   check: clock slew, func mode, fast corner, limit 45.0 ps
   check: 12443 clock pins, worst 29.0 ps, 0 over, 0 untimed
   check: clock_layers target missed, all clocks, trunk 83.4% of 6264.2 um on M6 and M7, under 95%

Shift mode gave the same clock slews. ``views_ss_offset``, open on main run 11
at 20.1 ps, passed, and its row was taken out of ``signoff/pending``.

The sign-off run ended in SIGNOFF FAIL:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 1769 s
           fail hold/shift/SS: -0.008642 ns (at least 0), scan_in[7] to
                u_reuse_table.g_entry[2].stored_value[13]$_DFF_P_/SI; 3 of 20994 endpoints miss, by 0.01684 ns in all
           fail hold/shift/FF: -0.002481 ns (at least 0), scan_in[5] to
                u_index_intake.u_buffer.skid_data[167]$_DFF_P_/SI; 2 of 20994 endpoints miss, by 0.003762 ns in all
   FAIL  clocks       15 of 16 items passed, 3486 s
           fail port_skew/func/SS/core_clk: 0.05886 ns (at most 0.0588),
                u_index_intake.u_buffer.out_data[192]$_DFF_P_/CLK at 0.3678, mean 0.3089; 6 of 2195 port registers over
   FAIL  drc          3 of 4 items passed, 4036 s
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm
                M2 end-cap : 23nm' at (65.72, 27.71) in batch_splitter; stock blocks have none
   SIGNOFF FAIL batch_splitter (not signed off): 25 passed; failed: drc, slack, clocks

The hold and port skew misses come from the new buffers. The repair treated
every clock net alike, so it also split trunk nets between levels of the
tree, whose loads are ``BUFx24`` level buffers (2.3 fF each), where they read
over 38 ps on the global-route parasitics; each such split adds a buffer
below one net of a tree level and none below the others. The sign-off tool's hold path at SS shows
the capturing flop of ``scan_in[7]``'s chain behind three repair buffers
(``clock_route_split_1_219_161254`` above ``core_clk_level2_2``,
``clock_route_split_1_218_061251`` above ``core_clk_level1_7`` and the tree
stage's ``clock_split_40_158114`` above ``core_clk_tap_38``), clocked at
375.0 ps, while the scan inputs are timed against a reference register
clocked at 276.6 ps. The port registers' mean arrival at SS rose to 308.9 ps,
and the latest, ``u_index_intake.u_buffer.out_data[192]``, arrives at 367.8
ps. The flow's own hold checks did not see the shift-mode misses: the ECO's
fast-corner session read +6.6 ps in shift mode, against the sign-off run's
-2.5 ps at FF, and no stage of the flow checks hold at SS. Why the two differ
at FF was not examined.

The V1.S.2 marker lies where neither router reported a violation; which nets
meet there was not examined.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Main run 12
     - Main run 11
   * - Setup at SS, functional mode
     - +31.8 ps (``cluster3_vertex_ready`` to a cluster 3 queue pointer)
     - +29.0 ps
   * - Hold, worst of every mode and corner
     - -8.6 ps at SS in shift mode (``scan_in[7]``); functional mode +5.1 ps
       at FF
     - +1.8 ps at FF
   * - Port register skew at SS
     - 58.86 ps from the mean of 308.9 ps (limit 58.8 ps)
     - 44.9 ps from 297.7 ps
   * - Clock slew at register clock pins, TT
     - 29.8 ps
     - 35.5 ps
   * - Data slew, worst corner
     - 67.5 ps at SS
     - 67.4 ps
   * - Static drop
     - 0.49% on ``VDD``, 1.08% on ``VSS``
     - the same
   * - Power at TT, workload activity
     - 57.6 mW
     - 57.1 mW
   * - SLVT share
     - 10.0% (7,135 of 71,580 cells)
     - 10.0%
   * - Clock trunk on M6 and M7
     - 83.4% of 6,264 um, 1,713 trunk pins
     - 83.6% of 5,551 um, 1,467 trunk pins

``scripts/count_clock_trunk.tcl`` on the final database: 477 trunk nets,
1,713 trunk pins over 6,186 um of half-perimeter (0.277 a um).

Not checked
-----------

The global-route repair's guard that stops on a load pin with no library pin
was not seen to fail on a bad input. No database before the route was timed
against the sign-off run's hold and port skew items, so whether the trunk
splits could have been seen at global route is not known. No ECO was tried
for the three sign-off misses.
