Memories, BIST, resets and clocks
=================================

Every SRAM macro of the tile is placed behind a wrapper in ``rtl/common``. The
wrapper registers address, write data, write enable and chip enable directly
at the macro pins, and captures ``rd_out`` in a read data register that loads
only in the cycle after a read. Its load enable, built as a multiplexer or a
clock gate, is the only logic between the macro and the register. A BIST
multiplexer in front of the input registers hands the macro to a March C-
controller. Functional logic therefore never shares a cycle with a macro
access, and the BIST multiplexer costs no time on the SRAM paths. The same
directory holds the wrappers for clock gates, synchronizers, reset
synchronizers and the test clock multiplexer, so that each kit cell that the
RTL names is instantiated in one place only.

Macros
======

=================  =====  ====  =======  ===============================  ======
Macro              Words  Bits  Address  Use                              Count
=================  =====  ====  =======  ===============================  ======
fakeram7_128x64    128    64    7        K, V and staging, per engine     24
fakeram7_64x256    64     256   6        dK and dV pairs, per engine      32
fakeram_256x64     256    64    8        dQ banks 0 to 3, spine           4
=================  =====  ====  =======  ===============================  ======

The pins are ``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in`` and
``rd_out``. The kit's Liberty views time ``rd_out`` from the rising edge of
``clk`` (218 ps at every load and slew) and check setup and hold of every
input against that edge. The views are typical only, so figures that depend
on them are estimates.

The simulation models in ``sim/`` define the behaviour that the wrappers
rely on. On a rising edge with ``ce_in`` high:

* a read (``we_in`` low) drives the addressed word on ``rd_out``;
* a write (``we_in`` high) replaces the addressed word with ``wd_in`` and
  leaves ``rd_out`` unknown.

With ``ce_in`` low the edge changes nothing, and ``rd_out`` keeps its value.
An unknown ``ce_in``, ``we_in`` or write address makes the whole array
unknown. The array starts unknown in four-state simulation and keeps its
contents through a reset. The wrappers capture ``rd_out`` only after a read,
so they depend on neither the write cycle nor the idle behaviour of a macro.

Fault injection
---------------

The plusarg ``+sram_fault=TEXT`` makes every model instance whose
hierarchical name contains ``TEXT`` hold bit 0 of every word at 1, and the
instance prints its name at time zero. For example
``+sram_fault=u_engine_3.u_dv.u_odd`` fails the dV odd macro of engine 3,
and ``+sram_fault=u_key`` fails the K macro of every engine.

Memory wrappers
===============

=======================  ==============================  =======================
Wrapper                  Macros                          Instance names
=======================  ==============================  =======================
atb_sram_128x64          one fakeram7_128x64             ``u_macro``
atb_sram_256x64          one fakeram_256x64              ``u_macro``
atb_sram_pair_64x256     two fakeram7_64x256             ``u_even``, ``u_odd``
=======================  ==============================  =======================

Ports of atb_sram_128x64 and atb_sram_256x64
--------------------------------------------

``A`` is the address width, 7 for ``atb_sram_128x64`` and 8 for
``atb_sram_256x64``.

===========  ===  ====  ========================================================
Port         Dir  Bits  Function
===========  ===  ====  ========================================================
clk          in   1     core clock
rst_n        in   1     synchronous reset, active low
bist_mode    in   1     1 selects the BIST ports
rd_en        in   1     read request
rd_addr      in   A     read address
wr_en        in   1     write request
wr_addr      in   A     write address
wr_data      in   64    write data
rd_data      out  64    word of the latest read
bist_ce      in   1     BIST access
bist_we      in   1     BIST write, with ``bist_ce``
bist_addr    in   A     BIST address
bist_data    in   1     background, written to every bit
bist_check   in   1     compare ``rd_data`` in this cycle
bist_expect  in   1     background expected in every bit of ``rd_data``
bist_error   out  1     mismatch in the previous cycle
===========  ===  ====  ========================================================

Ports of atb_sram_pair_64x256
-----------------------------

Index 0 is the even macro and index 1 the odd macro. The pair has one
write-data register, because it writes at most one word a cycle, and each
macro has its own address, chip-enable, write-enable and read data registers.

=============  ===  ====  ======================================================
Port           Dir  Bits  Function
=============  ===  ====  ======================================================
clk            in   1     core clock
rst_n          in   1     synchronous reset, active low
bist_mode      in   1     1 selects the BIST ports
rd_en          in   2     read request of each macro
rd_addr_even   in   6     read address of the even macro
rd_addr_odd    in   6     read address of the odd macro
wr_en          in   2     write request of each macro, at most one set
wr_addr        in   6     write address
wr_data        in   256   write data
rd_data_even   out  256   word of the latest read of the even macro
rd_data_odd    out  256   word of the latest read of the odd macro
bist_ce        in   1     BIST access to both macros
bist_we        in   1     BIST write, with ``bist_ce``
bist_addr      in   6     BIST address
bist_data      in   1     background, written to every bit
bist_check     in   1     compare both read data registers in this cycle
bist_expect    in   1     background expected
bist_error     out  2     mismatch of each macro in the previous cycle
=============  ===  ====  ======================================================

