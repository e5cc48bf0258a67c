================
Test integration
================

Emplectite-ATB is tested in two ways. Memory BIST runs March C- over all 60
SRAM macros and is started and read through the register port. Scan reaches the
flip-flops of the tile through 16 chains at the west edge. Both use only the
ports listed in the Interface document, where their timing budgets are given.
Figures come from the final layout of the release run R15 (commit 9322758)
unless a run of the table under `Runs`_ is named in brackets.

Memory BIST
===========

Nine March C- controllers test the macros, one in each engine for its seven
macros and one in the spine for the four dQ banks. The algorithm, the
wrappers and the controller are specified in the specification, chapter
Memories, BIST, resets and clocks. March C- issues ten operations for each
word of the deepest macro, and a controller's ``done`` rises ``10 N + 6``
cycles after its start.

==========  ===============================  ====  ========  ===============
Controller  Macros                           N     Requests  Cycles to done
==========  ===============================  ====  ========  ===============
engine      K, V, staging, dK and dV pairs   128   1,280     1,286 [B1]
spine       dQ banks 0 to 3                  256   2,560     2,566 [B1]
==========  ===============================  ====  ========  ===============

All nine controllers start in the same cycle, so the tile finishes with the
spine's controller. BIST_CYCLES reads 2,567 core cycles on the RTL, on the
synthesized netlist and on the routed netlist [B15], which is 64% of the
4,000-cycle limit and 2.85 us at the 1.111 ns clock.

Registers
---------

==============  =======  ====  ==========================================================
Register        Address  Type  Use in BIST
==============  =======  ====  ==========================================================
BIST_CTRL       0x010    RW    bit 0 selects the BIST multiplexers of all 60 macros, bit 1
                               written as 1 starts the controllers (reads 0)
BIST_STATUS     0x011    RO    bits 8:0 done of engines 0 to 7 and the spine, bit 16 all
                               done
BIST_FAIL0      0x012    RO    fail bits of engines 0 to 3
BIST_FAIL1      0x013    RO    fail bits of engines 4 to 7 and the dQ banks
BIST_CYCLES     0x014    RO    core cycles from the start write to the last done bit
==============  =======  ====  ==========================================================

Procedure
---------

Both clocks must run, ``test_mode`` and ``scan_en`` are held at 0, and the
core must be out of reset.

#. Write 0x1 to BIST_CTRL. ``row_tready`` and ``kv_tready`` fall and stay
   low while the select is set.
#. Write 0x3 to BIST_CTRL. A start written while bit 0 is clear is ignored.
#. Poll BIST_STATUS until bit 16 is set. It must be set within 4,000 core
   cycles of the start write.
#. Read BIST_FAIL0, BIST_FAIL1 and BIST_CYCLES.
#. Write 0x0 to BIST_CTRL and assert ``rst_n`` for at least its minimum
   length. BIST leaves every macro holding zeros, and after the reset the
   dQ banks are cleared again before ``kv_`` accepts a block.

A tile passes when BIST_STATUS reads 0x000101FF and both fail registers read
zero.

Result bits
-----------

A set fail bit names one macro. Instances inside an engine are given as the
engine copy and the name in the engine's flat netlist. The instance names, the
macro sizes and the controllers were compared with the hand-off netlists of run
R15 (``atb_tile.v`` and ``atb_engine.v``), which hold these 60 macros and no
other [M15].

