Engine
======

An engine holds 16 keys of the block and, for every query row, computes the
row's scores against them, the softmax backward, the updates of its dK and dV
rows and its 64 dQ partials. The dot-product unit and the softmax of a row run
while the update lanes work on the previous row, so the lanes set the row
interval of 768 cycles. The engine is ``atb_engine`` in ``rtl/engine``, and
its pins are listed in :doc:`../specification`.

=====================  ==============================================================
Module                 Contents
=====================  ==============================================================
atb_engine             input and output registers, memory wrappers, BIST controller
atb_engine_sequencer   broadcast decode, context, row entries, tiles, row pointers
atb_engine_loader      K and V load, row beat counter, staging write buffer
atb_engine_dot         dot-product reads, ``atb_fp8_dot8``, sum, ``atb_fix_to_fp32``
atb_engine_softmax     softmax backward with one multiplier, adder and exponential
atb_engine_results     two banks of 16 P and 16 dS registers
atb_engine_lanes       round sequencer, step pipeline, four multiply-add lanes
atb_engine_sender      dQ FIFO, round credits, grant and free-slot check
atb_engine_drain       drain reader, credit counter, beat register
=====================  ==============================================================

Every input pin is registered before use and every output pin is driven by a
flip-flop, with three exceptions. ``test_mode`` and ``bist_mode`` go straight
to the clock gates and to the wrappers' BIST multiplexers. ``test_mode`` is a
static select held by case analysis, while ``bist_mode`` is timed as data in
``func``, since a register write may change it during traffic. ``scan_en``
and ``scan_in`` have no load in
the RTL, and ``scan_out`` is tied to 0, because the chains are stitched in the
layout.

Memories
========

=========  ==================  ==================================================
Wrapper    Macro               Contents
=========  ==================  ==================================================
u_key      fakeram7_128x64     K, word ``8j + c`` for key ``j``, dimensions 8c to 8c+7
u_value    fakeram7_128x64     V, same layout
u_stage    fakeram7_128x64     q and dO, word ``16 (n mod 8) + b`` for row ``n``, beat ``b``
u_dk       fakeram7_64x256     dK, word ``8j + c`` at address ``4j + c/2``, even c in
                               the even macro and odd c in the odd macro
u_dv       fakeram7_64x256     dV, same layout
=========  ==================  ==================================================

A 256-bit dK or dV word holds dimension ``8c + m`` in bits ``32m+31:32m``. A
read requested in cycle c is in the wrapper's ``rd_data`` in cycle c+3 and is
held until the next read of that macro. A write requested in cycle c is
stored on the edge that ends c+1. The row number ``n`` that selects a staging
slot counts every row since reset. Only four rows are ever in the engine, so
any eight consecutive rows use different slots.

Row flow
========

A row goes through four stages, which the sequencer tracks with three
pointers modulo 8.

#. The loader writes beats 0 to 15 into the row's staging slot. The tail beat
   (ROW_TAIL or ROW_LAST) stores L, D, the tile number, the row slot and the
   first-row flag in entry ``n mod 4`` and advances the receive pointer.
#. The dot-product unit starts the oldest received row when it is idle and
   when the lanes have started every row whose softmax is done. The unit is
   therefore at most one row ahead of the lanes, and the result bank that it
   fills is free.
#. The softmax shifts P and dS of the row into result bank ``n mod 2``. Its
   sixteenth result advances the softmax pointer.
#. The lanes start the row at a round boundary once its softmax is done, and
   for the first row of a block once GO has followed the block's CONTEXT.

With the lanes busy, the dot products and softmax of a row finish at most
433 cycles after they start in the testbench, well within the 768 cycles of
the row before it.

Tiles count from 0 after reset. A row's tile is the current count, and its
row slot is the count of rows in that tile. The count advances after a
tile's 32nd row and after every ROW_LAST row, so each block starts at row
slot 0.

Update lanes
============

