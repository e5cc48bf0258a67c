============
Verification
============

The tile is verified at its ports by one self-checking testbench,
``atb_tile_tb`` in ``tb/atb_tile_tb.sv``. It was written from
:doc:`interface`, :doc:`specification` and the bit-exact model, and it reads
the RTL only as the module ``atb_tile``, which it instantiates once as
``dut`` with default parameters. Sign-off runs the same bench on the RTL and
on the synthesized and routed netlists, from random and all-ones start
states. A short four-state simulation adds the check that no control output
is unknown after reset. Unit testbenches of the wrappers, the
accumulator, the arithmetic and the engine are described with their units.

Testbench
=========

Stimulus and expected data
--------------------------

Every block of stimulus comes from the case files in ``tests/cases``, which
the model writes (``make -C tests/cases``). A case directory holds
``kv.hex``, ``rows.hex``, ``drain.hex`` and ``dq.hex`` with the beats of all
its blocks in order, and ``manifest.txt`` with the row count and the five
scale words of each block. The bench writes the block's scales, sends its
2,048 load beats and its rows, and compares every beat that leaves ``dq_`` and
``drain_`` with the model's beat, all 64 bits and ``tlast``. The expected
``dq_tlast`` follows the tiling rule of the interface: the last beat of row
31 of a tile and of the block's last row.

=============  ======  ==========================================================
Case           Rows    Content
=============  ======  ==========================================================
workload       100     scales 2^-3, 2^-2, 2^-6, 2^-10 and 1/8 (q, K, V, dO,
                       softmax), so three full dQ tiles and one of four rows
two_blocks     100+40  the workload's scales, then a block of 40 rows with other
                       K, V and uneven scales and the codes 0x7F, 0xFF, 0x01 and
                       0x86 placed in K and V
short          5       one short tile, with the odd codes
=============  ======  ==========================================================

Bench structure
---------------

The bench generates ``clk`` from ``+period_ns`` (default 1.111 ns) and
``clk_reg`` from ``+reg_period_ns`` (default 10 ns), starting 3.3 ns apart.
All port sampling and driving is done in ``always`` blocks on the clock
edges. The input streams are fed from queues, so a beat is held with its
``tvalid`` until it is taken, and the register port is driven by a small
requester state machine that follows the four-phase handshake. Test sequences
only fill those queues and wait on counters. The expected beats of every
block are queued when the block starts and are dropped when a core reset cuts
the traffic, so any beat that appears after such a reset without a new block
is an error.

Both resets fall 0.1 ns into the run, before the first clock edge, and stay
low for 100 ns. Outputs are judged from 62 ns onwards, after the reset has
acted, so a random or all-ones start of the netlist is never judged.

Pass rule
---------

A run passes when it prints ``BENCH PASS`` as its last line. The first failed
check is printed as a ``MISMATCH`` line with the simulation time, the port and
the expected and seen values, and ends the run 2,000 cycles later with
``BENCH FAIL`` and that first mismatch (``+keep_going`` lets it run on). Every
test has a watchdog of 60 to 300 us of simulated time (``+timeout_us``
overrides it), every register transfer times out after 400 ``clk_reg``
cycles, and every wait for the outputs of a block times out 40,000 cycles
after its rows are sent (80,000 in the stalls run). Each group of checks prints one line.

