dQ accumulator
==============

The dQ accumulator in the spine adds the engines' dQ partials into a 32-row
tile and sends the finished tile on the internal dq stream. It is built
around four single-port banks of 256 words by 64 bits (``fakeram_256x64``
behind ``atb_sram_256x64``). Each bank has one FP32 adder. The crossbar never
arbitrates. A static slot table gives every engine one grant for each bank
every 48 cycles and fixes the cycle of every bank read and write-back, so a
bank port never receives two requests in one cycle and the commit latency is
a constant. The flush, the bank clear and the BIST use the bank cycles that the
table leaves free.

The top module is ``atb_dq_accum`` in ``rtl/spine/atb_dq_accum.sv``.

============  ==========================================================
Module        Contents
============  ==========================================================
atb_dq_accum  clear, commit latency monitor, BIST controller, wiring
atb_dq_table  phase counters, grants, crossbar routes and the free bank cycles
atb_dq_xbar   link entry registers and the routing of links to banks
atb_dq_bank   bank pipeline, hazard compare, forward select, bank wrapper
atb_dq_flush  flush sequencer, scaling, output buffer, free-slot pointer
atb_dq_fifo   output buffer
atb_dq_rows   row-end bookkeeping, row commit pulse, interlock checks
============  ==========================================================

Ports and parameters
====================

Engine ``e`` uses bits ``[5e+4:5e]`` of ``link_slot``, ``[6e+5:6e]`` of
``link_dim``, ``[32e+31:32e]`` of ``link_value``, bit ``e`` of the one-bit
link signals and of ``grant``, and bits ``[2e+1:2e]`` of ``grant_bank``.

===============  ===  ====  ===================================================
Port             Dir  Bits  Use
===============  ===  ====  ===================================================
clk              in   1     core clock
rst_n            in   1     synchronous reset, active low
bist_mode        in   1     BIST multiplexer select of the four bank wrappers
bist_start       in   1     start pulse of the spine BIST controller
bist_done        out  1     spine BIST finished
bist_fail        out  4     bit ``b``: bank ``b`` failed
link_valid       in   8     partial present on the link
link_slot        in   40    row slot
link_dim         in   48    dimension
link_value       in   256   FP32 partial
link_row_end     in   8     last partial of the row from this engine
grant            out  8     the engine may send one partial
grant_bank       out  16    bank of that grant
flush_start      in   1     one-cycle pulse, start of a tile's flush
flush_rows       in   6     rows of the tile, 1 to 32, with ``flush_start``
flush_scale      in   32    dQ scale of the block (FP32), with ``flush_start``
dq_valid         out  1     internal dq stream
dq_ready         in   1     internal dq stream
dq_data          out  64    internal dq stream
dq_last          out  1     last beat of the tile
free_tile        out  2     tile whose bank region is being freed
free_slots       out  6     row slots of ``free_tile`` that are free
clear_busy       out  1     bank clear running
flush_busy       out  1     a flush is running, queued or not yet sent
perf_commit_max  out  8     largest commit latency since reset, in cycles
row_committed    out  1     one-cycle pulse for each row fully committed
===============  ===  ====  ===================================================

============  =======  ======================================================
Parameter     Default  Meaning
============  =======  ======================================================
GRANT_STAGES  2        band register stages from ``grant`` to the engine
LINK_STAGES   2        band register stages from the engine to ``link_``
READ_LATENCY  3        cycles from a bank read request to ``rd_data``
============  =======  ======================================================

READ_LATENCY must equal the read latency of ``atb_sram_256x64``.

Bank layout
===========

Dimension ``d`` of a row is kept in bank ``d mod 4``, in word
``{slot, d[5:3]}`` (slot in bits 7:3), in bits 31:0 when ``d[2]`` is 0 and in
bits 63:32 when it is 1. A word therefore holds two values of one row, and
each bank holds eight words of every row slot. Every bank word is +0 after the
bank clear and after the flush has passed it.

In round ``r`` of a row an engine ``e`` completes dimension group
``g = (r + 2e) mod 16``, which is dimensions ``4g`` to ``4g+3``, one for each
bank. With the engines in step the eight engines address eight different
words of each bank in a round.

Slot table
==========

