Batch splitter plan
===================

The batch splitter sits between the GPU's command processor and its four
geometry clusters. It takes triangle-list indices, eight 32-bit indices a
beat, cuts them into batches of at most 24 unique vertices (the depth of its
reuse table) and 64 triangles, and gives each batch to one cluster as a vertex
list and a topology stream.
The block is implemented flat, as one level named ``batch_splitter``, on ASAP7
at 850 MHz (1176 ps), with end-of-life aging and tightened slew applied on top
of the kit. What you see at the ports is specified in the interface
specification (doc/interface.rst). This page gives the implementation: units,
pipeline, memories, clocks, resets, test, power, timing budget and floorplan.

Units and pipeline
------------------

Every link between units is a valid/ready channel with a register in each
handshake loop (``elastic_buffer``, two entries, ready taken from the skid
entry's empty flag). The one exception is the pair S1 and S2, which runs in
lock step under one stall, because the forwarding between them relies on
exactly one beat lying between compare and resolve. The channel discipline
follows the elastic circuits of "Dynamically Scheduled High-level Synthesis"
(section Elastic Circuits) and the decoupled stages of "High Level Synthesis
with a Dataflow Architectural Template" (section II).

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work in the cycle
   * - S0
     - ``index_intake``
     - two-entry buffer on the index port; draw start and triangle phase of
       the beat at its head
   * - S1
     - ``index_scanner``
     - compares of the eight lanes against the table (8 x 24), against the
       ten positions of the group in S2 (8 x 10), and against each other (28);
       registered hit flags, hit local indices and match bits
   * - S2
     - ``batch_close``, ``reuse_table``
     - one pass a cycle: new-vertex flags, per-triangle counts, bound
       compares, split point, local indices, table write, next counts
   * - S3
     - ``batch_writer``
     - packs vertex words (two a word) and topology words (four triangles a
       word) into write buffers and writes one word of each a cycle
   * - S4
     - ``cluster_queue`` (x4)
     - SRAM writes; at a close the header goes to the queue's header buffer
       and the batch is committed
   * - D1 to D3
     - ``cluster_queue``
     - read in cycles that the writer leaves free, SRAM read, output buffer
       on each port

``cluster_distributor`` keeps the credits, picks the cluster for each new
batch and stamps its sequence tag. ``register_file`` holds the registers on
``reg_clk`` and ``config_crossing`` carries them to the core and carries
errors back. The wrappers are ``sram_256x64`` (fakeram_256x64),
``clock_gate`` (ICGx4 with its test enable on ``scan_en``), ``sync_2ff`` and
``reset_sync``. ``TABLE_DEPTH`` (package ``batch_splitter_pkg``) sets the
table, the local index width, the words a slot and the topology packing.

Groups and passes
~~~~~~~~~~~~~~~~~

S2 works on groups. A group is the one or two lanes of an incomplete triangle
carried in from the previous beat, followed by the beat's lanes, so it has up
to ten positions. Triangles sit at positions 0 to 2, 3 to 5 and 6 to 8, and
the one or two positions after the last complete triangle are carried out to
the next group. With full beats the number of carried lanes cycles through 0,
2 and 1, so a group resolves two or three triangles. Carried lanes are never
written to the table, so a triangle that would pass the vertex bound moves
whole into the next batch.

A pass resolves the group's remaining triangles against the open batch. A
position is a new vertex when it misses the table, misses the new vertices of
the previous group (forwarded, because S1 compared this beat before S2 had
written them), and matches no earlier position of the group that is in the
same batch. The per-triangle new counts, their prefix sums and the bound
compares give the last triangle that fits. When a close leaves complete
triangles of the group, S2 holds the group and resolves the rest in the next
cycle as a pass into a new batch, against an empty table and with no
forwarding. That costs one cycle a split, and several closes in one group
cost one cycle each.

Hazards
~~~~~~~

* Beat n+1 is compared in S1 while beat n is still deciding in S2, so its
  table hits lack beat n's new vertices. S1 therefore also compares each lane
  with the ten positions of the group in S2, and S2 forwards the hits on the
  positions that turned out new.
* If the last pass of a group closed the batch, the next group's table hits
  belong to the old batch. S2 then treats every position of that group as a
  miss. A group that follows a split was compared after the close, when the
  table count was already 0, so its hits are empty and only the forwarding
  counts.
* The table's valid entries are those below the open batch's vertex count. A
  pass may write new values past the split point, above the count, which
  keeps the bound compare out of the table write path.
* A beat that starts a new draw while a batch is open (a draw ID change
  without ``index_last``) closes the batch in a pass of its own.

Rates
~~~~~

A triangle-bound batch of 64 triangles is 192 indices, exactly 24 beats, and
closes at the end of a beat when batches stay aligned to beats. S2 resolves
every beat in one pass, so the port takes one beat a cycle and a batch leaves
every 24 cycles. The writer writes one vertex word (two vertices) a cycle, so
a batch of 24 unique vertices needs 12 write cycles, which sets the
vertex-bound rate of one batch each 12 cycles (a batch of 32 would take 16).
With four clusters, each cluster receives one batch in four, so its
single-port memories are written 12 cycles and read 12 cycles out of 48
(vertex-bound), or 16 and 16 out of 96 (triangle-bound). With one cluster the
same memory carries both, which gives 24 cycles a batch (vertex-bound) and
33 (triangle-bound, one cycle lost at the batch boundary of the output buffer), and with two
clusters the topology memories are exactly busy at the four-cluster
triangle rate.

First-word latency
~~~~~~~~~~~~~~~~~~

With the queue empty and the cluster ready, the closing beat is taken at edge
0. S0 holds it in cycle 0, S1 compares it in cycle 1, S2 closes the batch in
cycle 2, the writer takes the close record and commits the batch in cycle 3,
and the queue loads the header and vertex word 0 into its output registers in
cycle 4. Vertex word 0 comes from a register that the queue fills when the
word is written, so the first word needs no SRAM read. When the writer's
buffer still holds words of an earlier batch for another cluster, word 0 of
the new batch goes ahead of them, never ahead of its own cluster's words.
Without that, the second batch of a draw of ten disjoint triangles waited
behind the first batch's twelve words and reached its port 15 cycles after
its closing beat. The bench's latency run measures 7 cycles at worst
(``FIGURE first_word_cycles``).

The writer's vertex buffer holds a whole slot (16 words), so S2 never waits
for the writer within an isolated batch. A draw of eight disjoint triangles in
three beats makes 12 vertex words in three cycles, which a six-word buffer
could not absorb, so S2 would hold the closing beat until six words had been
written. Drain reads never take a cycle from the writer, because a read of
word 0 with priority would cost one cycle in every batch and break the
vertex-bound rate when the writer never idles.

Memories and queues
-------------------

Each cluster queue has two fakeram_256x64 (1RW, 16.72 x 42 um, all pins on the
left edge on M4, typical Liberty only), one for vertex lists and one for
topology. A queue has 16 slots of 16 words, slot k at addresses 16k to 16k+15.
The header of each slot sits in a 16-entry flop buffer, which is also the
topology port's first word. On each SRAM the writer has priority and the drain
reads in the other cycles, and the drain may read word k of a committed batch
as soon as it is written. A slot is freed when both ports have sent its last
word.

Each port sends from a three-entry ring of flops. The SRAM's read word and the
direct word (vertex word 0, or the header) are written at the tail, and the
port shows the entry at the head. The cluster's ready moves only the head and
the count, because it arrives late (640 ps of the cycle go to the cluster)
and must not reach the data flops or their clock gates.

.. list-table::
   :header-rows: 1

   * - ``TABLE_DEPTH``
     - Local index
     - Triangles a topology word
     - Words a slot
     - Slots a queue
   * - 24
     - 5 bits
     - 4
     - 16
     - 16
   * - 32
     - 5 bits
     - 4
     - 16
     - 16
   * - 48
     - 6 bits
     - 3
     - 24
     - 10

A depth above 32 leaves 10 slots a queue, below the 16 batches of the
statement of work. The trial synthesis (runs/) gave about 56,000 cells at a
depth of 32 and about 49,000 at 24, so the block is built at 24, the nearest
to the planned 47,000 cells.

Planned size
------------

The statement of work plans about 47,000 cells for the whole block, with no split by unit. The trial
synthesis gave 48,919 cells at a depth of 24, but it mapped for area with Yosys's own ABC pass on an
earlier RTL, so it cannot be compared with the flow. The flow's synthesis of the ring-buffer RTL gives
56,305 cells (56,297 standard cells and 8 SRAMs), 20% above the plan. Its area mapping gives 62,417,
so the mapping choice does not explain the gap. The table below takes the place of the single figure.
It comes from a synthesis with the hierarchy kept (run record "Size by unit"). Its counts leave out the
2,576 inverters and buffers on unit outputs, which the flat synthesis folds into the logic that reads
them, so they add up to 56,124 cells, 181 fewer than the flat count.

===================================  ======  =====  ==========  =====
Unit                                 Cells   Flops  Area (um2)  Share
===================================  ======  =====  ==========  =====
index_intake with its buffer          1,362    576       243.6   2.4%
index_scanner                        15,804    437     2,314.5  28.2%
reuse_table                           6,153    768       797.4  11.0%
batch_close                           5,097    199       576.8   9.1%
record buffer                         1,632    768       302.9   2.9%
batch_writer                          9,423  2,186     1,369.0  16.8%
cluster_distributor                     376     40        46.7   0.7%
cluster_queue, 4 x 3,941             15,764  4,844     2,498.4  28.1%
register_file                           255     72        40.0   0.5%
config_crossing                         188     64        30.1   0.3%
reset_sync (4) and top level             62      8         7.2   0.1%
SRAMs (8, Liberty area)                   8      0     5,503.8   0.0%
Total                                56,124  9,962    13,730.3   100%
===================================  ======  =====  ==========  =====

The index scanner's 300 compares of 32 bits (8 x 24 with the table, 8 x 10 with the group in S2,
28 between lanes) take 28% of the cells, and 192 of them grow with ``TABLE_DEPTH``. Storage takes most
of the rest. Of the 9,962 flops, 8,468 sit in the elastic buffers (1,324), the header buffers (2,560),
the port output rings (1,560), the writer's buffers (1,820), the table (768) and the S1 register (436).
The writer's vertex buffer holds 20 entries rather than 16, because its depth rounds up to a multiple
of its five banks, which costs 280 flops. ABC inserts 6,518 buffers, which placement removes and
rebuilds. Without them the block holds 49,787 cells, 6% above the plan. Scan swap, the clock tree
and repair add to all of these counts. The eight port reset stages added after this run (one flop
each) are not in the table.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 1176 ps (850 MHz), 10 ns in shift
     - everything but the register file and the register side of the
       crossing
   * - ``reg_clk``
     - 5 ns (200 MHz), 10 ns in shift
     - ``register_file``, register side of ``config_crossing``