.. list-table::
   :header-rows: 1
   :widths: 20 60

   * - Plusarg
     - Use
   * - ``+test=NAME``
     - the run, below
   * - ``+period_ns=T``
     - ``clk`` period in ns, added last by the sign-off tool
   * - ``+reg_period_ns=T``
     - ``clk_reg`` period in ns
   * - ``+seed=N``
     - seed of the random stalls and input gaps
   * - ``+sram_fault=P``
     - read by the macro models, and by the bench to know which BIST
       result bit must fail
   * - ``+bist_fail_bit=N``
     - the expected failing bit, for a pattern that the bench cannot map
   * - ``+timeout_us=N``
     - watchdog limit
   * - ``+cases=DIR``
     - another case directory

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Rule in :doc:`interface`
   * - every ``dq_`` and ``drain_`` beat with its ``tlast``
     - streams, the model's beats
   * - no output beat that no block expects
     - streams and resets
   * - a stalled output beat keeps ``tvalid``, data and ``tlast`` until it is
       taken
     - AXI4-Stream
   * - no beat on any stream at a ``clk`` edge while ``rst_n`` is low
     - resets, from the asserting edge
   * - ``reg_ack`` low at every ``clk_reg`` edge while either reset is low
     - resets
   * - ``reg_rdata`` zero while ``reg_ack`` is low
     - register port
   * - ``reg_ack`` rises only while ``reg_req`` is high
     - register port
   * - no ``row_`` beat before the block's 2,048 load beats
     - rows are accepted after the load
   * - ``kv_tready`` rises no earlier than 256 cycles after each core reset
       release
     - resets, bank clear

During a core reset and for eight cycles after it the bench holds
``kv_tvalid``, ``row_tvalid``, ``dq_tready`` and ``drain_tready`` high, so a
handshake output that is not gated by the reset shows as a completed beat.
The design's own assertions (macro port conflicts, commit latency, flush
interlocks, drain and GO order) are live in every run.

Runs
====

The runs are the ``plusargs`` of the bench in ``designs/tile.json``. The last
column names the findings of :doc:`design_review` whose test the run is, or
the rule of :doc:`interface` that it covers.

.. list-table::
   :header-rows: 1
   :widths: 18 64 10

   * - Run
     - Sequence and checks
     - Finding or rule
   * - test=workload
     - The register map (ID, reset values, eight unmapped addresses, writes to
       read-only and unmapped addresses), then the workload block with every
       stream ready. All 3,200 dq and 8,192 drain beats, ROW_COUNT, PERF_ROWS,
       BLOCK_COUNT and an idle STATUS are checked, and ``FIGURE row_interval``
       (at most 768) and ``FIGURE dq_commit_cycles`` (1 to 12) are printed. This
       run gives the activity for power.
     - R1, R3, R4
   * - test=two_blocks
     - Block 0 of two_blocks (100 rows). ``drain_tready`` falls after drain beat
       1,536 (engine 1, dV) for 10,000 cycles. During that stall STATUS must show
       the drain, block 1's scales are written and its 2,048 load beats must be
       taken. Then its 40 rows. Every dq beat of both blocks, with rows 96 to 99
       in a tile of four rows, and all 16,384 drain beats of every engine are
       compared.
     - R5, R7, C1
   * - test=stalls
     - Block 1 of two_blocks. ``dq_tready`` is low for 1, 2, ... 96 cycles after
       each of the first 96 beats, for 128 to 768 cycles every 64 beats, and for
       random 1 to 3 cycles in between. ``drain_tready`` is low for 1 to 64
       cycles after each of the first 64 beats, then for 200 to 800 cycles every
       1,024 beats. ``kv_tvalid`` and ``row_tvalid`` have random gaps. All outputs
       are compared.
     - C2, R1
   * - test=dq_stall
     - Block 1 of two_blocks with ``dq_tready`` low from reset until 6,000 cycles
       after the first flush beat is offered. STATUS must show the flush and the
       loaded block. In the last 1,000 cycles of the stall ``row_tready`` must stay
       low, and at most 36 rows may have been taken (tile 0 and four outstanding
       rows). All outputs are compared after the stall.
     - R1
   * - test=bist
     - A start with the select clear must be ignored. With the select set no
       ``kv_`` or ``row_`` beat may be taken, although both are offered. After
       the start STATUS must show BIST running, BIST_STATUS is polled for bit 16,
       and all nine done bits and all 60 fail bits are checked.
       ``FIGURE bist_cycles`` must lie between 2,560 and 4,000 and within the
       cycles seen at the port. A core reset follows, with the reset value of
       every register, and the short block is compared.
     - BIST
   * - test=bist_fault
     - As bist with ``+sram_fault=u_engine_3.u_dv.u_odd``. Exactly bit 27
       (engine 3, dV odd) of the 60 must fail.
     - BIST
   * - test=core_reset
     - The workload block, with a scale write during it, is cut by ``rst_n``
       (40 ns) after 230 row beats, in row 13 of tile 0. ID is read in the first
       ``clk_reg`` cycle after the release, STATUS must show the bank clear, and
       every register must hold its reset value. The short block is then compared.
       Its rows use the row slots that held the cut tile's sums.
     - R2
   * - test=reg_reset
     - During the short block's load, twelve writes of SCALE_SOFTMAX are cut by
       ``rst_reg_n`` (40 ns) at six ``clk_reg`` cycles and two phases. The value
       read back must be the old or the new one, no stale ``reg_ack`` may appear,
       and the next access starts in the first cycle after the release. The
       block's outputs must be unaffected.
     - resets
   * - test=both_resets
     - Both resets for 40 ns during a load, asserted together, with the core
       reset 7.3 ns later and with it 7.3 ns earlier. Each is followed by a read
       of ID in the first cycle, the bank clear time and the reset values. The
       short block is compared at the end.
     - resets
   * - test=reset_sweep_register
     - ``rst_n`` (40 ns) is asserted 0 to 74 core cycles into a register
       transfer, which takes 72 cycles, at three ``clk_reg`` phases, with writes
       and reads of SCALE_Q in turn. A transfer acknowledged before the reset
       leaves the reset value. One acknowledged after the release takes effect
       (write) or returns the reset value (read). No acknowledge may fall inside
       the reset, and each phase must reach both outcomes.
     - R6
   * - test=reset_sweep_stream
     - At four phases of the ``clk`` cycle, ``rst_n`` cuts a ``kv_`` load, a
       ``row_`` transfer, the ``dq_`` flush and the drain of a one-row block. The
       short block is compared at the end.
     - R6, R2

