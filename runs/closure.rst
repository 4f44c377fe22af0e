Closure by class
================

Each class of sign-off miss found on main run 4 is listed with the attempts
made on it, the run record of each and its result. Figures are at SS unless
named otherwise.

Closed classes
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - Attempts and records
     - Result
   * - Setup at SS, functional
     - ring buffer on the cluster ports (main_5.rst); one reset stage per
       cluster valid (main_6.rst)
     - met since main run 6; +11.8 ps in main run 7, +11.6 ps in main run 8
   * - Functional hold
     - repair after the tree in a session of its own (main_6.rst)
     - met; +5.5 ps at FF in main runs 7 and 8
   * - Shift-mode constraints
     - resets cut alike in both modes, ``scan_mode`` by case analysis
       (main_6.rst)
     - sign-off ``exceptions`` and ``slack`` pass
   * - Shift-mode hold
     - 1. repair in shift at the tree, tried on main-5's tree (eco_1.rst):
          -16.0 / -14.5 ps to +25.0 / +5.2 ps at SS / FF, not in the flow;
       2. the same repair in the post-tree step of the flow, with the
          functional SDC read back unchanged (main_7.rst)
     - main run 7: -47.0 ps before the repair, no hold miss in any mode at
       sign-off
   * - Clock slew
     - 1. tree slew repair to 40 ps on placement estimates, gates copied by
          their loads (main_6.rst): 17 pins over 45 ps, worst 72.7 ps;
       2. post-route ECO, tried on main run 6's routed database
          (eco_2.rst): none over 45 ps in session, route not finished;
       3. clock ports buffered at their pins and two repair passes on the
          global routes (main_7.rst)
     - main run 7: worst 36.4 / 30.1 / 27.7 ps at SS / TT / FF, sign-off
       ``clocks`` passes
   * - Data slew (70 ps)
     - 1. repair to the limit at each stage (main_6.rst): 477 pins over,
          worst 111.2 ps on the unbuffered ``scan_mode`` net;
       2. post-route ECO on main run 6's routed database (eco_2.rst): 7
          pins over in session, 5 of them on ``scan_mode``; its incremental
          route started at 8,435 violations and was not finished;
       3. ``scan_mode`` buffered at its pin, repair to 56 ps at every stage,
          and a slew repair after the global route's timing repair, whose
          buffer removal had undone the margin (main_7.rst): 2 pins over,
          72.4 and 71.7 ps, on long nets whose routed slew came out a third
          above the global route's estimate;
       4. the post-route slew ECO stage in the flow (eco_3.rst): faster
          threshold voltage for 6 drivers, one size up and a new route for
          the seventh (main_8.rst)
     - main run 8: no pin over 70 ps, worst 67.6 ps at SS
       (``place41647/A``, driven by an OA211x2 at SLVT, the largest of its
       family), sign-off ``electrical`` passes
   * - Port skew, IR drop, routing, record, size, mutants
     - main_6.rst, ir_grid.rst
     - pass at sign-off

Open classes
------------

.. list-table::
   :header-rows: 1

   * - Class
     - Attempts and records
     - Best figure and cause
   * - Clock trunk on M6 and M7 (95%)
     - 1. gates copied by their loads and ``core_clk`` moved over the loads
          (main_6.rst): 81.2% of 9,099 um as counted then;
       2. a default-width rule on the trunk nets, at global route
          (grt_trunk.rst): guides 93.5% without via stacks, against 94.3%;
       3. M6 and M7 at layer adjustment 0, at global route (grt_trunk.rst):
          guides 95.7% without via stacks, not detailed routed and not in
          the flow;
       4. a coarser tree, larger clusters and fewer buffers on long wires,
          at the tree and global route (tree_trunk.rst): trunk pins a um of
          half-perimeter from 0.317 to 0.277, about 81.9% by estimate,
          setup -24.3 ps at global route; not routed and not in the flow
     - main run 8: 79.2% of 9,923 um with the corrected check (81.8% of
       9,526 um as first counted, when gate output nets counted as leaf
       nets). The detailed router's climb from each trunk pin to M6 leaves
       0.70 um below M6, 0.29 um of it on M2 and M3, where no trunk wire is
       guided; at 0.317 pins a um no routing of this tree reaches 95%,
       which needs fewer than 0.076, a trunk of few long spines.