Functional timing
-----------------

A request presented in cycle ``c`` is in the pin registers in cycle ``c+1``.
The macro acts on the edge that ends cycle ``c+1``, and ``rd_out`` settles
early in cycle ``c+2``. The read data register loads it on the edge that ends
cycle ``c+2``, so a read has a latency of three cycles. ``rd_data`` then holds
the word until the word of the next read replaces it, whatever writes or idle
cycles come in between.

=====  =====================  ==========================  =====================
Cycle  Wrapper inputs         Macro pins                  ``rd_data``
=====  =====================  ==========================  =====================
c      ``rd_en``, address A
c+1    ``wr_en``, address B   read A
c+2                           write B                     previous word
c+3                                                       word A
c+4                                                       word A
=====  =====================  ==========================  =====================

Requests can be presented in every cycle. Within one wrapper input cycle the
following rules hold, and the immediate assertions of the wrappers fail on a
breach while ``bist_mode`` is 0 and ``rst_n`` is high:

* a macro is never asked for a read and a write in one cycle;
* a pair writes at most one of its macros in one cycle.

The first rule keeps the read-modify-write loops free of port conflicts, and
the second follows from the shared write-data register. A read and a write of
different macros of a pair in one cycle are allowed.

Reset
-----

The chip-enable and write-enable registers, the register that enables the
read data register, and ``bist_error`` clear on ``rst_n``. The address, write
data and read data registers have no reset. A reset therefore cancels a
request still in the input registers, and the macro contents survive it.

BIST side
---------

While ``bist_mode`` is 1 the input registers take ``bist_ce``, ``bist_we``
and ``bist_addr``, and the write-data register takes ``bist_data`` in every
bit. The functional requests are ignored and the assertions are off. Read data
reaches ``rd_data`` with the same timing as in functional use.

In a cycle with ``bist_check`` high the wrapper compares every bit of the read
data register with ``bist_expect``. A mismatch sets ``bist_error`` for the next
cycle only. The sticky pass and fail state is kept in the controller, which
knows when a test starts and which compares count.

BIST controller
===============

``atb_bist_ctrl`` runs March C- on all macros behind it at once. One address
sequencer serves macros of two depths, the full depth ``2**ADDR_WIDTH`` and
half of it.

Parameters
----------

===============  ================================================  ======  =======
Parameter        Meaning                                           Engine  Spine
===============  ================================================  ======  =======
ADDR_WIDTH       address width of the deepest macro                7       8
NUM_MACROS       macros, one ``error_in`` and ``fail`` bit each     7       4
HALF_DEPTH_MASK  set for each macro of half depth                  0x78    0x0
DATA_COPIES      copies of the background register                 1       4
===============  ================================================  ======  =======

Ports
-----

=============  ===  ==========  ===================================================
Port           Dir  Bits        Function
=============  ===  ==========  ===================================================
clk            in   1           core clock
rst_n          in   1           synchronous reset, active low
bist_mode      in   1           BIST multiplexer select, as given to the wrappers
start          in   1           one-cycle pulse, acted on only with ``bist_mode``
bist_ce_full   out  1           access for macros of full depth
bist_ce_half   out  1           access for macros of half depth
bist_we        out  1           write
bist_addr      out  ADDR_WIDTH  address, the lower bits for half-depth macros
bist_data      out  copies      background to write, DATA_COPIES bits
bist_check     out  1           compare read data in this cycle
bist_expect    out  1           background expected
error_in       in   NUM_MACROS  ``bist_error`` of each macro
done           out  1           test finished
fail           out  NUM_MACROS  a macro showed a mismatch
=============  ===  ==========  ===================================================

Every output comes straight from a register.

Algorithm
---------

March C- is run as six elements with a solid background of all zeros or all
ones. Each operation takes one cycle.

=======  ==========  ==========  ===================
Element  Order       Operations  Operations per word
=======  ==========  ==========  ===================
M0       ascending   w0          1
M1       ascending   r0, w1      2
M2       ascending   r1, w0      2
M3       descending  r0, w1      2
M4       descending  r1, w0      2
M5       ascending   r0          1
=======  ==========  ==========  ===================

The read and the write of one word in M1 to M4 are issued in consecutive
cycles, so the read reaches the macro one cycle before the write. A macro of
half depth takes part while the upper address bit is 0, which visits its words
in the order that its element requires. The controller keeps
``bist_ce_half`` low for the upper half and ignores the ``error_in`` bits of
those macros for reads issued there. Every macro is left holding zeros.

Pipeline
--------

A request leaves the controller's output registers in cycle ``t``. The word
of a read is in the wrapper's read data register in cycle ``t+3``, which is
when the controller raises ``bist_check`` with the background of that read on
``bist_expect``. The wrapper's ``bist_error`` follows in cycle ``t+4``, and the
controller adds it to ``fail`` on the edge that ends that cycle.

A pulse on ``start`` while ``bist_mode`` is 1 clears ``done`` and ``fail``
and starts the test, also during a running test. ``done`` and ``fail`` then
hold until the next such pulse or a reset. If ``bist_mode`` falls during a
test the controller stops issuing requests and ``done`` stays low.

