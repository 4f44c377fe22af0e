Batch splitter interface
========================

The batch splitter takes triangle-list indices from the command processor and
hands them to four geometry clusters as batches. A batch holds at most
``VERTEX_BOUND`` unique vertices and at most ``TRIANGLE_BOUND`` triangles, and
never holds two draws. Each batch leaves on one cluster as a vertex list (the
unique 32-bit indices) and a topology stream (a header word, then three local
indices a triangle). This page gives everything that you can see at the ports
and registers. The block is built with a ``TABLE_DEPTH`` (the size of its
reuse table) of 24, which is the most unique vertices that a batch can hold.

Ports
-----

All ports except the clocks, resets and scan ports belong to ``core_clk``,
apart from the register port, which belongs to ``reg_clk``. Every input is
sampled on the rising edge of its clock and every output comes from a
register, except that the handshake outputs are also gated by their domain's
reset (see `Resets`_).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 200 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``reg_rst_n``
     - in
     - 1
     -
     - register port reset, active low, asserted asynchronously
   * - ``index_valid``
     - in
     - 1
     - core
     - a beat is offered
   * - ``index_ready``
     - out
     - 1
     - core
     - the block takes the beat at this edge
   * - ``index_data``
     - in
     - 256
     - core
     - lane k in bits 32k+31 to 32k
   * - ``index_count``
     - in
     - 4
     - core
     - valid lanes, 1 to 8, always the lowest ones
   * - ``index_last``
     - in
     - 1
     - core
     - last beat of a draw
   * - ``index_draw_id``
     - in
     - 16
     - core
     - draw of this beat
   * - ``clusterN_vertex_valid``
     - out
     - 1
     - core
     - vertex word offered to cluster N (N = 0 to 3)
   * - ``clusterN_vertex_ready``
     - in
     - 1
     - core
     - cluster N takes the vertex word at this edge
   * - ``clusterN_vertex_data``
     - out
     - 64
     - core
     - vertex word
   * - ``clusterN_vertex_last``
     - out
     - 1
     - core
     - last vertex word of a batch
   * - ``clusterN_topology_valid``
     - out
     - 1
     - core
     - header or topology word offered to cluster N
   * - ``clusterN_topology_ready``
     - in
     - 1
     - core
     - cluster N takes the word at this edge
   * - ``clusterN_topology_data``
     - out
     - 64
     - core
     - header word, then topology words
   * - ``clusterN_topology_last``
     - out
     - 1
     - core
     - last topology word of a batch
   * - ``clusterN_credit``
     - in
     - 1
     - core
     - one batch credit returned in each cycle in which it is high
   * - ``reg_req``
     - in
     - 1
     - reg
     - register request, held with stable fields until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - reg
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 6
     - reg
     - register number
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - read data, valid while ``reg_ack`` is high, 0 otherwise
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - scan mode; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 9
     -
     - chain inputs; chains 0 to 7 on ``core_clk``, chain 8 on ``reg_clk``
   * - ``scan_out``
     - out
     - 9
     -
     - chain outputs; 0 in the RTL, connected when the chains are stitched

Either clock may run at any frequency up to its rated one, in any ratio to
the other, and the cycle counts of this page hold throughout. In functional
use ``scan_en`` and ``scan_mode`` must be held at 0.

Valid/ready handshakes
~~~~~~~~~~~~~~~~~~~~~~

The index port and the eight cluster ports use the usual valid/ready rule. A
transfer happens at each rising edge at which both valid and ready are high.
The sender must hold valid and its data stable until the transfer. Ready may
rise and fall at any edge and does not depend on valid in the same cycle. The
block never lowers a cluster ``valid`` before the transfer, and ``index_ready``
can fall without a transfer when the block stalls.

Index stream
------------

