# batch_splitter

`batch_splitter` is the draw batch splitter and geometry distributor of a
cockpit SoC's GPU. It takes triangle-list indices from the command processor,
eight 32-bit indices a beat, cuts them into batches of at most 24 unique
vertices and 64 triangles, and sends each batch to one of four geometry
clusters as a vertex list and a topology stream. Each cluster's queue is two
256x64 SRAMs. A register port on its own clock sets the bounds and cluster
enables. The block is built on ASAP7 at 850 MHz for an automotive mission
profile, so it closes with end-of-life aging and tightened slew on top of the
kit.

![Routed block, main run 12, with core_clk on the south edge and the scripted clock tree](runs/main_12_layout.png)

## Targets and results

The RTL was frozen at commit 00df6f3 (doc/plan.rst, RTL freeze). Two RTL changes followed, each for a
reason that a run reported: the ring buffer of the cluster queue outputs (main run 4) and one reset
stage for each cluster valid output (main run 5). Release 1.0 is main run 9 (runs/main_9.rst): make
rebuilt main run 8's layout byte for byte from an empty build folder with the flow of commit ba1d32e,
and `make signoff` at commit d949609 ended in SIGNOFF PASS, as did `--release` on the same build.

Main run 12 (runs/main_12.rst) is main run 10 (`core_clk` on the south edge, the scripted clock
trees) with the clock slew repair on the global routes cutting heavily loaded clock nets into
groups and repeating until no net is over its target. `make final` built it from an empty build
folder at commit 735d117, and the figures in its column come from `make signoff` on that build at
the same commit (runs/signoff_main_12.txt). The flow at HEAD differs from it in the clock slew
repairs, the shift-mode hold repair after the global route and the stages after the route; its
run, main run 13, has no final layout yet (Status).

| Target | Specification | Release 1.0 (main run 9) | Main run 12 |
|---|---|---|---|
| Cycles a triangle-bound batch (four clusters) | at most 24 | 24.00 | 24.00 |
| Cycles a vertex-bound batch (four clusters) | at most 16 | 12.00 (batches of 24 vertices) | 12.00 |
| First word after the closing beat | at most 10 cycles | 7 | 7 |
| One cluster, triangle- and vertex-bound | 33 and 24 cycles (interface specification, Rates) | 33 and 24 | 33 and 24 |
| Bench runs, mutants, coverage | all pass; 85% and 70% caught; 90% of lines and branches | passed (survivors in Status) | passed; 30 of 30 and 19 of 20 mutants; 100% of lines, 99.3% of branches |
| Pins | index west, cluster east, register port and clocks south | `core_clk` on the north edge | every pin on its edge, `core_clk` south at x = 81.516 um |
| Standard cells | about 47,000 (size limit 70,500) | 55,957 after synthesis | 49,459 buffers and ties aside, 55,957 after synthesis |
| Starting utilization and outline | 48% at about 1.2:1, die at most 30,970 um2 | die 192.414 x 160.949 um, core 29,496 um2 | same outline |
| Setup at SS, aging derate | WNS 0 | +11.6 ps | +31.8 ps |
| Hold, every mode, FF to SS | 0 | +5.5 ps | missed in shift mode: -8.6 ps at SS (3 endpoints), -2.5 ps at FF (2), each from a `scan_in` port; functional mode +5.1 ps at FF |
| Port skew | within 58.8 ps of the mean | passed | missed: 58.86 ps at SS, 6 of 2,195 port registers over; 42.6 ps at TT, 34.0 ps at FF |
| Clock slew, register clock pins at TT (sign-off) | 45 ps | passed | 29.8 ps |
| Clock slew, every tree pin, every corner (own check) | 45 ps | 36.4 ps worst at SS | 38.1 ps at SS, 30.5 ps at TT, 29.0 ps at FF, no pin over (main run 11: 48.3 ps at SS, 10 pins over) |
| Data slew | 70 ps | 67.6 ps worst at SS | 67.5 ps at SS |
| Clock trunk on M6 and M7, above the leaf level | 95% | 79.2% of `core_clk` under the earlier rule | 83.4% of 6,264 um, both clocks (1,713 trunk pins) |
| SLVT share | at most 25% | 10.0% | 10.0% |
| Static IR drop | 2% a rail | passed | 1.08% on VSS, 0.49% on VDD |
| Power at TT, workload activity | (reported) | 55.8 mW | 57.6 mW |
| DRC, LVS, routing, equivalence, RTL match, crossings | clean | passed | DRC missed: one V1.S.2 marker at (65.72, 27.71) um; the rest passed |