Four lanes each hold an ``atb_fp32_mul_fp8`` followed by an
``atb_fp32_add``. A row's update phase is 16 rounds of 48 cycles. Round ``r``
updates the dK and dV rows of key ``r`` and completes the dQ partials of
group ``g = (r + 2 e) mod 16``, dimensions ``4g`` to ``4g + 3``, for engine
``e``. A round is 16 steps of three cycles. Step ``s`` reads one dK or dV
word and updates it in two cycles (four dimensions a cycle), then adds one dQ
term in the third cycle, with lane ``l`` adding ``dS_s K[s][4g + l]``.

========  ===========================  ==========================
Step s    Word                          Scalar and FP8 operands
========  ===========================  ==========================
even      dK word ``8r + s/2``          dS_r, q word ``s/2``
odd       dV word ``8r + (s-1)/2``      P_r, dO word ``(s-1)/2``
========  ===========================  ==========================

Word ``c`` lies in the even macro of its pair when ``c`` is even, so steps
0 to 3 touch dK even, dV even, dK odd and dV odd, and the pattern repeats
every four steps. Each of the four macros is therefore read every 12 cycles,
across round boundaries too.

Step pipeline
-------------

The cycles count from the step's read cycle. The adders see the product of a
multiplier two cycles after its operands, and the dQ sum of key ``s - 1``
leaves the adder in the cycle that adds the term of key ``s``, so the dQ loop
needs no extra register.

=====  =====================================================================
Cycle  Action
=====  =====================================================================
0      read the q or dO word from staging and the dK or dV word
1      in step 0, load dS_r from the result bank (round 0) or from the
       value taken in the previous round
2      read the K word of key ``s`` that holds group ``g`` (word ``g/2``)
3      staging data: bytes 0 to 3 and the scalar to the multipliers,
       bytes 4 to 7 held; in step 15 the P bank rotates
4      multiply dimensions ``8c`` to ``8c+3``; bytes 4 to 7 to the multipliers
5      multiply dimensions ``8c+4`` to ``8c+7``; K data: bytes ``4 (g mod 2)``
       to ``4 (g mod 2) + 3`` and dS_s to the multipliers, dS bank rotates;
       old word, dimensions 0 to 3, to the adders
6      dQ multiply; first add; old word, dimensions 4 to 7, to the adders;
       in step ``r`` the new dS bank head (dS_r+1) is taken for the next round
7      second add; zero to the adders for the dQ term of key 0
8      dQ add (sum of key ``s - 1`` plus the new term)
9      sums of dimensions 0 to 3 registered
10     write request of the new 256-bit word
11     dQ sums of key ``s``; after step 15 the round's four partials enter the
       FIFO
=====  =====================================================================

For the first row of a block the old word is replaced by zero, so the lanes
write the product, and dQ starts from zero at key 0 in every round. Adding
the product to +0 gives the product exactly, as the model does.

Macro ports
-----------

The table shows the 12 cycles of four steps at LANES = 4, starting with a
step that reads dK even. W marks the write-back of the word read ten cycles
earlier. "dot" marks a cycle that the dot-product unit may use, and "free" a
cycle that the lanes leave to the staging writer and the dot-product unit.

=====  ========  ========  ========  ========  ============  ===========  =====
Cycle  dK even   dK odd    dV even   dV odd    Staging       K            V
=====  ========  ========  ========  ========  ============  ===========  =====
0      R                                       R q word      dot          dot
1                          W                   free          dot          dot
2                                              free          R lanes      dot
3                          R                   R dO word     dot          dot
4                W                             free          dot          dot
5                                              free          R lanes      dot
6                R                             R q word      dot          dot
7                                    W         free          dot          dot
8                                              free          R lanes      dot
9                                    R         R dO word     dot          dot
10     W                                       free          dot          dot
11                                             free          R lanes      dot
=====  ========  ========  ========  ========  ============  ===========  =====

Read-to-write distance
----------------------

Each dK and dV word is written 10 cycles after its read. A macro is read
every 12 cycles, so its write lands two cycles before its next read and
never in a read cycle. A stop between rounds only delays the reads that
follow. The macro read in step ``m`` (0 to 3) of every four is last read in
cycle ``36 + 3m`` of a round and written in cycle ``46 + 3m``, and its first
read in the next round is in cycle ``48 + 3m`` or later, so a stop of any
length at a round boundary is safe. A word is read again only in the next
row, so no forwarding is needed.

Lane stops
----------