A draw is a run of beats that ends with a beat that has ``index_last`` set. Its
indices, taken in lane order and then beat order, form a triangle list:
indices 3t, 3t+1 and 3t+2 of the draw are corners a, b and c of triangle t.
Only the last beat of a draw may have ``index_count`` below 8. ``index_count``
values of 0 and above 8 are not allowed. ``index_draw_id`` must be the same on
every beat of a draw.

A beat starts a new draw when the beat before it had ``index_last`` set, when
it is the first beat after a core reset, or when its ``index_draw_id`` differs
from the one before. The last case means that the previous draw ended without
``index_last``. The block cuts that draw into the same batches as if its last
beat had carried ``index_last``. A draw that ends without ``index_last`` ends
when the next draw's first beat is taken, even when its last beat is short.

When a draw ends, the one or two indices of an incomplete last triangle are
dropped. They never reach a vertex list or a header, and they set the
incomplete-triangle bit of ``STATUS``. A draw with fewer than three indices
makes no batch.

Batches
-------

The block cuts each draw into batches, taking its triangles in order.

* A triangle joins the open batch if the batch's unique vertices, with the
  triangle's new ones, stay within ``VERTEX_BOUND``. Otherwise the batch
  closes and the triangle opens the next batch.
* A batch closes as soon as it holds ``TRIANGLE_BOUND`` triangles.
* A batch closes at the end of its draw.

A batch's vertex list holds its unique indices in the order in which they
first appear, taking triangles in order and corners in the order a, b, c.
The local index of a corner is the position of its index in the vertex list,
counted from 0. Indices are compared as 32-bit values, so every 32-bit value
is a vertex, including 0 and 0xFFFFFFFF.

A batch opens at the second rising edge after the edge that takes the beat
with its first triangle, or later when the block splits that beat or stalls.
``VERTEX_BOUND``, ``TRIANGLE_BOUND`` and the cluster enables are read when a
batch opens and hold for that batch. A change made while a batch is open takes
effect at the next batch that opens after the change has reached the core
(see `Configuration transfer`_).

Cluster choice and sequence tag
-------------------------------

Each batch goes to one cluster, chosen when the batch opens. The block keeps a
credit count for each cluster: 16 after a core reset, one less for each batch
opened on that cluster, and one more for each cycle in which
``clusterN_credit`` is high. A batch opens only on a cluster that is enabled
in ``CONTROL``, has at least one credit and has a free queue slot. Among those
the block picks the one with the most credits, and the lowest number on a tie.
If none qualifies, the batch waits. The index port then stalls once it has
taken the beat that holds the first triangle that needs a new batch, and at
most two beats after it.

A credit sampled high at one edge is added at the next. It cancels with an
opening on that cluster at that edge, and batches that open from the edge
after see it. A credit that would take the count above 16 is ignored and sets
that cluster's credit-overflow bit in ``STATUS``.

A cluster's queue has 16 slots. A slot is taken when a batch opens and freed
when both of the cluster's ports have sent the batch's last word. Because a
batch also needs a free slot, a late or spurious credit can never overwrite a
batch that has not been sent. The cluster must return a credit only for a
batch that it has taken whole, and its receive and credit logic must be reset
with ``core_rst_n``.

Every batch carries a 12-bit sequence tag, the number of batches opened since
the last core reset, modulo 4096. Tags follow the order of the index stream.
Each cluster receives its batches in tag order, but the ports of different
clusters, and the vertex and topology ports of one cluster, run independently
of each other.

Cluster ports
-------------

A batch is sent only after it has closed. The vertex port sends the vertex
list, two indices a word. The topology port sends the header word and then the
topology words. ``last`` is high on the final vertex word and on the final
topology word of each batch.

Vertex word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - vertex 2k of the list
   * - 63:32
     - vertex 2k+1 of the list, 0 past the end of an odd list

A batch of V vertices has (V + 1) / 2 vertex words, rounded down.

Header word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - draw ID
   * - 27:16
     - sequence tag
   * - 31:28
     - 0
   * - 39:32
     - vertex count, 1 to ``VERTEX_BOUND``
   * - 47:40
     - triangle count, 1 to ``TRIANGLE_BOUND``
   * - 63:48
     - 0

