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
       result bit must fail: ``u_engine_E.`` with a macro name gives bit
       ``7E+m``, ``g_bank[B].`` gives bit ``56+B``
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

Design assertions
-----------------

The design's own assertions (macro port conflicts, commit latency, flush
interlocks, drain and GO order, the engine's schedule) are live in every run
once their module has seen its reset. Each module that holds assertions has
two registers that only the assertions read, ``reset_history_q`` (the last
four samples of the local reset) and ``reset_seen_q``, which is set when the
reset has been asserted at four clock edges in a row. A check is evaluated
only while the reset is released and ``reset_seen_q`` is set.

Four samples are needed because a reset that crosses stages without reset
shows their power-up values first. The engine's reset passes the two band
stages and its own input register, and the spine's passes the two stages of
the core synchronizer, so at most three samples can come from the start
state. Both registers have a declaration initializer of zero, which
Verilator keeps under ``+verilator+rand+reset`` (only variables without one
are randomized) and which the four-state simulator keeps as well. Synthesis
removes the registers, because nothing but the assertions reads them.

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
     - Block 0 of two_blocks (100 rows). From drain beat 200, block 1's scales
       are written and its load starts, so load beats meet the DRAIN operations
       of the broadcast. A load beat is offered every other cycle, and the
       phase turns after drain beat 1,536, so the DRAIN requests of engines 1
       and 2 each come one cycle after a taken load beat, with none taken in
       their own cycle, and wait two cycles. The drain must reach beat 3,584
       (engine 3, dV) within 20,000 cycles. ``drain_tready`` then falls for
       10,000 cycles, during which STATUS must show the drain and by whose end
       all 2,048 load beats must be taken. Then its 40 rows. Every dq beat of
       both blocks, with rows 96 to 99 in a tile of four rows, and all 16,384
       drain beats of every engine are compared, so the new scales must not
       reach block 0's drain.
     - R5, R7, C1
   * - test=stalls
     - Block 1 of two_blocks. ``dq_tready`` is low for 1, 2, ... 96 cycles after
       each of the first 96 beats, for 128 to 768 cycles every 64 beats, and for
       random 1 to 3 cycles in between. ``drain_tready`` is low for 1 to 64
       cycles after each of the first 64 beats, then for 200 to 800 cycles every
       1,024 beats. ``kv_tvalid`` and ``row_tvalid`` have random gaps, and the
       rows are offered from the first load beat on: no row beat may be taken
       before the 2,048th load beat, and STATUS read during the load must not
       show the block loaded. All outputs are compared. After a core reset,
       blocks of 1, 2 and 1 rows (tile_tails block 1, small_blocks blocks 0
       and 1) are sent as soon as they are taken, and ``drain_tready`` falls
       at block 0's drain beat 8,177 for 8,000 cycles, by whose end ROW_COUNT
       must show block 1's rows finished and BLOCK_COUNT 0; then it is high on
       half the cycles at random. BLOCK_COUNT must read 1 right after block 0's
       beat 8,191 has left and 3 after the three drains.
     - C2, R1, BLOCK_COUNT
   * - test=dq_stall
     - Block 1 of two_blocks with ``dq_tready`` low from reset until 6,000 cycles
       after the first flush beat is offered. STATUS must show the flush and the
       loaded block. In the last 1,000 cycles of the stall ``row_tready`` must stay
       low, and at most 36 rows may have been taken (tile 0 and four outstanding
       rows). All outputs are compared after the stall. After a core reset,
       blocks of 33, 1 and 2 rows (tile_tails blocks 0 and 1, small_blocks
       block 0) are sent as soon as they are taken, and ``dq_tready`` falls at
       beat 40 of tile 0's flush for 12,000 cycles, by whose end BLOCK_COUNT
       must be 1 and STATUS must show the next block loaded and a flush: the
       starts of tiles 1 and 2 then wait behind tile 0's. After another reset,
       blocks of 33 and 1 rows with ``dq_tready`` high on 6 % of the cycles at
       random. Every dq and drain beat and the counters are compared.
     - R1, stalled ``dq_``
   * - test=bist
     - A start with the select clear must be ignored, both as a write of 0x2
       and as a write of 0x3, which sets the select and must leave BIST idle.
       With the select set no ``kv_`` or ``row_`` beat may be taken, although
       both are offered. After the start STATUS must show BIST running,
       BIST_STATUS is polled for bit 16, and all nine done bits and all 60
       fail bits are checked. ``FIGURE bist_cycles`` must lie between 2,560
       and 4,000 and within the cycles seen at the port. BIST is then started
       again without a reset, once after the run and once after the engines'
       controllers of a new run have finished: right after each start
       BIST_STATUS bits 16 and 8:0 must be clear and STATUS must show BIST, and
       the results and BIST_CYCLES are checked as before. A core reset follows,
       with the reset value of every register, and the short block is
       compared.
     - BIST
   * - test=bist_fault
     - With ``+sram_fault=u_engine_3.u_dv.u_odd``. The workload block streams
       until 300 beats of tile 0's flush have left, then the select is
       written and BIST is started. No ``kv_`` or ``row_`` beat may be taken
       after the select's acknowledge, although both stay offered. While the
       controllers run, STATUS must show BIST and the loaded block, ID is
       read, and SCALE_DO is written and read back. Exactly bit 27 (engine 3,
       dV odd) of the 60 must fail, and the flush must end with tile 0,
       1,024 beats with one ``tlast``. Output data are counted and not
       compared, because the faulty macro spoils them. A core reset follows
       with the reset value of every register.
     - BIST, requests that meet
   * - test=bist_fault (bank)
     - As bist_fault with ``+sram_fault=g_bank[2].u_bank.u_sram``, a fault in
       spine bank 2, whose bit 58 (BIST_FAIL1 bit 30) alone must fail.
     - BIST
   * - test=core_reset
     - The workload block, with a scale write during it, is cut by ``rst_n``
       (40 ns) after 230 row beats, in row 13 of tile 0. ID is read in the first
       ``clk_reg`` cycle after the release, STATUS must show the bank clear, and
       every register must hold its reset value. The short block is then compared.
       Its rows use the row slots that held the cut tile's sums. The short block
       follows once more with SCALE_SOFTMAX set to a NaN (0x7FC00000), and every
       dq and drain word must be 0x7FC00000, which the model gives as well.
     - R2, NaN
   * - test=reg_reset
     - During the short block's load, twelve writes of SCALE_SOFTMAX are cut by
       ``rst_reg_n`` (40 ns) at six ``clk_reg`` cycles and two phases. The value
       read back must be the old or the new one, no stale ``reg_ack`` may appear,
       and the next access starts in the first cycle after the release. The
       block's outputs must be unaffected. Then 48 requests meet a reset: for
       ``rst_reg_n`` and for ``rst_n``, at three ``clk_reg`` phases, a read of
       SCALE_K is acknowledged and held through the reset and 0 to 5 edges
       after the release, or held until acknowledged again, or raised before
       the reset and lowered during it. Once ``reg_ack`` is low the next read
       of ID starts after one or two edges and must return ID, and a write and
       read of SCALE_Q and a read of SCALE_K follow. A held read that is
       acknowledged again after ``rst_reg_n`` must return SCALE_K, and one
       held through ``rst_n`` must get no second ``reg_ack`` within 20 edges.
       Last, 21 requests are acknowledged, taken at the next edge with
       ``reg_ack`` still high, and held while the port changes to a write of
       0x64BAEE1C to SCALE_K, from a write of SCALE_Q or a read of SCALE_V, or
       keeps the fields. With ``rst_n`` alone, 1 ps after that edge and with
       the request held 1 to 4 edges after the release, no ``reg_ack`` may
       rise and SCALE_Q, SCALE_K and SCALE_V must read 1.0. With both resets
       in three orders, the request must be served as a new one with the
       fields then on the port. At the end, ``clk_reg`` runs at 0.3, 0.7 and
       2.3 ns in turn. At each period the five scales are written with new
       values, and ID, the scales, address 0x3FF and SCALE_K are read, then
       SCALE_V is written and SCALE_SOFTMAX, SCALE_V and BIST_CTRL are read.
       Consecutive reads name registers of different values, so a read that
       returns the data of the access before it fails. At 0.3 ns the port
       takes the read data within the core cycle after the core's
       acknowledge.
     - resets, register port
   * - test=both_resets
     - Both resets for 40 ns during a load, asserted together, with the core
       reset 7.3 ns later and with it 7.3 ns earlier. Each is followed by a read
       of ID in the first cycle, the bank clear time and the reset values. The
       short block is compared after them. Then the commit monitor is read: the
       short block starts twice more, each time after a core reset and with its
       load started 1,000 cycles after the release, and each pass is cut by a
       core reset once PERF_FIRST_ROW has been read. In the second pass,
       PERF_COMMIT_MAX is requested 791 cycles before the count that the first
       pass read from PERF_FIRST_ROW, so that the core samples it in the middle
       of the 12 cycles between the first commits of banks 0 and 1, and it must
       read 1 to 12. PERF_FIRST_ROW must be the same in both passes.
     - resets, PERF_COMMIT_MAX
   * - test=reset_sweep_register
     - ``rst_n`` (40 ns) is asserted 0 to 92 core cycles into a register
       transfer, which takes 90 cycles, at three ``clk_reg`` phases, with writes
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

