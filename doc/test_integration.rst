================
Test integration
================

Emplectite-ATB is tested in two ways. Memory BIST runs March C- over all 60
SRAM macros and is started and read through the register port. Scan reaches
the flip-flops of the tile through 16 chains at the west edge. Both use only
the ports listed in :doc:`interface`, where their timing budgets are given.
The figures below come from the runs listed under `Runs`_, and each figure
names its run in brackets.

Memory BIST
===========

Nine March C- controllers test the macros, one in each engine for its seven
macros and one in the spine for the four dQ banks. The algorithm, the
wrappers and the controller are specified in
:doc:`specification/memory_and_test`. March C- issues ten operations for
each word of the deepest macro, and a controller's ``done`` rises ``10 N +
6`` cycles after its start.

==========  ===============================  ====  ========  ===============
Controller  Macros                           N     Requests  Cycles to done
==========  ===============================  ====  ========  ===============
engine      K, V, staging, dK and dV pairs   128   1,280     1,286 [B1]
spine       dQ banks 0 to 3                  256   2,560     2,566 [B1]
==========  ===============================  ====  ========  ===============

All nine controllers start in the same cycle, so the tile finishes with the
spine's controller. BIST_CYCLES read 2,567 core cycles [B2], which is 64% of
the 4,000-cycle limit and 2.85 us at the 1.111 ns clock.

Registers
---------

==============  =======  ====  ==========================================================
Register        Address  Type  Use in BIST
==============  =======  ====  ==========================================================
BIST_CTRL       0x010    RW    bit 0 selects the BIST multiplexers of all 60 macros, bit 1
                               written as 1 starts the controllers (reads 0)
BIST_STATUS     0x011    RO    bits 8:0 done of engines 0 to 7 and the spine, bit 16 all
                               done
BIST_FAIL0      0x012    RO    bit ``7e+m`` fails macro ``m`` of engine ``e``, for ``e``
                               from 0 to 3
BIST_FAIL1      0x013    RO    bit ``7(e-4)+m`` for engines 4 to 7, bit ``28+b`` fails dQ
                               bank ``b``
BIST_CYCLES     0x014    RO    core cycles from the start write to the last done bit
==============  =======  ====  ==========================================================

The macro index ``m`` is 0 for K, 1 for V, 2 for staging, 3 and 4 for the
even and odd dK macros, and 5 and 6 for the even and odd dV macros.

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
zero. A set fail bit names one macro, as these runs with a stuck bit in one
macro model show:

=========================  ============  ============  ============  ===
Macro with a stuck bit     Bit           BIST_FAIL0    BIST_FAIL1    Run
=========================  ============  ============  ============  ===
none                                     0x00000000    0x00000000    B2
engine 2, K                FAIL0 bit 14  0x00004000    0x00000000    B3
engine 5, dV odd           FAIL1 bit 13  0x00000000    0x00002000    B4
dQ bank 1                  FAIL1 bit 29  0x00000000    0x20000000    B5
=========================  ============  ============  ============  ===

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
==============  ===  ====  ===================================================

With ``test_mode`` at 1 the test clock multiplexer puts the register-port
flip-flops on ``clk``, so the whole tile is one scan clock domain and
``clk_reg`` is not used. Every clock gate has its test enable on
``test_mode``, so every gated clock runs in shift and capture. The reset
synchronizers pass ``rst_n`` and ``rst_reg_n`` straight through, and both
must be held high during shift and capture.

=======  =========  =======  ================================
Step     test_mode  scan_en  ``clk``
=======  =========  =======  ================================
shift    1          1        one pulse a bit, 10 ns period
capture  1          0        one or more pulses, 10 ns period
=======  =========  =======  ================================

A load takes as many shift cycles as the longest chain, and the unload of
one pattern overlaps the load of the next.

Chains
------

Tile chain ``k`` starts at ``scan_in[k]`` and passes through a sixteenth of
the spine's flip-flops, then a lockup latch, then the internal chain ``k mod
2`` of engine ``k/2``, and ends at ``scan_out[k]``. Every chain therefore
enters two partitions, the spine and one engine. The spine's flip-flops are
shared so that the sixteen totals differ by one at most. Each engine has two
internal chains on its pins ``scan_in[1:0]`` and ``scan_out[1:0]``, one
through the west half of its flip-flops and one through the east half, and
all eight engines are the same layout.

A chain is ordered in a serpentine through stripes of its area. The stripe
direction and count are chosen for the least wire from the chain's input to
its output. The spine's flip-flops are divided by x into one group for each
pair of engines, each group by y into the halves next to the north and the
south engine, and each half by x into the two chains of that engine, so a
spine segment ends next to the engine it feeds.

