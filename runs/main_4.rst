Main run 4: first pass to GDS
=============================

This run took the RTL of commit 00df6f3 (the frozen RTL) from synthesis to
GDS with ``make signoff`` at 8 threads, with the flow of commit 84df8f3: scan
chains stitched leaf by leaf after the tree, and the outline written out as
the one that 48% starting utilization gave. It is the first run that reached
detailed routing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 3 min 19 s
     - 61,455 cells with the eight SRAMs, 14,194 um2
   * - Floorplan, grid and scan swap
     - 1 min
     - die 192.414 x 160.949 um, core 188.352 x 156.600 um (29,496 um2),
       48.1% starting utilization; 9,946 flops swapped for SDFH
   * - Global placement
     - 10 min 37 s
     -
   * - Detailed placement
     - 1 min 30 s
     - cell area 11,252 um2, 57.2% of the core with the SRAMs
   * - Clock tree, scan chains and repair
     - 27 min 53 s
     - 1,068 leaves on ``core_clk``; 55 clock nets over 40 ps after the tree,
       16 drivers upsized and 39 nets split or buffered; nine chains stitched;
       574 hold buffers
   * - Global route and repair
     - 38 min
     - no overflow, 29.8% usage, 794,623 um of wire
   * - Detailed route
     - 2 h 27 min
     - 36,905 violations after the first pass, 9,037 after the first
       optimization, 4 after 64 iterations (M2 and M4 spacing); 32 GB of
       memory
   * - Fill, extraction, reports and GDS
     - 6 min

Scan chains by clock leaf
-------------------------

Main run 2 stitched the chains by placement before the tree, and hold repair
then added 10,775 buffers (6.6% of the cell area), most of them on shift
paths between flops on different leaves or behind different clock gates. The
chains are now stitched in the post-tree script, leaf net by leaf net:

.. code-block:: text

   stitch: 9844 core_clk flops, 102 reg_clk flops, 4 synchronizer first stages
   stitch: 1068 core_clk leaves, 20 reg_clk leaves
   stitch: chain 8 ends on u_config_crossing.u_status_request_sync.out$_SDFF_PN0_ in place of a synchronizer first stage
   stitch: 35487 um of chain in all, by flop centres
   stitch: 1086 links join flops on different clock leaves

.. list-table::
   :header-rows: 1

   * - Chains
     - Chain wire (flop centres)
     - Hold endpoints after the tree
     - Hold buffers at the tree
     - Repair time at the tree
   * - by placement, before the tree (main run 2)
     - 20,360 um
     - 7,062
     - 10,775
     - 2,424 s
   * - leaf by leaf, after the tree (this run)
     - 35,487 um
     - 2,614
     - 574
     - 1,472 s

Global routing then cleared its overflow within the first round of extra
iterations, where main run 2 had not after 180.

Timing by stage
---------------

Timed one corner a session with ``flow/report_timing.tcl`` (setup at SS with
the aging derate, hold at FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Cell area, utilization
   * - Placement (ideal clocks)
     - -15.6 / -151.9
     - -19.5 / -912.2
     - 11,252 um2, 57.2%
   * - Clock tree (placement parasitics)
     - -31.7 / -4,078.5
     - -22.3 / -605.2
     - 11,839 um2, 59.2%
   * - Global route
     - -42.5 / -8,564.1
     - -48.0 / -269.0
     - 11,920 um2, 59.5%
   * - Final (extracted)
     - -47.3 / -1,922.6
     - -25.8 / -56.7
     - with fill cells, 96.3%

In the flow's own session, with both corners loaded, repair ended at the tree
with setup -13.0 ps and hold +3.6 ps, and at global route with setup +2.5 ps
and hold -52.4 ps:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
       final |       1 |       5 |            0 |    +0.1% | -52.383 | -419.134 | g_queue[1].u_cluster_queue.topology_data[54]$_DFFE_PP_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Cluster ready paths
-------------------

Every setup miss from the tree on starts at a ``cluster*_ready`` port and ends
at a data flop of a cluster queue's output buffer (950 endpoints at global
route):