==========  ===  =================  ==============================================  ============  =====================
Register    Bit  Macro              Instance                                        Words x bits  Controller
==========  ===  =================  ==============================================  ============  =====================
BIST_FAIL0  0    engine 0, K        ``u_engine_0/u_key.u_macro``                    128x64        ``u_engine_0/u_bist``
BIST_FAIL0  1    engine 0, V        ``u_engine_0/u_value.u_macro``                  128x64        ``u_engine_0/u_bist``
BIST_FAIL0  2    engine 0, staging  ``u_engine_0/u_stage.u_macro``                  128x64        ``u_engine_0/u_bist``
BIST_FAIL0  3    engine 0, dK even  ``u_engine_0/u_dk.u_even``                      64x256        ``u_engine_0/u_bist``
BIST_FAIL0  4    engine 0, dK odd   ``u_engine_0/u_dk.u_odd``                       64x256        ``u_engine_0/u_bist``
BIST_FAIL0  5    engine 0, dV even  ``u_engine_0/u_dv.u_even``                      64x256        ``u_engine_0/u_bist``
BIST_FAIL0  6    engine 0, dV odd   ``u_engine_0/u_dv.u_odd``                       64x256        ``u_engine_0/u_bist``
BIST_FAIL0  7    engine 1, K        ``u_engine_1/u_key.u_macro``                    128x64        ``u_engine_1/u_bist``
BIST_FAIL0  8    engine 1, V        ``u_engine_1/u_value.u_macro``                  128x64        ``u_engine_1/u_bist``
BIST_FAIL0  9    engine 1, staging  ``u_engine_1/u_stage.u_macro``                  128x64        ``u_engine_1/u_bist``
BIST_FAIL0  10   engine 1, dK even  ``u_engine_1/u_dk.u_even``                      64x256        ``u_engine_1/u_bist``
BIST_FAIL0  11   engine 1, dK odd   ``u_engine_1/u_dk.u_odd``                       64x256        ``u_engine_1/u_bist``
BIST_FAIL0  12   engine 1, dV even  ``u_engine_1/u_dv.u_even``                      64x256        ``u_engine_1/u_bist``
BIST_FAIL0  13   engine 1, dV odd   ``u_engine_1/u_dv.u_odd``                       64x256        ``u_engine_1/u_bist``
BIST_FAIL0  14   engine 2, K        ``u_engine_2/u_key.u_macro``                    128x64        ``u_engine_2/u_bist``
BIST_FAIL0  15   engine 2, V        ``u_engine_2/u_value.u_macro``                  128x64        ``u_engine_2/u_bist``
BIST_FAIL0  16   engine 2, staging  ``u_engine_2/u_stage.u_macro``                  128x64        ``u_engine_2/u_bist``
BIST_FAIL0  17   engine 2, dK even  ``u_engine_2/u_dk.u_even``                      64x256        ``u_engine_2/u_bist``
BIST_FAIL0  18   engine 2, dK odd   ``u_engine_2/u_dk.u_odd``                       64x256        ``u_engine_2/u_bist``
BIST_FAIL0  19   engine 2, dV even  ``u_engine_2/u_dv.u_even``                      64x256        ``u_engine_2/u_bist``
BIST_FAIL0  20   engine 2, dV odd   ``u_engine_2/u_dv.u_odd``                       64x256        ``u_engine_2/u_bist``
BIST_FAIL0  21   engine 3, K        ``u_engine_3/u_key.u_macro``                    128x64        ``u_engine_3/u_bist``
BIST_FAIL0  22   engine 3, V        ``u_engine_3/u_value.u_macro``                  128x64        ``u_engine_3/u_bist``
BIST_FAIL0  23   engine 3, staging  ``u_engine_3/u_stage.u_macro``                  128x64        ``u_engine_3/u_bist``
BIST_FAIL0  24   engine 3, dK even  ``u_engine_3/u_dk.u_even``                      64x256        ``u_engine_3/u_bist``
BIST_FAIL0  25   engine 3, dK odd   ``u_engine_3/u_dk.u_odd``                       64x256        ``u_engine_3/u_bist``
BIST_FAIL0  26   engine 3, dV even  ``u_engine_3/u_dv.u_even``                      64x256        ``u_engine_3/u_bist``
BIST_FAIL0  27   engine 3, dV odd   ``u_engine_3/u_dv.u_odd``                       64x256        ``u_engine_3/u_bist``
BIST_FAIL1  0    engine 4, K        ``u_engine_4/u_key.u_macro``                    128x64        ``u_engine_4/u_bist``
BIST_FAIL1  1    engine 4, V        ``u_engine_4/u_value.u_macro``                  128x64        ``u_engine_4/u_bist``
BIST_FAIL1  2    engine 4, staging  ``u_engine_4/u_stage.u_macro``                  128x64        ``u_engine_4/u_bist``
BIST_FAIL1  3    engine 4, dK even  ``u_engine_4/u_dk.u_even``                      64x256        ``u_engine_4/u_bist``
BIST_FAIL1  4    engine 4, dK odd   ``u_engine_4/u_dk.u_odd``                       64x256        ``u_engine_4/u_bist``
BIST_FAIL1  5    engine 4, dV even  ``u_engine_4/u_dv.u_even``                      64x256        ``u_engine_4/u_bist``
BIST_FAIL1  6    engine 4, dV odd   ``u_engine_4/u_dv.u_odd``                       64x256        ``u_engine_4/u_bist``
BIST_FAIL1  7    engine 5, K        ``u_engine_5/u_key.u_macro``                    128x64        ``u_engine_5/u_bist``
BIST_FAIL1  8    engine 5, V        ``u_engine_5/u_value.u_macro``                  128x64        ``u_engine_5/u_bist``
BIST_FAIL1  9    engine 5, staging  ``u_engine_5/u_stage.u_macro``                  128x64        ``u_engine_5/u_bist``
BIST_FAIL1  10   engine 5, dK even  ``u_engine_5/u_dk.u_even``                      64x256        ``u_engine_5/u_bist``
BIST_FAIL1  11   engine 5, dK odd   ``u_engine_5/u_dk.u_odd``                       64x256        ``u_engine_5/u_bist``
BIST_FAIL1  12   engine 5, dV even  ``u_engine_5/u_dv.u_even``                      64x256        ``u_engine_5/u_bist``
BIST_FAIL1  13   engine 5, dV odd   ``u_engine_5/u_dv.u_odd``                       64x256        ``u_engine_5/u_bist``
BIST_FAIL1  14   engine 6, K        ``u_engine_6/u_key.u_macro``                    128x64        ``u_engine_6/u_bist``
BIST_FAIL1  15   engine 6, V        ``u_engine_6/u_value.u_macro``                  128x64        ``u_engine_6/u_bist``
BIST_FAIL1  16   engine 6, staging  ``u_engine_6/u_stage.u_macro``                  128x64        ``u_engine_6/u_bist``
BIST_FAIL1  17   engine 6, dK even  ``u_engine_6/u_dk.u_even``                      64x256        ``u_engine_6/u_bist``
BIST_FAIL1  18   engine 6, dK odd   ``u_engine_6/u_dk.u_odd``                       64x256        ``u_engine_6/u_bist``
BIST_FAIL1  19   engine 6, dV even  ``u_engine_6/u_dv.u_even``                      64x256        ``u_engine_6/u_bist``
BIST_FAIL1  20   engine 6, dV odd   ``u_engine_6/u_dv.u_odd``                       64x256        ``u_engine_6/u_bist``
BIST_FAIL1  21   engine 7, K        ``u_engine_7/u_key.u_macro``                    128x64        ``u_engine_7/u_bist``
BIST_FAIL1  22   engine 7, V        ``u_engine_7/u_value.u_macro``                  128x64        ``u_engine_7/u_bist``
BIST_FAIL1  23   engine 7, staging  ``u_engine_7/u_stage.u_macro``                  128x64        ``u_engine_7/u_bist``
BIST_FAIL1  24   engine 7, dK even  ``u_engine_7/u_dk.u_even``                      64x256        ``u_engine_7/u_bist``
BIST_FAIL1  25   engine 7, dK odd   ``u_engine_7/u_dk.u_odd``                       64x256        ``u_engine_7/u_bist``
BIST_FAIL1  26   engine 7, dV even  ``u_engine_7/u_dv.u_even``                      64x256        ``u_engine_7/u_bist``
BIST_FAIL1  27   engine 7, dV odd   ``u_engine_7/u_dv.u_odd``                       64x256        ``u_engine_7/u_bist``
BIST_FAIL1  28   dQ bank 0          ``u_dq_accum.g_bank[0].u_bank.u_sram.u_macro``  256x64        ``u_dq_accum.u_bist``
BIST_FAIL1  29   dQ bank 1          ``u_dq_accum.g_bank[1].u_bank.u_sram.u_macro``  256x64        ``u_dq_accum.u_bist``
BIST_FAIL1  30   dQ bank 2          ``u_dq_accum.g_bank[2].u_bank.u_sram.u_macro``  256x64        ``u_dq_accum.u_bist``
BIST_FAIL1  31   dQ bank 3          ``u_dq_accum.g_bank[3].u_bank.u_sram.u_macro``  256x64        ``u_dq_accum.u_bist``
==========  ===  =================  ==============================================  ============  =====================