Topology word
~~~~~~~~~~~~~

With ``TABLE_DEPTH`` up to 32 a topology word holds four triangles, with local
indices of 5 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15t+4:15t
     - corner a of triangle t of the word (t = 0 to 3)
   * - 15t+9:15t+5
     - corner b
   * - 15t+14:15t+10
     - corner c
   * - 60+t
     - triangle t of the word is valid
   * - 63:60 above the valid count
     - 0

Triangle 4w+t of the batch is triangle t of topology word w. Only the last
word of a batch may be partial, and the fields of its unused triangles are 0.
A batch of T triangles has (T + 3) / 4 topology words, rounded down. Above a
``TABLE_DEPTH`` of 32 the local index has 6 bits and a word holds three
triangles of 18 bits, in bits 18t+17 to 18t, with valid bits 62:60.

Registers
---------

The register port uses a four-phase request. You raise ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and hold them until
``reg_ack`` is high. ``reg_ack`` rises at the second rising edge of
``reg_clk`` that samples ``reg_req`` high, and is high for exactly one cycle.
After ``reg_rst_n`` rises, samples of ``reg_req`` count from the third rising
edge of ``reg_clk``.
A write takes effect at the edge that raises ``reg_ack``, and ``reg_rdata`` holds the
register's value while ``reg_ack`` is high. You must then lower ``reg_req``
for at least one cycle before the next request. ``reg_ack`` never waits for
the core.

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0
     - ``CONTROL``
     - 3:0
     - 0xF
     - cluster enables, bit N for cluster N
   * - 1
     - ``VERTEX_BOUND``
     - 7:0
     - 24
     - most unique vertices a batch, 3 to ``TABLE_DEPTH`` (24)
   * - 2
     - ``TRIANGLE_BOUND``
     - 7:0
     - 64
     - most triangles a batch, 1 to 64
   * - 3
     - ``STATUS``
     - 4:0
     - 0
     - sticky errors, write 1 to clear

Bits above those listed read as 0 and ignore writes. Other register numbers
read as 0 and ignore writes, and are acknowledged like the others.

A write to ``VERTEX_BOUND`` or ``TRIANGLE_BOUND`` takes the whole 32-bit
``reg_wdata`` as an unsigned number and clamps it into the register's range,
so 0 gives the lower bound and 0x100 gives the upper one. A read returns the
clamped value.

With ``CONTROL`` at 0 no batch can open, so the index port stalls as
described in `Cluster choice and sequence tag`_. Batches already queued on a
cluster that is disabled are still sent.

``STATUS`` bits 3:0 are the credit-overflow errors of clusters 3 to 0 and bit
4 is the incomplete-triangle error. The core reports each error to the
register side through the status transfer. A credit overflow sets its bit
within 10 ``reg_clk`` cycles and 5 ``core_clk`` cycles of the edge that
samples the credit. An incomplete triangle sets its bit within 10 ``reg_clk``
cycles and 6 ``core_clk`` cycles of the edge that takes the beat that ends its
draw, or later when the block splits a beat or stalls. A read acknowledged
after the bound shows the error unless a write has cleared it since. An error
that reaches ``STATUS`` at the edge of a write that clears its bit stays set,
so a clearing write acknowledged within the bound may or may not clear it.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The core keeps its own copy of ``CONTROL``, ``VERTEX_BOUND`` and
``TRIANGLE_BOUND``. After each write to one of them, the register side sends
all three to the core by a handshake across the clocks. The transfer takes at
most 3 ``reg_clk`` cycles and 4 ``core_clk`` cycles from the write. A write
made while a transfer is in flight changes the register at once. Its value is
sent by a second transfer when the acknowledge of the first has returned to
the register side, and reaches the core within 4 ``reg_clk`` cycles and 8
``core_clk`` cycles from the write. The core therefore always ends with the
last values written. Writes in quick succession can reach the core as one
transfer. The core uses the values that it holds when a batch opens.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asserted asynchronously and released
through a synchronizer in their own domain. Each must be held low for at least
one period of the slower clock of the mode, which is 5 ns in functional mode
at the rated frequencies and 10 ns in scan mode. You can assert either reset
alone, or both, at any time.

