=========
Interface
=========

Every port of ``atb_tile`` is on the west edge. The four streams are AXI4-Stream
with ``tvalid``, ``tready``, ``tdata[63:0]`` and ``tlast``, clocked by ``clk``.
A beat transfers on a rising edge of ``clk`` at which ``tvalid`` and ``tready``
are both high. The register port is clocked by ``clk_reg``.

Ports
=====

==================  ====  ====  =========  ==========================================
Port                Dir   Bits  Clock      Budget and use
==================  ====  ====  =========  ==========================================
clk                 in    1                core clock, 1.111 ns
rst_n               in    1     async      core reset, active low
clk_reg             in    1                register-port clock, 10 ns
rst_reg_n           in    1     async      register-port reset, active low
row_tvalid          in    1     clk        450 ps input delay
row_tready          out   1     clk        450 ps output delay
row_tdata           in    64    clk        450 ps
row_tlast           in    1     clk        450 ps
kv_tvalid           in    1     clk        560 ps
kv_tready           out   1     clk        560 ps
kv_tdata            in    64    clk        560 ps
kv_tlast            in    1     clk        560 ps
drain_tvalid        out   1     clk        500 ps output delay
drain_tready        in    1     clk        500 ps
drain_tdata         out   64    clk        500 ps
drain_tlast         out   1     clk        500 ps
dq_tvalid           out   1     clk        560 ps
dq_tready           in    1     clk        560 ps
dq_tdata            out   64    clk        560 ps
dq_tlast            out   1     clk        560 ps
reg_req             in    1     clk_reg    4.0 ns
reg_write           in    1     clk_reg    4.0 ns
reg_addr            in    10    clk_reg    4.0 ns, word address
reg_wdata           in    32    clk_reg    4.0 ns
reg_ack             out   1     clk_reg    4.0 ns
reg_rdata           out   32    clk_reg    4.0 ns
test_mode           in    1     static     1 in scan test only
scan_en             in    1     clk        5 ns in shift
scan_in             in    16    clk        5 ns in shift
scan_out            out   16    clk        5 ns in shift
==================  ====  ====  =========  ==========================================

Streams
=======

FP8 values are E4M3 and FP32 values are IEEE binary32, as defined in
:doc:`specification/arithmetic`. Byte ``k`` of a beat is ``tdata[8k+7:8k]``.

Key and value load (``kv_``)
----------------------------

A block load is 2,048 beats. For engine ``e`` from 0 to 7, 128 beats of K
then 128 beats of V follow. Beat ``8j+c`` of a part holds key ``j`` of the
engine (tile key ``16e+j``), dimensions ``8c`` to ``8c+7``, with byte ``k``
holding dimension ``8c+k``. ``kv_tlast`` is expected on beat 2,047 and is not
used. The raw FP8 values are scaled by the K and V scale registers.

Query rows (``row_``)
---------------------

A row is 17 beats. Beats 0 to 7 hold q and beats 8 to 15 hold dO, in the
same byte order as a key. Beat 16 holds the row's log-sum-exp L in bits 31:0
and D = rowsum(dO * O) in bits 63:32, both FP32 in true units. ``row_tlast``
is read only on beat 16, where it marks the last row of the key block. Rows of
a block are accepted only after the block's load has completed.

dK and dV drain (``drain_``)
----------------------------

After the last row of a block, the tile sends 8,192 beats: for each engine
from 0 to 7, 512 beats of dK and then 512 beats of dV. Beat ``b`` of a part
holds key ``b/32`` of the engine and dimensions ``2(b mod 32)`` in bits 31:0
and ``2(b mod 32)+1`` in bits 63:32. ``drain_tlast`` marks beat 8,191.

dQ flush (``dq_``)
------------------

A dQ tile holds 32 rows, or fewer when the block ends inside it. The flush
sends the tile's rows in order, 32 beats a row. Beat ``k`` of a row holds
dimension ``8(k/4) + (k mod 4)`` in bits 31:0 and dimension ``8(k/4) + (k mod
4) + 4`` in bits 63:32. ``dq_tlast`` marks the tile's last beat.

Register port
=============

A transfer is a four-phase handshake on ``clk_reg``. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``,
and holds them until ``reg_ack`` rises. The tile performs the access in the
core domain and raises ``reg_ack``, with ``reg_rdata`` valid for a read. The
requester then lowers ``reg_req``, and the tile lowers ``reg_ack``. The next
request may start once ``reg_ack`` is low. ``reg_rdata`` is zero when
``reg_ack`` is low. ``reg_ack`` rises only while ``reg_req`` is high, and each
acknowledge answers the request that is up. The crossing holds at any ratio of
the two clock periods.

Registers
---------

Addresses are word addresses on ``reg_addr``. A read of an unmapped address
returns zero and a write to it has no effect. Writes to read-only registers
have no effect. Bits that the table does not name read as zero.

=======  ===============  ====  ============  ===============================================
Address  Name             Type  Reset         Contents
=======  ===============  ====  ============  ===============================================
0x000    ID               RO    0x41544201    design identifier and revision
0x001    STATUS           RO    0             bit 0 bank clear running, bit 1 block loaded,
                                              bit 2 drain running, bit 3 flush running,
                                              bit 4 BIST running