Two counters split the 48-cycle table period into eight rounds ``k`` (0 to
7) of six steps ``s`` (0 to 5), so the table phase is ``6k + s``. Both start
at zero in reset. In step 0 of round ``k``, bank ``b`` takes the partial of
engine ``(k - 2b) mod 8`` from that engine's entry register and issues its
read. Engine ``e`` therefore reaches bank ``b`` at phase ``6(e + 2b) mod 48``,
and in every round the four banks serve the four engines of one parity.

=====  =======  ======  ======  ======  ======  ==================
Round  Phase    Bank 0  Bank 1  Bank 2  Bank 3  Grants seen at
=====  =======  ======  ======  ======  ======  ==================
0      0        0       6       4       2       phase 41
1      6        1       7       5       3       phase 47
2      12       2       0       6       4       phase 5
3      18       3       1       7       5       phase 11
4      24       4       2       0       6       phase 17
5      30       5       3       1       7       phase 23
6      36       6       4       2       0       phase 29
7      42       7       5       3       1       phase 35
=====  =======  ======  ======  ======  ======  ==================

The entries are engine numbers. The last column is the phase at which
``grant`` shows the grants for the round, seven cycles ahead (see below). Each
engine is granted its banks in the order 0, 1, 2, 3, twelve cycles apart,
which is the order in which it offers a round's partials.

The use of each bank port within the six steps of a round is the same for all
banks and all rounds.

====  =====================================================================
Step  Bank port
====  =====================================================================
0     read for the partial of the table, when one has arrived
1     flush read or zero write
2     write-back of the partial read in step 0 of the previous round
3     flush read or zero write
4     flush read or zero write
5     flush read or zero write
====  =====================================================================

The write-back step is ``(READ_LATENCY + 5) mod 6``, which is never 0. The
steps are reserved whether or not a partial arrives. During the bank clear
no grants are given, and the clear writes in every cycle.

Grant and link timing
---------------------

A grant leaves the ``grant`` register in cycle G. It passes GRANT_STAGES band
registers and the engine's input register, and the engine loads the partial
into its output register, which shows it in cycle ``E = G + GRANT_STAGES + 2``.
The partial passes LINK_STAGES band registers and the accumulator's entry
register, which shows it in cycle ``E + LINK_STAGES + 1``, the bank's read
cycle R. The grant therefore leads the read by
``GRANT_STAGES + LINK_STAGES + 3 = 7`` cycles. A grant may go unused, and the
bank step then stays idle.

The ``grant`` register is driven from a second pair of counters that runs
eight cycles ahead of the arrival counters, so the table and the grants
follow from the same parameters.

The crossbar takes each bank's partial from the entry registers through an
AND-OR multiplexer. Its select is a route register of eight bits for each
bank, one bit for each engine, which the table loads in step 5 for the round
that starts in the next cycle and clears otherwise. The phase counters
therefore drive no multiplexer, and a route bit only reaches its own bank.

Bank pipeline
=============

The table shows one partial that is read in cycle R, with the default read
latency of 3.

=====  ========  =====================================================
Cycle  From E    Action
=====  ========  =====================================================
R      E+3       read request from the entry register through the crossbar
R+1    E+4       request in the wrapper's pin registers
R+2    E+5       macro read, hazard compare
R+3    E+6       ``rd_data``, forward select, half select
R+4    E+7       adder operands
R+7    E+10      sum in the adder's output register, merged with the kept half
R+8    E+11      write-back request (the commit)
R+9    E+12      macro write
=====  ========  =====================================================

The word selected in cycle R+3 is split into the half that the partial adds
to, which becomes operand ``a`` of ``atb_fp32_add``, and the other half, which
travels with the sum and is written back unchanged. The partial's value is
operand ``b``. The write-back register loads only when a sum arrives and holds
the written word until the next one.

Hazard window and forward select
--------------------------------

A read in cycle R' sees every write requested before R'. A word written back
in cycle R+8 is therefore missed by a read of the same word in cycles R+1 to
R+7. With the table, the next message that can reach the same bank arrives in
R+6, and it needs the sum of the message before it.

