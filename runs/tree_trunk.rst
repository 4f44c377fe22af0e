Clock trunk: what the tree's pin count allows
==============================================

The trunk of ``core_clk`` is the set of clock nets whose loads are all buffers
or inverters (``scripts/check_clock_layers.py`` until main run 10; since then
the check takes every tree net that reaches no register or SRAM clock pin,
those that feed only clock gates among them, and counts ``reg_clk`` too, so
the figures below are those of the earlier rule). The requirement is at least
95% of its routed wire on M6 and M7. This record measures why main run 7
stayed far from it, and tries one coarser tree at global route.

The layer check, corrected
--------------------------

Until this record the layer check took the clock gate that drives a net for
one of the net's loads, and so counted each gate output net that drives
buffers as a leaf net. Read with the driver left out, main run 7's final DEF
has 1,008 trunk nets rather than 740, and a lower share:

.. code-block:: text

   check: 1008 trunk nets, 9923.0 um, 79.2% on M6 and M7
   Layer       Trunk um     Leaf um
   M2             341.6      5840.6
   M3             511.0     11261.2
   M4             537.0      6136.8
   M5             669.6      1042.7
   M6            3777.9       727.1
   M7            4086.0       391.1

The 81.8% of main run 7's record came from the check as it was; 79.2% is the
figure of the corrected check on the same DEF.

Where the trunk leaves M6 and M7
--------------------------------

The global router may put a trunk net only on M6 and M7, so its M2 and M3 wire
is the detailed router's climb from the M1 pins of the buffers to M6: 852.6 um,
8.6% of the trunk, which alone is more than the 5% that the requirement
leaves. M4 and M5 hold the rest of the climb and the nets that the global
router lowered where a power strap left no M6 or M7 track
(``grt_trunk.rst``).

``scripts/count_clock_trunk.tcl`` counts the trunk's nets, pins and
half-perimeter wire on a database, so that a tree can be judged before it is
routed. On main run 7 (final database):

.. code-block:: text

   count: 1008 trunk nets, 2923 trunk pins, trunk half-perimeter 9223 um, 0.317 pins a um; 1213 leaf nets

The routed trunk is 1.076 times its half-perimeter, and carries 0.70 um of
wire below M6 for each trunk pin (2,059 um on 2,923 pins), 0.29 um of it on M2
and M3. With those two figures, the share on M6 and M7 is about
``1 - 0.70 p / 1.076`` for ``p`` pins a um of half-perimeter: 95% needs fewer
than 0.076 pins a um, a quarter of main run 7's 0.317, and the M2 and M3 climb
alone rules out more than 0.18. The tree builder's tree branches in two at
nearly every trunk buffer (523 of the 740 nets that the old check counted had
three pins), and most of the 1,213 leaf nets sit under the 111 copied clock
gates, so that the trunk is many short nets.

A coarser tree (tree-coarse)
----------------------------

The trial reran the clock tree and global route stages of main run 7 from its
placed database, in a work area of its own at 4 threads, with larger clusters
and fewer buffers on long wires, and with M6 and M7 at layer adjustment 0
(``grt_trunk.rst``, grt-trunk-2):

.. code-block:: text

   -sink_clustering_size 24 -sink_clustering_max_diameter 25 \
   -distance_between_buffers 40 -branching_point_buffers_distance 20

against 12, 15, 20 and 10 in ``flow/cts.mk``.

.. list-table::
   :header-rows: 1

   * - Database
     - Trunk nets
     - Trunk pins
     - Half-perimeter
     - Pins a um
     - Leaf nets
   * - main run 7, clock tree
     - 986
     - 2,866
     - 8,639 um
     - 0.332
     - 1,211
   * - main run 7, global route stage
     - 1,008
     - 2,923
     - 9,223 um
     - 0.317
     - 1,213
   * - tree-coarse, clock tree
     - 592
     - 2,056
     - 7,098 um
     - 0.290
     - 1,154
   * - tree-coarse, global route stage
     - 625
     - 2,125
     - 7,681 um
     - 0.277
     - 1,157

The coarser tree cut the trunk pins by 27% and its wire by 17%, so the pins a
um fell by only an eighth. By the two figures above its routed trunk would be
about 81.9% on M6 and M7. The leaf nets hardly changed, because most clusters
sit under a copied gate with fewer than 24 registers. Timing after its global
route stage (``flow/report_timing.tcl``): setup -24.3 ps at SS on 30 port
endpoints (``g_queue[0].u_cluster_queue.buffer_head[2]`` to the cluster
ports), hold +2.1 ps at FF, against -0.2 and +7.0 ps for main run 7's tree at
the same stage. The trial is not in the flow.

What 95% needs
--------------

A trunk of a few long nets on M6 and M7, each with few pins, such as spines
across the core with the leaf drivers hung from short drops: at 0.076 pins a
um, a 150 um spine may carry about ten drops. That is a clock structure of its
own (its buffers placed by script, the leaf nets left to the tree builder with
``clock_tree_synthesis -clk_nets``), not a setting of the tree builder, and it
was not built.

Where the wire below M6 lies (main run 8)
-----------------------------------------

``scripts/report_clock_trunk.py`` on main run 8's final DEF (the same trunk as
main run 7's; the ECO touched no clock net), with its tree walk brought in line
with the corrected check, sorts the trunk nets by their wire below M6 for each
pin:

.. code-block:: text

   report: 1008 trunk nets and 1213 leaf nets under core_clk
   report: trunk wire 9923 um, 79.2% on M6 and M7 (M2:342 M3:511 M4:537 M5:670 M6:3778 M7:4086)
       a pin um   nets   pins  below M6 um   M6/M7 um
      0.0 to 0.3     276    787        161.6     2724.2
      0.3 to 0.6     376   1090        476.8     3468.9
      0.6 to 1.0     223    619        472.5      885.8
      1.0 to 2.0      87    267        357.8      395.4
      2.0 to inf      46    160        590.5      389.5
   report: 393 trunk nets under 5 um, 849 pins, 869.2 um, 514.3 um of it below M6

The 133 nets over 1 um a pin hold 948 um below M6, the global router's lowered
runs among them. Even the 652 nets under 0.6 um a pin carry 0.34 um below M6
a pin, so with every lowered run lifted to M6 and M7 the 2,923 pins would
still leave about 1,000 um below M6, some 10% of the trunk. Of the 393 nets
under 5 um, 268 run from a clock gate's output to the one buffer under it
(every gate output net of the trunk has two pins), and 114 are short nets of
the tree's levels; taking all 393 out would leave 82.9%. Neither the router
nor the gates' buffers alone can bring this tree to 95%; the pin count of the
tree's levels (693 nets, 2,228 pins) decides it.

Not checked
-----------

The share of tree-coarse is an estimate from main run 7's figures a pin and a
um; the trial was not detailed routed, and its clock skew, slew and port skew
were not measured. The two figures a pin come from one routed run.