The clocks are asynchronous. The configuration crosses by a toggle request,
a two-flop synchronizer and a capture of the held bus (a qualified crossing),
and the acknowledge returns the same way. Status uses the same scheme in the
other direction.

Each reset enters four synchronizers in all: one in its own domain, which
releases the domain's logic, and one in the other domain, which clears the far
end of every handshake. All assert asynchronously and release after two edges
of their clock. Every synchronous-reset flop therefore sees at least two
active edges with its reset asserted, whatever the width of the pulse, and
both ends of each handshake return to their reset state together. The
specification takes one period of the slower clock of the mode (5 ns in
functional mode, 10 ns in shift) as the minimum length, which is far above the
minimum pulse width of the synchronizer flops' asynchronous clear.

After a core reset, the core waits for the configuration. The register side
sees the release two ``reg_clk`` edges after ``core_rst_n`` rises, starts the
transfer at the next edge, and the core captures it after its own two-flop
synchronizer and raises ``index_ready`` two edges later. That gives the bound
of 4 ``reg_clk`` and 6 ``core_clk`` cycles in the interface specification.

Test, clock gating and power
----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - Scan
     - all flops with synchronous reset, SDFH swapped in by script after
       synthesis, nine chains stitched leaf by leaf after the clock tree
       (eight on ``core_clk``, one on ``reg_clk``), none ending on a
       synchronizer's first stage;
       ``scan_mode`` bypasses the reset synchronizers
   * - Clock gates
     - ``clock_gate`` on each reuse-table entry, the S1 register, buffer
       entries, header buffer entries, output buffers and the register file;
       test enable on ``scan_en``
   * - Clock tree
     - built by script from the south pin of each clock (see Clocking); no
       tree builder, no non-default rule
   * - Slew
     - 45 ps on clock nets and 70 ps on data nets at every corner; at SS a
       BUFx24 meets 45 ps to about 58 fF, an ICGx8DC to about 28 fF and an
       ICGx4 to about 12 fF, so each gate copy drives its own registers
   * - Grid
     - M1/M2 rails, M5 and M6 straps, M7 straps every 10.8 um, M8 and M9
       straps of 1.6 um every 5.556 um with the supply pins on M9, and a macro
       grid that joins the SRAMs' M4 supply pins
   * - IR drop
     - at most 2% a rail at the workload's power with 2 mW a SRAM
   * - Threshold voltage
     - LVT first (flops and clock buffers), SLVT at most 25% of cells