The lanes stop only at a round boundary. A round is issued as 48 cycles
without a break, because the dQ loop relies on the adder's three-cycle
latency, and the operands of every step reach the multipliers and adders at
fixed cycles after its reads. A stop inside a round would add a wrong dQ
sum (the testbench shows this), and with a read period shorter than the
write-back distance it would also put a read onto a write.

A round starts when:

* the dQ FIFO has room for every partial still in the pipeline plus the
  round's four, and
* the round continues the current row, or the next row is ready.

Staging port
------------

The staging macro serves four users in a fixed order of priority.

#. The lanes read one q or dO word in the first cycle of every step.
#. The loader writes a row beat from its one-entry buffer in the first cycle
   in which the lanes do not read. ROW beats are at least two cycles apart
   and the lanes read at most every third cycle, so the buffer is always
   empty before the next beat arrives.
#. The dot-product unit reads in any other cycle.

K is read by the lanes in the third cycle of every step and by the
dot-product unit in the other cycles. V is read only by the dot-product
unit. K and V are written only during a block load, when no row is in the
engine.

Dot-product unit
================

For key ``j`` the unit forms ``x_j = q . K_j`` from eight products of q word
``c`` and K word ``8j + c``, then ``y_j = dO . V_j`` from dO word ``c`` and V
word ``8j + c``, so a row takes 256 products. Each product needs a staging
read and a K or V read. The staging read goes first, and the K or V read
follows in the same cycle or as soon as that macro is free. Both words are
captured in operand registers three cycles after their reads, and the
product enters ``atb_fp8_dot8`` in the cycle after the later capture. With
the lanes running the unit completes two products every three cycles.

The eight products of a sum are added exactly in a 43-bit register, which
``atb_fix_to_fp32`` converts once.

Softmax
=======

One ``atb_fp32_mul``, one ``atb_fp32_add`` and one ``atb_fp32_exp`` serve a
key in a fixed schedule, which starts in the cycle T in which ``y_j`` leaves
the converter. ``x_j`` arrived at least eight cycles earlier and waits in a
register. Subtraction flips the sign of L or D.

=====  ===============================================
Cycle  Operation
=====  ===============================================
T+1    ``S = c * x``
T+2    ``dPs = t * y``
T+4    ``S - L``
T+5    ``dPs - D``
T+7    ``P = exp(S - L)``
T+8    ``dPs - D`` registered
T+14   ``dS = P * (dPs - D)``
T+17   P and dS shifted into the result bank
=====  ===============================================

Two keys are at least 16 cycles apart, because each takes 16 products, so
the multiplier is never asked for two operations in one cycle.

Result banks
------------

Each bank holds P and dS of one row in two 16-entry shift registers behind
clock gates. The softmax shifts a row in at the tail, so after 16 results P_0
and dS_0 are at the head. The lanes read only the heads. The P register
rotates once a round, so P_r is at its head in round ``r``. The dS register
rotates after every dQ step, so dS_s is at its head in step ``s`` and dS_0 is
back at the head when a round ends. dS_r for the dK steps of round ``r`` is
taken from the head in step ``r - 1`` of the previous round.

dQ sender
=========

The FIFO holds three rounds of four partials (12 entries), with the round's
group, row slot, tile number and row end. The head is the oldest partial,
and a round's partials leave in bank order. When the input registers show a
grant for bank ``b``, the head is of bank ``b``, and the head is free, the
head moves into the output registers. The free rule is the one in
:doc:`../specification`. ``part_row_end`` is set on the bank 3 partial of
round 15.

A credit counter starts at 12. A round start takes four credits and every
partial sent returns one, so a round starts only when the FIFO and the
pipeline can hold its partials. The grants arrive in bank order 12 cycles
apart, so in steady state a round's partials leave within 48 cycles and the
lanes never wait. Only a long hold of the free slots fills the FIFO, and then
the lanes wait at the next round boundary.

Drain reader
============

