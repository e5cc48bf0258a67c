Spine
=====

The spine joins the tile's ports to the eight engines. Its head at the west
end takes the ``row_`` and ``kv_`` streams, turns them into broadcast beats,
runs the tile sequencer, scales and sends the dK and dV drain, holds the
register port and register file, and contains the dQ accumulator, which is
described in :doc:`dq_accumulator`. The band between the engine rows carries
two register stages for every signal between the head and an engine. The top
module ``atb_tile`` in ``rtl/atb_tile.sv`` instantiates the head units, four
band pairs, the accumulator and the engines ``u_engine_0`` to
``u_engine_7``.

=================  ==============================================================
Module             Contents
=================  ==============================================================
atb_broadcast      stream ready registers, capture register, beat counters, input
                   register, control operations, broadcast register
atb_sequencer      block state, row issue, engine report matching, tile bookkeeping,
                   flush start, GO
atb_block_context  scale sample, derived c, t and output scales, one multiplier
atb_drain          drain order and credits, head register, scaling, drain FIFO,
                   output pair
atb_band_pair      two stages each way for one engine pair, drain bus merge
atb_reg_port       ``clk_reg`` side of the register port, forwarded request, its two
                   reset synchronizers
atb_reg_file       request synchronizer, register access, scales, BIST control,
                   counters
atb_bist           BIST start, done and fail collection, cycle counter
=================  ==============================================================

Data flow
=========

A stream beat is taken into the capture register, moves to the input register
and then to the broadcast register in the next two cycles, and reaches the
input flip-flops of all eight engines three cycles later. The broadcast
register also carries the control operations (CONTEXT, GO, DRAIN and
BIST_START) that the sequencer, the drain unit and the BIST unit request. The
engines report ``update_start`` and ``update_done`` for every row, which the
sequencer uses for the four-row limit, the flush start and the end of a block.
dQ partials go through the band to the accumulator, which grants them, adds
them into its banks and flushes each tile on ``dq_``. Drain beats go through
the band to the drain unit, which scales them and sends them on ``drain_``.
The register port crosses into the core domain, where the register file holds
the scales and the BIST select and reads the status of the other units.

Band
====

Every signal between the head and an engine passes exactly two registers in
the band, in both directions, and the two stages are alike for all engines, so
the engines receive every broadcast beat in the same cycle and their reports
reach the head in the same cycle. With the engine's own input and output
registers, a broadcast beat in the broadcast register is seen by an engine's
logic three cycles later, and a report leaves the engine's output register
two cycles before it is seen in the head.

=====================================  ==========  ==========================================
Signals                                Direction   Stages
=====================================  ==========  ==========================================
core reset, broadcast, ``bist_mode``   outward     two, shared by the engine pair
``free_tile``, ``free_slots``          outward     two, shared by the engine pair
grants, ``dbus_credit``                outward     two for each engine
``part_``                              inward      two for each engine, then the accumulator's
                                                   entry register
reports, ``bist_done``, fail bits      inward      two for each engine
``dbus_valid``, ``dbus_data``          inward      one for each engine, one for the pair
                                                   after the merge, then the drain unit's
                                                   head register
=====================================  ==========  ==========================================

``atb_band_pair`` holds the stages of engines ``2p`` (north) and ``2p+1``
(south) for pair ``p`` and is placed at the mouth of that pair. Only one engine
drains at a time, so the second inward stage of the drain bus holds the OR of
the pair's two buses, each forced to zero while its valid is low, and the head
ORs the four pair buses. ``test_mode``, ``scan_en`` and ``scan_in`` go to the
engines without stages. Engine ``e`` receives ``engine_id`` = ``e`` as a
constant.

No band register is reset. While the core reset is asserted the head's
registers hold their reset values, which fill the outward stages within two
cycles. The engines enter reset three cycles after the head, and their reset
output registers fill the inward stages two cycles later, so both directions
carry reset values six cycles after the assertion. The minimum core reset of
36 cycles covers this with margin. At release the head leaves reset two cycles
before the engines, and in those cycles it still sees the engines' reset
values, which carry no reports.

Stream inputs and broadcast
===========================

``row_tready`` and ``kv_tready`` come from registers that are ANDed with the
core reset synchronizer output and with the inverted BIST select, so a reset
or a BIST select stops both streams from the cycle in which it is asserted. A
high ready register means that the capture register is free at the next edge,
so the capture register is loaded from the stream whose ready is set without
looking at ``tvalid``. At most one of the two ready registers is set.
``row_tvalid`` and ``kv_tvalid`` reach only the capture register's valid bit
and the two ready registers. The beat counters, the input register and the
sequencer act on the captured beat one cycle later.