Clocking
--------

Both clocks enter on the south edge on M5. ``reg_clk`` lies among the register
port pins, and ``core_clk`` sits alone in the 12 um channel at the west face
of cluster 0's SRAM column (x = 81.5 um), the point of the south edge nearest
the centre of the clock pins (about 98, 81 um) that no SRAM covers. A BUFx24
at each pin drives a feeder to the top of the tree.

The requirement puts at least 95% of the clock wire above the leaf level on M6
and M7. A leaf net is one that reaches a register or SRAM clock pin, and every
other net of a tree is trunk. The trunk's wire below M6 is the climb from each
trunk pin on M1 or M2 to M6, which the detailed router of main runs 7 and 8
made about 0.34 um long on clean nets. With p trunk pins per um of trunk
half-perimeter, and routed wire 1.076 times the half-perimeter, the share is
about 1 - 0.34 p / 1.076, so 95% needs p under 0.16. The stock tree builder
gave p = 0.317, since it branches in two at nearly every buffer and hangs
buffers under each gate. The tree is therefore built by
``flow/clock_tree.tcl`` to have as few trunk pins as the registers allow.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Load limit
     - Why
   * - gates
     - every ``clock_gate`` copied for each group of its registers within
       24 fF and 40 um, then sized ICGx4 to 9 fF and ICGx8DC above
     - 24 fF
     - an ICGx8DC drives 24 fF within about 40 ps at SS, so no buffer and
       no trunk net lies between a gate and its registers
   * - leaf buffers
     - BUFx24 over groups of ungated flops within 40 fF and 30 um; a BUFx12f
       at each SRAM pin face
     - 40 fF
     - the SRAM's 25 fF pin stays off the trunk
   * - taps
     - BUFx24 over groups of gates and leaf buffers within 48 fF and 60 um
     - 48 fF
     - a BUFx24 drives 48 fF within about 40 ps at SS; an ICGx8DC input is
       5.75 fF, so a tap carries five to seven gates
   * - levels
     - BUFx24 over up to six buffers of the level below within 36 fF, until
       one is left
     - 36 fF
     - the long nets' wire resistance adds to the slew at their far ends