All twelve runs pass on the RTL. The table gives the sign-off command's bench
check alone (``--only design,bench`` with four jobs, on commit 541439e, with
the machine otherwise idle). Wall times are those of the Verilator binary,
build excluded.

.. list-table::
   :header-rows: 1
   :widths: 40 20 15 10

   * - Run
     - Simulated time
     - Wall time
     - Result
   * - test=workload
     - 101 us
     - 3.9 s
     - pass
   * - test=two_blocks
     - 153 us
     - 6.0 s
     - pass
   * - test=stalls
     - 119 us
     - 4.7 s
     - pass
   * - test=dq_stall
     - 180 us
     - 7.2 s
     - pass
   * - test=bist
     - 33 us
     - 1.4 s
     - pass
   * - test=bist_fault (engine 3, dV odd)
     - 37 us
     - 1.5 s
     - pass
   * - test=bist_fault (bank 2)
     - 37 us
     - 1.5 s
     - pass
   * - test=core_reset
     - 83 us
     - 3.3 s
     - pass
   * - test=reg_reset
     - 58 us
     - 2.2 s
     - pass
   * - test=both_resets
     - 38 us
     - 1.5 s
     - pass
   * - test=reset_sweep_register
     - 87 us
     - 3.3 s
     - pass
   * - test=reset_sweep_stream
     - 63 us
     - 2.5 s
     - pass
   * - total
     - 989 us
     - 39.0 s
     -