The capture register moves to the input register in the next cycle. The beat
counters therefore lag the ports by the captured beat, and the ready logic
finds the number of the beat at the ports from a counter and the capture
register. A ready register falls for one cycle after every ROW beat, so ROW
beats reach the broadcast bus at least two cycles apart. A KV beat may be taken
every cycle. Beat 0 of a row or of a block is taken only while the capture
register is empty, so the sequencer has seen the previous beat before it
allows the next row or load. Beat 0 of a row therefore follows beat 16 of the
previous row by at least three cycles. The ready registers also fall while a
control operation waits for the bus, after the first KV beat of a block until
that beat is released, and after beat 2,047 of a load.

The input register moves to the broadcast register in the next cycle unless
it holds the first KV beat of a block that has not been released. A control
operation takes the bus only when the input register is empty or blocked, and
because the ready registers fall as soon as one is requested, it waits at most
three cycles behind a stream in full flow. When several wait, they leave in the
order BIST_START, CONTEXT, GO, DRAIN.

Sequencer
=========

State
-----

==================  ============================================================
State               Meaning
==================  ============================================================
loading             the first KV beat of a block was taken, beat 2,047 not yet
block loaded        all 2,048 KV beats were taken and the block's last row has
                    not finished its updates (STATUS bit 1)
last row issued     beat 16 of a row was taken with ``row_tlast`` set
rows outstanding    rows whose beat 0 was taken and whose ``update_done`` has not
                    come from every engine, 0 to 4
tile row            rows of the current dQ tile taken so far, 0 to 31
row entries         four entries, written at beat 16 of a row and read when it
                    starts its updates: tile end and tile row count
==================  ============================================================

Each engine's ``update_start`` and ``update_done`` pulses are counted
separately, and a row counts as started or finished in the cycle in which the
last engine has reported it. In normal operation all eight reports arrive in
one cycle. ROW_COUNT counts the finished rows.

Interlocks
----------

=================  ===============================================================
Event              Condition
=================  ===============================================================
first KV beat      no block is loading or loaded, no bank clear, no BIST select,
                   no core reset
KV beats 1-2,047   the first beat was released, no control operation waiting
beat 0 of a row    block loaded, its last row not yet taken, fewer than four rows
                   outstanding, no bank clear
beats 1-16         always, one cycle after the previous beat at the earliest
KV beat 0 release  after CONTEXT, and after GO when GO is due at once
CONTEXT            when the derived scales are ready, about twelve cycles after
                   the first KV beat was taken
GO                 right after CONTEXT when no drain is running, else right after
                   the last beat of engine 7's drain has reached the head
DRAIN to engine 0  in the cycle after the block's last row has finished its updates
                   in every engine
DRAIN to engine e  once engine ``e-1`` has received all its credits
credits to e       after DRAIN to ``e`` has been sent and all 1,024 beats of engine
                   ``e-1`` have reached the head
flush start        see below
=================  ===============================================================

The end of a block's rows (block loaded, last row issued and no row
outstanding) clears the loaded state, which opens the next load, and starts
the drain in the next cycle. The next block's load therefore overlaps the
drain, and its rows may be issued before GO. The engines hold the updates of
the block's first row until GO.

Flush start
-----------

``flush_start`` is a registered pulse in the cycle after the last engine's
``update_start`` for the last row of a tile is seen in the head, which is three
cycles after the engines raise ``update_start`` on their pins. It carries the
tile's row count (``flush_rows``, 1 to 32) and the block's dQ scale
(``flush_scale``). A tile ends at its 32nd row or at the row taken with
``row_tlast``.

No further wait is added. The accumulator reads a row slot only after every
engine's partials of that row have committed, and it keeps a start that finds
its previous flush still running, so an earlier start cannot read an
incomplete row. An early start frees slot 0 for the next tile soonest: the next
tile's row 0 enters its updates 768 cycles after this row at the earliest,
while the flush passes slot 0 well within 100 cycles of its start when
``dq_`` is ready.

Behind a flush of tile T that ``dq_`` holds, at most two starts can wait,
those of T+1 and T+2. While T's flush runs, ``free_tile`` is T+1 at most, so no
partial of T+2 is free. An engine holds at most 12 of a row's 64 partials in
its FIFO and pipeline, so T+2's first row enters its updates but cannot finish
its 16 rounds, and the lanes start no later row. T+2's start therefore comes
only when its first row is also its last, and no start of T+3 can come before
T's flush ends. T+1's start comes when its last row enters its updates, and
that row finishes once T's flush has passed its slot. The accumulator keeps two
starts in order (:doc:`dq_accumulator`, Flush). The tiles in flight, T to T+2,
differ modulo 4, and so do the tile numbers that the engines, the accumulator's
``free_tile`` and the free rule compare: with ``free_tile`` at T+1 a partial of
T+2 matches neither ``free_tile - 1`` nor ``free_tile``, and no partial of T+3
or later exists.