``reg_clk`` is built the same way and is small: its 64 ungated flops hang on
two leaf buffers, and these and its 6 gates on one tap next to its pin.

As built, every sink sees the same number of buffers from its port, and the
skew that remains comes from wire and load differences within a level. The
clock slew repairs keep that count. A net over its target gets a larger
driver where the driver itself is slow, and otherwise its loads are shared
among the driver and copies of the driver on the same input net, so no cell
is put in series. After the tree, each net that the placement estimate puts
over 40 ps is shared in two. On the global routes, each net over 38 ps is
shared among as many copies as its pins' load needs at 20 fF a copy, and the
repair runs again on fresh global-route parasitics until no net is over. A
copy that drives tree cells is placed beside its driver, so that the net
above gains a pin and no wire, and a copy that drives registers goes to the
centre of its group. The copies load the net above, so the repair climbs the
tree by a level a pass. The root buffer is never copied, since the port must
drive it alone. The tree stage and the global-route stage stop if the sinks
of a clock sit at more than one depth (``flow/clock_depth.tcl``), and the own
check ``clock_depth`` reads the final layout.

Each tree cell is fixed on the free site nearest its planned point whose row
misses the M6 straps (0.672 um of every 4.32 um) and whose trunk pin keeps at
least 40 nm clear of the M5 straps, so that the climb to M6 needs no jog.
Other cells are legalized around them. The global router gives the trunk nets
only M6 and M7, and the leaf nets the signal layers. The tree builder runs
only on the two port nets, which reach their root buffers alone, so it adds
nothing.