Together the twelve runs stay within the 40 s that the sign-off command
advises when the machine is otherwise idle. In the whole sign-off run R16
(commit 95fb154), beside the layout and the project's own checks, they took
47 s for the tile and 48 s for the engine, and the command noted that over
40 s gate-level and mutant runs become slow. The clock ratio sweep at the end
of reg_reset adds about 1 us of simulation. When ``designs/tile.json`` held
eleven runs, the sign-off bench check (``--only design,bench``) measured 23.3 s of simulation for them together,
against 16.7 s before the longer bist_fault, core_reset and two_blocks runs,
and the build took about 60 s with four jobs.

When the commit monitor was added at the end of both_resets, the run simulated
36.2 us in 2.5 s on its own (commit ece367b, on a machine with a load of about
9), and it passes from random starts (``+verilator+rand+reset+2``
with seeds 4, 5 and 6) and from all ones.

=========================  ======  =====  =============================================
Figure                     Value   Limit  Source
=========================  ======  =====  =============================================
``row_interval``           768     768    (PERF_LAST_ROW - PERF_FIRST_ROW) / 99 =
                                          (82,029 - 5,997) / 99, rounded up
``dq_commit_cycles``       11      12     PERF_COMMIT_MAX
``bist_cycles``            2,567   4,000  BIST_CYCLES
=========================  ======  =====  =============================================

Random and all-ones starts
--------------------------

All twelve runs pass with the design's assertions compiled in, from random
starts (``+verilator+rand+reset+2`` with ``+verilator+seed+4``, 5 and 6, the
seeds that the sign-off gate-level check uses) and from all ones
(``+verilator+rand+reset+1``), 48 runs in all. Before the assertion enable,
every one of them stopped at the first clock edges, for example on
``lanes touched dK or dV during the drain`` in ``atb_engine``,
``softmax wrote a bank that the lanes are reading`` in
``atb_engine_results`` and ``partial sent without a grant of its bank`` in
``atb_engine_sender``.