These runs of the tile's testbench place a stuck bit in one macro model and
read the fail registers. Each ran in the sign-off run of run R15 on the RTL, and
on the synthesized and the routed netlist of the tile from three random start
states and from all ones. In those netlist runs the engines are simulated as their
RTL, because the tile's netlist holds each engine as a block. The engine's sign-off
run of run R15 repeats the same three runs with the engines as the engine's
synthesized and routed netlist, from the same four start states, with the same
results.

========================  =========  ============  ============  =======
Macro with a stuck bit    Bit        BIST_FAIL0    BIST_FAIL1    Run
========================  =========  ============  ============  =======
none                                 0x00000000    0x00000000    B15
engine 3, dV odd          FAIL0 27   0x08000000    0x00000000    F15a
dQ bank 2                 FAIL1 30   0x00000000    0x40000000    F15b
========================  =========  ============  ============  =======

Scan
====

The flow swaps the plain flip-flops of synthesis for ASAP7 scan flip-flops
(``SDFHx*``) after the floorplan and stitches the chains after the first
global placement, in each engine and in the tile, by location. The stitch
is ``flow/scan/stitch.tcl``, with a script for each level beside it. Every
flip-flop but the six reset synchronizer stages is on a chain.

Ports and modes
---------------

==============  ===  ====  ===================================================
Port            Dir  Bits  Use
==============  ===  ====  ===================================================
test_mode       in   1     1 for the whole scan test, static
scan_en         in   1     1 shifts, 0 captures
scan_in         in   16    chain inputs, sampled on the rising edge of ``clk``
scan_out        out  16    chain outputs, changing after the rising edge
clk             in   1     shift and capture clock, 10 ns
rst_n           in   1     held high through shift and capture
rst_reg_n       in   1     held high through shift and capture
clk_reg         in   1     not used while ``test_mode`` is 1
==============  ===  ====  ===================================================