The tree carries no non-default rule. Main run 9's global router dropped the
tree builder's double-spacing rule on 29 clock nets to relieve congestion,
and the detailed router of the ECO stage read the routed clock nets back
against the rule and stopped on about a thousand violations. Without a rule
the route and the ECO route read the clock nets alike. The trunk runs on M6 and
M7 between straps 4.32 um and 10.8 um apart, where the nearest signal wires
are on the same wide-pitch layers.

The RTL writes every gate as an ICGx4, and synthesis keeps ICGx5, ICGx6 and
ICGx8 on its dont-use list because only the tree script sizes gates. ICGx8DC
has the same function, pins and timing arcs as ICGx4 at every corner, so
sizing it up after synthesis changes no logic.

Power grid
----------

The block is fed from the SoC's bumps, which are 16 um pads on a 50 um grid
for each rail with VSS 25 um off VDD. This puts 12 VDD and 9 VSS pads on the
die. The limit is 2% of 0.7 V (14 mV) a rail, and the grid is sized for 1.6%.
At the workload's 55.7 mW each rail carries 79.5 mA. An SRAM with its 2 mW
allowance draws 6.3 mA (9.0 uA/um2), against 1.2 uA/um2 for the logic. The
two south-east columns therefore draw 25 mA in 2,800 um2, and their nearest
VSS pad is at (145, 45) um.

At sign-off M5 to M9 have 0.38 to 0.46 ohm a square, so a rail's M8/M9 mesh
has a sheet resistance of Rs = 0.40 p/w for straps of width w at pitch p. A
pad that supplies a current I over a radius R, fed over a radius r0, drops
about I Rs (2 ln(R/r0) - 1) / 4 pi, with R of about 35 um (half the diagonal
of the 50 um pad cell). With straps every 10.8 um, Rs was 2.7 and one strap lay
under the pad (r0 of about 3 um, 14.5 mA), which gives 12 mV, and the analysis
found 17 mV in M8 and M9.

Straps of 1.6 um need 1 um spacing, so the densest pitch is 5.2 um. Every pad
of both rails sees the same straps only if 25 um is an odd number of half
pitches, and the densest such pitch is 50/9 = 5.556 um. Each pad then has three
straps under it (nine feeds, r0 of about 7 um) and Rs is 1.39. At the 21.6 mA
that the pad then carries, this gives 5.3 mV. The analysis found 5.8 mV in M8
and M9, and the sign-off check read 7.4 mV (1.06%) in all on main run 4's
layout with the new grid (run record "Grid run 1"). M7 stays
at 0.544 um every 10.8 um, because it carries signals, and everything below M8
takes under 2 mV.

Timing budget
-------------

The SDC is in ps and fF. At SS the late cell derate is 1.05 x 1.06 = 1.113
(OCV and aging), nets 1.05, early 0.95. The SRAMs' typical-only view gets 1.10
x 1.06 late and 0.90 early. FF is timed for hold without aging. Uncertainty is
35 ps for setup on ``core_clk``, 150 ps on ``reg_clk`` and 8 ps for hold.

With the SDFH clock-to-output of about 104 ps derated and 22 ps of setup, a
stage has about (1176 - 35 - 104 - 22) / 1.113 = 912 ps of SS logic before
derating, and about 885 ps into a clock gate's enable. The close loop
therefore starts at registered hit flags and match bits, and the OR of each
lane's table hits stays in S1.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget each way
   * - index port
     - 530 ps
   * - cluster ports and credits
     - 640 ps
   * - register port
     - 2.0 ns
   * - scan ports in shift
     - 3.0 ns