A scratch top that leaves both resets released for 3, 10 or 40 clock cycles
after time zero, asserts them for 40 ns and then idles for 3,000 cycles
passes from eight random seeds at each delay and from all ones. The RTL
without the enable fails the same 24 random starts, mostly in
``atb_engine_sender`` and ``atb_engine_softmax``, and the all-ones start in
``atb_sequencer``. Two copies of the RTL with a defect show that the
assertions still act after the enable: GO sent during a drain stops
two_blocks on ``GO before the drain finished`` (``atb_sequencer``), and an
engine that ignores GO stops it on ``lanes touched dK or dV during the
drain`` (``atb_engine``), both from a random start.

Coverage
========

Line and branch coverage is measured by ``signoff run signoff/tile.toml
--only coverage`` over the runs of ``designs/tile.json``, with the instances
of a module counted as one.

=====================  ===================  ===================  ======
Measure                Before (11 runs)     After (11 runs)      Bar
=====================  ===================  ===================  ======
lines                  99.69 % (1957/1963)  99.91 % (2110/2112)  90 %
branches               99.38 % (957/963)    99.70 % (998/1001)   90 %
=====================  ===================  ===================  ======

The NaN block of core_reset reaches the NaN arms of ``atb_fp32_exp`` and
``atb_fp32_mul_fp8``. The test-mode arm of ``atb_reset_sync`` left the count
when the bypass became a kit cell. The point counts grew with the assertion
enables and with the carry-save multiplier.

The coverage check of the tile's whole sign-off runs R15 and R16 measures lines at 100 %
(2,135 of 2,135) and branches at 99.80 % (1,007 of 1,009) over the twelve runs. The
range_ends case of core_reset reaches the overflow to infinity of
``atb_fp32_add.sv:151``, and two branches stay uncovered.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Branch
     - Reason
   * - ``atb_block_context.sv:107``, the arm after ``busy_q``
     - The context registers are clocked through a gate that is enabled only
       by ``sample``, ``busy_q`` or the reset, so the remaining arm needs
       ``test_mode``, which only scan sets.
   * - ``atb_dq_bank.sv:110``, the hazard forward
     - A bank takes one message a round of 6 cycles, and an engine works on
       dQ groups two apart from its neighbour's (group = round + 2
       ``engine_id``). Two messages to one word are therefore at least 42
       cycles apart in every run, long ``dq_`` stalls included, while the
       forward serves a distance of 6. The spacing check below measures 42
       in every run. The forward is covered by the unit testbench
       ``atb_dq_accum_tb`` (``tests/dq/run.sh``), whose run ``+test=skew``
       fails unless a partial is forwarded in flight.

Bank spacing
------------

The tile's schedule never lets a bank use its forward, so every tile run
checks instead that two messages to one word of a dQ bank are further apart
than the bank's read-to-write-back delay of 8 cycles (``READ_LATENCY`` +
``ADD_LATENCY`` + 2). ``tests/spacing/run.sh`` builds the bench with the
checker ``tests/spacing/atb_dq_spacing.sv`` bound into every
``atb_dq_bank``, runs the twelve runs of ``designs/tile.json`` and fails a
run that does not pass, that trips the checker, or in which fewer than four
banks report their closest distance at the end. The checker is armed after
four reset samples and forgets every word while the bank's reset is low.

The sign-off bench check refuses a bench that reaches inside the design
(``bench/inside`` of the design check, seen with the bind placed in
``tb/atb_tile_tb.sv``), so the checker has its own script. It is not part of
the sign-off command's bench, gate-level or mutant runs, and it does not run
on netlists.

=============================  ========  ================  ======
Run                            Messages  Closest (cycles)  Result
=============================  ========  ================  ======
workload                       51,200    42                pass
two_blocks                     71,680    42                pass
stalls                         20,480    42                pass
dq_stall                       20,480    42                pass
bist                           2,560     42                pass
bist_fault (engine 3, dV odd)  17,920    42                pass
bist_fault (bank 2)            17,920    42                pass
core_reset                     10,208    42                pass
reg_reset                      2,560     42                pass
both_resets                    2,560     42                pass
reset_sweep_register           0         none              pass
reset_sweep_stream             6,568     42                pass
=============================  ========  ================  ======