Block context
=============

When the first KV beat of a block leaves the capture register, the five scale
registers are copied into the five context registers, and one
``atb_fp32_mul`` computes the derived values in place over the next eight
cycles. The multiplier reads two operand registers, which are loaded one step
ahead of each multiply (the first pair with the sample), so the step counter
does not reach the multiplier. The last multiply needs the first product and
starts one step after it appears. Each product is rounded once, in the order
given.

====  ===============================  ===============  =====================
Step  Multiply                         Operands loaded  Result written in step
====  ===============================  ===============  =====================
0     softmax scale x q scale          sample           3, ``dk_scale``
1     dO scale x V scale               step 0           4, ``t``
2     softmax scale x K scale          step 1           5, ``dq_scale``
4     ``dk_scale`` x K scale           step 3           7, ``c``
====  ===============================  ===============  =====================

``dv_scale`` is the dO scale itself. The context registers sit behind a clock
gate that runs only during the sample and the eight steps.

=============  ============================  =========================================
Value          Used by                       Kept for the block by
=============  ============================  =========================================
c, t           engines (CONTEXT bits 31:0    the engines, from CONTEXT
               and 63:32)
dk_scale       drain beats 0-511 of each     drain registers loaded at drain start
               engine
dv_scale       drain beats 512-1,023         drain registers loaded at drain start
dq_scale       every flush of the block      ``flush_scale`` at ``flush_start``, and
                                             the accumulator's flush registers
=============  ============================  =========================================

A block's drain starts, and its last ``flush_start`` is sent, before the next
block's first KV beat can be taken, so the next block's sample never reaches a
value that the previous block still needs.

Drain
=====

The drain unit sends DRAIN to engines 0 to 7 in order and gives each engine
1,024 credits, one a cycle on that engine's ``dbus_credit``. The merged drain
bus from the band enters the head register, because the band pairs lie far
from the head. Arriving beats are counted at the head register. Each half of a
beat is multiplied by the drain scale, which is ``dk_scale`` for beats 0 to
511 of an engine and ``dv_scale`` for the rest, in two ``atb_fp32_mul``. Each
multiplier reads its own copy of the scale register, and the copies switch
after beats 511 and 1,023. The product is written into a FIFO of 16 entries.

The FIFO feeds an output pair of two registers, which is filled from
registered state whenever it holds fewer than two beats. A push counter and a
pop counter, both two bits, select the entry that is written and the entry
that is shown on ``drain_tdata`` and ``drain_tlast``. ``drain_tvalid`` is high
while the pair holds a beat, ANDed with the core reset synchronizer output.
``drain_tready`` reaches only the pop counter and the block count register.
The pop counter advances on every transfer, so the next beat is shown in the
following cycle and a beat can leave every cycle. ``drain_tlast`` is set on
beat 8,191 of the block.

A credit is given only while the credits given and not yet moved out of the
FIFO are fewer than 16, so every beat in flight has a FIFO entry. The round
trip from a credit to the FIFO write is 13 cycles: the credit register, two
band stages, three in the engine (input register, credit counter, output
register), two band stages, the head register, three in the multipliers and
the FIFO write. A credit is returned in the cycle after its FIFO write at the
earliest, so the 16 entries keep the drain at one beat a cycle while
``drain_tready`` is high. Each change of engine costs one round trip, because
an engine's credits start only when the previous engine's beats have all
arrived. A drain of 8,192 beats takes 8,255 cycles with ``drain_tready``
held high.

BLOCK_COUNT counts a block in the cycle after its beat 8,191 leaves on
``drain_``: the transfer of the beat with ``drain_tlast`` sets a registered
pulse, whether or not the next block's beats follow at once. STATUS bit 2 is
set from the drain start until the last beat has left.

Register port
=============

The handshake of :doc:`../interface` crosses between ``clk_reg`` and ``clk`` in
four steps.

#. The ``clk_reg`` side forwards ``reg_req`` as ``core_req``, a flip-flop that
   rises when ``reg_req`` is high, the synchronized core acknowledge is low and
   the answered flag (below) is clear.
   In the same edge it takes ``reg_write``, ``reg_addr`` and ``reg_wdata`` into
   registers that hold them until the next request. ``core_req`` passes a
   two-flop ``atb_sync`` in the core domain.