One cycle before its read data returns (R'+2), the bank compares the address
of the incoming word with the address of the word being written back in that
cycle. On a match, the forward select in cycle R'+3 takes the whole word from
the write-back register instead of ``rd_data``. The forwarded word includes
the other half, so a second partial to the other half of the word keeps the
first partial's sum. For R' = R+6 the compare happens in R+8, the cycle of the
first message's write-back.

Two messages to one word must therefore reach the bank exactly 6 cycles
apart or at least ``READ_LATENCY + 6`` cycles apart (9 with the default). The
table spaces a bank's messages by multiples of 6 cycles, so the rule always
holds. Two engines meet on a word 6 cycles apart only when neighbouring
engines (``e`` and ``e+1``) are two rounds apart in their rows. With the
engines in step, two messages to one word are at least 42 cycles apart.

Commit latency
--------------

The commit of a partial is the write-back request of its sum to the bank
wrapper, in cycle ``E + LINK_STAGES + 1 + READ_LATENCY + 5``, which is E+11
with the default parameters. The macro stores it on the edge that ends cycle
E+12, within the limit of 12 cycles. Nothing in the pipeline waits or
arbitrates, so every partial commits with the same latency.

The partials of one row and dimension commit in the order in which they
reach the bank. With the engines in step, the engine that completes a
dimension group in an earlier round of the row commits first, so for group
``g`` the engines commit in ascending ``(g - 2e) mod 16``, which is the order
of the model.

Row commits
===========

``atb_dq_rows`` keeps one bit for each row slot and engine. A committed
partial with ``row_end`` sets the bit of its slot and engine. An engine sends
its partials in order and every partial commits with the same latency, so the
bit means that all 64 partials of that engine's row have committed. A slot is
complete when its eight bits are set. The bits of a slot are cleared when the
flush passes the slot. ``row_committed`` pulses in the cycle after the eighth
bit of a slot is set.

Flush
=====

A pulse on ``flush_start`` carries the tile's row count and dQ scale. If the
previous flush is still running, or its last beats are still in the
multipliers, the start waits in a queue of two sets of pending registers, and
the queued starts launch in the order they came. Two starts can wait behind a
held flush, and no more (:doc:`spine`, Flush start). The tile number is not
carried, because the accumulator, the sequencer and the engines all count
tiles from zero after reset.

The flush reads slots 0 to ``flush_rows - 1`` in order and 32 beats a slot.
Beat ``k`` is word ``{slot, k/4}`` of bank ``k mod 4``, which holds dimension
``8(k/4) + (k mod 4)`` in bits 31:0 and that dimension plus 4 in bits 63:32.
One read is issued in a free step (1, 3, 4 or 5) when all three conditions
hold:

* the slot is complete (the commit interlock);
* the output buffer and the reads in flight leave room for the beat;
* the flush has beats left to read.

The word read in cycle F is in ``rd_data`` in F+3 and is registered in F+4.
Two ``atb_fp32_mul`` scale its halves by the tile's scale, and the products
enter the output buffer in F+7. The buffer has eight entries behind a head
register, which drives ``dq_valid``, ``dq_data`` and ``dq_last`` from
flip-flops, so a beat can leave in F+8 at the earliest. A read is issued only
while the beats in the buffer and the reads in flight number fewer than eight,
so any pattern of ``dq_ready`` is held without losing or repeating a beat.
``dq_last`` is set on beat 31 of the last slot. The flush reads at most four
beats in six cycles, so a full tile takes about 1,540 cycles when
``dq_ready`` stays high.

Each read word is written back as +0 in the next free step in which the flush
does not read the same bank. That step always comes before the flush reads
the bank again, because the three flush reads in between take other banks.
The zero of beat 31 (bank 3, word 7) is the last write of a slot, and the
cycle after it the slot counts as passed.

Interlocks
----------

Two rules keep the flush and the partials apart.

* The flush reads a slot only when the slot is complete, so every partial of
  the row is in the bank.
* A partial of the next tile is free only after the flush has passed its
  slot. The engines hold it in their FIFOs until then, following
  ``free_tile`` and ``free_slots``.

A partial of the next tile can therefore never land in a word that the flush
has not yet read and cleared, and the flush never reads a word that will
still change.

Free-slot pointer
-----------------

A partial of tile ``t`` and slot ``s`` is free when ``t`` is ``free_tile - 1``
(mod 4), or when ``t`` is ``free_tile`` and ``s`` is less than
``free_slots``.

=============================================  ===========  ============
Event                                          free_tile    free_slots
=============================================  ===========  ============
reset and bank clear                           0            0
end of the bank clear                          0            32
flush of tile T passes slot ``s``              T+1          ``s+1``
flush of tile T passes its last slot           T+1          32
=============================================  ===========  ============

The pointer changes in the cycle after the pass. The engines see it
GRANT_STAGES + 1 cycles later, with the grants.

Bank clear
==========

The banks keep their contents through a reset. In the 256 cycles after each
core reset the accumulator writes +0 to word 0 to 255 of all four banks at
once, with ``clear_busy`` high. No grants are given and ``free_slots`` is 0
until the clear ends. The sequencer keeps ``row_`` and ``kv_`` not ready while
``clear_busy`` is high.

BIST
====

The spine BIST controller ``atb_bist_ctrl`` (ADDR_WIDTH 8, NUM_MACROS 4,
HALF_DEPTH_MASK 0, DATA_COPIES 4) drives the BIST ports of the four bank
wrappers, whose ``bist_error`` outputs return in bank order. The background is
written to all 64 bits of a bank, so the controller keeps one copy of its
background register for each bank, and each copy drives one wrapper.
``bist_ce_half`` is not used. The test takes 2,566 cycles from ``bist_start``,
within the limit of 2,600. It leaves every bank at +0, but a core reset must
still follow before functional use.

Monitors
========

Each bank stamps a partial with a 4-bit cycle count when it reads the word,
and takes the difference at the write-back. ``perf_commit_max`` is the
largest such difference plus ``LINK_STAGES + 1`` since reset, so it counts
from the cycle in which the partial was in the engine's output register. It
reads 0 until the first commit and 11 with the default parameters. It trails
the commit by three cycles. ``row_committed`` is the pulse described under Row
commits, and feeds PERF_ROWS, PERF_FIRST_ROW and PERF_LAST_ROW.

Assertions
==========

The immediate assertions below are live while ``rst_n`` is high.

==============================  =============================================
Rule                            Message
==============================  =============================================
one request per bank cycle      two accesses to the bank port in one cycle
spacing of messages to a word   word ... hit again ... cycles after its read
links follow the table          partial of engine ... off its slot
a partial waits for the pass    partial of engine ... reaches slot ... before
                                the flush passed it
commit interlock                flush reads slot ... before its commits are
                                complete
commit within 12 cycles         bank ... committed ... cycles after the
                                partial left its engine
zero write-back order           bank read again before its zero was written
output buffer credit            push into a full buffer
two pending starts              flush start while two are still queued
==============================  =============================================

A partial carries no tile number, so the pass rule is checked per engine. Once
an engine's row end for a slot has committed, any further partial of that
engine to the slot belongs to the next tile and must wait until the flush has
passed the slot.

Unit testbench
==============

``tests/dq/run.sh`` runs the testbench ``atb_dq_accum_tb`` in Verilator and
in the four-state simulator, and prints one line for each run. The testbench
plays eight engines through the band stages. Each engine produces a round of
four partials every 48 cycles, holds them in an eight-entry FIFO, sends the
head only on a grant for its bank when it is free, and stops at a round
boundary when the FIFO has no room for the round. The testbench adds every
partial to its own reference in the order it sends them, and checks every dq
beat against the reference times the tile's scale, computed with its own
FP32 functions. It also checks that all eight row ends of a row were sent
before the row is flushed, the clear length, the free-slot pointer after the
clear, the beat and row counts and the commit latency. The FP32 functions are
checked first against 20,000 vectors of the model.

==================  ==========================================================
Run                 Case
==================  ==========================================================
step                engines in step, blocks of 40, 5 and 33 rows (tiles of 32,
                    8, 5, 32 and 1 rows), random ``dq_ready`` stalls of 1 to
                    2,000 cycles
step_quiet          as step, with ``dq_ready`` high and the flush started at the
                    last row's update start
skew                engine ``e`` started 96e cycles late, so neighbours meet
                    on a word 6 cycles apart and the forward select is used
jitter_boundary     random skews of up to 300 cycles, ``dq_ready`` low for
                    6,000 cycles at the first beat of a tile
reset               a core reset in the middle of a tile, then a new block
bist                BIST between two functional runs
bist_fault_bank2    BIST with bit 0 of bank 2 stuck at 1
==================  ==========================================================

The remaining runs must fail with a given message. Three break the protocol
from the testbench (a FIFO that ignores the free slots, one partial sent a
cycle late, a start sent in four consecutive cycles). The others change one
line of a source file into a copy under ``build/dq_rtl``: the forward select removed, the
commit interlock removed, flush accesses in the write-back step, a table
period of 24 cycles, zero writes only in cycles without flush reads, four
more buffer credits than entries, a clear of 128 cycles, no row commit pulse,
and LINK_STAGES of 6.