The figures are from commit a1868c7. At commit ece367b the twelve runs pass
again, both_resets with 3,728 messages (the commit monitor's two passes added)
and core_reset with 15,840 (the range_ends blocks), both with a closest distance
of 42. On a copy of ``atb_dq_xbar.sv`` that
drops the dimension bits from the word address, so that the eight groups of a
slot share one word, 11 of the 12 runs fail at the first repeat with
``word 0 hit again 6 cycles after its last message, write-back takes 8``.
reset_sweep_register sends no partial and passes.

Mutants
=======

Mutants are drawn and run by ``signoff run signoff/tile.toml --only
mutants``, which took 879 s before and 867 s after the first bench changes
with four cores, and 727 s with eight cores after the DRAIN wait of
two_blocks (commit b97ad3a). The draw covers every module of the tile, the
engine's included.

=============  ===============  ===============  ================  ===============  ================  ======
Draw           Before           After stalls     After DRAIN wait  After range end   After commit      Bar
                                                                                     monitor
=============  ===============  ===============  ================  ===============  ================  ======
all modules    26 of 30 caught  26 of 30 caught  27 of 30 caught   28 of 30 caught  29 of 30 caught   26
control        17 of 20 caught  18 of 20 caught  18 of 20 caught   18 of 20 caught  18 of 20 caught   14
=============  ===============  ===============  ================  ===============  ================  ======

The column after range end is the draw on the branch that added the range_ends case to core_reset
(``--only bench,mutants``, 975 s with four cores): mutant 3 is caught by core_reset.
The next is ``--only lock,design,bench,coverage,mutants`` on commit ece367b (1,108 s for
the mutants with four cores, on a machine with a load of about 9): mutant 25 is caught by
both_resets (``BENCH FAIL PERF_COMMIT_MAX 0 between the first commits of banks 0 and 1,
expected 1 to 12``). The survivors there are 24 in the draw over all modules and 93 and
109 in the control draw. In the same run, beside the coverage runs, the twelve bench
runs took 40.4 s of simulation together, at the 40 s that the sign-off command advises.
Alone (``--only bench`` on commit d8ce498, same machine) they took 32.9 s, against
23.3 s measured earlier on a quieter machine. The tile's whole run in the release run
R12 (commit 9b30036, eight cores, another machine) caught 29 of 30 and 18 of 20, with the
same survivors (24; 93 and 109), mutant 20 replaced as equivalent, and 31.2 s of
simulation for the bench runs. The tile's whole runs in the release runs R14 (commit
a032491) and R15 (commit 9322758) and the whole run R16 (commit 95fb154) give the same
draw result, 29 of 30 and 18 of 20 with survivors 24, 93 and 109 and mutant 20 replaced
as equivalent, with 38.7, 37.9 and 47 s of simulation for the bench runs.

One further mutant of the draw over all modules was proved equivalent and
replaced. The mutant that ends a load at every beat is now caught by stalls.
Mutant 15 (``atb_drain.sv:98``, the hold value of ``request_waiting_q``
inverted, so that the flag toggles while a DRAIN request waits) survived
while every DRAIN request left the broadcast one or three cycles after it was
made. two_blocks now makes the requests of engines 1 and 2 wait two cycles,
and fails on the mutant with ``only 3072 drain beats within 20000 cycles,
expected 3584``, both on a copy of the RTL changed by hand and on the draw's
own netlist of it: the repeated request gives engine 2 a second DRAIN while it
drains, and the drain stops there. Mutant 3 (``atb_fp32_add.sv:94``) is
caught by the range_ends blocks at the end of core_reset, on a copy of the RTL
changed by hand (``MISMATCH range_ends block 0 dq tile 0 row 0 beat 31``) and in
the draw. Mutant 25 (``atb_dq_accum.sv:252``, bank 0's maximum left out of
PERF_COMMIT_MAX) is caught by the commit monitor at the end of both_resets, on a
copy of the RTL changed by hand (``PERF_COMMIT_MAX 0 between the first commits of
banks 0 and 1, expected 1 to 12``) and in the draw. The three that survive are listed below, each
with the reason that no port shows it. None of them is proved equivalent. The
proofs of ``make equiv-mutant-NUMBER-TOP`` and the counterexamples they gave are
described in the next section.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why it survives
   * - 24, ``atb_dq_xbar.sv:52``, ``part_row_end`` of bank 0 stuck at 0
     - An engine marks the row end only on its bank-3 partial, so bank 0
       never carries it.
   * - 93, ``atb_engine_dot.sv:68``, ``waiting_q`` never set
     - The staging read is repeated while K is busy, so with the lanes running
       the dot products of a row take 617 cycles instead of 417. They still
       end inside the 768 cycles of the row before, so the lanes start at the
       same cycle and no port changes.
   * - 109, ``atb_engine_softmax.sv:99``, the load of ``centered_q``
       inverted
     - ``add_y`` holds the centred value for the cycles before its use, and
       keys are far enough apart that no other key's value replaces it.