This block is one level, so the sign-off tool's flat timing across a hierarchy has nothing to judge,
and no partition views are written.

## Status

Release 1.0 is main run 9: the layout that make builds from an empty build folder with the flow of
commit ba1d32e, signed off by the recorded sign-off run at commit d949609. Every check of the sign-off
tool passes, but the block is not signed off against the whole statement of work: its clock trunk
requirement (95% on M6 and M7) is not met.

Main run 12 is the last layout that was signed off. Its `make signoff` at commit 735d117 FAILED:
the sign-off run ended in SIGNOFF FAIL with 25 checks passed and `slack`, `clocks` and `drc` failed
(runs/signoff_main_12.txt, figures recorded in runs/signoff.csv; Known issues below). Every own check
passed, the clock slew checks at every corner among them, but `clock_layers`, which misses its target
under its row in `signoff/pending`. The block is not accepted on main run 12, and no `--release` run
was made on it.

Main run 13 (runs/main_13.rst) is the flow of HEAD, whose clock slew repairs share an overloaded
clock net's loads among copies of its driver, so that every sink keeps its depth below the port.
`make final` built it from an empty build folder at commit 39162fc through the detailed route: the
tree and global-route stages ended with every sink of `core_clk` 7 cells below its port and every
sink of `reg_clk` 3, no clock pin over 38 ps on the global routes, and no routing overflow. The
routed database missed hold on the flow's extraction, -14.9 ps at FF (76 endpoints in functional
mode, 78 in shift mode) and -5.2 ps at SS (1), and the slew ECO stopped on it. The post-route hold
ECO (`flow/eco_hold.tcl`, commit 247b7b0) is the flow's answer. In main run 13 it added 389 cells,
routed their nets with no router violation, and read hold on its new extraction at +20.9 ps at SS
and +6.4 ps at FF in both modes, with setup at SS at +3.3 ps. The V1 corner ECO that follows found
one via pair under the kit's corner spacing, against main run 12's five, and left none after routing
its net again. On main run 13's final layout the own check `clock_depth` passes, and `clock_layers`
reads 81.4% of 4,770 um on M6 and M7, below the 84.0% that the repair must keep; that is open. Its
other own checks and its sign-off run have not run, so none of its figures is signed off.

Closed:
- The specification, the plan with the RTL freeze, its outline, planned size by unit, repair margins
  and clocking, the review tables with the faults found in closure and in the clocking review, and
  the integration notes (doc/integration.rst), which give main run 12's figures.
- The interface specification states the register acknowledge after a register reset, the rate
  condition of the first-word latency, where the index port stalls with no eligible cluster, when a
  batch opens, which pick sees a returned credit, the closing beat of every kind of draw end, the
  bounds of a second configuration transfer and of error reporting, transfers cut by a register
  reset, and the clock frequencies that the design supports.
- The full-size RTL and the bench, which also passes on the synthesized and final netlists from random
  starts.
- Both clocks on the south edge on M5; the floorplan check wants them there.
- The scripted clock trees (doc/plan.rst, Clocking), with no non-default rule; main run 12's route
  took 29 min at 15.5 GB. The ECO routes in a session of its own and routes again where the router
  finds a pin without an access point.
- Clock slew on main run 12: every pin of both trees is under 45 ps at SS, TT and FF in both modes
  (own checks `clock_slew` and `clock_slew_ss`: 38.1, 30.5 and 29.0 ps worst). Its repair on the
  global routes, which cut clock nets into groups behind new buffers and so unbalanced the tree,
  runs at commit 735d117 (runs/main_12.rst). The repair of HEAD shares the loads among copies of the
  driver instead; on main run 13 it left no clock pin over 38 ps on the global routes, and the slew
  ECO's extraction of the routed layout read 43.2 ps worst at SS, at the root buffer's load, which
  the ECO then swapped to SLVT (runs/main_13.rst).
- The post-route ECO takes clock pins over 41 ps at SS as well as data pins over 66 ps, and a second
  round by threshold voltage follows it on the rerouted database.
- The aged SS view passes the views check (own check `views_ss_offset` on main run 12).
- The SS timing view carries the 6% aging derate (`scripts/derate_liberty.py`), and the views check
  compares it with the netlist timed with aging (doc/integration.rst, Views).
- Each row of `signoff/pending` excuses only the target miss that it names. An own check reports such
  a miss apart from every other fault, and every other fault fails `make signoff` whatever the list
  says (runs/signoff_checks.rst). The clock slew and views checks each keep their SS part under a key
  of its own. `scripts/test_own_check.sh` runs in CI.