Results
=======

All eleven runs pass on the RTL. Run times are wall-clock times of the
Verilator binary on a shared machine, build excluded.

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 10

   * - Run
     - Simulated time
     - Wall time
     - Result
   * - test=workload
     - 100 us
     - 3.3 s
     - pass
   * - test=two_blocks
     - 153 us
     - 6.0 s
     - pass
   * - test=stalls
     - 58 us
     - 2.6 s
     - pass
   * - test=dq_stall
     - 53 us
     - 1.4 s
     - pass
   * - test=bist
     - 23 us
     - 0.8 s
     - pass
   * - test=bist_fault
     - 4 us
     - 0.2 s
     - pass
   * - test=core_reset
     - 31 us
     - 0.8 s
     - pass
   * - test=reg_reset
     - 17 us
     - 0.4 s
     - pass
   * - test=both_resets
     - 26 us
     - 0.7 s
     - pass
   * - test=reset_sweep_register
     - 59 us
     - 1.4 s
     - pass
   * - test=reset_sweep_stream
     - 63 us
     - 1.5 s
     - pass
   * - total
     - 587 us
     - 19 s
     - 

The sign-off bench check (``--only design,bench``) passes all eleven runs
and measured 15.8 s of simulation for them together, within its 40 s. The
build takes about 90 s with three jobs.

=========================  ======  =====  =============================================
Figure                     Value   Limit  Source
=========================  ======  =====  =============================================
``row_interval``           768     768    (PERF_LAST_ROW - PERF_FIRST_ROW) / 99 =
                                          (81,537 - 5,505) / 99, rounded up
``dq_commit_cycles``       11      12     PERF_COMMIT_MAX
``bist_cycles``            2,567   4,000  BIST_CYCLES
=========================  ======  =====  =============================================