Cycle count
-----------

For a full depth of ``N`` words the test issues ``10 N`` requests. Counting
from the cycle in which ``start`` is high, the sequencer holds the first
operation one cycle later and the output registers one more, and the last
request is followed by four cycles of pipeline and one cycle for the result
register. ``done`` is therefore high ``10 N + 6`` cycles after the start
cycle.

==========  ===  =============  ======  =========
Controller  N    Requests       Cycles  Limit
==========  ===  =============  ======  =========
engine      128  1,280          1,286   1,300
spine       256  2,560          2,566   2,600
==========  ===  =============  ======  =========

All nine controllers start together, so the tile's figure is the spine's
2,566 cycles plus the latency from the start register write to the
controllers and from ``done`` back to the status register, against 4,000.

Result bit order
----------------

=========  ==============  ===========  ==================
``fail``   Engine macro    Depth        Wrapper
=========  ==============  ===========  ==================
0          K               full         ``u_key``
1          V               full         ``u_value``
2          staging         full         ``u_stage``
3          dK even         half         ``u_dk.u_even``
4          dK odd          half         ``u_dk.u_odd``
5          dV even         half         ``u_dv.u_even``
6          dV odd          half         ``u_dv.u_odd``
=========  ==============  ===========  ==================

Bit ``b`` of the spine controller's ``fail`` belongs to dQ bank ``b``.

Reset synchronizer
==================

``atb_reset_sync`` has the ports ``clk``, ``test_mode``, ``rst_async_n`` and
``rst_sync_n``. Two flip-flops with an asynchronous clear are cleared by
``rst_async_n`` low, so ``rst_sync_n`` falls at once and without a clock.
After ``rst_async_n`` rises, a 1 travels through both stages and
``rst_sync_n`` rises after the second rising edge of ``clk``. The stages are
plain RTL that synthesis maps to ``DFFASRHQNx1_ASAP7_75t_R`` with the set
input tied off. They are the only flip-flops with an asynchronous input in the
design.

With ``test_mode`` at 1, ``rst_sync_n`` follows ``rst_async_n`` directly, so
scan controls the reset of the domain from the pin. The same pin pulse also
clears the stages, so functional mode starts in reset when ``test_mode``
falls.

Synchronizer
============

``atb_sync`` passes ``d`` (``WIDTH`` bits, 1 by default) through two
flip-flops on ``clk`` to ``q``, with a latency of two edges. Both stages clear
on ``rst_n``. Each bit is synchronized on its own, so a bus may only be passed
when at most one bit changes at a time or when it is static while the
receiving side reads it.

Clock gate
==========

``atb_clock_gate`` is one ``ICGx1_ASAP7_75t_R`` cell. ``enable`` is taken by
the cell's latch while ``clk`` is low, and ``gated_clk`` carries the full
high phase of every ``clk`` cycle whose ``enable`` was high at the rising
edge. ``test_enable`` drives the cell's ``SE`` input and is tied to
``test_mode`` by every user. The gated clock then runs in every cycle of
scan shift and capture, whatever the functional enable.

Test clock multiplexer
======================

``atb_clock_mux`` passes ``clk_a`` with ``select`` at 0 and ``clk_b`` with
``select`` at 1. The kit has no multiplexer cell, so one
``AO22x2_ASAP7_75t_R`` instance does the work, with the complement of
``select`` formed in RTL. The select must be static while either clock runs.
The tile connects ``clk_reg`` to ``clk_a``, ``clk`` to ``clk_b`` and
``test_mode`` to ``select``, and the constraints set ``test_mode`` in each
mode so that one clock passes the cell.

Simulation of kit cells
=======================

The RTL names three kit cells, ``ICGx1_ASAP7_75t_R``, ``AO22x2_ASAP7_75t_R``
and, after synthesis, ``DFFASRHQNx1_ASAP7_75t_R``. Unit testbenches read the
cell models of the ASAP7 platform from
``$FLOW_HOME/platforms/asap7/verilog/stdcell`` where they are installed, both
in Verilator and in the four-state simulator with timing checks off. The
macros use the models in ``sim/``.

Unit testbenches
================

``tests/common/run.sh`` builds and runs every unit testbench in Verilator and
in the four-state simulator, and prints one line for each run. Build output is
written to ``build/mem/tests``.

==========================  =================================================
Testbench                   Checks
==========================  =================================================
``atb_sram_tb``             all three wrappers against a reference model under
                            random traffic, read latency, hold of ``rd_data``,
                            BIST multiplexing with conflicting functional
                            requests, ``bist_error``, and each assertion
                            (``+conflict=single``, ``pair_read_write``,
                            ``pair_writes``, which must stop the run)
``atb_bist_tb``             an engine and a spine set of wrappers and
                            controllers, cycle counts, restart, stop on
                            ``bist_mode``, contents after the test, and a
                            failing instance through ``+sram_fault`` with the
                            expected result in ``+expect_engine`` and
                            ``+expect_spine`` (hexadecimal)
``atb_cells_tb``            clock gate, synchronizer, reset synchronizer and
                            clock multiplexer
==========================  =================================================
