==============================
Emplectite-ATB specification
==============================

Emplectite-ATB is the attention backward tile of a training accelerator. It
holds one block of 128 keys with their values and computes, for every query
row that streams past, the gradients dK and dV of those keys and the row's
contribution to dQ. Eight identical engines each hold 16 keys. A spine
between the two rows of engines broadcasts the query rows, sums the engines'
dQ partials into a 32-row dQ tile, and holds the sequencer, the register port
and the spine BIST controller. The tile is built in ASAP7 with a core clock of
900 MHz at the slow corner (SS, 0.63 V, 100 C).

The ports and registers that chip integration sees are specified in
:doc:`interface`. The number formats and the arithmetic are in
:doc:`specification/arithmetic`, the memory wrappers, BIST and the reset and
clock wrappers in :doc:`specification/memory_and_test`, the engine's schedule
in :doc:`specification/engine`, the dQ accumulator in
:doc:`specification/dq_accumulator`, the rest of the spine in
:doc:`specification/spine` and the floorplan in :doc:`floorplan`.
The partition budgets are in :doc:`budgets`.

Names and levels
================

======================================  =========================================
Item                                    Name
======================================  =========================================
top level (sign-off level ``tile``)     ``atb_tile``
hardened partition (level ``engine``)   ``atb_engine``, ``u_engine_0`` to ``u_engine_7``
core clock and reset                    ``clk``, ``rst_n`` (active low)
register-port clock and reset           ``clk_reg``, ``rst_reg_n`` (active low)
modes                                   ``func``, ``bist``, ``shift``
test ports                              ``scan_in[15:0]``, ``scan_out[15:0]``,
                                        ``scan_en``, ``test_mode``
update lanes per engine                 ``LANES`` = 4
======================================  =========================================

Engine ``e`` sits in pair ``e/2`` counted from the west, in the north row when
``e`` is even and in the south row when it is odd. Its identity reaches it on
the tied input ``engine_id[2:0]``.

Throughput
==========

A row needs 3,072 FP32 multiply-adds in each engine: 1,024 for dV, 1,024 for
dK and 1,024 for the engine's dQ partials. With four lanes this is 768
cycles, which is the required row interval, so the lanes never idle in steady
state. The dot products of the next row (256 products of eight FP8 pairs) and
its softmax backward run while the lanes work on the current row. LANES was
set to 4 after the first synthesis, which gave 32,079 cells for the engine
(8,367 flip-flops) and 35,550 for the top level without the engines. Values of
5 and 6 would add lanes to an engine that is already above the planned 25,000
cells, so they move the size away from the plan, and they are not
implemented.

Operation
=========

Key block
---------

A key block is loaded over ``kv_`` in 2,048 beats: for each engine in order,
128 beats of K and then 128 beats of V. The five scale registers are sampled
when the first beat of a block is accepted, and that copy serves the block's
dot products, its drain and the flush of every dQ tile of the block. A
register write therefore takes effect from the next block load, and the scales
are constant within a block. The load of a block is accepted only after every
engine has finished the update phase of the previous block's last row,
because the lanes read K during the whole update phase.

Rows
----

A query row is 17 beats on ``row_``. The spine broadcasts each row to all
eight engines, which write q and dO into their staging memories and keep L and
D in registers. The spine issues a row only while fewer than four rows are
outstanding, that is issued and not yet reported done by every engine. The
rows of a block are numbered from 0. Row ``i`` belongs to dQ tile ``i/32``
and uses row slot ``i mod 32``. The last row of a block is marked by
``row_tlast`` on its 17th beat, and it also ends the tile.

For each row an engine computes the dot products, then the softmax backward,
then the updates of dK and dV and its 64 dQ partials. The dot products of a
row overlap the updates of the previous row. The first row of a block writes
its dK and dV products instead of adding them, so the accumulators need no
clearing pass. Because that write destroys the previous block's sums, the
first row of a block starts its updates only after every engine has sent the
previous block's drain beats (:doc:`interface`, Load during a drain). Its dot
products may start earlier.

dQ partials and tiles
---------------------

