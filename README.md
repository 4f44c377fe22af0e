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

![Routed block, main run 7 (main runs 8 and 9 differ from it in seven cells and two nets)](runs/main_7_layout.png)

## Targets and results

The RTL was frozen at commit 00df6f3 (doc/plan.rst, RTL freeze). Two RTL changes followed, each for a
reason that a run reported: the ring buffer of the cluster queue outputs (main run 4) and one reset
stage for each cluster valid output (main run 5). The figures come from main run 9 (runs/main_9.rst):
make ran the flow from an empty build folder in a fresh clone at commit 7932e90 (the flow inputs of
commit ba1d32e) and rebuilt main run 8's layout byte for byte (`scripts/compare_builds.py`: every stage's
database, the netlist and the DEF identical, the SPEF and GDS but for their dates). `make signoff` then
ran on that build at commit d949609, which changed no flow input, and its recorded sign-off run ended in
SIGNOFF PASS: 27 checks passed, the rest not applicable (the `lock` check applies only in the project's own checkout). `signoff run signoff/batch_splitter.toml --release` on the same build passed
too (28 checks, its record check comparing the figures). Main run 8 (runs/main_8.rst) had made the same layout from main run 7's routed
database with the post-route slew ECO, and passed the same way at commits 59a0434 and 7932e90. One own
check, the clock trunk on M6 and M7, misses the statement of work and stays in `signoff/pending`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Cycles a triangle-bound batch (four clusters) | at most 24 | 24.00 | bench `test=workload` |
| Cycles a vertex-bound batch (four clusters) | at most 16 | 12.00 (batches of 24 vertices) | bench `test=workload` |
| First word after the closing beat | at most 10 cycles | 7 | bench `test=latency` |
| One cluster, triangle- and vertex-bound | 33 and 24 cycles (interface specification, Rates) | 33 and 24 | bench `test=clusters` |
| Bench runs | all pass | 16 of 16 bench items and 24 of 24 gate-level items | sign-off run of main run 9 |
| Mutants, coverage | 85% and 70% caught; 90% of lines and branches | mutants and coverage passed (survivors in Status) | sign-off run of main run 9 |
| Standard cells | about 47,000 | 55,957 in the sign-off size check; breakdown by unit in doc/plan.rst, Planned size | main run 9 |
| Starting utilization and outline | 48% at about 1.2:1, die at most 30,970 um2 | die 192.414 x 160.949 um (30,969 um2), core 29,496 um2 | main run 9 |
| Setup at SS, aging derate | WNS 0 | +11.6 ps | main run 9, sign-off |
| Hold, every mode, FF to SS | 0 | +5.5 ps | main run 9, sign-off |
| Port skew | within 58.8 ps of the mean | passed at every corner | main run 9, sign-off |
| Clock slew | 45 ps | 36.4 ps worst at SS, 30.1 at TT, 27.7 at FF | main run 9, own check and sign-off |
| Data slew | 70 ps | 67.6 ps worst at SS, no pin over (main run 7: 72.4 ps, 2 pins over) | main run 9, sign-off, and a session on its SS parasitics |
| Clock trunk on M6 and M7 | 95% | 79.2% of 9,923 um (1,008 trunk nets) | main run 9, own check |
| SLVT share | at most 25% | 10.0% (7,460 of 74,506 logic cells) | main run 9, own check |
| Static IR drop | 2% a rail | passed on VDD and VSS | main run 9, sign-off |
| Power at TT, workload activity | (reported) | 55.8 mW | main run 9, sign-off |
| DRC, LVS, routing, equivalence, RTL match, crossings | clean | passed | main run 9, sign-off |

This block is one level, so the sign-off tool's flat timing across a hierarchy has nothing to judge,
and no partition views are written.

## Status

Release 1.0 is main run 9: the layout that make builds from an empty build folder with the flow of
commit ba1d32e (unchanged to this commit), signed off by the recorded sign-off run at commit d949609; `make signoff` rebuilds its layout and `make views` its views. Every check of the sign-off tool
passes, but the block is not signed off against the whole statement of work: its clock trunk
requirement (95% on M6 and M7) is not met and is listed in `signoff/pending`.

Closed:
- The specification, the plan with the RTL freeze, its outline, planned size by unit and repair
  margins, the review table with the faults found in closure, and the integration notes
  (doc/integration.rst).
- The full-size RTL and the bench, which also passes on the synthesized and final netlists from random
  starts.
- The flow to GDS with each stage redone by content: scan swap, `scan_mode` buffered at its pin, clock
  gates copied by their loads, clock tree with buffered clock ports and the SRAM clock pins on their own
  buffers, nine chains stitched leaf by leaf after the tree, repair in a session of its own with
  shift-mode hold repair, clock slew repair on the global routes, a slew repair after the global
  route's timing repair, detailed route, a post-route slew ECO (`flow/eco.tcl`), fill, extraction and
  GDS.
- `make signoff` runs the own checks beside the whole sign-off run with `--record`, and `make views`
  builds and reads back the block's views. From an empty build folder, make rebuilds the released layout
  byte for byte (main run 9, `scripts/compare_builds.py`).
- The derated timing report (`make derated-timing`, own check `derated_timing`): the worst setup path at
  SS of each clock (`core_clk`, `reg_clk`) in each mode (functional, shift), with every arc's delay
  without and with the derates; it fails where a launch-side arc lacks the 6% aging on top of the
  variation derate (runs/derated_timing_main_8.txt, runs/signoff_checks.rst). The clock-layer report is
  the own check `clock_layers` (runs/tree_trunk.rst, runs/signoff_main_8.txt).
- In main runs 8 and 9 every check of the sign-off tool passes: setup, hold in every mode, data and clock
  slew, port skew, IR drop, DRC, LVS and routing among them. runs/closure.rst lists every class of miss
  with its attempts.

Open:
- Clock trunk at 79.2% on M6 and M7 against 95% (own check `clock_layers`, in `signoff/pending`). The
  tree builder's trunk has 0.317 pins a um, and the router's climb from each pin to M6 leaves 0.70 um
  below M6, so this tree cannot reach 95% however it is routed; a trunk of few long spines would be
  needed and is not built (runs/tree_trunk.rst). Until main run 8 the check counted gate output nets
  as leaf nets and read 81.8%.
- The detailed router reads main run 7's routed wires back with 1,028 spacing violations on nets that
  the ECO did not touch, which the sign-off deck does not find; the ECO stage therefore stops the router
  after two passes and fails only on a violation at a rerouted net. Every one of them names a clock net
  with the tree builder's double-spacing rule, and most lie between the base and the doubled spacing,
  so the router holds the clock wires it reads back to that rule where its own route had not; taking
  the rule off untouched nets before the ECO route was not tried (runs/eco_3.rst).
- `write_timing_model` ignores the SDC's derates, so the SS Liberty view has no aging derate
  (doc/integration.rst, Views).
- One mutant survives: a term that the pass start can never make false (Design review, Surviving
  mutants). A second, an inverted clock at one table gate, which loads the entry half a cycle early
  while it is not yet compared, shows at no port; the second bench `tb/clock_gate_edge_tb.sv` catches
  it, but the sign-off tool does not count an extra bench at a release, where it stays a survivor.
- The cell count is above the planned 47,000; doc/plan.rst, Planned size, gives the breakdown.
- The kit's SRAM model ORs each write into the old word. The sign-off tool and the coverage check
  correct it, but `scripts/xprop_check` and `scripts/scan_shift_check` use it as shipped, which neither
  simulation relies on.

## Using the repository

You need the tools of this machine: Verilator, Icarus Verilog, Yosys (with
`read_slang`), OpenROAD, OpenSTA, KLayout, Python 3, the ORFS flow in
`$FLOW_HOME` with its ASAP7 platform, and the project's sign-off command
`signoff`, which judges every result. Nothing else is fetched.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off tool's lock, design, bench and mutant checks, the RTL coverage check, the flow through global placement with its constraint and floorplan checks, and an early sign-off run on the placed design |
| `make place` | synthesis, floorplan, power grid, scan swap and placement, with the timing reports |
| `make eco` | the post-route slew ECO on the routed database (`flow/eco.tcl`): drivers of data pins over 66 ps at SS go to a faster threshold voltage, or one size up with a new route of their nets |
| `make final` | the clock tree with the scan chains, routing, the slew ECO, fill, extraction and GDS, with the timing reports |
| `make signoff` | everything to GDS, the own checks of the final layout (`make signoff-checks`, each run whatever the others give), then the whole sign-off run with `--record`, and a table of every check; it fails if an own check fails outside `signoff/pending` or the run is neither PASS nor OPEN |
| `make derated-timing` | the derated setup report at SS in `build/batch_splitter/reports/derated_setup_ss.rpt`: the worst path of each clock and mode with the derate on each arc |
| `make views` | the block's views for the SoC in `build/batch_splitter/views/` (GDS, LEF abstract, netlist with and without supplies, Liberty at SS, TT and FF, SPEF, the SDC of each mode), each read back in a fresh session |
| `make coverage` | line and branch coverage of the RTL by the bench, at least 90% of each |
| `make picture`, `make pictures` | the placed layout, and the final layout with its clock tree |
| `python3 model/generate_cases.py` | rewrites the bench's case files from the reference model |

Build results go to `build/`, which may be a link to a scratch disk. Detailed
routing of the block takes about 30 GB of memory, so run one router at a time.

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
