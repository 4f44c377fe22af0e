Main run 11: clock drivers resized after the route
==================================================

Main run 10 had 63 clock pins over the SDC's 45 ps clock path limit at SS in
both modes, worst 59.5 ps at
``g_queue[1].u_cluster_queue.g_header[5].u_gate.u_icg/CLK``, the sign-off
items ``batch_splitter:electrical:slew/func/SS`` and ``slew/shift/SS``. Every
pin over the limit hung on a ``BUFx12f`` that the clock slew repair of the
global-route stage had put above eight ``ICGx8DC`` gates, about 50 fF with the
wire, where the kit's SS table gives a ``BUFx12f`` 54 ps at 46 fF and a
``BUFx24`` 39 ps.

This run changed only the stages after the route: the post-route ECO
(``flow/eco.tcl``, ``flow/eco_size.tcl``, ``flow/eco_route.tcl``,
``flow/eco_targets.mk``) and a new round by threshold voltage after it
(``flow/eco_vt.tcl``, ``flow/eco_vt_size.tcl``). Every stage before them has
main run 10's inputs. It was built in two steps: first with the ECO alone
(commit c3cabf4, signed off as below), then with the new round on that ECO's
database (commit 8c76203), which is the layout that make builds at HEAD.

Rebuild to the route
--------------------

The build folder was empty at the start of the session, so ``make final`` at
commit 395dd58 rebuilt synthesis to the detailed route (stages at 8 threads,
the route at 12). Every figure that the flow printed matched main run 10: 15
``ICGx4`` and 501 ``ICGx8DC`` after cloning, the clock slew repairs (42, 167
and 13 nets over 40 ps), and the detailed router's violations pass by pass
(21,589, 3,498, 2,489, 72, 4, 4, 0). The run was stopped when the routed
database was written, before main run 10's ECO.

ECO
---

The ECO now also takes every clock pin over 41 ps at SS, 4 ps under the limit,
and steps its driver one size up at the same threshold voltage, and to SLVT
only at the largest size. A trial of the sizing session on this run's tree
database, with placement parasitics in place of the SPEF, took five such
buffers to ``BUFx24`` and left no clock pin over 41 ps; its fast-corner
session stopped with ``the design misses hold ... after 5 clock drivers were
swapped`` at -9.5 ps, the hold that the tree database missed before any swap.
On main run 10's extracted route the stage found:

.. code-block:: text

   eco: func mode at the slow corner: 18 data pins over 66.0 ps before the round, worst 76.5 ps at wire60477/A
   eco: func mode at the slow corner: 105 clock pins over 41.0 ps before the round, worst 59.5 ps at
        g_queue\[1\].u_cluster_queue.g_header\[5\].u_gate.u_icg/CLK
   ...
   eco: func mode at the slow corner: 1 data pins over 66.0 ps after the swaps, worst 66.9 ps at place42243/A
   eco: func mode at the slow corner: 21 clock pins over 41.0 ps after the swaps, worst 44.3 ps at
        u_batch_writer.g_vertex_entry\[12\].stored\[3\]$_DFF_P_/CLK
   eco: func mode at the fast corner: hold 3.3 ps, 27.2 ps through the swapped cells
   eco: shift mode at the fast corner: hold 7.0 ps, 101.9 ps through the swapped cells
   eco: 24 cells swapped, 13 of them to a larger size

.. list-table::
   :header-rows: 1

   * - Cells
     - Swap
     - Count
   * - clock buffers of the global-route repair above eight gates
     - ``BUFx12f`` to ``BUFx24``, three of them then to SLVT
     - 5
   * - clock buffers of the global-route repair above gates
     - ``BUFx16f`` to ``BUFx24``, three of them then to SLVT
     - 7
   * - data buffers (as in main run 10)
     - 11 to SLVT, one to ``BUFx3`` SLVT
     - 12