While a reset is asserted, and from the moment that it falls, the handshake
outputs of its domain are low: ``index_ready`` and every cluster ``valid`` for
``core_rst_n``, and ``reg_ack`` for ``reg_rst_n``. No port therefore takes or
completes a transfer at an edge at which the logic behind it is in reset.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset empties the index pipeline, the open batch, every cluster queue
and the error reports in flight, returns every credit count to 16 and the
sequence tag to 0, and forgets the draw in progress. The registers keep their
values. When the register side sees the core reset end, it sends the whole
configuration to the core unasked. ``index_ready`` stays low until that
transfer has arrived, and rises within 4 ``reg_clk`` cycles and 6 ``core_clk``
cycles of the rising edge of ``core_rst_n`` (about 27 ns at the rated
frequencies).
The first beat after a core reset always starts a new draw, so the command
processor must be reset with ``core_rst_n`` or restart from the first beat of
a draw after it. Beats of a draw cut by the reset must not be sent again in
the middle of a draw.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

A register reset returns every register to its reset value and abandons a
request in progress, which is not acknowledged and must be presented again.
When the reset ends, the reset values are sent to the core like a write. The
core goes on working meanwhile with the values that it held, and uses the
reset values from the next batch that opens after they arrive.

A status or configuration transfer under way when ``reg_rst_n`` falls may or
may not complete. Errors whose report the core has not seen acknowledged are
sent again after the reset, so an error that ``STATUS`` recorded just before
the reset can show again after it.

Both resets
~~~~~~~~~~~

With both resets asserted, the block behaves as after each alone. The bound
for ``index_ready`` counts from the later of the two rising edges.

Scan
----

In scan mode (``scan_mode`` at 1) the reset synchronizers are bypassed, so
``core_rst_n`` and ``reg_rst_n`` reach the flops directly. With ``scan_en`` at
1 every flop of chain k takes its value from the previous flop of the chain,
starting at ``scan_in[k]`` and ending at ``scan_out[k]``, and every clock gate
is open. Both clocks run at 100 MHz in shift. The chains invert at each stage,
because the scan flops drive the chain from their inverted output.

Rates and latency
-----------------

These figures hold with all four clusters enabled, every cluster port ready,
credits returned as batches are taken.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Rate
   * - batches that close on ``TRIANGLE_BOUND`` of 64
     - one beat a cycle, one batch each 24 cycles
   * - batches that close on ``VERTEX_BOUND`` of 24
     - one batch each 12 cycles (two vertices a cycle)
   * - first word of a batch on each of its two ports
     - within 10 cycles of the edge that takes its closing beat, while beats
       arrive no faster than the rates above

With fewer clusters enabled, each cluster's single-port memories bound the
rate, because each vertex or topology word is written once and read once
through the same port. With one cluster, a batch of 24 vertices needs 24
cycles of its vertex memory (12 words written and 12 read) and a batch of 64
triangles 32 cycles of its topology memory (16 words written and 16 read, the
header coming from its own buffer). With the output buffers' handover at each
batch, the rates are one batch each 24 and 33 cycles. With two clusters the
memories are exactly busy at the four-cluster rates, so the rates of the table
are upper bounds that any stall on a cluster port lowers.

The closing beat is the beat that holds the triangle that decides the close.
That is the batch's last triangle, or for a batch that closes because the next
triangle does not fit, that next triangle. When the deciding triangle spans
two beats, the closing beat is the later one. For a batch that closes at the
end of its draw, it is the draw's last beat, or the next draw's first beat
when the draw ends without ``index_last``.
