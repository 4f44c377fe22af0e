Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the statement of work and the plan. Each finding below has the
failing case that was shown, its severity, the fix, and the test or run that
covers it. Rows C1 to C3 come from a second reading of the plan, in which each
case was worked by hand and nothing was run. A bench run is named by its
plusargs (``test=NAME``) and a run record by its file under runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All-distinct indices at bounds 32 and 64: after beat 3 the batch holds
       30 vertices, and lanes 6 and 7 of beat 3 would enter the table before
       beat 4 lane 0 shows that their triangle needs a 33rd vertex. The same
       path would put index 15 of a 17-index draw into a vertex list.
     - serious
     - S2 resolves complete triangles only and carries the one or two lanes of
       an incomplete triangle into the next group; S1 compares each beat with
       the carried lanes; an incomplete last triangle is dropped.
     - ``test=bounds`` (at the built depth of 24: the all-distinct stream at
       bounds 24 and 64 gives headers of 24 vertices and 8 triangles with no
       duplicate in any vertex list; the triangle whose corners a and b are
       new on lanes 6 and 7 and that needs the 25th vertex moves whole; draws
       of 3k+1 and 3k+2 indices)
   * - R2
     - A buffer between S1 and S2 lets beat n+2 be compared against the
       cleared table and beat n+1 only, so a vertex of beat n's remainder that
       returns in beat n+2 gets a second entry.
     - serious
     - S1 and S2 run in lock step under one stall, with the buffers at S0 and
       at the writer's input.
     - ``test=random`` (mesh stream reusing indices 16 to 24 positions apart,
       with random stalls on cluster ready and credits, against the model)
   * - R3
     - A closing beat with eight new vertices: the tail writes take the SRAM
       in cycles 5 to 9, word 0 is read in cycle 10 and reaches the port in
       cycle 11 or 12, against 10.
     - serious
     - Word 0 is held in a register of the queue as it is written and goes to
       the output buffer at commit without an SRAM read; the header comes from
       flops.
     - ``test=latency`` (``FIGURE first_word_cycles``, draws of one to four
       beats, all-distinct and with repeats)
   * - R4
     - Software configures once; ``core_rst_n`` pulses alone; the core waits
       for a configuration that only a register write would send.
     - serious
     - The register side resends the whole configuration when it sees the core
       reset end; ``index_ready`` returns within a stated bound.
     - ``test=reset_core`` (no register write after the reset; bound and
       configured bounds checked)
   * - R5
     - ``core_rst_n`` falls 0.2 ns into a cycle with valid and ready high; the
       synchronous-reset ready flop still shows 1 at the next edge, so a beat
       is counted that the same edge clears.
     - serious
     - The handshake outputs are gated by their domain's asynchronously
       asserted reset.
     - ``test=reset_core``, ``test=reset_reg``, ``test=reset_both`` (resets at
       random phases with valid and ready high)
   * - R6
     - After a core reset alone, three late credits of cluster 2 and 16 new
       batches would overwrite a slot that has not drained.
     - serious
     - A batch opens only on a cluster with a free slot, whatever its credit
       count; excess credits set the sticky error; the integration notes
       require the clusters' credit logic to be reset with the core.
     - ``test=credits`` (cluster models not reset with the core)
   * - R7
     - With CONTROL = 0x1 a vertex-bound batch needs 16 writes and 16 reads on
       one 1RW SRAM.
     - serious
     - The stated rates apply with four clusters; the specification gives the
       one- and two-cluster figures.
     - ``test=workload`` (CONTROL = 0xF) and ``test=clusters`` (0x1, 0x3)
   * - R8
     - At SS an SRAM clock pin (25 fF) and an ICGx1 driving a table entry break
       the 45 ps clock slew limit.
     - serious
     - Each SRAM clock pin has its own strong leaf buffer; gates are ICGx4 with
       a buffer tree under them; the dont-use list is opened for the ICG and
       SDFH cells used.
     - ``make signoff-checks``, checks ``clock_slew`` and ``clock_slew_ss``
       (every clock pin, both modes, TT and FF, then SS, routed layout), and
       the sign-off timing check;
       main run 8 (runs/main_8.rst) passes both, worst 36.4 ps at SS, 30.1
       ps at TT and 27.7 ps at FF
   * - R9
     - 7,700 scan flops and the compare XORs leave 0.047 um2 a cell for the
       rest, so the planned core would start at 54%.
     - minor
     - The outline is sized from the first synthesis for 48%.
     - floorplan check in CI (``scripts/check_floorplan``) on the placed
       design, and again in ``make signoff-checks`` (check ``floorplan``) on
       the routed layout; main run 7 reached 57.8% at global route, and
       main run 8 passed the sign-off size and goal checks on the fixed
       outline (runs/main_7.rst, runs/main_8.rst)
   * - R10
     - The close loop had the OR of each lane's 32 hit bits inside S2, beyond
       the 912 ps that a stage has at SS with aging.
     - minor
     - S1 registers hit flags and hit local indices; S2 starts from them.
     - derated SS timing through the vertex count register at placement
       (runs/place_2.rst), and ``make signoff-checks``, check
       ``derated_timing``, on the routed layout; main run 8 met setup at SS
       by 11.6 ps with the aging derate (runs/main_8.rst)
   * - C1
     - Ten disjoint triangles in four beats make 15 vertex words (at the
       built depth of 24, eight in three beats make 12); with a six-word write
       buffer S2 holds the closing beat until the buffer drains, and the first
       word leaves 13 cycles after the closing beat.
     - serious
     - The writer's vertex buffer holds a whole slot (16 words), so S2 never
       waits within an isolated batch.
     - ``test=latency`` (eight disjoint triangles in three beats, then ten in
       four)
   * - C2
     - Batches of 32 unique vertices (24 at the built depth) keep the writer
       busy every cycle; a priority read of word 0 takes one write cycle a
       batch, so each batch costs 17 cycles against 16 (13 against 12).
     - serious
     - No drain read has priority over the writer; word 0 comes from the
       queue's register.
     - ``test=workload`` (vertex-bound phase with 24 unique vertices a batch,
       ``FIGURE vertex_batch_cycles``)
   * - C3
     - A core reset in mid-draw: the intake restarts at triangle phase 0, and
       a command processor that resumes in mid-draw makes wrong triangles.
     - serious
     - The interface specification requires the command processor to be reset
       with ``core_rst_n`` or to restart from a draw's first beat.
     - ``test=reset_core`` (reset in mid-draw, stream restarted at a draw's
       first beat)