With ``test_mode`` at 1 the test clock multiplexer puts the register-port
flip-flops on ``clk``, so the whole tile is one scan clock domain. Every
clock gate has its test enable on ``test_mode``, so every gated clock runs in
shift and capture. The reset synchronizers pass ``rst_n`` and ``rst_reg_n``
straight through, which is why both must be held high.

=======  =========  =======  ================================
Step     test_mode  scan_en  ``clk``
=======  =========  =======  ================================
shift    1          1        one pulse a bit, 10 ns period
capture  1          0        one or more pulses, 10 ns period
=======  =========  =======  ================================

A load takes as many shift cycles as the longest chain, 4,874 cycles or
48.7 us at 10 ns, and the unload of one pattern overlaps the load of the
next.

Chains
------

Tile chain ``k`` starts at ``scan_in[k]`` and passes through a sixteenth of
the spine's flip-flops, then a lockup latch, then the internal chain ``k mod
2`` of engine ``k/2``, and ends at ``scan_out[k]``. Every chain therefore
enters two partitions, the spine and one engine. Each engine has two internal
chains on its pins ``scan_in[1:0]`` and ``scan_out[1:0]``, one through the
west half of its flip-flops and one through the east half, and all eight
engines are the same layout.

A chain is first ordered in a serpentine through stripes of its area. The
spine's flip-flops are divided by x into one group for each pair of engines,
each group by y into the halves next to the north and the south engine, and
each half by x into the two chains of that engine, so a spine segment ends
next to the engine it feeds. The register-port flip-flops, which run on
``clk_reg`` outside scan test, follow the first flip-flop of their segment,
and the flip-flop after each engine is a spine flip-flop on ``clk`` near the
chain's ``scan_out`` pin, so that no ``clk_reg`` flip-flop adjoins a scan
port or an engine in ``func``. Once the engine's clock tree is built, each
engine chain is ordered again: it keeps its flip-flops and its last
flip-flop, and visits the clock tree's leaf nets depth first along the tree,
with the flip-flops of a leaf in a serpentine. A shift path then mostly joins
two flip-flops of one leaf or of two leaves of one buffer, which need no hold
cells.