Every engine sends 64 partials a row to the spine, one FP32 value per
message, through its own dQ link. The spine adds the eight engines' partials
of each row and dimension into one of four banks. A partial commits to its
bank within 12 core cycles of leaving its engine. The sequencer starts the
flush of a tile a fixed number of cycles after the tile's last row enters its
update phase. The flush reads the row slots in order, reads a slot only after
every engine's partials for that row have committed, scales each value by the
block's dQ scale, sends it on ``dq_`` and writes the word back as zero. Rows of
the next tile are issued on schedule. Each engine holds a partial of the next
tile in a FIFO of eight entries until the flush has passed the partial's row
slot, so only a long stall of ``dq_`` fills the FIFO and stops the lanes.

Drain
-----

After the last row of a block has finished its updates in every engine, the
engines drain dK and then dV in engine order over the shared drain bus, 1,024
beats an engine, each value scaled by the block's dK or dV scale on its way
out of ``drain_``. The next block loads while the previous one drains. A block
change costs about 8,200 cycles, which is the drain of 8,192 beats.

Engine and spine interface
==========================

These are the pins of ``atb_engine``. Every input goes straight to a
flip-flop and every output comes from a flip-flop. The spine's band
pipeline gives every engine the same number of stages in each direction, so
the eight engines run in step.

==================  =====  ====  ===========================================
Pin                 Dir    Bits  Use
==================  =====  ====  ===========================================
clk                 in     1     core clock
rst_n               in     1     synchronous reset from the spine's pipeline
engine_id           in     3     tied identity
test_mode           in     1     clock-gate test enable, scan
scan_en             in     1     scan shift enable
scan_in             in     2     two internal chains
scan_out            out    2     two internal chains
bist_mode           in     1     BIST multiplexer select
bcast_valid         in     1     broadcast beat present
bcast_op            in     3     broadcast operation, below
bcast_sel           in     3     target engine of KV and DRAIN
bcast_data          in     64    broadcast payload
free_tile           in     2     tile whose bank region is being freed
free_slots          in     6     row slots of ``free_tile`` that are free
part_grant          in     1     the engine may send one partial
part_grant_bank     in     2     bank of that grant
part_valid          out    1     partial present
part_slot           out    5     row slot
part_dim            out    6     dimension
part_value          out    32    FP32 partial
part_row_end        out    1     last partial of the row from this engine
dbus_credit         in     1     one drain beat may be sent
dbus_valid          out    1     drain beat present
dbus_data           out    64    drain beat
update_start        out    1     a row entered its update phase
update_done         out    1     a row finished its update phase
bist_done           out    1     engine BIST finished
bist_fail           out    7     per macro: K, V, staging, dK even, dK odd,
                                 dV even, dV odd
==================  =====  ====  ===========================================

Broadcast operations
--------------------

========  ===========  ==================================================
bcast_op  Name         Meaning
========  ===========  ==================================================
0         ROW          beats 0 to 15 of a row (q words, then dO words)
1         ROW_TAIL     beat 16 of a row (L in bits 31:0, D in bits 63:32)
2         ROW_LAST     beat 16 of the last row of a block
3         KV           one load beat for engine ``bcast_sel``; each engine
                       takes its 256 beats, 128 of K then 128 of V
4         CONTEXT      c in bits 31:0 and t in bits 63:32 for the block
                       whose KV beats follow
5         GO           every engine has sent the previous block's drain
6         DRAIN        engine ``bcast_sel`` starts its drain
7         BIST_START   start the engine BIST controller (``bist_mode`` = 1)
========  ===========  ==================================================

ROW beats on the bus are at least two cycles apart, so the staging writer
always finds a free port cycle between the lanes' reads. KV beats may come in
every cycle. CONTEXT precedes the block's first KV beat, and GO follows
CONTEXT. An engine holds the update phase of a block's first row until it has
seen GO after that block's CONTEXT. The spine sends GO right after CONTEXT
when no drain is pending.

Partials and grants
-------------------