The 21 clock pins left over 41 ps lie between 41.4 and 44.3 ps at the
ECO's estimate. The worst two are flop clock pins under ``ICGx8DC`` gates,
which have no larger size and were left as they are; the rest hang on
``BUFx24`` buffers already at SLVT. The data pin left at 66.9 ps is driven by
an ``AO21x2`` already at SLVT, under the 70 ps limit.

The first route session stopped in the router's third pass with
``[ERROR DRT-1231] Pin g_queue\[1\].u_cluster_queue.g_header\[14\].stored\[3\]$_DFF_P_/SI
does not have access point``, a scan net that the ECO had not touched, on a
flop two rows from a resized buffer. The stage destroyed that net's wires
inside an incremental global route and routed again from the same database:

.. code-block:: text

   eco: attempt 1: no access point for g_queue\[1\].u_cluster_queue.g_header\[14\].stored\[3\]$_DFF_P_/SI, its net is routed anew
   eco: 0 router violations after the route, 0 on or beside the 27 rerouted nets
   eco: routed in attempt 2
   eco: done in 31 min

The final stage's reports on the extracted layout (``flow/report_timing.tcl``)
gave setup +28.2 ps at SS and hold +1.8 ps at FF, against main run 10's +28.4
and +3.8 ps. The worst hold path ends at a flop below
``u_batch_writer.g_topology_entry[1]``, whose gate hangs on one of the resized
buffers.

First build: the ECO alone
--------------------------

``make signoff`` on this build at commit c3cabf4 ended in SIGNOFF PASS with all
28 sign-off checks passed, ``electrical`` among them: ``slew/func/SS`` and
``slew/shift/SS`` read 0 pins over, worst ``hold59273/Y`` at 67.4 ps against
the 70 ps data limit. The own clock slew check, which reads the slew at every
pin of both trees on the flow's extraction, did not agree:

.. code-block:: text

   check: clock_slew target missed, 2 clock pins over 45 ps in func mode at the typical corner, worst 46.3 ps
   check: clock_slew target missed, 1 clock pins over 45 ps in func mode at the fast corner, worst 45.6 ps
   check: clock_slew_ss target missed, 26 clock pins over 45 ps in func mode at the slow corner, worst 51.5 ps

Against main run 10, the pins over 45 ps at SS fell from 63 to 26 and the
worst from 59.5 to 51.5 ps, but TT and FF, which main run 10 met, now missed.
The worst pins were the gates below ``clock_route_split_2_361108``, a
``BUFx24`` whose output the ECO had estimated under 41 ps at their pins. The
legalizer had moved it 1.08 um (four rows) to the edge of its loads, and its
rerouted output net carries about 600 ohm: the slew is 39.4 ps at the buffer's
output and 51.5 ps at the farthest gate at SS (30.3 and 46.3 ps at TT). The
SPEF of that net is the same in the flow's extraction and in the sign-off
tool's.

The sign-off run's ``electrical`` items come from the timer's slew limit
report. In scratch sessions on this build (OpenROAD, and ``sta`` on the final
netlist and SPEF), ``report_check_types -max_slew -violators`` listed no
clock pin even with the SDC's clock path limit set to 40 or 30 ps, while the
pin's own slew read 51.5 ps; the same held on the routed database before the
ECO, timed without parasitics. Why the report passes these pins here was not found. The own check reads
the pins' slews directly, and its figures are the ones that this record and
the README give for clock slew.

Round by threshold voltage
--------------------------

The new stage extracted the ECO's database and, at SS, took each clock buffer
or inverter above a pin over 41 ps, and each data driver over 66 ps, to its
next faster flavor; gates keep their flavor. It swapped four of the resized
buffers from LVT to SLVT:

.. code-block:: text

   eco: func mode at the slow corner: 64 clock pins over 41.0 ps before the round, worst 51.5 ps at
        g_queue\[0\].u_cluster_queue.g_header\[2\].u_gate.u_icg/CLK
   eco: func mode at the slow corner: 60 clock pins over 41.0 ps after the swaps, worst 48.3 ps at
        g_queue\[0\].u_cluster_queue.g_header\[2\].u_gate.u_icg/CLK
   eco: func mode at the fast corner: hold 1.8 ps, 1000000000.0 ps through the swapped cells
   eco: shift mode at the fast corner: hold 7.0 ps, 1000000000.0 ps through the swapped cells
   eco: 4 cells swapped to a faster flavor