The stitch writes the order of each chain to ``3_2_scan_chains.txt`` in the
level's results folder, for pattern generation. A header line gives the
chain, its ports, its length in flip-flops and its estimated wire in um.
Each following line is one element in shift order, counted from
``scan_in``: ``flop NAME``, ``latch NAME``, or ``partition INSTANCE CHAIN
LENGTH`` for an engine's chain.

=======  ===============  ===========  ====================================
Level    Scan flip-flops  Chains       Length
=======  ===============  ===========  ====================================
engine   8,367 [S1]       2            4,183 and 4,184 [S1]
spine    10,361 [S2]      16 segments  647 to 649 [S2]
tile     77,297 [S2]      16           4,831, and 4,832 for chain 0 [C1]
=======  ===============  ===========  ====================================

=====  =====  ============  ======  =====  ========
Chain  Spine  Engine chain  Engine  Total  Inverted
=====  =====  ============  ======  =====  ========
0      649    0.0           4,183   4,832  no
1      647    0.1           4,184   4,831  yes
2      648    1.0           4,183   4,831  yes
3      647    1.1           4,184   4,831  yes
4      648    2.0           4,183   4,831  yes
5      647    2.1           4,184   4,831  yes
6      648    3.0           4,183   4,831  yes
7      647    3.1           4,184   4,831  yes
8      648    4.0           4,183   4,831  yes
9      647    4.1           4,184   4,831  yes
10     648    5.0           4,183   4,831  yes
11     647    5.1           4,184   4,831  yes
12     648    6.0           4,183   4,831  yes
13     647    6.1           4,184   4,831  yes
14     648    7.0           4,183   4,831  yes
15     647    7.1           4,184   4,831  yes
=====  =====  ============  ======  =====  ========

The chain table is from run C1, and run T1 measured the same lengths and
polarities in simulation. Engine chain ``e.c`` is chain ``c`` of
``u_engine_e``. The engine's chains differ by one because it has an odd
number of flip-flops. A load of 4,832 cycles at 10 ns takes 48.3 us.

Inversion
---------

The ASAP7 scan flip-flops have a QN output only, and each drives the scan
input of the next, so every flip-flop on a chain inverts. A bit shifted into
``scan_in[k]`` is stored unchanged by the first flip-flop and inverted by the
second. The flip-flop at position ``i``, counted from 1 at ``scan_in``,
therefore holds the bit when ``i`` is odd and its complement when ``i`` is
even. The lockup latch and the buffers do not invert. The bit leaves
``scan_out[k]`` after ``L`` shift cycles, inverted when ``L`` is odd, as the
last column of the chain table shows. Pattern generation must apply this
polarity at every position, including those inside the engines.

Lockup latches
--------------

The engines' flip-flops are clocked from their own clock trees and so later
than the spine's. Every spine segment therefore ends in a lockup latch,
``scan_lockup_k`` for chain ``k``, of the cell ``DLLx1``. The latch is
transparent while ``clk`` is low, takes its clock from the clock pin of the
spine flip-flop before it, and is placed beside that flip-flop. The engine's
first flip-flop then receives the bit half a shift cycle after the spine's
edge, which gives about 5 ns of hold margin at the 10 ns shift clock. In the
placed tile the shift-mode hold slack at the engines' ``scan_in`` pins was
5,077 ps or more, with ideal clocks [L1].

No other chain crosses a clock tree boundary, and the engines' ``scan_out``
pins go straight to the tile's ports, so no other lockup element is needed.
The sixteen latches must be allowed by the sign-off structure check.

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
     - 401 in the spine, 281 in each engine
     - The latch is inside the cell, and the test enable holds the gate
       open.
   * - lockup latches
     - 16
     - They are timing elements of the chains.
   * - SRAM macros
     - 60
     - The memory BIST tests them.

Synthesis infers most clock gates with their test enable tied low (267 of
281 in an engine and 381 of 401 in the spine [S1, S2]), and the stitch
connects those test enables to ``test_mode``.

The two synchronizers of the register crossing, ``u_reg_file.u_request_sync``
and ``u_reg_port.u_ack_sync``, are on chains. Each first stage is followed
directly by its own second stage, so it feeds only that stage and never ends
a chain. The stitch finds the synchronizers by their instance names
(``*_sync.first_q`` and ``*_sync.second_q``).

``scan_en`` reaches the scan enables through a buffer tree that the flow's
repair builds, 374 buffers in 9 levels in an engine and 818 in 20 levels in
the tile [C1].

Verification
============