0x002    ROW_COUNT        RO    0             rows whose updates finished in every engine
0x003    BLOCK_COUNT      RO    0             blocks whose drain finished
0x008    SCALE_Q          RW    0x3F800000    q scale, FP32
0x009    SCALE_K          RW    0x3F800000    K scale, FP32
0x00A    SCALE_V          RW    0x3F800000    V scale, FP32
0x00B    SCALE_DO         RW    0x3F800000    dO scale, FP32
0x00C    SCALE_SOFTMAX    RW    0x3F800000    softmax scale, FP32
0x010    BIST_CTRL        RW    0             bit 0 BIST select, bit 1 start (reads 0)
0x011    BIST_STATUS      RO    0             bits 8:0 done of engines 0 to 7 and spine,
                                              bit 16 all done
0x012    BIST_FAIL0       RO    0             bit ``7e+m``: engine ``e`` 0 to 3, macro ``m``
0x013    BIST_FAIL1       RO    0             bit ``7(e-4)+m``: engine ``e`` 4 to 7,
                                              bit ``28+b``: spine bank ``b``
0x014    BIST_CYCLES      RO    0             core cycles from the start write to the last
                                              done bit
0x018    PERF_COMMIT_MAX  RO    0             largest dQ commit latency since reset, in core
                                              cycles from the engine's output register
0x019    PERF_ROWS        RO    0             rows whose dQ partials all committed
0x01A    PERF_FIRST_ROW   RO    0             cycle count at the full commit of the first
                                              row since reset
0x01B    PERF_LAST_ROW    RO    0             cycle count at the full commit of the latest row
=======  ===============  ====  ============  ===============================================

The macro index ``m`` is 0 for K, 1 for V, 2 for staging, 3 for dK even, 4 for
dK odd, 5 for dV even and 6 for dV odd. The cycle count of PERF_FIRST_ROW and
PERF_LAST_ROW is a 32-bit counter of core cycles since the core reset. The row
interval of a run is (PERF_LAST_ROW - PERF_FIRST_ROW) / (PERF_ROWS - 1).

Memory BIST
-----------

A write of BIST_CTRL with bit 0 set selects the BIST multiplexers of all 60
macros. While the select is set, ``row_tready`` and ``kv_tready`` stay low. A
later write with bits 0 and 1 set starts the nine BIST controllers together.
Each runs March C- over its macros, and BIST_STATUS bit 16 rises when all
have finished, within 4,000 core cycles of the start write. A start while the
select is clear is ignored. BIST destroys the contents of every macro, so a
core reset must follow BIST before functional use. A select that is set and
cleared without a start, while no block is loaded and no drain or flush runs,
leaves the tile's state and memories as they were, and no reset is needed.

Resets
======

=========  ==================  ===========================================================
Reset      Minimum length      Effect of this reset alone
=========  ==================  ===========================================================
rst_n      36 cycles of        clears the core: sequencer, engines, registers (scales back
           ``clk`` and 4 of    to 1.0), BIST results and counters. From the asserting edge
           ``clk_reg`` (40 ns  no stream completes a beat and ``reg_ack`` stays low. After
           at the rated        release the banks are cleared (256 cycles), then ``kv_`` is
           periods)            ready. A register request made during the core reset, or
                               whose ``reg_ack`` the reset cut before a ``clk_reg`` edge
                               saw it high, is acknowledged after the release. A request
                               whose ``reg_ack`` was high at a ``clk_reg`` edge before the
                               reset has been answered. While it stays high it gets no
                               second ``reg_ack`` and no access, and its write is cleared
                               like any other.
rst_reg_n  4 cycles of         clears the register-port acknowledge. ``reg_ack`` falls at
           ``clk_reg`` (40 ns  once. A request that is still high after the release is
           at the rated        acknowledged then, and its access is made once. A request
           periods)            lowered during the reset may or may not have taken effect.
                               The core keeps running. The reset clears the tile's record
                               that a request was answered, so a request still high at
                               the release with no access in flight (a core reset has
                               cleared it) is served as a new request with the fields
                               then on the port.
=========  ==================  ===========================================================

Both resets may be asserted and released in any order. A stream transfer
that is cut by a core reset is lost: the tile forgets a partly received row
or block, a drain or flush in progress, and the contents of dK, dV and the dQ
banks. Traffic resumes with a new block load. Every clock must run during a
reset for at least the minimum length. Outside a reset either clock may stop;
the tile keeps its state, and a register request waits until ``clk`` runs.

Requests that meet
==================

Register access during core reset
   The request waits and is acknowledged after the core reset ends. A read
   returns the register's value then, which is its reset value except STATUS
   bit 0 while the bank clear runs, and a write takes effect. A request that
   was acknowledged before the core reset and is still held has been answered
   and is not served again. The requester then lowers it.

BIST start during traffic
   Setting the BIST select stops ``row_`` and ``kv_`` at once. A drain or flush
   in progress runs to its end, but its data are undefined, and so are the
   macro contents after BIST. A core reset restores functional operation.

Load during a drain
   Allowed. The next block's load is accepted while the previous block drains,
   and its rows' dot products may run. Its first row's updates wait until every
   engine has sent its drain beats. The previous block's last beats may still
   wait in the tile for ``drain_tready``, so the next block's drain can follow
   them on ``drain_`` without a gap.

Two partials to one bank word
   Both are added. The bank's one-cycle hazard compare forwards a word that is
   still between read and write-back, so no partial is lost. The order of the
   adds is fixed by the slot table, and the model follows it.

Stalled ``dq_`` at a tile boundary
   The flush holds. Partials of the next tile wait in the engines' FIFOs until
   the flush passes their row slot. When a FIFO cannot take a whole round of
   partials, the engine's lanes stop at the next round boundary, the rows in
   flight stop, and ``row_tready`` falls once four rows are outstanding. No
   data are lost, and traffic resumes when ``dq_tready`` returns.

Scale register write during a block
   The new value takes effect at the next block load.