#. In the first core cycle with the synchronized request high and the core
   acknowledge low, the forwarded fields are taken into core registers. They
   have been stable since ``core_req`` rose.
   In the next cycle the access is made, the read data (zero for a write) is
   loaded into the core read register and the core acknowledge is set.
#. The core acknowledge passes a two-flop ``atb_sync`` in the ``clk_reg``
   domain. When the synchronized acknowledge is high while ``core_req`` and
   ``reg_req`` are high, the acknowledge register rises, and in that cycle the
   core read register is copied into the ``clk_reg`` read register. It has been
   stable for two ``clk_reg`` edges.
#. ``core_req`` falls when ``reg_req`` is low and the synchronized acknowledge
   is high. The core acknowledge falls when its synchronized request is low,
   and the acknowledge and read registers in the ``clk_reg`` domain fall with
   the synchronized acknowledge.

``core_req`` falls only after the synchronized acknowledge has risen and rises
again only after it has fallen, so the handshake between ``core_req`` and the
core acknowledge always completes and every core acknowledge answers the
request forwarded last. A request that ``reg_req`` lowers while ``core_req`` is
high and before its acknowledge, which a requester does only around a reset, is
marked withdrawn: it gets no ``reg_ack``, and the next request is forwarded once
its handshake has ended.

The answered flag records that the request that is up has been answered. It
is set at a ``clk_reg`` edge at which ``reg_req`` is high and ``reg_ack`` or the
flag is high, and clears at an edge at which ``reg_req`` is low. It follows the port
reset alone, so a request answered before a core reset is not forwarded again
while it stays high after the release.

``reg_ack`` is the acknowledge register ANDed with both ``clk_reg``-domain reset
synchronizer outputs, and ``reg_rdata`` is the read register ANDed with
``reg_ack``, so it is zero whenever ``reg_ack`` is low. A transfer takes about
four ``clk_reg`` cycles and four core cycles from the rise of ``reg_req`` to
the rise of ``reg_ack``.

The ``clk_reg`` domain contains the two reset synchronizers, ``core_req``, the
forwarded fields, the withdrawn flag, the answered flag, the acknowledge
synchronizer, the acknowledge register and the read register. ``core_req``, the
withdrawn flag and the acknowledge synchronizer follow the core reset alone, in
which the core holds its acknowledge low. The answered flag follows the port
reset alone. In ``test_mode`` an ``atb_clock_mux`` puts them on ``clk``.

Resets of the two domains
-------------------------

====================  ================================================================
Reset                 Behaviour
====================  ================================================================
``rst_n`` alone       The core synchronizer output falls at once and cuts
                      ``row_tready``, ``kv_tready``, ``drain_tvalid`` and
                      ``dq_tvalid``. ``rst_n`` also enters the ``clk_reg`` domain
                      through its own synchronizer, whose output cuts ``reg_ack`` at
                      once and clears the acknowledge and read registers,
                      ``core_req``, the withdrawn flag and the acknowledge
                      synchronizer. The core clears the request synchronizer and the
                      core acknowledge. The answered flag keeps its value. Once
                      the ``clk_reg`` synchronizer has released, two ``clk_reg``
                      edges after ``rst_n`` rises, a request that is still high
                      and not answered is forwarded and served. A read then
                      returns the register's value, which is its reset value except
                      STATUS bit 0 while the bank clear runs, and a write takes
                      effect. A request that is still high and answered is not
                      forwarded and gets no ``reg_ack`` until ``reg_req`` falls.
``rst_reg_n`` alone   Its synchronizer output cuts ``reg_ack`` at once and clears the
                      acknowledge and read registers and the answered flag.
                      ``core_req`` and the core keep running, so a request held
                      through the reset keeps its one access and is acknowledged
                      after the release, and a request lowered during the reset is
                      withdrawn.
both                  Either reset holds the acknowledge register clear, so
                      ``reg_ack`` is released by the later of the two. The order of
                      assertion and release is free. Once both have cleared
                      ``core_req`` and the answered flag, a request that is still
                      high is forwarded and served as a new one, with the fields
                      then on the port.
====================  ================================================================

The synchronizers assert their outputs asynchronously and release them two
edges after their input rises, so every synchronously reset flip-flop of the
domain sees at least two edges with its reset low whatever the pulse length.
The ``clk_reg`` domain needs no more than that, and the minimum of 4
``clk_reg`` cycles for either reset is a margin above it. The core needs its
reset long enough for the engines, which receive it three cycles late, and for
the band, which is clean six cycles after the assertion. The minimum of 36
core cycles covers both.