Faults found in closure
-----------------------

The rows below were found while the routed layout was closed, from the
reports of main runs 4 to 8, the ECO runs and the trunk trials
(runs/main_4.rst to runs/main_8.rst, runs/eco_1.rst to runs/eco_3.rst,
runs/grt_trunk.rst, runs/tree_trunk.rst). Each names the check or run that
now covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The clock layer check skipped nine words after a DEF patch (RECT), which
       has seven, so it counted the next segment on the patch's layer from a
       stale point. It reported 36.4% of 36.4 mm of trunk on M6 and M7 for
       main run 4, which held 70.6% of 16.1 mm.
     - serious
     - The reader skips the patch's seven words.
     - ``scripts/check_clock_layers.py`` in ``make signoff-checks``, and
       ``scripts/report_clock_trunk.py``, which lists the longest trunk nets
       as routed and as guided
   * - K2
     - Clock gates whose registers spread over the block (383 registers over
       178 um behind the record buffer's skid gate, the writer's entries over
       about 100 um) gave gated subtrees that the global router kept on M4
       and M5, leaf nets of up to 220 um on M2 and M3 with 422 ps of slew,
       and port registers clocked 77.6 ps from the mean.
     - serious
     - ``flow/clone_gates.tcl`` gives each group of a wide gate's registers
       its own copy of the gate, placed at the group's centre.
     - sign-off ``clocks`` (slew and port skew) and ``electrical``, own checks
       ``clock_slew`` and ``clock_slew_ss``, on the final layout
   * - K3
     - One reset synchronizer in the west drove the valid outputs of all four
       cluster ports, 22.7 ps short at SS after global route.
     - minor
     - Each cluster valid takes its own reset stage, placed by its pin.
     - sign-off ``slack`` (setup at SS), and ``test=reset_core``
   * - K4
     - The two SRAMs of a column abutted, and the lowest read-data pin of the
       upper one met the lower one's obstruction: one M4 spacing violation a
       column after detailed routing.
     - minor
     - The SRAMs of a column stand 2.16 um apart, inside the row halo.
     - sign-off ``routing`` and ``drc``, and the floorplan check
   * - K5
     - With M8 and M9 straps every 10.8 um, one VSS strap lay under the bump
       pad nearest the south-east SRAMs and the static drop on VSS was 2.53%.
     - serious
     - M8 and M9 straps every 5.556 um, three of each rail under every pad
       (doc/plan.rst, Power grid).
     - sign-off ``ir``
   * - K6
     - The shift SDC cut the resets only to the handshake outputs, so
       ``reg_rst_n`` to ``reg_rdata`` missed by 2.09 ns in shift.
     - minor
     - Both modes cut the resets to the handshake outputs and ``reg_rdata``,
       with one reason, and ``scan_mode`` is held by case analysis in
       functional use.
     - sign-off ``slack`` (output setup in shift) and ``exceptions``
   * - K7
     - With the gates copied and the clock pin moved, ``repair_design`` in the
       tree session stopped with signal 11, while the same database repaired
       cleanly when loaded afresh.
     - minor
     - The repair after the tree runs in a session of its own
       (``flow/cts_repair.tcl``).
     - ``make cts``
   * - K8
     - OpenROAD's ``write_timing_model`` ignores ``set_timing_derate``, so the
       SS Liberty view of the block carries neither the aging nor the
       variation derate, and its output hold is optimistic.
     - minor
     - Not fixed; the integration notes state it.
     - ``make views`` read-back, which compares the models with the netlist
       without derates
   * - K9
     - ``buffer_ports`` passes over an input that the SDC holds by case
       analysis, and a constant net has no slew in the timer, so the
       ``scan_mode`` net was never buffered or repaired: 111.2 ps at SS in
       main run 6.
     - minor
     - ``flow/pre_resize.tcl`` lifts the case value around the repair after
       placement and puts a buffer at the port.
     - sign-off ``electrical`` (data slew at every corner and mode), main
       run 7
   * - K10
     - ``repair_timing`` removes buffers that setup does not need and hangs
       their loads on the driver above without looking at slew. At global
       route in main run 7 it removed 14 buffers after the last
       ``repair_design``, and 157 pins went over 70 ps (108.9 ps on 55 loads
       of a BUFx6f).
     - serious
     - ``flow/global_route_repair.tcl`` repairs slew on the global routes
       after the stage's timing repair, then repairs timing with buffer
       removal off.
     - sign-off ``electrical``; the stage's before and after slew reports;
       main run 7
   * - K11
     - The clock ports are driven as by a BUFx2, and the root buffer of
       ``core_clk`` sat 73 um from the pin: 72.7 ps at SS on the port net in
       main run 6. The tree's slew repair skipped port nets.
     - minor
     - The post-tree step puts a BUFx16f at each clock port before the first
       parasitics estimate.
     - own checks ``clock_slew`` and ``clock_slew_ss``, and sign-off
       ``clocks``, main runs 7 and 8
   * - K12
     - The flow repaired hold against the functional SDC only, so shift-mode
       hold from ``scan_in[*]`` into the first flop of a chain missed by
       75.8 ps (main run 4) and 48.5 ps (main run 6) at SS.
     - serious
     - ``flow/shift_hold.tcl`` repairs hold in shift after the functional
       repair of the post-tree step, with ``scan_en`` free, and reads the
       functional SDC back unchanged (runs/eco_1.rst, runs/main_7.rst).
     - sign-off ``slack`` (hold in shift at every corner), main runs 7 and 8
   * - K13
     - ``extract_parasitics`` rewrites the wires of every net of the
       database it reads. The first post-route ECO extracted in the session
       that then edited and routed, and its router reported 1.47 million
       violations partway through the first pass (runs/eco_1.rst). The
       rewrite was counted on every net; that it caused the violations is
       likely but was not shown by a route.
     - minor
     - The ECO stage extracts in a session of its own and reads the SPEF
       (runs/eco_2.rst, ``flow/eco_extract.tcl``).
     - ``make eco`` in main run 8 (runs/eco_3.rst)
   * - K14
     - The routed slew of a long net can be a third above its global-route
       estimate: in main run 7, 72.4 ps routed against 52.6 ps estimated on
       the 50 um net of a repair buffer, and 71.7 against 55.1 ps on a 38 um
       one. Median routed over estimated slew is 0.99 on all nets and 1.07 on
       nets over 45 um, up to 1.46, so no stage margin before the route
       catches the few outliers without buffering thousands of nets.
     - serious
     - ``flow/eco.tcl``, a stage between the route and the final stage,
       swaps the driver of each data pin over 66 ps at SS for its faster
       threshold voltage (the same layout, so no wire changes), or one size
       up with a new route of its nets where it is at SLVT already, and
       checks hold through every swapped cell at FF. It also takes the
       driver of each clock pin over 41 ps at SS one size up, and then to a
       faster threshold voltage, and checks the whole design's hold at FF
       after such a swap.
     - sign-off ``electrical``; ``make eco`` in main run 8 (runs/eco_3.rst)
   * - K15
     - The clock layer check took the clock gate that drives a net for one
       of its loads, so the 268 gate output nets that drive buffers counted
       as leaf nets: 81.8% of 9,526 um for main run 7, against 79.2% of
       9,923 um with the driver left out.
     - minor
     - The check leaves a net's driver (Y of a buffer or inverter, GCLK of a
       gate) out of its loads.
     - own check ``clock_layers`` on main run 8, which fails at 79.2%
   * - K16
     - The tree builder's trunk is many short nets, 0.317 trunk pins a um of
       half-perimeter in main run 7. The detailed router's climb from each
       pin to M6 leaves 0.70 um below M6 a pin (0.29 um on M2 and M3, where
       no trunk wire is guided), so this tree cannot reach 95% on M6 and M7
       however it is routed: M2 and M3 alone took 8.6% of the trunk.
     - serious
     - Not fixed. A coarser tree cut the pins by 27% but the pins a um by
       only an eighth (runs/tree_trunk.rst); 95% needs fewer than 0.076
       pins a um, a trunk of few long spines. The item stays open in
       ``signoff/pending``.
     - own check ``clock_layers``; ``scripts/count_clock_trunk.tcl`` on
       main run 7 and tree-coarse
   * - K17
     - ``core_clk`` was moved to the north edge (x = 98 um) to enter above
       the centre of its loads, and the floorplan check was changed to want
       it there, so the check accepted a pin on the wrong edge. The
       requirements put both clocks on the south edge.
     - serious
     - ``core_clk`` is on the south edge on M5 at x = 81.516 um, in the
       channel at the west face of cluster 0's SRAM column, with the root
       buffer at the pin and a feeder to the tree's top. The floorplan check
       wants every pin but the index and cluster ports on the south edge
       again.
     - own check ``floorplan``, which failed on main run 9's floorplan
       (``core_clk (north on M5, want south on M5)``) and passes on main
       run 10
   * - K18
     - The clock layer check measured ``core_clk`` only and counted a net as
       leaf when any load was a clock gate, so the nets that feed only gates
       stayed out of the trunk.
     - serious
     - A leaf net is one that reaches a register or SRAM clock pin, and
       every other tree net is trunk. The check measures ``core_clk`` and
       ``reg_clk``, reports each, and judges their total against 95%.
       ``scripts/count_clock_trunk.tcl`` and ``scripts/report_clock_trunk.py``
       use the same rule.
     - ``scripts/test_clock_layers.py`` in CI (14 cases, among them a net
       that feeds only gates on M3, which fails at 73.7%); own check
       ``clock_layers`` on main run 10