DRAIN with ``bcast_sel`` equal to ``engine_id`` starts the reader. It reads
dK words 0 to 127 and then dV words 0 to 127, each 256-bit word giving four
beats with dimensions ``8c + 2k`` and ``8c + 2k + 1`` in beat ``k``. Consecutive
words lie in different macros, so the next word is read while the current
one is sent, and a macro is read again only after its word has gone. The
reader sends one beat for each credit in a 6-bit counter, which also counts
credits that arrive before DRAIN. With a credit every cycle the 1,024 beats
take 1,024 cycles, and the first beat leaves six cycles after DRAIN on the
pins. The spine sends DRAIN only after the last row's ``update_done``, so the
lanes never touch dK or dV during a drain.

Block boundaries
================

CONTEXT stores ``c`` and ``t``, clears the K and V load counter, marks the
next row as the first of a block and clears the GO flag. The first row of a
block writes its dK and dV products instead of adding them, so the
accumulators need no clear. That write would destroy the previous block's
sums, so the first row starts its updates only after GO, which the spine
sends once every engine has sent its drain beats. Its dot products and softmax may run
earlier. The spine sends CONTEXT only after the previous block's last row has
finished its updates, so ``c`` and ``t`` never change under a running row.

=============  ===========================================================
Output         Meaning
=============  ===========================================================
update_start   pulse when round 0 of a row starts
update_done    pulse one cycle after the write request of the row's last
               dV word (round 15, step 15)
=============  ===========================================================

Reset
=====

``rst_n`` is registered once and then resets every control register
synchronously: the input valid, grant and credit registers, the row
pointers, tile counters, GO and first-row flags, the load and beat counters,
the write-buffer flag, the round sequencer and step tokens, the dot-product
and softmax valid pipelines, the FIFO pointers and credits, the drain state
and credit counter, and the output valid and pulse registers. Data
registers (operands, sums, result banks, FIFO entries, row entries, context)
are not reset, and no data register is read before it is written. The
memories keep their contents through a reset. After reset an engine waits
for CONTEXT, K and V, and GO.

BIST
====

``atb_bist_ctrl`` runs March C- over the seven macros in the order K, V,
staging, dK even, dK odd, dV even, dV odd, with the dK and dV macros marked
as half depth. BIST_START pulses its start, and ``bist_done`` and
``bist_fail`` are registered once more before the pins.

Assertions
==========

The immediate and concurrent assertions are live while the registered reset
is released.

======================================  ===========================================
Rule                                    Message
======================================  ===========================================
a round runs 48 cycles without a break  lanes stopped inside a round
FIFO depth                              dQ fifo overflow
round credits                           round started without room for its
                                        partials
grant bank                              partial sent without a grant of its bank
free slots                              partial sent before its row slot was free
four rows in the engine                 a fifth row arrived before the oldest
                                        row started its updates
staging buffer                          row beat arrived while the staging buffer
                                        was full
result banks                            softmax wrote a bank that the lanes are
                                        reading
softmax schedule                        next key arrived while the multiplier
                                        schedule was busy
shared read ports                       lanes and dot-product unit read staging
                                        (K) in one cycle
drain                                   lanes touched dK or dV during the drain
======================================  ===========================================

The wrappers assert that no macro is read and written in one cycle.

Testbench
=========

``tests/engine/run.sh`` generates the stimulus and the expected outputs of
engine 3 with ``tests/engine/gen_engine.py`` from the tile model, then runs
``atb_engine_tb`` in the four-state simulator, or in Verilator with the
argument ``verilator``, and prints one line a run. The testbench loads two
blocks of 40 and 6 rows (tiles of 32, 8 and 6 rows), sends rows at the pace
of the four-rows-outstanding rule, gives grants in bank order 12 cycles apart,
frees row slots like the flush and drains each block while the next one
loads. It checks every partial (value, dimension, row slot, row end and
order), every drain beat and the row interval within the first tile.

==========  ============================================================
Run         Case
==========  ============================================================
steady      no stops, row interval exactly 768 cycles
stops       every round start delayed by 1, 2, ... 60 cycles in turn
hold        the flush holds slot 3 of the second tile for 8,000 cycles,
            which fills the FIFO and stops the lanes
sparse      a credit every fourth cycle on average and another grant phase
bist        BIST, then a reset and the functional run
==========  ============================================================

Two runs must fail: BIST with a stuck bit in the V macro, which must report
macro 1, and a stop forced inside a round, which must break the assertion
and the partials.
