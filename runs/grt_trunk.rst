Global route trials: clock trunk layers
=======================================

Main run 6 put 81.2% of the 9,099 um ``core_clk`` trunk on M6 and M7, against
95%. These trials reran its global route stage from its clock tree database
(``cts.odb`` and ``4_cts.sdc`` of main run 6) at 4 threads, with the settings
of ``flow/pre_global_route.tcl`` and ``flow/route.mk``. The stage was run from
a copy of the ORFS stage script that also writes the route guides after the
first route and after each incremental route. Shares were measured with
``scripts/report_clock_trunk.py`` on main run 6's final DEF, which holds the
same trunk, and on the guides of each trial.

Two shares are given for guides. The plain guide share counts the long side of
every guide box, as the report always did. Every trunk pin is guided by a stack
of one-cell boxes from M1 to M6, which adds about 1,336 um on each of M1 to M5,
so this share cannot rise much above 65% however the trunk is routed. The share
without via stacks leaves the square boxes out and shows where the wires
themselves were guided.

Where the trunk leaves M6 and M7
--------------------------------

The first route of trial grt-trunk-0 gave the same congestion table, wirelength
(751,286 um) and 25 dropped rules (``GRT-0273``) as main run 6, and its trunk
guides match main run 6's final guides net for net:

.. code-block:: text

   report: trunk guides 18804 um, 61.3% on M6 and M7 (M1:1336 M2:1336 M3:1336 M4:1489 M5:1776 M6:6216 M7:5315)
   report: trunk guides without via stacks 10719 um, 94.3% on M6 and M7 (M4:145 M5:465 M6:4794 M7:5315)

The repairs and incremental routes after the first route therefore move no
trunk wire. The dropped rules touch 20 trunk nets, which hold 93 um of the
routed wire below M6. The rest comes from the first route's layer assignment.

The global router routes each net in two dimensions and then assigns layers
edge by edge (OpenROAD FastRoute, layer assignment). A trunk net may use only
M6 and M7. When an edge has no free track on the one layer of its direction in
that range, the router moves the net's bottom layer down to the nearest layer
with room, M5 for a vertical edge and M4 for a horizontal one, and keeps it
there for the rest of the net. Wire costs the same on every layer and vias cost
more the further they climb, so the rest of the net then settles on M4 and M5
as well. This is how ``delaynet_35_core_clk`` came to be guided 144 um below M6
of 178 um.

The edges without room appear to lie mostly under the power straps. The M6
straps come in pairs 0.672 um across every 4.32 um, and the M7 pairs are 1.632
um across every 10.8 um, against a routing cell of 0.57 um. The 53 of 282 cell
rows that an M6 strap covers by 201 to 400 nm carry 2.7% of the M6 wire guides
of all nets, and the 21 of 337 columns that an M7 strap covers by more than 400
nm carry 0.7% of the M7 guides. Trunk nets guided partly below M6 run through
such a row or column far more often than the others:

.. list-table::
   :header-rows: 1

   * - Trunk nets in grt-trunk-0
     - Nets
     - Horizontal run in an M6 strap row
     - Vertical run under an M7 strap
     - Either
   * - over 10% of wire guides below M6
     - 40
     - 45%
     - 40%
     - 78%
   * - all wire guides on M6 and M7
     - 681
     - 21%
     - 3%
     - 22%

Trials
------

grt-trunk-1 gave the 426 trunk nets without a rule a rule of default width and
spacing before the route. The router assigns layers to nets with a rule first,
so these nets would no longer wait behind the short signal nets. It cost one
track as before and the same 25 rules were dropped, but the trunk was no
better, which fits edges that have no track at all rather than tracks taken by
signal nets. The rule is not in the flow.

grt-trunk-2 set the layer adjustment of M6 and M7 from 0.15 to 0, so that an
edge under a strap keeps every track that the strap leaves free.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Trunk guides
     - Without via stacks
     - Nets with wire guides below M6
     - Overflow
     - First route (shared machine)
   * - grt-trunk-0
     - none (main run 6)
     - 61.3%
     - 94.3%
     - 44 (610 um)
     - 0 (30.95% usage)
     - 24 min
   * - grt-trunk-1
     - default-width rule on the trunk
     - 60.5%
     - 93.5%
     - 37 (685 um)
     - 0 (30.95% usage)
     - 23 min
   * - grt-trunk-2
     - M6 and M7 adjustment 0
     - 61.7%
     - 95.7%
     - 44 (456 um)
     - 0 (27.98% usage)
     - 8 min

grt-trunk-2 ran the whole stage. Its final guides match its first ones for the
trunk, it dropped 5 rules instead of 25, and the total wirelength fell from
751,286 to 745,392 um. The gain is uneven: ``delaynet_35_core_clk`` rose from
18.9% to 53.5% of its guides on M6 and M7 while ``clknet_3_7_0_core_clk_regs``
fell from 81.7% to 59.7%, and 41 trunk nets still have over a tenth of their
wire guides below M6. Timing after the stage, from ``flow/report_timing.tcl``:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS, worst slack
     - Hold at FF, worst slack
     - Repair
   * - main run 6
     - +10.7 ps
     - +7.3 ps
     - 271 buffers in 171 nets for slew, 9 for setup, 49 for hold
   * - grt-trunk-2
     - +10.0 ps
     - +7.2 ps
     - 154 buffers in 102 nets for slew, 10 for setup, 37 for hold

The adjustment of M6 and M7 moves a quarter of the trunk wire that was guided
below M6 back up, which is far from enough on its own. It is not in the flow
of main run 7, whose global route had already started with 0.15 when
this trial ended, and ``flow/pre_global_route.tcl`` still sets 0.15.

The detailed router
-------------------

Even a trunk guided wholly on M6 and M7 will not reach 95% after detailed
routing. In main run 6 the 681 trunk nets whose wire guides were all on M6 and
M7 still routed 1,155 um of their 8,092 um below M6 (85.7% on M6 and M7), a
median of 0.40 um a pin in the climb from the M1 pins to M6. The 44 nets guided
partly below M6 routed 559 um of their 1,007 um there. Had every trunk net
routed like the first group, the trunk would have reached 86.3%.

Not checked
-----------

No trial was detailed routed, so the routed share, the detailed router's
violations and its run time with the new adjustment are not known. The
strap rows and columns were found by comparing guides with the strap
geometry of main run 6's final DEF, not from the router's own capacity
figures. The rule of grt-trunk-1 and the adjustment of grt-trunk-2 were not
tried together, and each trial ran once, at 4 threads.