=======  ===============  ===========  ====================================
Level    Scan flip-flops  Chains       Length
=======  ===============  ===========  ====================================
engine   8,387            2            4,194 and 4,193
spine    10,880           16 segments  679 to 681
tile     77,976           16           4,873, and 4,874 for chains 0 to 7
=======  ===============  ===========  ====================================

=====  ===========  ============  =====  ============  ======  =====  ===================
Chain  Scan input   Scan output   Spine  Engine chain  Engine  Total  ``scan_out``
=====  ===========  ============  =====  ============  ======  =====  ===================
0      scan_in[0]   scan_out[0]   680    0.0           4,194   4,874  true
1      scan_in[1]   scan_out[1]   681    0.1           4,193   4,874  true
2      scan_in[2]   scan_out[2]   680    1.0           4,194   4,874  true
3      scan_in[3]   scan_out[3]   681    1.1           4,193   4,874  true
4      scan_in[4]   scan_out[4]   680    2.0           4,194   4,874  true
5      scan_in[5]   scan_out[5]   681    2.1           4,193   4,874  true
6      scan_in[6]   scan_out[6]   680    3.0           4,194   4,874  true
7      scan_in[7]   scan_out[7]   681    3.1           4,193   4,874  true
8      scan_in[8]   scan_out[8]   679    4.0           4,194   4,873  inverted
9      scan_in[9]   scan_out[9]   680    4.1           4,193   4,873  inverted
10     scan_in[10]  scan_out[10]  679    5.0           4,194   4,873  inverted
11     scan_in[11]  scan_out[11]  680    5.1           4,193   4,873  inverted
12     scan_in[12]  scan_out[12]  679    6.0           4,194   4,873  inverted
13     scan_in[13]  scan_out[13]  680    6.1           4,193   4,873  inverted
14     scan_in[14]  scan_out[14]  679    7.0           4,194   4,873  inverted
15     scan_in[15]  scan_out[15]  680    7.1           4,193   4,873  inverted
=====  ===========  ============  =====  ============  ======  =====  ===================

Engine chain ``e.c`` is chain ``c`` of ``u_engine_e``. The table is from the
chain check on the routed DEF files [C15], and the shift simulation measured
the same lengths and polarities [T15]. The pins' positions on the west edge
are listed in the West-edge pin order.

Chain listing
-------------

Pattern generation needs every flip-flop in shift order. ``make
scan-listing`` traces the chains of the routed DEF files of both levels and
writes ``build/handoff/tile/scan_chains.txt``, in about 11 s. Each chain
starts with a line ``chain K scan_in[K] scan_out[K] length L scan_out
POLARITY``. Each flip-flop follows on a line of its own with its position
from ``scan_in``, its cell, its instance name and whether it holds the bit
shifted in (``true``) or its complement (``inverted``). Flip-flops inside an
engine are named ``u_engine_E/NAME``, and the lockup latch has a line of its
own without a position. The listing is built from the final layout by
``scripts/scan_shift/chain_listing``, which refuses a broken chain and a
chain with an inverter between two flip-flops. The stitch's own chain files in
the level's results folder give the same order, with each engine as a single
line: ``3_2_scan_chains.txt`` for the tile, and ``4_1_scan_chains.txt``, the
order after the clock tree, for the engine.

