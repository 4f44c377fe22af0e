ECO run 3: the post-route slew stage in the flow
=================================================

Main run 7 signed off open on data slew alone: two pins over the 70 ps limit
at SS, ``place54291/A`` at 72.4 ps and ``wire55658/A`` at 71.7 ps, each at the
far end of a repair buffer's long two-pin net. ``flow/eco.tcl`` is now the
stage between detailed route and the final stage (``make eco``, writing
``eco.odb``, which the final stage takes). This record covers its runs on main
run 7's routed database, which is unchanged by content since main run 7
(the stamps of every stage up to the route match), and the sign-off run that
followed, main run 8.

Why the pins pass the flow's repairs
------------------------------------

The flow repairs data slew to 56 ps on placement and global-route parasitics.
Sessions at SS on main run 7 compared each input pin's slew on the global
routes (``global_route_repaired.odb``, ``estimate_parasitics
-global_routing``) with its slew on the sign-off tool's extraction of the final
layout, over the 73,039 pins that both read above 35 ps:

.. list-table::
   :header-rows: 1

   * - Net half-perimeter
     - Pins over 42 ps at global route
     - Routed over estimated slew, median
     - 90th percentile
     - Largest
     - Pins over 66 ps routed
   * - under 10 um
     - 10,394
     - 0.962
     - 1.002
     - 1.108
     - 0
   * - 10 to 20 um
     - 13,424
     - 0.997
     - 1.062
     - 1.254
     - 0
   * - 20 to 30 um
     - 5,679
     - 1.031
     - 1.104
     - 1.273
     - 0
   * - 30 to 45 um
     - 3,344
     - 1.057
     - 1.139
     - 1.365
     - 4
   * - 45 um and over
     - 639
     - 1.072
     - 1.179
     - 1.464
     - 5

The two failing nets are the outliers: ``net54290`` (50 um) read 52.6 ps on
its global route and 72.4 ps routed, with 13.1 fF of extracted wire against
9.96 fF estimated; ``net55657`` (38 um) read 55.1 against 71.7 ps, 11.5 against
8.8 fF. A stage margin before the route that covered a ratio of 1.46 would
repair over 1,500 pins on long nets to catch nine, so the stage after the
route repairs what the extraction shows.

The stage
---------

#. Extract the routed database in a session of its own
   (``flow/eco_extract.tcl``), with the platform's via resistances on the
   cut layers, as the sign-off extraction has them. On main run 7 its slews
   equal the sign-off tool's (72.4 and 71.7 ps on the two pins).
#. At SS, in the functional and then the shift mode, each in a session of
   its own (``flow/eco_size.tcl``), take every data pin over 66 ps (4 ps
   under the limit). Its driver goes to the next faster threshold voltage of
   the same cell, whose layout differs only in its implant layers (the
   stage compares outline, pins and pin shapes), so no wire changes. A
   driver already at SLVT goes one size up in its family. Sequential cells
   and SRAMs are reported and left alone.
#. At FF, in both modes, report hold through every swapped cell, and fail if
   any misses.
#. Apply the swaps. Only for a size step: take out the fillers, legalize the
   resized cells with every other cell locked (the stage fails if any other
   cell moves), destroy the wires of their nets inside an incremental global
   route, route, refill.

The choice on main run 7 (``size_slow_func.log``):

.. code-block:: text

   eco: func mode at the slow corner: 10 data pins over 66.0 ps before the round, worst 72.4 ps at place54291/A
   eco:   72.4 ps at place54291/A, driver place54292 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL (vt)
   eco:   71.7 ps at wire55658/A, driver wire55659 BUFx2_ASAP7_75t_SL -> BUFx3_ASAP7_75t_SL (size)
   eco:   69.1 ps at place54282/A, driver place54283 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL (vt)
   eco:   68.6 ps at place46410/A, driver place46411 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL (vt)
   eco:   68.6 ps at place54303/A, driver place54304 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL (vt)
   eco:   68.6 ps at place53820/A, driver place53821 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL (vt)
   eco:   67.6 ps at place41647/A, driver _71335_ (OA211x2_ASAP7_75t_SL) has no faster flavor or larger size
   eco:   66.4 ps at place50151/A, driver place50152 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL (vt)
   eco: func mode at the slow corner, round 1: 7 drivers changed
   eco: func mode at the slow corner: 1 data pins over 66.0 ps after the swaps, worst 67.6 ps at place41647/A
   eco: func mode at the slow corner: setup 11.8 ps