.. code-block:: text

   Unit                             Worst ps    Failing       TNS ps  Worst path starts at
   g_queue[1].u_cluster_queue          -42.5        322      -4200.6  cluster1_topology_ready
   g_queue[0].u_cluster_queue          -16.9        233      -1565.8  cluster0_vertex_ready
   g_queue[2].u_cluster_queue          -16.7        171      -1139.9  cluster2_topology_ready
   g_queue[3].u_cluster_queue          -14.8        224      -1656.5  cluster3_topology_ready

Commit 00df6f3 took ready off the clock gates' enables, which had missed by
36 to 76 ps in main run 2. Ready now selects the next value of all 195 data
and last flops of a port's three-entry shifting buffer, through the pop term
and a mux: six cells and a buffer tree after a port budget of 640 ps. The same
flops sit behind the entry gates and are clocked later than the mean arrival
that the port budgets count from, so the minimum input delay of 0 leaves hold
misses on the same paths (-52.4 ps in the flow session), and repair cannot
add delay without breaking setup. Neither can be closed by the flow. The cure
is in the RTL: a ring buffer whose ready moves only a head pointer and a
count, with the port's data muxed from the entries by the head.

Sign-off
--------

The whole sign-off run (``runs/signoff_main_4.txt``) passed 22 checks,
among them equivalence, RTL match, gate-level simulation from random starts,
crossings, LVS, DRC, power and the bench, and failed these, each now a row in
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, setup, func
     - -47.3 ps at SS, 301 endpoints
     - the cluster ready paths above
   * - slack, hold, func
     - -25.8 ps at FF, 4 endpoints
     - shift links on a stretched leaf of ``g_queue[2]``
   * - slack, shift mode
     - reg_rdata -2.09 ns, scan_in hold -75.8 ps
     - the shift SDC lacks the false path from ``reg_rst_n``, and the
       scan_in hold gets no repair
   * - clocks and electrical, slew
     - 416.7 ps at TT, 422.1 ps at SS
     - a few clock leaves in ``g_queue[1]`` and ``g_queue[2]`` stretched by
       the router; not yet diagnosed
   * - clocks, port skew
     - 77.6 ps, limit 58.8 ps
     - queue output flops behind the entry gates
   * - ir, VSS
     - 2.53%, limit 2%
     - the south-east SRAM corner lies far from the VSS bumps
   * - routing
     - 4 M4 spacing violations
     - left by the router at SRAM read-data pins
   * - structure
     - 25 constant outputs
     - ``reg_rdata[31:7]`` read as 0 by specification; now listed under
       ``[[allow]]``, not yet rerun
   * - record
     - no row
     - the run was made without ``--record``

The own checks (``make signoff-checks``) passed for the floorplan, the scan
shift simulation of the final netlist (9 chains, 9,946 flops), the four-state
reset simulation, the SLVT share and the derated timing report (worst setup
-47.3 ps, derate factors 1.103 to 1.112), and failed the clock slew (65 pins
over 45 ps at SS, worst 422.1 ps) and the clock layers (36.4% of the trunk
wire on M6 and M7, against 95%). Both are rows in ``signoff/pending``.
The first floorplan check on the final layout failed on a judge that expected
unstitched chains; the judge now accepts stitched ones and passed.

Pictures: ``main_4_layout.png`` (routed), ``main_4_clock.png`` (clock tree)
and ``main_4_congestion.png`` (global route congestion).

Ring buffer after the freeze
----------------------------

The ring buffer of the commit after the freeze was taken through placement,
the tree and global route at 4 threads in a work area of its own (run
main-5, not yet routed). At global route the flow's session ended with setup
+6.0 ps and hold +5.0 ps, and one-corner reports gave hold +6.9 ps and
setup -22.7 ps on 8 paths from the core reset synchronizer to cluster valid
outputs, with the cluster queues at +52.6 ps; no overflow, 27.96% usage.