Inversion
---------

The ASAP7 scan flip-flops have a QN output only, and each drives the scan
input of the next, so every flip-flop on a chain inverts. The flip-flop at
position ``i``, counted from 1 at ``scan_in``, therefore holds the bit when
``i`` is odd and its complement when ``i`` is even. The lockup latch and the
buffers do not invert. A bit leaves ``scan_out[k]`` after ``L`` shift cycles,
inverted when ``L`` is odd, which is the case for chains 8 to 15. Pattern
generation must apply this polarity at every position, including those inside
the engines.

Lockup latches
--------------

The engines' flip-flops are clocked from their own clock trees and so later
than the spine's. Every spine segment therefore ends in a lockup latch,
``scan_lockup_k`` for chain ``k``, of the cell ``DLLx1``. The latch is
transparent while ``clk`` is low, takes its clock from the clock pin of the
spine flip-flop before it, and is placed beside that flip-flop. The engine's
first flip-flop then receives the bit half a shift cycle after the spine's
edge. In the flat timing of ``shift`` on run R15's layout, the paths from the
latches into the engines have at least +3,917.1 ps of setup slack at SS, and
none is among the ten worst hold paths across the engine boundary, the least
of which has +43.5 ps at FF.

No other chain crosses a clock tree boundary, and the engines' ``scan_out``
pins go straight to the tile's ports, so no other lockup element is needed.
The sixteen latches are allowed in the tile's sign-off configuration.

Not on a chain
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Element
     - Count
     - Reason
   * - reset synchronizer stages of ``u_core_reset``,
       ``u_reg_port.u_core_reset`` and ``u_reg_port.u_port_reset``
     - 6
     - They have an asynchronous clear, and the kit has no scan flip-flop
       with one. With ``test_mode`` at 1 the resets bypass them.
   * - clock gates (``ICGx1``)
     - 451 in the spine, 281 in each engine
     - The latch is inside the cell, and the test enable holds the gate
       open.
   * - lockup latches
     - 16
     - They are timing elements of the chains.
   * - SRAM macros
     - 60
     - The memory BIST tests them.