Clocking review
---------------

The Clocking section of the plan, written for the scripted clock tree of main
run 10, was read afresh against the statement of work alone, and nothing was
run for that reading. Its findings and what covers each:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The plan derives that 95% needs fewer than 0.16 trunk pins a um but
       never computes the figure of its own tree. Taps of five to seven
       gates packed within 20 um give short nets with many pins.
     - serious
     - Not fixed. The figure is measured at the tree stage and at global
       route, and the routed share by the clock layer check. Dense banks of
       gates keep the tap nets short (105 taps, 534 pins over 1,048 um of
       half-perimeter), so the tree has 0.272 pins a um and cannot reach 95%
       unless the routed climb stays under about 0.19 um a pin.
     - ``scripts/count_clock_trunk.tcl`` on main run 10's tree (974 pins,
       3,582 um); own check ``clock_layers`` on main run 10
   * - L2
     - Routed clock slew can exceed the placement estimate by up to 1.46
       times on long nets, and the tree cells are fixed.
     - serious
     - Clock pins are repaired to 40 ps after the tree and to 38 ps on the
       global routes, where the repair runs pass by pass until no net is
       over. A net over the target gets a larger driver or shares its loads
       with copies of its driver on the same input, so every sink keeps its
       depth below the port. After the route, the ECO takes the driver of
       each clock pin over 41 ps at SS one size up, and then to SLVT; a
       second round by threshold voltage alone follows on the ECO's
       rerouted database.
     - own checks ``clock_slew`` and ``clock_slew_ss`` on main run 12's
       final layout with the earlier repair (38.1 ps worst at SS,
       runs/main_12.rst); for the repair of the present flow, main run 13's
       global-route stage (no clock pin over 38 ps, every sink at one depth)
       and its routed extraction (43.2 ps worst at SS, runs/main_13.rst).
       Own check ``clock_depth`` fails on main run 12's final layout, whose
       repair put buffers in series on some branches. The own checks have
       not yet run on a final layout of the present flow
   * - L3
     - Equal buffer counts do not make equal delays: gates, leaf buffers and
       SRAM buffers drive different loads.
     - moderate
     - Measured by branch type after the tree.
     - ``clock_tree_slow.rpt`` of main run 10's tree: gated flops 295.5 ps,
       ungated 296.7 ps, SRAMs 275 to 337 ps, port flops within 48.7 ps of
       the mean; sign-off ``clocks`` and ``slack`` at FF in both modes. On
       main run 13's routed extraction the copies that the clock slew
       repair adds, which drive one or two cells, made shared branches
       early: 208.7 to 281.1 ps at SS without derates, port flops within
       32.2 ps of the mean, and hold at FF down to -14.9 ps, which the
       post-route hold ECO repairs (runs/main_13.rst, Hold after the route)
   * - L4
     - The planned top of the tree lies over cluster 0's SRAM column, and
       the upper levels have no length limit.
     - moderate
     - Each tree cell goes to the nearest free site clear of the straps, so
       the top moves north of the column; far-end slew is repaired as in L2.
     - as L2
   * - L5
     - With no spacing rule, signals can run at minimum spacing beside the
       trunk, and the sign-off timer does no crosstalk analysis.
     - moderate
     - Not fixed. The trunk has no rule so that the route and the ECO route
       read it alike. Coupling is not analysed.
     - the ECO stage's router report on main run 10; global-route overflow
       on M6 and M7
   * - L6
     - Cells legalized around the fixed tree cells can move registers out
       of the groups that set each gate's load.
     - moderate
     - The groups are formed after the gates are legalized, and the slew
       repair of L2 runs after the tree's own legalization.
     - as L2
   * - L7
     - That the ICGx8DC copies are equivalent to the RTL's ICGx4 is stated,
       not shown, and each copy adds fanout on the enable net.
     - moderate
     - The equivalence check compares the final netlist with the RTL, and
       the enables are timed like any other path.
     - sign-off ``equivalence`` and ``slack`` on main run 10
   * - L8
     - No insertion delay is published, though port budgets count from the
       mean arrival.
     - moderate
     - The integration notes give the mean arrival at the port registers
       at each corner, as the sign-off ``clocks`` check reads it.
     - sign-off ``clocks`` on main run 10
   * - L9
     - The ``reg_clk`` tree is not described, and its share is unknown.
     - minor
     - The plan describes it, and the clock layer check reports each clock
       and judges their total.
     - own check ``clock_layers``
   * - L10
     - The SRAM buffers' load is not stated.
     - minor
     - One BUFx12f for each SRAM, at its pin face, drives the 25 fF pin and
       a few um of wire, about 28 fF, within about 36 ps at SS.
     - own check ``clock_slew_ss``; ``clock_tree_slow.rpt``