The shift mode found nothing more. A probe on the sign-off tool's own SS
parasitics gave the same slews: ``place54291/A`` 64.7 ps with an SLVT driver,
and ``wire55658/A`` 82.3 ps with an LVT BUFx2, 71.7 with the SLVT one, and 52.0
with an SLVT BUFx3. Hold through the swapped cells at FF was 48.7 ps at worst
(functional) and 64.1 ps (shift), and the design's worst hold stayed 5.5 and
5.8 ps.

The route of the one resized cell
---------------------------------

Only ``wire55659`` changed size. Legalizing moved it one site west (0.054 um)
and moved nothing else. Its two nets were destroyed and guided again.

The detailed router, given main run 7's routed database back, finds spacing
violations on nets that the ECO did not touch, all over the die, and does not
clear them. Three runs at 8 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - First pass
     - Time, peak memory
     - After
   * - trial, fillers left in place
     - 1,070 (metal spacing: 249 on M1, 818 on M2, 3 on M3)
     - 27 min 53 s, 31.9 GB
     - stopped by hand
   * - stage, fillers out, all passes
     - 1,028 (207 on M1, 818 on M2, 3 on M3)
     - 24 min 49 s, 30.2 GB
     - second pass 1,028 in 25 min 9 s; third pass stopped with
       ``DRT-1231`` (``u_config_crossing.core_triangle_bound[5]$_SDFF_PN0_/SI``
       has no access point), a pin of a net that was not touched
   * - stage, as committed (``-droute_end_iter 1``)
     - 1,028 (207 on M1, 818 on M2, 3 on M3), none on or within 1 um of
       the rerouted nets
     - 24 min 28 s, 30.5 GB
     - second pass 1,028; the stage ended there, 55 min in all

Main run 7's own route ended with no violations, and its GDS passed the
sign-off ``drc`` and ``routing`` checks with these same wires, so the
violations come from reading the routed wires back into the router, not from
the layout. ECO run 2 (runs/eco_2.rst) met the same count, 1,081 on a
five-cell change to main run 6. Why the router reads them so was not found
then; see What the router reads back below.
The stage therefore stops the router early, and fails if any violation in
its report names a net of a resized cell or lies within 1 um of the box of
that net's pins; the sign-off ``drc``, ``routing`` and LVS checks judge the
layout that results. ``-droute_end_iter 1`` runs two passes, numbered 0 and
1, not the first pass alone as the comment in ``flow/eco.tcl`` says; the
second changed no violation. The comment is left as it is until the stage
runs again, since any change to the script reruns the stage.

.. code-block:: text

   eco: router report: 818 Metal Spacing on M2
   eco: router report: 207 Metal Spacing on M1
   eco: router report: 3 Metal Spacing on M3
   eco: 1028 router violations after the first pass, 0 on or beside the 2 rerouted nets
   [INFO ANT-0002] Found 0 net violations.
   eco: done in 55 min

What the router reads back
--------------------------

Read later against main run 7's detailed route database (``5_2_route.odb``,
before fill), the ECO stage's router report of main run 8
(``eco_route_drc.rpt``) shows a common cause. Every one of the 1,028
violations names a clock net that carries one of the tree builder's
non-default rules (586 clock nets carry one, ``CTS_NDR_0`` to ``CTS_NDR_277``),
and 829 of them pair that net with VDD or VSS. Each rule doubles the spacing:
36 nm on M1 to M3 against the base 18 nm, 48 nm on M4 and M5, 64 nm on M6 and
M7. The narrow side of the reported box is 18 to 35 nm in 921 of the 1,028,
within the base rule and under the doubled one. So the router, reading the
clock wires back, holds their pin stubs next to the rails to the rule's
spacing, which its own route had not flagged; the sign-off deck checks the
base rules and passes the layout. The boxes under 18 nm (107) were not told
apart from parallel runs, whose box is the run's length.

Taking the rule off the clock nets that the ECO does not touch, before its
route, might let the router run to the end; that was not tried, since it
changes the stage and so reruns it.