Proofs of the survivors
-----------------------

``make equiv-mutant-NUMBER-TOP`` applies the change listed for the mutant in
``tests/mutants/survivors.tsv`` to a copy of the RTL, synthesizes the copy
at module ``TOP`` and compares it with the original RTL from reset, with
registers free and the macros as boxes. The copies of 24 and 92 are wider
than the draw's mutant: 24 clears the row end of bank 0 for all eight
engines, and 92 changes only ``u_key`` through a parameter of the copy. None
of the survivors is proved. Each proof first had 240 s of wall time on four
threads (300 s for 25), on the RTL of commit a1868c7. Mutants 92 and 109 were run again
with 3,600 s and two threads each on commit aef91e6, whose RTL is the same: 92 ended not
equivalent after 2,443 s, where 240 s had left it undecided, and 109 stayed undecided
(2,437 s used, the search's share). A third proof of 109, by hand
with 1,800 s and the checker's option that lets registers that the reset leaves unset take
any value chosen after reset, was also undecided.

The proofs of 25, 91, 92 and 93 were run once more on commit dad8b2f, whose RTL is
that of a1868c7 and whose proofs also write the waves of a difference
(``diff.vcd`` beside the report). 25, 91 and 93 had 1,800 s and one thread each
and 92 had 3,600 s and two threads, all four side by side. Each ended not
equivalent again. The inputs of each trace were
then replayed cycle by cycle in the simulator on the original RTL and on the
mutant's copy, with the macro models, from the same reset.

=======  ===================  ===========  ========================================
Mutant   Top                  Time used    Difference in the trace
=======  ===================  ===========  ========================================
25       ``atb_dq_accum``     65 s         ``perf_commit_max[0]``, 17 cycles after
                                           the reset
91       ``atb_engine``       288 s        the dK even macro's ``ce_in``, 6 cycles
                                           after the reset
92       ``atb_engine``       2,434 s      the dK even macro's ``wd_in[246]``, 303
                                           cycles after the reset
93       ``atb_engine``       327 s        the staging macro's ``ce_in``, 6 cycles
                                           after the reset
109      ``atb_engine``       not run      undecided in the earlier runs, no
                                           relation between the registers found
24       ``atb_tile``         not run      needs the engines' senders and the spine
=======  ===================  ===========  ========================================

The macros are boxes whose input pins are compare points and whose outputs are
free in every cycle. The proofs of the engine also leave ``engine_id``,
``test_mode`` and ``bist_mode`` free, and the traces change them from cycle to
cycle, although the tile ties the first and holds the others static. The
outcome of each trace is below.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Inputs that make the difference
     - Outcome
   * - 25
     - ``link_valid`` of several engines during the bank clear, with no grant.
       Engine 0's partial reaches bank 0 in round 0, six cycles after the
       release, and commits there before any other bank takes one, so
       PERF_COMMIT_MAX reads 11 in the original and 0 in the copy. The
       slot-table assertion (``partial of engine 0 off its slot``) fails on the
       same inputs. The replay gives the same difference.
     - The trace is excluded: an engine sends a partial only on a grant (the
       specification, chapter Engine and spine interface, section Partials
       and grants), and no grant is given during the bank clear (the dQ
       accumulator chapter, section Slot table). The difference itself is
       reached by the tile. After every core reset the first partial of the
       first row reaches bank 0 alone, and bank 1 takes its first one 12
       cycles later, because every engine is granted its banks in the order 0
       to 3, 12 cycles apart (same section). For those 12 cycles the copy
       reads 0, where PERF_COMMIT_MAX trails the commit by three cycles (the
       dQ accumulator chapter, section Monitors). The commit monitor check at
       the end of both_resets reads it there and catches the mutant.
   * - 91
     - DRAIN for the engine in the second cycle after the release and again
       two cycles later, while the first drain's read is in flight. The
       original clears ``flight_q`` and issues the next dK read, the copy keeps
       the read in flight and issues none. The engine's assertion ``drain
       started while draining`` fails on the same inputs. The replay gives the
       same difference.
     - Excluded. The spine sends DRAIN to engines 0 to 7 once each, engine
       ``e`` only after engine ``e - 1`` has received all its credits, and a
       drain starts only when the block's last row has finished its updates,
       which the next block's first row cannot do before GO, sent after the
       last beat of the drain (the spine chapter, section Sequencer,
       Interlocks). An engine's reads all land before its last beat leaves, so
       ``flight_q`` is zero at every DRAIN that the spine can send. Not caught.
   * - 92
     - ROW_LAST in almost every cycle, with no load, and ``bist_mode`` changing
       from cycle to cycle. At the end the K macro's ``rd_out`` differs from
       the word that ``rd_data_q`` holds in a cycle with no read, the copy
       loads it and the original does not, and the difference reaches the dK
       write data. The replay, with the macro models filled from a random
       two-state start, shows no difference in the K macro's read data or at the
       dK even macro's pins in any of the 307 cycles.
     - An artefact of the set-up. The box lets ``rd_out`` change in a cycle
       with ``ce_in`` low, where the macro keeps its value (the chapter
       Memories, BIST, resets and clocks, section Macros), so a read data
       register that loads in every cycle loads the word it already holds.
       The trace's inputs are excluded as well: ROW beats are at least two
       cycles apart, rows come only after a load (the specification, section
       Broadcast operations, and the spine chapter, section Interlocks), and
       ``bist_mode`` is the BIST select, which only a register write changes
       (the specification, section Clocks, resets and modes). Not caught.
   * - 93
     - ROW_LAST in the first cycle after the release, with no load and no row
       beats, which starts the dot products, then a KV beat that writes K in
       the cycle in which the dot-product unit reads staging. The original
       reads K in the next cycle without a staging read, the copy reads
       staging again. The replay gives the same difference.
     - The trace is excluded: rows come only after a load, and K is written
       only during a load, when no row is in the engine (the engine chapter,
       section Staging port). The copy's own change is reached by the tile
       whenever a staging read of the dot-product unit falls in a cycle in
       which the lanes read K (the engine chapter, section Macro ports). It
       costs time alone, 617 instead of 417 cycles for a row's dot products
       in engine 0 of the workload run on a copy changed by hand (the first
       row, with the lanes idle, takes 314 in both), and the row
       interval stays 768. The lanes could start later only for a row that
       arrives late in the row before, and no rule of the interface bounds
       that delay. Not caught.

The replays start from reset with the macro models, so the differences of 25,
91 and 93 come neither from a free start value of a register nor from the
registers of the reference that found no partner in the copy's netlist (340 or
341 in the engine's proofs, 187 in the accumulator's). That of 92 comes from the
free output of the K macro's box. The differences of 91, 92 and 93 are at macro
pins, which the proofs compare as outputs. No tile test catches 91, 92 or 93.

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
   * - ``row_tready`` not gated by the BIST select
     - bist_fault
     - 0 ``kv_`` and 85 ``row_`` beats accepted after the BIST select was
       acknowledged
   * - ``dq_tvalid`` held low while the select is set
     - bist_fault
     - 303 ``dq_`` beats with 0 ``tlast`` after a BIST start during the
       flush, expected tile 0's 1,024 with one
   * - scale writes ignored while BIST runs
     - bist_fault
     - SCALE_DO written during BIST reads ``3a800000``, expected
       ``40800000``
   * - a write of 0x3 starts BIST with the select clear
     - bist
     - STATUS ``00000010`` after a start that set the select, expected BIST
       idle
   * - spine bank fail bits not reported
     - bist_fault (bank 2)
     - BIST macro 58 (spine bank 2): fail bit 0, expected 1
   * - STATUS bit 1 set during the load
     - stalls
     - STATUS ``00000002`` after 560 of 2,048 load beats, expected the loaded
       bit clear
   * - exponential of a NaN gives +inf
     - core_reset
     - NaN block drain beat 521 is ``ff8000007fc00000``, expected
       ``7fc000007fc00000``
   * - no load accepted while a drain runs
     - two_blocks
     - the second block's load stands at 0 beats after the stalled drain
   * - PERF_COMMIT_MAX without bank 0's maximum (mutant 25)
     - both_resets
     - PERF_COMMIT_MAX reads 0 between the first commits of banks 0 and 1,
       expected 1 to 12
   * - core read data loaded outside accesses (``atb_reg_file``, the load
       condition of ``core_rdata`` inverted)
     - reg_reset
     - at ``clk_reg`` 0.3 ns, ID reads ``00000000`` and each later read
       returns the register of the read before it

