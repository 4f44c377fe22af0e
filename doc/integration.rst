Batch splitter integration
==========================

The batch splitter (``batch_splitter``) takes triangle-list indices from the
GPU's command processor and cuts them into batches of at most 24 unique
vertices and 64 triangles. It sends each batch to one of four geometry
clusters as a vertex list and a topology stream, while a register port on its
own clock sets the bounds and the cluster enables.

This page tells you how to place the block in the SoC. The ports, formats,
registers and reset behaviour are specified in "Batch splitter interface", and
the implementation is described in "Batch splitter plan". The layout figures
on this page are from main run 12, the layout with ``core_clk`` on the south
edge, the scripted clock tree and the clock slew repair on the global routes,
as its sign-off run at commit 735d117 gave them, except where a figure names
another run. Main run 12 is not signed off (Open items), and the present flow's
run, main run 13, has no final layout yet, so every figure here will change
with it.

The block at a glance
---------------------

The block is one flat level on ASAP7 at 850 MHz, with eight SRAMs in four
columns in the south-east of the core. The outline was fixed at RTL freeze and
does not follow the netlist.

====================  =================  ====================================================
Item                  Source             Value
====================  =================  ====================================================
Die                   RTL freeze         192.414 x 160.949 um (30,969 um2), lower-left corner at (0, 0)
Core                  RTL freeze         188.352 x 156.600 um (29,496 um2), from (2.052, 2.160) to (190.404, 158.760) um
Signal routing        flow settings      M2 to M7
Supply grid           flow settings      rails on M1 and M2, straps on M5 to M9, supply pins on M9
Starting utilization  synthesis          46.5% (standard cells and SRAMs over the core)
Cells                 synthesis          55,965 with the eight SRAMs
Power                 sign-off           57.6 mW at the typical corner with the workload's activity
====================  =================  ====================================================

Pins
----

The index port is on the west edge and the cluster ports on the east edge,
both on M4. The register port, both clocks, the resets and the scan ports are
on the south edge on M5, west of the SRAM columns. ``core_clk`` sits alone at
x = 81.516 um, in the 12 um channel at the west face of cluster 0's SRAM
column, the point of the south edge nearest the centre of its loads that no
SRAM covers.

Positions are pin centres from the die's lower-left corner, as y on the west
and east edges and as x on the south edge. Each pin is 0.084 um
deep and 0.024 um wide and sits on a track of its layer (0.048 um pitch).
Within a bus the bits run in order, bit 0 to the south or to the west.

=====  =====  =========  =========  =============================================
Edge   Layer  From (um)  To (um)    Ports
=====  =====  =========  =========  =============================================
west   M4     4.428      7.692      ``index_count``, ``index_last``, ``index_ready``, ``index_valid``
west   M4     8.268      16.476     ``index_draw_id``
west   M4     17.004     156.492    ``index_data``
east   M4     4.284      38.172     cluster 3
east   M4     38.460     72.348     cluster 2
east   M4     72.588     106.476    cluster 1
east   M4     106.716    140.652    cluster 0
south  M5     4.428      5.148      ``scan_en``, ``scan_mode``
south  M5     5.868      11.628     ``scan_in``
south  M5     12.396     18.156     ``scan_out``
south  M5     18.876     20.316     ``core_rst_n``, ``reg_clk``, ``reg_rst_n``
south  M5     21.036     26.844     ``reg_ack``, ``reg_req``, ``reg_write``, ``reg_addr``
south  M5     27.564     49.980     ``reg_wdata``
south  M5     50.700     73.164     ``reg_rdata``
south  M5     81.516     81.516     ``core_clk``
=====  =====  =========  =========  =============================================

Each cluster's span holds, from south to north, ``clusterN_credit``, the
topology port (``last``, ``ready``, ``valid``, then ``data``) and the vertex
port in the same order.

Monitor keep-out
----------------