- The planned size is the requirements' 47,000 cells, so the size limit is 70,500.
- The flow to GDS with each stage redone by content, `make signoff` with the own checks beside the
  whole sign-off run, `make views`, and the derated timing report.

Open:
- Shift-mode hold, port register skew and one DRC marker on main run 12: the Known issues below.
  The flow of HEAD answers each (doc/plan.rst, Clocking and Margins; runs/main_13.rst): the clock
  slew repairs no longer put buffers in series, a stage stops and the own check `clock_depth` fails
  where a clock's sinks sit at more than one depth (it fails on main run 12's final layout), shift
  hold is repaired after the global-route repairs, hold at SS and FF in both modes after the route,
  and the V1 corner ECO routes again each via under the kit's V1.S.2 spacing. None of this is
  proven on a final layout until main run 13 is finished and signed off.
- Equal depth is not equal delay. In main run 13's routed tree a branch that the repair shared on
  several levels runs through copies that drive one or two cells and arrives early: its registers'
  arrivals spread from 208.7 to 281.1 ps at SS without derates, against 262.8 to 306.8 ps on the
  global-route estimate. The port registers stay within 32.2 ps of their mean, and the hold ECO
  pays for the rest with buffers (runs/main_13.rst, Hold after the route).
- Clock trunk at 83.4% on M6 and M7 against 95% (own check `clock_layers`, in `signoff/pending`). The
  tree has 1,713 trunk pins, 0.277 a um of half-perimeter, set by the 516 gate copies that the
  registers' load needs and the 263 nets that the clock slew repairs split or cut into groups, and
  on main run 12's route the router left 0.61 um below M6 a pin. At that pin count 95% needs about
  0.18 um a pin (runs/main_10.rst, runs/main_12.rst).
- The sign-off tool's slew items did not list main run 11's clock pins over the SDC's 45 ps clock
  path limit (48.3 ps worst at SS): in scratch sessions on that build its slew limit report listed
  no clock pin even with the limit set to 30 ps. The own clock slew checks
  (`scripts/check_clock_slew.tcl`), which read the slew at every pin of both trees on the flow's
  extraction, stand beside it, and the README's clock slew figures are theirs. Whether the tool's
  version 1.6d, which signed off main run 12, lists such pins was not tried, since main run 12 has
  none.
- The aged SS view ages whole arcs, wires included, where the netlist's derate ages cells only, and
  the SRAMs' extra 10% of their typical-only view is not in it. It passes the views check on main
  run 12 (20 ps tolerance) but missed it by 0.1 ps on main run 11.
- The clock slew check counts a pin as unreached only where the timer gives it no slew. A leaf buffer
  disabled in the SDC left its 18 flop pins without a slew in shift mode but with one in functional
  mode (runs/main_10.rst, Rebuild and sign-off).
- The corrected clock layer check was not run on main run 9's routed DEF.
- Signal coupling beside the trunk is not analysed, since the tree carries no spacing rule and the
  sign-off timer does no crosstalk analysis (doc/design_review.rst, L5).
- One mutant survives: a term that the pass start can never make false (Design review, Surviving
  mutants). A second, an inverted clock at one table gate, shows at no port; the second bench
  `tb/clock_gate_edge_tb.sv` catches it, but the sign-off tool does not count an extra bench at a
  release, where it stays a survivor.
- The cell count is above the planned 47,000 (49,459 buffers and ties aside); doc/plan.rst, Planned
  size, gives the breakdown.
- The kit's SRAM model ORs each write into the old word. The sign-off tool and the coverage check
  correct it, but `scripts/xprop_check` and `scripts/scan_shift_check` use it as shipped, which neither
  simulation relies on.

## Known issues

Each is named by its sign-off item, from `make signoff` on main run 12 at commit 735d117
(runs/signoff_main_12.txt). All three came with the clock slew repair that closed the clock slew
items: besides gate outputs, it split some trunk nets, which put up to two more buffers on some
branches of the tree (runs/main_12.rst, Sign-off).

- `batch_splitter:slack:hold/shift/SS` and `batch_splitter:slack:hold/shift/FF`: -8.6 ps at SS (3 of
  20,994 endpoints, 16.8 ps in all) from `scan_in[7]` to
  `u_reuse_table.g_entry[2].stored_value[13]$_DFF_P_/SI`, and -2.5 ps at FF (2 endpoints) from
  `scan_in[5]` to `u_index_intake.u_buffer.skid_data[167]$_DFF_P_/SI`. The scan inputs are timed
  against a reference register clocked 276.6 ps after the clock port at SS, and these first flops of
  their chains are clocked at 375.0 ps, behind two of the new buffers. TT passes at +2.5 ps, and
  functional mode at +5.1 ps (FF).