The remaining pins over 41 ps hang on buffers already at ``BUFx24`` SLVT or on
``ICGx8DC`` gates. The final stage gave setup +29.0 ps at SS and hold +1.8 ps
at FF.

Sign-off
--------

``make signoff`` at commit d6fe837, where ``signoff/pending`` no longer has a
``clock_slew_ss`` row, ran on this build (runs/signoff_main_11.txt). The
sign-off run ended in SIGNOFF PASS with all 28 checks passed; ``make signoff``
failed, because the own clock slew checks found pins over 45 ps outside the
pending list:

.. code-block:: text

   check: clock_slew target missed, 1 clock pins over 45 ps in func mode at the fast corner, worst 45.1 ps
   check: clock_slew target missed, 1 clock pins over 45 ps in shift mode at the fast corner, worst 45.1 ps
   check: clock_slew_ss target missed, 10 clock pins over 45 ps in func mode at the slow corner, worst 48.3 ps
   check: clock_slew_ss target missed, 10 clock pins over 45 ps in shift mode at the slow corner, worst 48.3 ps
   check: clock_layers target missed, all clocks, trunk 83.6% of 5550.9 um on M6 and M7, under 95%
   check: views_ss_offset target missed, ss cluster_outputs setup offset differs from that of
          index_inputs by 20.1 ps, over 20 ps
   SIGNOFF PASS batch_splitter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   summary: own check clock_slew failed and is not in signoff/pending
   summary: own check clock_slew_ss failed and is not in signoff/pending

The ten pins over 45 ps at SS are gate clock pins below three of the
resized buffers, all at ``BUFx24`` SLVT: four gates of ``g_queue[0]``'s
headers (48.3 ps worst, below ``clock_route_split_2_361108``), five of
``g_queue[1]``'s (47.3 ps, below ``clock_route_split_2_161106``) and one
``u_batch_writer.g_topology_entry[1]`` gate copy (45.0 ps). The one pin over
at FF is the worst one at SS, at 45.1 ps; TT reads 44.7 ps at the same pin.
Against main run 10, SS went from 63 pins and 59.5 ps to 10 pins and 48.3 ps,
and FF from 38.7 ps to 45.1 ps.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Main run 11
     - Main run 10
   * - Setup at SS, functional mode
     - +29.0 ps (``cluster3_vertex_ready`` to a cluster 3 queue pointer)
     - +28.4 ps
   * - Hold, worst of every mode and corner
     - +1.8 ps at FF (``u_batch_writer.triangle_pending_value[0]`` to
       ``g_topology_entry[1].stored[0]``)
     - +3.8 ps
   * - Port register skew at SS
     - 44.9 ps from the mean of 297.7 ps (limit 58.8 ps)
     - 45.2 ps from 298.0 ps
   * - Clock slew at register clock pins, TT
     - 35.5 ps
     - 35.5 ps
   * - Data slew, worst corner
     - 67.4 ps at SS
     - 67.4 ps
   * - Static drop
     - 0.49% on ``VDD``, 1.08% on ``VSS``
     - the same
   * - Power at TT, workload activity
     - 57.1 mW
     - 57.0 mW
   * - SLVT share
     - 10.0% (7,152 of 71,167 cells)
     - 10.0%

Not checked
-----------

The clock layer check ran on this layout (83.6%), but the trunk was not
broken down by kind of net again. The guards of the new stage that stop it on
a swap that is not a flavor swap, or that changes a cell's size, were not seen
to fail on a bad input; the whole-design hold check of the fast-corner
sessions was, on the tree database (ECO, above). The ECO's retry after DRT-1231 was
seen to work once, on one pin. No alternative to the resized buffers (a
split, or a buffer kept in place by moving its neighbours) was tried after
the route.