The sign-off checks do not trace scan chains, so the project checks them
with two scripts of its own on the placed DEF files of both levels.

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
flip-flop starts unknown. The cell models are read where the platform
installs them, and the cells of other threshold flavours are wrappers around
them. With ``test_mode`` and ``scan_en`` at 1 and ``clk`` at 10 ns, a
pseudo-random sequence is shifted into all 16 chains for the longest length
plus 512 cycles. For each chain the bench then finds the shortest delay and
the polarity at which ``scan_out`` repeats ``scan_in`` in every cycle after
the delay. A chain passes when that delay equals its length in the stitch's
chain file and the output is inverted exactly when the length is odd.
Without a tile DEF the script simulates an engine alone.

Both scripts fail on a copy of the tile's DEF in which one scan input of
chain 5 was moved one flip-flop ahead [T3]. The check reported the fork and
the flip-flops cut off behind it, and the simulation measured chain 5 at
4,830 cycles and not inverted, against 4,831 and inverted.

The check also fails on a copy of the placed tile's DEF in which one gate input was moved
onto the scan output net of ``u_engine_3`` and another onto the net from ``scan_lockup_9`` to
``u_engine_4`` [T5]. It named both engine pins and the gate pins on their nets.

The simulation of the placed tile took 5 s in the simulator and 8.2 s in
all [T1]. Verilator was far slower on netlists of the same size [T4], so
the four-state simulator is the default.

Runs
====

Runs S1 to L1 were made on copies of the flow's databases of one state, and
their outputs are in ``build/scan``. The stitch and the detailed placement
run there gave the same DEF files as the flow's own stages.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - What was run, on what
     - Result
   * - S1
     - stage ``3_2_scan`` of the engine (``flow/scan/stitch.tcl``) on its
       global placement of 8,367 scan flip-flops
     - 2 chains of 4,183 and 4,184 flip-flops with 6,342 and 5,460 um of
       estimated wire, 267 of 281 clock gates moved to ``test_mode``
   * - S2
     - stage ``3_2_scan`` of the tile on its global placement of 10,361
       scan flip-flops, with S1's chain file
     - 16 chains, spine segments of 647 to 649 flip-flops with 805 to 1,563
       um of estimated wire, 16 lockup latches, 381 of 401 clock gates moved
       to ``test_mode``
   * - C1
     - ``check_chains`` on ``3_3_detail_place.def`` of both levels
     - 16 chains, no problem, in 3.0 s
   * - T1
     - ``shift_sim`` on the same DEF files
     - 16 passed, 0 failed, 5,344 shift cycles
   * - T2
     - ``shift_sim`` on the engine's DEF alone
     - 2 passed, 0 failed, 4,696 shift cycles, 1 s in the simulator
   * - T3
     - ``check_chains`` and ``shift_sim`` on a copy of the tile's DEF with
       the scan input of the 100th flip-flop of chain 5 moved to the output
       of the 98th
     - check: fork after the 98th flip-flop; simulation: 15 passed, 1
       failed
   * - T5
     - ``check_chains`` on a copy of the tile's ``3_3_detail_place.def`` (run R4's
       placement) with an input of ``_40899_`` moved onto ``scan_engine_out_6`` and input B
       of ``_42210_`` onto ``scan_lockup_q_9``
     - ``u_engine_3/scan_out[0]`` and ``u_engine_4/scan_in[1]`` share their nets with
       other pins; on the unchanged DEF, 16 chains and no problem
   * - T4
     - ``shift_sim --simulator verilator`` on an earlier stitch
     - the engine alone built in 392 s (61 s to convert, 323 s to compile);
       the tile had not finished converting after 15 minutes (6.9 GB) and
       was stopped
   * - L1
     - shift-mode timing of the tile's detailed placement, estimated wires
       and ideal clocks, through ``scan_lockup_0``, ``_7`` and ``_15``
     - hold slack 5,077 to 5,148 ps and setup slack 4,487 to 4,572 ps at the
       engines' ``scan_in`` pins, hold slack 74 to 82 ps into the latches
   * - B1
     - ``atb_bist_tb`` of ``tests/common`` in four states
     - engine 1,286 and spine 2,566 cycles, in a first and a second run
   * - B2
     - ``tb/atb_tile_tb.sv`` with ``+test=bist`` on the RTL in four states
     - BIST_CYCLES 2,567, fail registers zero, a functional case correct
       after BIST and the core reset
   * - B3
     - as B2 with ``+test=bist_fault +sram_fault=u_engine_2.u_key``
     - BIST_FAIL0 0x00004000
   * - B4
     - as B3 with ``+sram_fault=u_engine_5.u_dv.u_odd``
     - BIST_FAIL1 0x00002000
   * - B5
     - as B3 with ``+sram_fault=g_bank[1]``
     - BIST_FAIL1 0x20000000