- `batch_splitter:clocks:port_skew/func/SS/core_clk`: 58.86 ps against 58.8 ps,
  `u_index_intake.u_buffer.out_data[192]$_DFF_P_/CLK` at 367.8 ps against the port registers' mean of
  308.9 ps; 6 of 2,195 port registers over. TT (42.6 ps) and FF (34.0 ps) pass.
- `batch_splitter:drc:rule/V1.S.2`: one marker of the V1 corner-to-corner spacing rule at (65.72,
  27.71) um. The detailed router and the ECO's router reported no violation.

## Using the repository

You need the tools of this machine: Verilator, Icarus Verilog, Yosys (with
`read_slang`), OpenROAD, OpenSTA, KLayout, Python 3, the ORFS flow in
`$FLOW_HOME` with its ASAP7 platform, and the project's sign-off command
`signoff`, which judges every result. Nothing else is fetched.

| Command | What it does |
|---|---|
| `make ci` | the test command: the tests of the clock layer check and of the own check runner, the sign-off tool's lock, design, bench and mutant checks, the RTL coverage check, the flow through global placement with its constraint and floorplan checks, and an early sign-off run on the placed design |
| `make place` | synthesis, floorplan, power grid, scan swap and placement, with the timing reports |
| `make eco` | the post-route ECOs on the routed database: the slew ECO (`flow/eco.tcl`), in which drivers of data pins over 66 ps at SS go to a faster threshold voltage, or one size up with a new route of their nets, and drivers of clock pins over 41 ps at SS go one size up, and to a faster threshold voltage only at the largest size; a second round by threshold voltage alone on the rerouted database (`flow/eco_vt.tcl`); the hold ECO at SS and FF in both modes, with a new route of the added cells (`flow/eco_hold.tcl`); and the V1 corner ECO, which routes again each via under 23 nm corner to corner from another V1 cut (`flow/eco_v1.tcl`) |
| `make final` | the clock tree with the scan chains, routing, the post-route ECOs, fill, extraction and GDS, with the timing reports |
| `make signoff` | everything to GDS, the own checks of the final layout (`make signoff-checks`, each run whatever the others give), then the whole sign-off run with `--record`, and a table of every check; it fails if an own check fails outside `signoff/pending` or the run is neither PASS nor OPEN |
| `make derated-timing` | the derated setup report at SS in `build/batch_splitter/reports/derated_setup_ss.rpt`: the worst path of each clock and mode with the derate on each arc |
| `make views` | the block's views for the SoC in `build/batch_splitter/views/` (GDS, LEF abstract, netlist with and without supplies, Liberty at SS, TT and FF, SPEF, the SDC of each mode), each read back in a fresh session |
| `make coverage` | line and branch coverage of the RTL by the bench, at least 90% of each |
| `make picture`, `make pictures` | the placed layout, and the final layout with its clock tree |
| `python3 model/generate_cases.py` | rewrites the bench's case files from the reference model |

Build results go to `build/`, which may be a link to a scratch disk. Detailed
routing of the block took 16 GB of memory in main run 10 and 38 GB with the
tree builder's tree, so run one router at a time.

Each flow stage is redone when the content of its inputs changes, not their
dates, so a new checkout over an old `build/` rebuilds nothing. Make keeps a
stamp for each stage in `build/batch_splitter/stamps/`, a list of its inputs'
hashes with the previous stage's stamp, and rewrites it only when that list
changes. Stamps are taken whenever make reads the Makefile, `make -n`
included, so an edit that you revert still counts as a change. If your build
predates the stamps and its sources have not changed since, run
`make adopt-build` once to take it as up to date.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `interface.rst` (ports, formats, registers, resets, rates), `plan.rst` (units, pipeline, clocks, budgets, floorplan, RTL freeze), `design_review.rst`, `integration.rst` (pins, keep-out, clocks, resets, port budgets, supplies, scan and views for the SoC) |
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench, and a second bench (`clock_gate_edge_tb.sv`) that runs it with a check bound into every clock gate |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | bench inputs and expected outputs, generated by `model/generate_cases.py` |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | the flow library and its settings, stage by stage |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | the table of runs, run records, layout pictures and report excerpts |