The north-east corner of the core, from (174.404, 142.760) to
(190.404, 158.760) um, is kept free for the SoC's aging and thermal monitor,
which you add later as a hard block. The floorplan puts a placement blockage
and routing obstructions on M1 to M5 over the 16 x 16 um site, and ends the
standard cell rows at its west edge, so no cell, tap or end cap lies in it.
The power grid keeps its M1, M2 and M5 shapes out of it as well.

M6 to M9 are open over the site, and the block's straps and M6 and M7 wires
cross it, which the monitor allows because it uses M1 to M5 only. The east
edge's pins stop 2 um below the site (at y = 140.76 um), so that no port
buffer is placed in it.

Clocks
------

============  ==========  =================  ======  =======================
Clock         Pin         Functional         Shift   Uncertainty
============  ==========  =================  ======  =======================
``core_clk``  south, M5   1176 ps (850 MHz)  10 ns   35 ps setup, 8 ps hold
``reg_clk``   south, M5   5 ns (200 MHz)     10 ns   150 ps setup, 8 ps hold
============  ==========  =================  ======  =======================

The two clocks are asynchronous, and you can drive them from unrelated
sources. Every crossing goes through a two-flop synchronizer or a held word.
The configuration crosses by a toggle request, a synchronizer and a capture
of the held bus, the acknowledge returns the same way, and the error status
uses the same scheme in the other direction. Transitions are limited to 45 ps
on clock pins and 70 ps on data pins at every corner.

Port budgets count from the mean arrival of each clock at the block's port
registers, so your clock tree must balance to that arrival. The sign-off
run's clock check reads it on its own extraction, midway between the early and
late arrivals with the SDC's derates. Main run 12's sign-off run gives
``core_clk`` a mean of 308.9 ps at SS; its other means were not kept in the
run's records, so the table gives main run 11's, from its sign-off run:

======  =================  ================
Corner  ``core_clk`` (ps)  ``reg_clk`` (ps)
        main run 11        main run 11
======  =================  ================
SS      297.7              99.9
TT      222.7              73.9
FF      184.3              60.7
======  =================  ================

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asserted asynchronously.
Each reset enters a two-flop reset synchronizer in its own domain, which
releases the domain's logic, and another in the other domain, which clears the
far end of every handshake. The synchronizers clear at once and release after
two edges of their clock, so every synchronously reset flop sees at least two
active edges in reset whatever the length of the pulse. You can assert either
reset alone, or both, at any time and with no relation to the clocks.

The interface specification takes one period of the slower clock of the mode
as the minimum length, which is far above the minimum pulse width of the
synchronizers' asynchronous clear. Hold each reset low for at least:

=============  ============  ==============  ===============
Mode           Low time      reg_clk cycles  core_clk cycles
=============  ============  ==============  ===============
functional     5 ns          1               5 (4.25 periods)
scan           10 ns         1               1
=============  ============  ==============  ===============

In scan mode the synchronizers and the port reset stages are bypassed, and the
resets reach the flops directly.

A core reset empties the pipeline, every cluster queue and the draw in
progress, and returns every credit count to 16 and the sequence tag to 0. The
first beat after it always starts a new draw, so the command processor must be
reset with ``core_rst_n`` or restart at the first beat of a draw. Beats of a
draw that the reset cut must not be sent again in the middle of a draw. Reset
the clusters' receive and credit logic with ``core_rst_n`` as well, because
the core reset forgets every queued batch and sets each credit count back to
its full value. ``index_ready`` rises within 4 ``reg_clk`` cycles and 6
``core_clk`` cycles of the release of ``core_rst_n`` (about 27 ns).

A register reset returns every register to its reset value and abandons a
request in progress, which is not acknowledged and must be presented again.

==============================  ==========================================================
Outputs                         During reset
==============================  ==========================================================
``index_ready``                 low from the fall of ``core_rst_n`` until the configuration
                                has reached the core after the release
``clusterN_*_valid``            low from the fall of ``core_rst_n``, through a reset stage
                                beside each pin that releases one edge after the synchronizer
``clusterN_*_data``, ``_last``  not reset, so read them only with their ``valid``
``reg_ack``                     low from the fall of ``reg_rst_n``
``reg_rdata``                   0 from the fall of ``reg_rst_n``, and whenever ``reg_ack`` is low
``scan_out``                    the last flop of each chain, which changes in functional use
==============================  ==========================================================