The spine grants each engine one partial slot for each bank every 48 cycles,
following the slot table in :doc:`specification/dq_accumulator`. When the
engine's input flip-flops show ``part_grant`` for bank ``b`` and the head of
its FIFO is a free partial of bank ``b`` (bank = dimension mod 4), the engine
loads that partial into its output flip-flops, which present it on the
``part_`` pins in the next cycle. Otherwise it sends nothing for that grant. A
partial of tile ``t`` and row slot ``s`` is free when ``t`` is one less than
``free_tile`` (modulo 4), or when ``t`` equals ``free_tile`` and ``s`` is less
than ``free_slots``. The engines and the spine both count tiles from zero
after reset, modulo 4, and a tile ends after its 32nd row or at the last row
of a block.

Drain bus
---------

On DRAIN the addressed engine sends its 1,024 beats, dK first, one beat for
each ``dbus_credit`` pulse it has received. Beat ``b`` of the dK half holds key
``b/32`` and dimensions ``2(b mod 32)`` in bits 31:0 and ``2(b mod 32)+1`` in
bits 63:32, and the dV half follows in the same order. The values are the raw
sums, and the spine applies the scales.

Clocks, resets and modes
========================

=======  =========  ===========  ==========================================
Mode     clk        clk_reg      Fixed by case analysis
=======  =========  ===========  ==========================================
func     1.111 ns   10 ns        test_mode = 0, scan_en = 0
bist     1.111 ns   10 ns        test_mode = 0, scan_en = 0, BIST select = 1
shift    10 ns      not a clock  test_mode = 1, scan_en = 1
=======  =========  ===========  ==========================================

``clk_reg`` is asynchronous to ``clk``. Setup uncertainty is 3% of each
period, hold uncertainty 8 ps, with 5% derates on cells and nets and 10% on
the macros, whose views are typical only. The BIST select is one register bit
in the spine that drives ``bist_mode`` of every engine and of the bank
wrappers. A register write may change it during traffic, so ``func`` times it
as data at both levels. In ``shift`` a test clock multiplexer puts the
register-port flip-flops on ``clk``, so the whole tile is one scan clock
domain. A capture cycle (test_mode = 1, scan_en = 0, ``clk`` at 10 ns)
therefore also times the register-port flip-flops against the core, and the
project's timing script checks that case at both corners.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. All other flip-flops use the synchronized
reset synchronously, because ASAP7 scan flip-flops have no asynchronous
reset. The engines receive the core reset through the spine's pipeline.
Every handshake output (``row_tready``, ``kv_tready``, ``drain_tvalid``,
``dq_tvalid``, ``reg_ack``) is gated by the asynchronously asserted reset of
the logic behind it, so no port completes a transfer from the edge that
asserts a reset onwards. The core reset also enters the ``clk_reg`` domain
through its own synchronizer, which clears the acknowledge path. SRAM
contents survive a reset, so after each core reset the sequencer writes zero
to all 256 words of the four banks in parallel before ``row_`` and ``kv_``
become ready.

The reset lengths, the behaviour of each reset alone and the outcome of
requests that meet at one resource are given in :doc:`interface`.

Verification
============

The bit-exact model in ``model/`` defines the FP8 products, the summation
orders, the exponential, the scaling and the order in which the banks add the
engines' partials. The tile's self-checking testbench is written from this
specification and the model, and the engine is tested where it stands, in the
tile. Assertions in the RTL check the rules that no port shows: a macro is
never read and written in one cycle, a partial commits within 12 cycles, a
bank port is never asked for two accesses in one cycle, and no partial of a
tile touches a word that the flush has not yet passed.

.. toctree::
   :hidden:

   specification/arithmetic
   specification/engine
   specification/dq_accumulator
   specification/spine
   specification/memory_and_test

RTL freeze
==========

The RTL is frozen at commit dcba748. The engine's frozen outline is a 180.144 x 99.36 um
core with the die equal to the core, which gives 53.4 % utilization (run P6). The tile
was frozen at a 770.256 x 213.84 um core (run P6). Its first route (run R4) left the band
too crowded to route, so its head was widened and its band raised without an RTL change,
and the tile's outline is now an 812.16 x 220.32 um core (run R5). An RTL change after
freeze names the report, review finding or failing test that calls for it.
