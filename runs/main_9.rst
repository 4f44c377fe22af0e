Main run 9: release 1.0 from an empty build folder
==================================================

This run took the flow of commit 7932e90 through ``make final
build/batch_splitter/final.gds`` in a fresh clone with an empty build folder.
Its flow inputs are those of main runs 7 and 8 (commit ba1d32e), so it tests
whether ``make`` rebuilds the released layout from committed files. Stages ran
at 8 threads and the detailed route at 12. The clone was then brought to
commit d949609, which changed no flow input (the derated timing report's
records, the second bench of the sign-off configuration and documents), and
``make signoff`` ran there without rebuilding a stage, followed by ``signoff
run signoff/batch_splitter.toml --release`` with its own ``--out`` folder. The
machine also carried sign-off runs at 4 threads until 10:22 and a CI run
during the ECO stage.

Stages
------

``scripts/compare_builds.py`` compared each stage's result with main run 8's
build (main run 7's stages up to the route, then main run 8's ECO and final
stage).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result against main run 8's build
   * - Synthesis
     - 2 min 30 s
     - ``synth.v`` and ``synth.odb`` identical
   * - Floorplan to detailed placement
     - 9 min
     - ``floorplan.odb``, ``global_placed.odb`` and ``placed.odb`` identical
   * - Clock tree, chains and repair
     - 24 min
     - ``cts.odb`` and ``scan_chains.tsv`` identical
   * - Global route and repair
     - 44 min
     - ``global_routed.odb`` differs in 14 bytes: two pairs of values in
       swapped places and a flag moved between two objects; the stage log is
       the same but for paths and times (usage, wire, repairs and slack)
   * - Slew repair on the global routes
     - 4 min 30 s
     - differs in the same 14 bytes
   * - Detailed route
     - 1 h 53 min, 38.1 GB peak
     - violations pass by pass 23,482, 4,204, 2,987, 74, 13, 13 and 0, as in
       main run 7; ``routed.odb`` identical
   * - ECO
     - 55 min
     - the same 7 swaps, 1 resized cell and 2 rerouted nets; the router's
       1,028 read-back violations again; ``eco.odb`` identical
   * - Fill, extraction, reports and GDS
     - 9 min
     - ``final.odb``, ``final.v`` and ``final.def`` identical; ``final.spef``
       identical but for its ``*DATE`` line, and ``final.gds`` identical but
       for the library and structure dates (800 bytes)

.. code-block:: text

   compare: routed.odb: identical
   compare: eco.odb: identical
   compare: final.odb: identical
   compare: global_routed.odb: differs in 14 bytes (listed, allowed)
   compare: final.spef: identical but for the *DATE line
   compare: final.gds: identical but for the library and structure dates (800 bytes)
   compare: the two builds match

The global router's 14 bytes did not reach the detailed route, whose database
came out identical. The run took 4 h 26 min from the empty folder to the GDS.
``scripts/compare_builds.py`` failed, as it should, on a copy of this build
with one coordinate of the GDS and one line of the SPEF changed.

Sign-off
--------

``make signoff`` at commit d949609 on this build rebuilt no stage. Its own
checks all passed but ``clock_layers``, open on its pending row, and its
recorded sign-off run passed; ``runs/signoff.csv`` came out unchanged, since
the figures equal main run 8's. The ``lock`` check is not applicable in a
clone outside the project's own checkout, which is why it counts one check
fewer than main run 8's runs.

.. code-block:: text

   summary: derated_timing   own       passed          99
   summary: clock_layers     own       open             5
   summary: views            own       passed         396
   PASS  bench        16 of 16 items passed, 2273 s
   PASS  gatesim      24 of 24 items passed, 2488 s
   PASS  mutants      2 of 2 items passed, 2796 s
   SIGNOFF PASS batch_splitter: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   summary: passed: no own check failed outside signoff/pending, and the sign-off run passed or is open

``signoff run signoff/batch_splitter.toml --release`` on the same build:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS batch_splitter: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The gate-level runs (24) are the block's bench on both netlists, as before, so
the second bench of the sign-off configuration runs only in the mutant and
coverage checks. The figures are main run 8's: setup +11.6 ps at SS with the
aging derate, hold +5.5 ps, 55.8 mW at TT, 615,373 um of wire, and the clock
trunk at 79.2% on M6 and M7.

Not checked
-----------

The sign-off run's ``lock`` check did not run here; main run 8's runs in the
project's checkout passed it. The 14 bytes in which the global route
databases differ were not traced to their objects.