Port budgets and timing exceptions
----------------------------------

The block was closed with the budgets below. A maximum is the part of the
cycle left to the SoC. For an input it is the time after the mean clock
arrival by which your logic must have settled the pin, and for an output the
time that your logic needs from the pin to its capturing register, setup
included. The minimum of 0 means that an input must hold until the mean
arrival, and that an output can change right after it. In shift mode every
port gets 3000 ps each way, on the clock of its domain or of its chain.

=============  ========  =========  ==========  =====  ==========================================
Interface      Clock     In (ps)    Out (ps)    Load   Ports
=============  ========  =========  ==========  =====  ==========================================
index port     core_clk  530 / 0    530 / 0     4 fF   ``index_*``
cluster ports  core_clk  640 / 0    640 / 0     10 fF  ``clusterN_*``, credits included
register port  reg_clk   2000 / 0   2000 / 0    4 fF   ``reg_*``
scan chains    chain's   3000 / 0   3000 / 0    4 fF   ``scan_in``, ``scan_out``, shift mode only
=============  ========  =========  ==========  =====  ==========================================

The budgets hold under these conditions:

==================  ===================================================================
Item                Value
==================  ===================================================================
Input drive         ``BUFx2_ASAP7_75t_L`` on every input, the clocks included
Cell derate at SS   late 1.05 x 1.06 = 1.113 (variation and 6% end-of-life aging), early 0.95
Net derate          late 1.05, early 0.95
SRAM derate at SS   late 1.10 x 1.06, early 0.90
TT and FF           the same derates without aging
Port register skew  within 58.8 ps (5% of the core period) of the mean arrival
==================  ===================================================================

Carry the following exceptions into the SoC's constraints when you time the
block flat. A bound is ``set_max_delay 1176 -ignore_clock_latency`` with
``set_false_path -hold``, which is one core period with no hold check. Each
exception has its reason written above it in the SDC of its mode.

================================================  =====  ===========  ==========================================
Paths                                             Mode   Exception    Reason
================================================  =====  ===========  ==========================================
between ``core_clk`` and ``reg_clk``, both ways   both   bound        every crossing goes through a synchronizer or a held word
from ``core_rst_n`` and ``reg_rst_n``             both   bound        the resets assert at any time and are released through the
                                                                      synchronizers, or reach the flops directly in scan mode
from the resets to the reset-gated outputs        both   false path   an asserted reset drops ``index_ready``, ``cluster*_valid`` and
                                                                      ``reg_ack`` and clears ``reg_rdata`` with no clock at either end,
                                                                      and the release is timed from the reset registers to the pins
``scan_mode``                                     func   case 0       held at 0 in functional use, which also selects the synchronized resets
from ``scan_en``                                  func   bound        held at 0 in functional use, and left free so that hold on the scan
                                                                      links is repaired in the same session
from ``scan_in`` and to ``scan_out``              func   bound        the tester holds ``scan_in`` still and ignores ``scan_out``
``scan_mode`` and ``scan_en``                     shift  case 1       the tester holds both at 1 for the whole shift, but see `Scan`_
                                                                      before you time hold with it
================================================  =====  ===========  ==========================================

The reset cut is safe only while the receivers are in reset together with the
block. Reset the command processor and the clusters with ``core_rst_n``, and
the register master with ``reg_rst_n``.

Supplies
--------

``VDD`` and ``VSS`` enter on M9 from bumps over the block. The drop analysis
uses the SoC's bump pattern, in which each rail has 16 um pads on a
50 um grid and the ``VSS`` pads sit 25 um off the ``VDD`` pads in both
directions. Place the block so that a ``VDD`` pad centre lies at (20, 20) um
from its lower-left corner. The pads then fall at these centres:

====  =================  =============  ====
Rail  x (um)             y (um)         Pads
====  =================  =============  ====
VDD   20, 70, 120, 170   20, 70, 120    12
VSS   45, 95, 145        45, 95, 145    9
====  =================  =============  ====