Register file
=============

The registers and their addresses are listed in :doc:`../interface`. The five
scale registers sit behind a clock gate that runs only on a write to one of
them and during reset.

========================  =========================================================
Register or bit           Source
========================  =========================================================
STATUS bit 0              ``clear_busy`` of the accumulator
STATUS bit 1              block loaded (see Sequencer)
STATUS bit 2              drain running (see Drain)
STATUS bit 3              ``flush_busy`` of the accumulator
STATUS bit 4              BIST running, from the start write to the last done bit
ROW_COUNT                 rows finished in every engine
BLOCK_COUNT               blocks whose last drain beat has left
PERF_COMMIT_MAX           ``perf_commit_max`` of the accumulator
PERF_ROWS                 ``row_committed`` pulses
PERF_FIRST_ROW            cycle counter at the first ``row_committed`` since reset
PERF_LAST_ROW             cycle counter at the latest ``row_committed``
========================  =========================================================

The cycle counter is a 32-bit register that counts every core cycle from the
release of the core reset. All counters wrap at 2^32.

A write to BIST_CTRL sets the select from bit 0. It also starts the BIST when
bits 0 and 1 are both set and the select was already set before the write.
Bit 1 reads as 0.

BIST
====

The BIST select drives ``bist_mode`` of the accumulator directly and of the
engines through the band. A start pulse from the register file is registered
once and then requests BIST_START on the broadcast bus and pulses
``bist_start`` of the accumulator. The engines start five cycles after the
accumulator.

The BIST unit clears its results at the start. A done input shows the
previous run until the start has reached its controller and the cleared done
has come back: two cycles for the accumulator, and ten for an engine when
BIST_START finds the bus free, up to 13 when it waits three cycles behind a
stream beat. The unit therefore counts done and fail inputs from the 16th cycle
after the start. From then the nine done inputs (engines 0 to 7 through the
band, the accumulator as bit 8) are ORed into the done register, and each
unit's fail bits are captured in the cycle in which its done bit is first
seen. The unit sets BIST_STATUS bit 16 when all nine done bits are
set. BIST_CYCLES counts from the cycle of the start write to that cycle, which
includes the five cycles of the broadcast path and the two of the return
path. With the March C- of the 256-word banks it reads about 2,570.

Clock gates
===========

Clock gates are ``atb_clock_gate`` with the test enable on ``test_mode``.

===================  =================================================
Register group       Enable
===================  =================================================
scale registers      scale write or core reset
context registers    first KV beat or context steps or core reset
drain scales         drain start
drain scale copies   drain start, and beats 511 and 1,023 of an engine
drain FIFO entry     write to that entry (one gate per entry)
===================  =================================================

Checks
======

Assertions in the RTL check the rules that the ports do not show. They are
disabled while the core reset is asserted or their inputs are unknown.

======================  ================================================================
Module                  Rule
======================  ================================================================
atb_sequencer           no two ROW, ROW_TAIL or ROW_LAST beats in consecutive cycles
atb_sequencer           at most four rows outstanding
atb_sequencer           no KV beat on the bus while a row is outstanding
atb_sequencer           GO only while no drain is running
atb_drain               no drain beat beyond the credits given
atb_drain               no FIFO write into a full FIFO
atb_drain               no drain beat outside a drain
atb_bist                every done input low at the end of the 16 cycles after a start
======================  ================================================================

Unit testbenches
================

``tests/spine/run.sh`` runs two testbenches in the four-state simulator and in
Verilator. ``reg_port_tb`` drives the register port and the register file
with the core reset synchronizer at six ``clk_reg`` phases. It reads and writes
every scale, the unmapped and read-only addresses and BIST_CTRL, and asserts a
40 ns core reset at 60 offsets into a write and into a read, a port reset at 40
offsets into a write, both resets at twelve spacings in both orders, and a
core reset with a request raised during it. It checks that ``reg_ack`` is never
high while either reset is low, that ``reg_rdata`` is zero while ``reg_ack``
is low, and the outcome of every access. ``tile_smoke_tb`` runs the whole tile
with two blocks (3 and 34 rows), the second loaded during the first block's
drain, with ``drain_`` and ``dq_`` ready always or 70% of the cycles. It
checks that no control output is unknown after reset, and the beat counts, the
``tlast`` positions, the row spacing, the drain length and the counters. The model comparison is left to the tile testbench.