Surviving mutants
-----------------

The mutant check of the sign-off tool left two survivors with the block's
bench alone. Neither changes any port in RTL simulation, so no test of the
ports can catch them. A second bench, ``tb/clock_gate_edge_tb.sv`` (an
``[[extra_bench]]`` of the sign-off configuration), now catches the first:
it runs the block's bench with a check, bound into every clock gate, that no
gate's output is high 0.5 ns after a falling edge of ``core_clk`` unless
``reg_clk`` is high. The sign-off tool counts an extra bench in its mutant
and coverage checks but not at a release, so there mutant 11 stays a
survivor, as does mutant 95 everywhere.

Mutant 11 inverts the clock pin of the gate of reuse-table entry 5. The gate
then opens while ``core_clk`` is high and pulses at the falling edge, so the
entry takes a write half a cycle early. The write's enable, base, count and
values all come from ``core_clk`` registers of S2 and are stable for the whole
cycle, so the entry loads the same value in the same cycles as in the design.
In the half cycle before the rising edge the new value is never compared,
because a pass writes only entries at or above the open batch's vertex count
(the write base), and S1 matches only entries below that count. From the
rising edge on, the entry holds what it holds in the design. This is a timing
fault, which halves the time of the path from S2 into the entry, and only
static timing or a check inside the block can see it. With the second bench,
the sign-off tool's mutant check (``--only design,bench,mutants,coverage`` in
a scratch copy of commit 7932e90 with the bench added) reported it caught by
``clock_gate_edge_tb.test=workload``, and the bench's check stopped that run
at 187 ns (``clock gate ...u_reuse_table.g_entry[5].u_gate.u_icg...: output
high at 187000 while core_clk and reg_clk are low``, in a Verilator build of
the same mutation made by hand). Without a mutation both runs of the second
bench pass. A first version that read the entries' stored values by name
failed to build in the mutant check, which simulates a flattened netlist in
which those names are gone; the check on the gates' outputs reads only the
kit's gate cells, which both netlists keep.

Mutant 95 holds ``2'(triangle) >= pass_start`` at 1 for triangle 2 in
``triangle_in_pass`` of ``batch_close``. ``pass_start`` is reset to 0 and
loaded only with 0, 1 or 2, so the compare is true in every reachable state
and the mutant is equivalent to the design. It stays a survivor because the
tool's proof did not decide it within its time limit.

An inverted toggle of the configuration request, a survivor of earlier runs,
sends each configuration one ``reg_clk`` cycle late. After a write it still
arrives within the transfer bound. ``test=reset_reg`` catches it by taking a
beat at the first ``core_clk`` edge past the bound after register resets
released just after a ``reg_clk`` edge, where the reset values must already be
in use.