The M9 straps run north to south, 1.6 um wide and 1.6 um apart on a 10.8 um
pitch, with ``VSS`` at x = 4.052 um and ``VDD`` at x = 7.252 um plus steps of
10.8 um. M8 straps of the same pitch run east to west, and sparse M7 straps
join them to M6. Each pad feeds every strap of its rail under it, at the pad
centre and 6 um either side.

The static drop limit is 2% of the supply on each rail, at the workload's
power with 2 mW for each SRAM. The block is judged against the whole 2% with
ideal supplies at the pads. The drop of the package, the bumps and the
SoC's own grid comes on top of it and is not included, so budget it in the
SoC. The sign-off run gives main run 12 a static drop of 0.49% (3.4 mV) on
``VDD`` and 1.08% (7.6 mV) on ``VSS``.

Scan
----

The block has nine scan chains of ``SDFH`` flops, chains 0 to 7 on
``core_clk`` and chain 8 on ``reg_clk``. Each chain holds flops of one clock
only, so it needs no lockup latch. To shift, hold ``scan_mode`` and
``scan_en`` at 1 and run both clocks at 10 ns. ``scan_mode`` bypasses the
reset synchronizers, and ``scan_en`` opens every clock gate and selects the
scan input of every flop. In functional use both must be held at 0.

With the kit's ICG Liberty, a case value of 1 on ``scan_en`` stops the clock
at every gate in the timer. Time shift mode with ``scan_en`` left free, or
remove the ``when`` condition of the gate's falling clock arc. Otherwise the
registers behind the gates are unclocked, and their shift hold, including the
check from ``scan_in`` to the first flop of each chain, is not made. The
timer reports this only as unclocked warnings.

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. ``SDFH`` has only a QN
output, so every stage passes on the inverse of what it holds. A chain of odd
length therefore returns the complement of what was shifted in. The flow
writes the order of every chain (chain, position, clock, instance) to
``build/batch_splitter/scan_chains.tsv`` when it stitches them after the
clock tree. Your pattern tool needs that file.

=======  ========  ==========  ====================
Chains   Clock     Flops       Output
=======  ========  ==========  ====================
0 to 3   core_clk  1,232 each  same as input
4 to 7   core_clk  1,231 each  complement of input
8        reg_clk   102         same as input
=======  ========  ==========  ====================

Note that no mode times the capture cycle (``scan_mode`` at 1, ``scan_en`` at
0), so capture must run at the shift period unless you time it in the SoC.

SRAMs
-----

Each cluster queue has two ``fakeram_256x64`` of the platform (256 words of
64 bits, one read-write port, 16.72 x 42 um), one for vertex lists and one
for topology. Their signal pins are on one edge on M4, and their M4 supply
pins are joined to M5 straps over them. The columns are mirrored in pairs so
that every pin face has a channel of at least 12 um.

=======  ====================  ======================  ===========  ==========
Cluster  Vertex SRAM (um)      Topology SRAM (um)      Orientation  Pins face
=======  ====================  ======================  ===========  ==========
0        87.516, 46.320        87.516, 2.160           R0           west
1        104.236, 46.320       104.236, 2.160          MY           east
2        144.956, 46.320       144.956, 2.160          R0           west
3        161.676, 46.320       161.676, 2.160          MY           east
=======  ====================  ======================  ===========  ==========

Positions are lower-left corners. The instances are
``g_queue[N].u_cluster_queue.g_port[0].u_memory.u_macro`` for the vertex
SRAM and ``g_port[1]`` for the topology SRAM.

The SRAMs' Liberty is a typical view only. The SDC derates it by 10% each way,
so every path through an SRAM is an estimate, and the SRAM power is only the
2 mW assumed for each. The kit's simulation model ORs each write into the old
word, so correct it before you simulate the SoC with it.

Views
-----

``make views`` writes the block's views from the final database into
``build/batch_splitter/views/``. They are built, not committed, so build them
from the run that you integrate.

