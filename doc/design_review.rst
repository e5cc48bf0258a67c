=============
Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases by reading and
arithmetic and ran nothing. A second reading of the plan later added C1 to
C3. Each finding below was fixed in the specification, and the last column
names the run or check that shows the fix. The budgets that the first review
recomputed and found to hold are the outline ratio, the pin counts on the
engine edge and the west edge, the port budgets, the SRAM-path slack, the
12-cycle dQ commit, BIST at about 2,560 cycles and equal scan chains.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Rows of the next tile waited for the flush to pass their slot. The
       flush starts after row 31's last partial and needs about 32 cycles
       for slot 0, and the next row then needs its 17 beats and its dot
       products, so the lanes idled about 300 cycles a tile.
     - serious
     - Rows issue on schedule. The flush starts a fixed count after the
       tile's last row enters its updates, and each engine holds early
       partials in a FIFO of eight entries until the flush passes their
       slot.
     - Workload run over three tiles: ``FIGURE row_interval`` at most 768
       and ``FIGURE dq_commit_cycles`` at most 12. Assertion in the
       accumulator that no partial touches a word the flush has not passed.
   * - R2
     - Nothing cleared the dQ banks. After a core reset in mid-tile the next
       tile added onto old sums, and a start from all ones made every word a
       NaN.
     - serious
     - After every core reset the sequencer writes zero to all 256 words of
       the four banks before ``row_`` and ``kv_`` are ready.
     - Core reset in mid-tile followed by a full block checked against the
       model. Gate-level runs from all ones and random starts.
   * - R3
     - With a read-to-write distance of 4 at LANES = 4, the write-back of
       one word met the read of the next word of the same macro, 192 times
       a row.
     - serious
     - The engine's read-to-write distance is chosen so that no macro is
       read and written in one cycle, and the bank slot table fixes read and
       write cycles the same way.
     - Assertion in every SRAM wrapper, live in every run.
   * - R4
     - dS subtracted D, in true units, from the raw FP8 dot product, so with
       non-unit scales dS had the wrong sign and size.
     - serious
     - dP is multiplied by the dO and V scales before the subtraction, and
       the output scales are applied where data leave the tile.
     - Model against a float64 reference with non-unit scales, and the RTL
       bit-exact against the model.
   * - R5
     - The flush started only after a 32nd row, so the last rows of a block
       that ended inside a tile stayed in the banks.
     - serious
     - The flush follows the tile's last row, which is the 32nd or the
       block's last.
     - A 100-row block followed by a second block, rows 96 to 99 checked,
       with a watchdog.
   * - R6
     - A core reset asserted just after the core raised its acknowledge
       still let ``reg_ack`` rise later with data from a cleared register,
       and a stream beat could complete on the first edge after assertion.
     - serious
     - Every handshake output is gated by the asynchronously asserted reset
       of its logic, and the core reset clears the acknowledge path through
       its own synchronizer in the ``clk_reg`` domain.
     - Core reset at every core cycle of a register transfer at several
       ``clk_reg`` phases, and at each phase of a stream beat, with an
       assertion that no handshake completes in reset.
   * - R7
     - The next block's first row writes instead of adding, so with its load
       hidden under the drain it overwrote engines 2 to 7 before they were
       drained.
     - serious
     - The first row of a block starts its updates only after the drain has
       finished (GO), and a block change takes about 8,200 cycles.
     - Two blocks back to back with ``drain_tready`` low for 10,000 cycles
       at the boundary, every engine's dK and dV checked.
   * - R8
     - A 12 um slot between facing 64x256 macros had too little row area for
       its flip-flops, BIST multiplexers and hold buffers, and too few
       tracks at its mouth.
     - serious
     - 16 um slots, one write-data register per pair, read-data registers
       in the band at the slot's mouth.
     - Engine placement and global route reporting slot density and overflow
       at the mouths. The floorplan check holds slot width and orientation.
   * - C1
     - One set of scale registers served two key blocks in flight. The drain
       of block A scales dK by the q scale while block B's dot products,
       which need B's q scale, may already run, so either A's drain or B's
       first rows used the wrong value.
     - serious
     - The scales are sampled at each block load. The engines get the
       block's c and t with the load, and the spine keeps each block's
       output scales for its drain and for each of its tile flushes.
     - Two blocks with different q and K scales, the second written while
       the first still drains, both checked against the model.
   * - C2
     - A stop of the lanes inside a round shifted a dK or dV read onto the
       write-back of an earlier word of the same single-port macro, so a
       short stall of the dQ FIFO corrupted a sum.
     - serious
     - The lanes stop only at round boundaries, and a round starts only when
       the FIFO has room for every partial in flight plus the round's own.
     - Stalls of ``dq_`` of every length from one cycle, with the wrapper
       assertion live.
   * - C3
     - In a scan capture cycle the register-port flip-flops are clocked from
       ``clk`` through the test clock multiplexer, and no mode timed their
       paths to and from the core, so a late clock there could fail good
       tiles.
     - moderate
     - A capture mode (test_mode 1, scan_en 0, ``clk`` at 10 ns) is timed by
       the project's own script at both corners, including these paths.
     - Capture-mode timing script on the placed and routed tile.