Synthesis infers most clock gates with their test enable tied low, and the
stitch connects those test enables to ``test_mode`` (431 of 451 in the spine
and 267 of 281 in an engine, run R15's stitch logs).

The two synchronizers of the register crossing, ``u_reg_file.u_request_sync``
and ``u_reg_port.u_ack_sync``, are on chains. Each first stage is followed
directly by its own second stage, so it feeds only that stage and never ends
a chain. The stitch finds the synchronizers by their instance names
(``*_sync.first_q`` and ``*_sync.second_q``).

``scan_en`` reaches the scan enables through a buffer tree that the flow's
repair builds, 430 buffers in 13 levels in an engine and 633 in 21 levels in
the tile [C15].

Verification
============

The sign-off checks do not trace scan chains, so the project checks them
with two scripts of its own on the DEF files of both levels.

``scripts/scan_shift/check_chains`` traces every chain from its ``scan_in``
port through buffers, flip-flops, lockup latches and the engines' chains to
its ``scan_out`` port. It fails in any of these cases:

* a chain forks, breaks, loops or ends on another port;
* a scan flip-flop is on no chain or on two;
* the chain lengths differ by more than 10%;
* a tile chain enters more than the spine and one engine, or any engine but
  engine ``k/2`` through its chain ``k mod 2``;
* an engine is entered from the spine without a lockup latch;
* the net of an engine's scan input or output, through its buffers, reaches any
  pin but the chain's own, since the constraints cut those pins from timing in
  ``func`` and ``bist``;
* a synchronizer's first stage is not followed by its own second stage;
* a scan enable is not buffered from ``scan_en`` without inversion, or a
  clock gate's test enable is not buffered from ``test_mode``.

``scripts/scan_shift/shift_sim`` writes a Verilog netlist of the tile from
its DEF, with each engine from the engine's DEF, and simulates it in four
states with the kit's cell models and the macro models of ``sim/``. Every
flip-flop starts unknown. With ``test_mode`` and ``scan_en`` at 1 and ``clk``
at 10 ns, a pseudo-random sequence is shifted into all 16 chains for the
longest length plus 512 cycles. For each chain the bench then finds the
shortest delay and the polarity at which ``scan_out`` repeats ``scan_in`` in
every cycle after the delay. A chain passes when that delay equals its length
in the stitch's chain file and the output is inverted exactly when the length
is odd.

Both scripts fail on a copy of the tile's DEF in which one scan input of
chain 5 was moved one flip-flop ahead [T3], and the check fails on a copy in
which gate inputs were moved onto an engine's scan nets [T5]. The listing
script fails on a copy of run R10's DEF with the same kind of fault [L10].

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - What was run, on what
     - Result
   * - B1
     - ``atb_bist_tb`` of ``tests/common`` in four states
     - engine 1,286 and spine 2,566 cycles
   * - B15
     - the tile's testbench with ``+test=bist`` in the sign-off run of run R15,
       on the RTL and on the synthesized and routed netlists (three random
       starts and all ones each)
     - BIST_CYCLES 2,567 after each of the three starts of a run, fail
       registers zero, a functional case correct after BIST and the core
       reset, in all nine runs
   * - F15a
     - as B15 with ``+test=bist_fault +sram_fault=u_engine_3.u_dv.u_odd``
     - BIST_FAIL0 0x08000000, BIST_FAIL1 0, in all nine runs
   * - F15b
     - as B15 with ``+test=bist_fault +sram_fault=g_bank[2].u_bank.u_sram``
     - BIST_FAIL0 0, BIST_FAIL1 0x40000000, in all nine runs
   * - M15
     - ``scripts/doc/result_bits.py`` on the 60 rows of the result bit table
       and the instances of ``build/handoff/tile/atb_tile.v`` and
       ``build/handoff/engine/atb_engine.v`` of run R15, and on a copy of the
       table with the name of engine 5's V macro and the size of dQ bank 1
       changed
     - 60 rows, 60 macros, no difference; the copy fails on both changes
   * - C15
     - ``check_chains`` on ``6_final.def`` of both levels of run R15
     - 16 chains, no problem
   * - T15
     - ``shift_sim`` on the same DEF files
     - 16 passed, 0 failed, 5,386 shift cycles, 5 s to build and run in the
       simulator
   * - L10
     - ``chain_listing`` on ``6_final.def`` of both levels of run R10, and
       ``chain_listing`` and ``check_chains`` on a copy of that tile DEF with the
       scan input of the 100th flip-flop of chain 5 moved onto the output of the
       98th
     - 16 chains of 4,868 to 4,869 flip-flops, 77,889 in all, in 11 s; the
       copy is refused by both with the fork after the 98th flip-flop and 675
       flip-flops on no chain
   * - T3
     - ``check_chains`` and ``shift_sim`` on a copy of an earlier tile DEF
       (placement) with the scan input of the 100th flip-flop of chain 5
       moved to the output of the 98th
     - check: fork after the 98th flip-flop; simulation: 15 passed, 1
       failed
   * - T5
     - ``check_chains`` on a copy of run R4's placed tile with an input of
       ``_40899_`` moved onto ``scan_engine_out_6`` and input B of
       ``_42210_`` onto ``scan_lockup_q_9``
     - ``u_engine_3/scan_out[0]`` and ``u_engine_4/scan_in[1]`` share their
       nets with other pins