=======  ====================================================================
View     Content
=======  ====================================================================
GDS      the final layout
LEF      abstract with the outline, pins and obstructions
Liberty  timing models of the functional mode at SS, TT and FF, the SS one with aging
Verilog  the final netlist, with and without supply pins
SPEF     parasitics of the routed block, one file, since the kit has one set of extraction rules
SDC      one for each mode (``func`` and ``shift``)
=======  ====================================================================

The SS Liberty view carries the block's 6% end-of-life aging. No view carries
the 5% on-chip variation, so apply it at the top as you do for any other cell.
OpenROAD's model writer ignores the SDC's derates, so the flow writes the SS
model without them and then ages it the way the SDC does, on the late side of
each check only.

A clock-to-output arc is the late clock path, the register and the output
logic, and an input-to-output arc is a chain of late delays as well, so their
delay tables are multiplied by 1.06, and so is the latest clock tree path. A
setup arc holds the data path less the early capture clock path plus the
register's library setup time. The SDC ages the data path but not the capture
clock, so the clock's share is added back:

.. code-block:: text

   setup (SS view) = 1.06 x setup (as written) + 0.06 x L

Here L is the clock's mean arrival at its registers at SS, measured without
derates. Hold arcs, the earliest clock tree path and every transition table
are left as written, because hold is an early check and the derate changes
delays, not slews.

The SDC ages cells but not wires, so each aged arc is pessimistic by 6% of the
wire delay on its path, and a setup arc also by 6% of the register's library
setup time. The capturing register's arrival differs from L by at most the
port register skew (58.8 ps), which moves a setup arc by up to 3.5 ps either
way.

``make views`` checks the SS view against the netlist and SPEF timed at SS
with the cells aged by 1.06 for setup and without derates for hold. It
compares each port's setup and hold slack on the view with the netlist's,
with the same 20 ps tolerance as at TT and FF, so a view without the aging
fails.

Each clock-to-output arc keeps only its late table, which makes output hold
read from the models optimistic by up to 180 ps at SS before the aging, and
the aging adds 6% of the clock-to-output delay. Time hold into and out of the
block flat, with the netlist and SPEF, or add the derates at the top.

``make derated-timing`` (also run by ``make signoff``) writes the derated
setup report at SS: the worst path of each clock (``core_clk``, ``reg_clk``)
in each mode, with every arc's delay without and with the derates, so that the
aging derate can be seen on each cell arc.

Open items
----------

Main run 12 misses four limits:

===========================  =======  ==============================================================
Check                        Limit    Main run 12
===========================  =======  ==============================================================
clock trunk on M6 and M7     95%      83.4% of 6,264 um for both clocks (``core_clk`` 83.3%,
                                      ``reg_clk`` 88.7%)
hold, shift mode             0        -8.6 ps at SS (3 endpoints) and -2.5 ps at FF (2), each from a
                                      ``scan_in`` port to the first flop of its chain
port register skew at SS     58.8 ps  58.86 ps, 6 of 2,195 ``core_clk`` port registers over
DRC                          clean    one V1.S.2 marker (via corner spacing) at (65.72, 27.71) um
===========================  =======  ==============================================================

The trunk share is set by the tree's 1,713 trunk pins, below each of which the
router leaves about 0.6 um of wire under M6. The hold and port skew misses
come from the buffers that the clock slew repair added on the global routes:
it split some trunk nets as well as gate outputs, which put up to two more
buffers on some branches. The latest port register's clock arrives 367.8 ps
after the clock port at SS against a port register mean of 308.9 ps, and the
scan input of chain 7, timed against a reference register clocked at 276.6 ps,
reaches a first flop clocked at 375.0 ps. The port budgets hold at TT and FF;
at SS six port registers are over by up to 0.06 ps.

The present flow answers the hold, port skew and DRC misses: its clock slew
repairs keep every sink at one depth below its port, hold is repaired after
the global-route repairs and again after the route at SS and FF in both
modes, and each via under the kit's V1 corner spacing is routed again. None
of this is proven on a signed-off layout yet.