The copy with the inverted ``core_rdata`` load passes the other eleven runs
and the periods of 0.7 and 2.3 ns. Its read data register loads the
addressed register in every cycle except at the access, so in the first core
cycle of the acknowledge it still holds the register that the access before
addressed. A read is then wrong only when the port takes the data in that
cycle, which needs three ``clk_reg`` edges within it, or when the register
changes between the access and the take. At the rated 10 ns the
take comes at least two ``clk_reg`` cycles after the acknowledge, and no
run reads a register whose change in that window it can predict.

The mutant of the broadcast that ends a load at every beat
(``kv_beat_q == 11'd2047`` stuck at 1) is caught by stalls, which now offers
rows during the load: a row beat is accepted after one load beat.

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
     - ID 0x41544201 at 103.3 ns, STATUS 0x1 (bank clear) at 213.3 ns
       (run R15)
   * - copy with the reset of the register port's acknowledge flip-flop
       removed
     - fail
     - ``reg_ack`` unknown from 53.3 ns, 21 checks failed

Open items
==========

* The range_ends case (two blocks at the end of core_reset) holds operands and
  results with exponent fields 1 and 2, flushed results, sums past the largest
  finite value, and rows whose L or D is infinite, NaN or subnormal. No tile case
  holds a row with L a NaN (it would make the whole block's dK and dV NaN and hide
  the other checks), or infinite or zero scales; the specification states those
  results only.
* Engine mutant 6 fails on a copy of the RTL changed by hand
  (``MISMATCH range_ends block 1 dq tile 0 row 0 beat 17``). Engine mutant 13
  (``atb_fp32_mul.sv:50``, the NaN test of the softmax multiplier's first operand
  ignoring bit 13) cannot be caught from the tile's ports: that operand comes only
  from the block context's multiplier and the exponential, which give no NaN other
  than 0x7FC00000, or from scan.
* The engine's own draw catches 29 of 30 mutants and 18 of 20 control mutants
  in the engine's whole run of the release candidate RC1, in the release runs R12,
  R13, R14 and R15 and in the whole run R16, with ``bist_mode`` timed in ``func``
  (28 of 30 in run R7, before mutant 6 was caught). Besides 13 above, two survive. The
  proofs of 91 and 92 end not equivalent, and their counterexamples (section
  Proofs of the survivors) need a second DRAIN during a drain (91), which the spine never
  sends, and a change of the K macro's read data without a read (92), which the
  macro never makes:

  .. list-table::
     :header-rows: 1
     :widths: 40 60

     * - Mutant
       - Why it survives
     * - 91, ``atb_engine_drain.sv:61``, the start branch of ``flight_q``
         never taken
       - A drain starts only with no read in flight, so ``flight_q`` is
         already zero and shifting it gives the same value as clearing it.
     * - 92, ``atb_sram_128x64.sv:84``, ``capture_q`` of the K macro stuck
         at 1
       - The read data register then loads every cycle. The lanes and the
         dot product sample it at a fixed latency after each of their reads,
         when it holds that read's data either way, and between reads the
         macro keeps ``rd_out``, so the register loads the word it holds.

* The sign-off command's ``gatesim`` check runs this bench on the netlists of
  both levels from random and all-ones starts (24 of 24 runs pass on each level
  in runs R15 and R16); the runs by hand described above are not repeated there.
* Scan is not exercised here and has its own shift simulation.