Port budgets count from the mean clock arrival at the registers. Every port
is registered at the block edge. Paths between the clocks get set_max_delay
1176 ps with -ignore_clock_latency and a hold false path.

The flow repairs with margins that cover the gap between its estimates and the
routed, extracted layout. Setup is repaired to 10 ps and hold to 5 ps from the
tree on. Data slew is repaired to 56 ps, 80% of the 70 ps limit, because main
run 6, repaired to the limit, ended with 477 pins between 70 and 111 ps. Clock
pins are repaired to 40 ps against 45 on placement estimates after the tree,
and to 38 ps on the global routes, whose parasitics come closer to the routed
wires. Shift-mode hold is repaired at SS and FF after the tree and again after
the global-route repairs, the last clock edits before the route. After the route, the
slew ECO stage takes every data pin over 66 ps and every clock pin over 41 ps
at SS on the extracted layout, each 4 ps under its limit: in main run 7 the
routed slew of nets over 45 um was a median 1.07 times their global-route
estimate and up to 1.46 times, which no margin before the route covers without
buffering thousands of nets (runs/eco_3.rst). A clock pin's driver goes one
size up at the same threshold voltage, and to a faster one only at the largest
size. A resized cell is legalized and its nets are routed anew, so a second
round, by threshold voltage alone, follows on the ECO's database with its own
extraction; it moves no cell and no wire (runs/main_11.rst). The slew rounds
can swap clock drivers, and the routed clock wires move the registers' clock
arrivals away from the global route's estimate, so the hold ECO then repairs
hold at SS and FF in both modes on the routed extraction, routes the new
cells, and fails if any endpoint still misses; main run 13's routed database
read -14.9 ps at FF before it (runs/main_13.rst). Last, the V1
corner ECO routes each via again that the router put under 23 nm corner to
corner from another V1 cut, the kit's rule V1.S.2, which the router's
technology LEF does not carry (runs/main_13.rst).

Floorplan
---------

Data flows west to east. The index pins and ``index_intake`` are at the west
edge. The reuse table and its compare array form one dense group just east of
them, at mid height, with ``batch_close`` beside it. ``batch_writer`` and the
distributor sit between that group and the SRAMs. The SRAMs form four cluster
columns in the south-east, each the cluster's vertex SRAM above its topology
SRAM, 2.16 um apart (86.16 um). Columns are mirrored in pairs (cluster 0 R0 and cluster 1 MY
back to back, then clusters 2 and 3 the same), so each pin face has a channel
of at least 12 um for its queue logic and hold buffers, and cluster 3 faces
the east pins. The 16 x 16 um keep-out at the north-east corner is a placement
blockage and an M1 to M5 routing blockage for the SoC's aging and thermal
monitor. Register port, both clocks, resets and scan pins are on the south edge, with
``register_file`` in the south-west. ``core_clk`` enters in the channel at the
west face of cluster 0's SRAM column (see Clocking). Pins use M4 on the west
and east edges and M5 on the south edge.

The outline is sized for 48% starting utilization (standard cells and SRAMs
over the core area), at about 1.2:1, and is fixed at RTL freeze.

RTL freeze
----------

The RTL is frozen at commit 00df6f3. Its synthesis in main run 4
(runs/main_4.rst) gave 61,455 cells with the SRAMs and 14,194 um2, and 48%
starting utilization then gave the outline below, which ``flow/floorplan.mk``
now sets as fixed values:

.. list-table::
   :header-rows: 1

   * - Outline
     - Size
     - Area
   * - Die
     - 192.414 x 160.949 um
     - 30,969 um2
   * - Core
     - 188.352 x 156.600 um (from 2.052, 2.160 um)
     - 29,496 um2

From the freeze on, an RTL change needs a reason from a report, a review or a
failing test, named in its commit, and CI runs the coverage check
(``make coverage``, at least 90% of lines and of branches).