The workload, core_reset, bist, two_blocks and reset_sweep_stream runs also
pass with every register and macro word starting random
(``+verilator+rand+reset+2``, two seeds) and all ones
(``+verilator+rand+reset+1``) when the design's assertions are compiled out.
With the assertions in, a random start stops at the first clock edge, see
`Open items`_.

Checks seen to fail
===================

Each defect below was put into a copy of the RTL under ``build/`` and the run
named beside it failed with the message shown. The R7 copy also had the
design's GO assertion and the engine's drain assertion removed, and was built
with ``--no-assert``, so that the bench alone had to find the overwritten
sums.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Defect
     - Run
     - First mismatch
   * - bank clear writes no zeros (R2)
     - core_reset
     - short block dq row 0 beat 0 is ``bd373f0bbc1db441``, expected
       ``bd010578bc144272``
   * - core reset kept out of the ``clk_reg`` acknowledge path (R6)
     - reset_sweep_register
     - ``reg_ack`` high while ``rst_n`` is low
   * - flush only after a 32nd row (R5)
     - workload
     - 128 dq beats missing, the next being tile 3 row 96 beat 0
   * - ``dq_tvalid`` not gated by the reset
     - reset_sweep_stream
     - ``dq_`` beat sent while ``rst_n`` is low
   * - GO sent during the drain (R7)
     - two_blocks
     - drain beat 1,936 (engine 1, dV key 12), and 1,666 more beats wrong

The other checks were first exercised against a behavioural stand-in of the
tile with one defect at a time: an ungated or stale ``reg_ack``, a bank clear
of 100 cycles, a read alias of address 0x208, a wrong BIST fail bit, BIST_CYCLES
of 4,100, a flipped drain bit, ``drain_tlast`` one beat early, an ungated
``row_tready``, a ``dq_tdata`` that changes while stalled, rows taken during a
``dq_`` stall, and a scale reset value one bit off. Each failed its run.

Four-state reset simulation
===========================

``tests/xcheck/run.sh`` runs ``atb_tile`` in the four-state simulator with the
bench ``tests/xcheck/atb_tile_xcheck_tb.sv``. Every flip-flop and macro word
starts unknown. Both resets are low from time zero for their minimum length
of 40 ns with both clocks running, and all inputs are known. From 5 ns into the
reset the five handshake outputs must be 0, and from the release onwards
none of ``row_tready``, ``kv_tready``, ``drain_tvalid``, ``drain_tlast``,
``dq_tvalid``, ``dq_tlast`` and ``reg_ack`` may be unknown at any change or
clock edge. Two register reads and 2,000 core cycles follow. The script
takes an optional source root, so a copy of the RTL can be checked, and exits
non-zero on a failure.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Source
     - Result
     - Output
   * - ``rtl/``
     - pass
     - ID 0x41544201 at 93 ns, STATUS 0x1 (bank clear) at 183 ns
   * - copy with the reset of the register port's acknowledge flip-flop
       removed
     - fail
     - ``reg_ack`` unknown from 53.3 ns, 21 checks failed

Open items
==========

* With a random two-state start (``+verilator+rand+reset+2``) the RTL stops
  at the first clock edge on its own assertions, for example
  ``lanes touched dK or dV during the drain`` in ``atb_engine`` and the commit
  latency check in ``atb_dq_accum``. The engines receive the core reset
  through the band pipeline, so they run a few cycles on their start state
  before it arrives, and the assertions are enabled by a reset that is not yet
  valid. The outputs are correct in these runs. The four-state simulation
  shows the same assertions when the resets are first asserted a few clock
  cycles after time zero.
* The gate-level runs on the synthesized and routed netlists have not yet
  been made with this bench.
* Not exercised by any run: a BIST start during traffic, a register access
  while BIST runs, a fault in a dQ bank (the documents give no instance name
  for the spine macros, so ``+bist_fail_bit`` must be set for such a
  pattern), and scan, which has its own shift simulation.
