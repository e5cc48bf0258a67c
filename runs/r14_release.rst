=================================
R14: release run of release 1.2
=================================

Release 1.2 mends four faults that showed at the tile's ports on release 1.1 (a second
BIST start that reported the previous run at once, BLOCK_COUNT late or merged when a drain
followed the previous block's stalled last beats, a second flush start lost behind a held
flush, and a stale register acknowledge after either reset). All four lay in the spine, and
the engine is unchanged, so its layout is byte for byte that of run R13. Each mend has a
case in the tile's testbench that failed on the RTL of release 1.1 (commit a827667) with
the fault's own symptom and passes on release 1.2.

=================  ======================================  ===========================================
Run and case       On the RTL of release 1.1               On release 1.2
=================  ======================================  ===========================================
bist, restart      BIST_STATUS 000101ff right after the    bits 16 and 8:0 clear, BIST_CYCLES 2,567
                   second start, BIST_CYCLES 1             for each new run
stalls, block      BLOCK_COUNT 0 right after block 0's     1 right after the beat, 3 after the
count              beat 8,191, 2 after three drains        three drains
dq_stall, flush    assertion "flush start while another    every tile flushed in order, nothing lost
starts             one is still queued" in both cases
reg_reset, held    a read of ID returned SCALE_K's value,  every read returns its own register and
requests           and reg_ack rose with reg_req low       reg_ack rises only with reg_req high
=================  ======================================  ===========================================

Layout trials
=============

The register port's mend brought new ``clk_reg`` flip-flops into the west end of the head,
and three layouts of the tile in the main work tree met the sign-off command's crossing
checks before the one that went into the release. Each trial's layout is the whole flow with
eight threads, and each check named below ran with ``--only`` on it.

=====  ========  ==========================================================================
Trial  Commit    Finding and fix
=====  ========  ==========================================================================
T6     270d264   ``crossings`` failed twice. The core took ``reg_addr`` and its kin, which
                 the configuration lists as crossings and so as asynchronous, under a
                 synchronizer whose source ``core_req`` is a ``clk_reg`` flip-flop
                 (qualified/reg_write). The clk_reg side now takes the fields with
                 ``core_req`` (703c0df). The stitch had also put a ``clk_reg`` flip-flop
                 ahead of engine 1, so its lockup latch ran on ``clk_reg``.
T7     703c0df   ``constrained`` failed: a chain's tail after an engine was
                 ``u_reg_port.rdata_q[8]``, and the hop from the engine's scan output,
                 whose paths are cut in ``func``, crossed into ``clk_reg`` unbounded. The
                 register-port units moved to the front of their chains and tails were
                 taken among ``clk`` flip-flops (337456b).
T8     337456b   ``constrained`` failed again: the hop from ``scan_in``, also cut in
                 ``func``, now reached five register-port flip-flops first in their chains.
                 The units now follow the first ``clk`` flip-flop of their segment (f0436a9).
=====  ========  ==========================================================================

=====  ========================  ==========  ==========  ===========  ===================
Trial  Checks run                Setup SS    Hold FF     Cell area    Crossing checks
=====  ========================  ==========  ==========  ===========  ===================
T6     flow's final report       +29.8 ps    +8.5 ps     n/a          2 failed
T7     sign-off subset           +57.9 ps    +10.2 ps    8,279.3 um2  constrained failed
T8     sign-off subset           +38.2 ps    +9.3 ps     8,134.2 um2  constrained failed
RC3    sign-off subset, record   +49.9 ps    +8.4 ps     8,192.2 um2  pass
=====  ========================  ==========  ==========  ===========  ===================

Record run RC3 is the main work tree's layout of f0436a9 with the sign-off command's record
checks (``--only`` bench, size, placement, routing, slack, power, levels, crossings,
constrained and exceptions, all with ``--record``), after the engine's whole run with
``--record`` on the same build ended in SIGNOFF PASS and its power alone was recorded again
(51.09 mW on the new bench). Its figures went into ``runs/signoff.csv`` at commit a032491.
The DEF files of run R14 are byte for byte those of RC3.

The release run
===============

Run R14 is the release run of release 1.2: one ``make signoff`` on a new clone of commit
a032491 at ``/work/rel14``, beside the main work tree, with ``build/`` a new link to an
empty folder under ``/var/cache``. The command line was::

  make NUM_CORES=8 SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=--release signoff

It started at 01:15 UTC on 2026-12-26 and was not stopped, split or restarted. Both whole
sign-off runs had ended by 03:20 UTC, and at 04:05 UTC the own checks beside the tile's run
were still going (below). A first start of the same command on commit 270d264 was
stopped during the engine's layout, before any check, once it was clear that the tile's
record figures had to be written first.

======================================  ====================  ====================
Stage times (eight threads)             Engine                Tile
======================================  ====================  ====================
synthesis                               7 s                   22 s
clock tree                              61 s                  315 s
global route                            41 s                  340 s
detailed route                          852 s                 99 s
ECO on the routed database              30 s (2 rounds)       82 s
======================================  ====================  ====================

Sign-off command
================

Both whole runs ended in a pass under the release bars, and both compared the locked
limits (``lock``: 2 of 2 items passed on each level)::

  SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed on both (17 of 17 and 18 of 18 items against ``runs/signoff.csv``
of RC3), and the tile's ``levels`` check found the engine's whole run passed on the same GDS
and RTL.

======================================  ====================  ====================
Figure                                  Engine                Tile
======================================  ====================  ====================
setup slack, SS                         +43.7 ps              +49.9 ps
hold slack, FF                          +9.8 ps               +8.4 ps
cell area                               5,741.6 um2           8,192.2 um2
placed cells                            34,775                51,756
power on the workload                   51.09 mW              446.05 mW
static drop                             0.41 % VDD,           1.17 % VDD,
                                        0.47 % VSS            1.11 % VSS
clock latency SS, skew                  337.4 ps, 31.2 ps     865.0 ps, 93.0 ps
port skew                               11.0 ps               23.7 ps
mutants caught, all / control           29 of 30, 18 of 20    29 of 30, 18 of 20
survivors                               13; 91, 92            24; 93, 109
RTL coverage, lines / branches          100 / 100 %           100 / 99.8 %
gate-level simulation                   24 of 24              24 of 24
bench simulation time                   40.9 s (beside the    38.7 s
                                        tile's layout)
DRC (judged markers)                    0, 38 of 190 windows  0, 378 of 1,886
======================================  ====================  ====================

Own checks and hand-off checks
==============================

Each runs through ``scripts/own_check`` in the same ``make``. One fails, and it stands in
``signoff/pending`` with its figure, so ``make`` went on and the run counts it as open.

==========================  ===========  ===============================================
Check                       Result       Figure
==========================  ===========  ===============================================
own-engine-floorplan        open         utilization 54.7 % against 54 % (pending row)
own-engine-chains           pass         2 chains of 4,193 and 4,194 flip-flops
own-engine-sram             pass         every macro path at least 50 ps
own-engine-vt               pass         0 % SLVT
own-tile-feed               pass         feed points on the M9 straps
own-tile-floorplan          pass         channels 3.888 um, keep-outs empty
own-tile-chains             pass         16 chains of 4,873 to 4,874, 0 problems
own-tile-shift              pass         16 of 16 chains shift
own-tile-flat               pass         +32.8 ps setup SS, +8.2 ps hold FF, worst mode
own-tile-sram               pass         367.3 ps, least into a dV macro's write data
own-tile-vt                 pass         0 % SLVT at both levels
own-tile-capture            not ended    see below
own-tile-extent             not run      see below
own-tile-xcheck             not run      see below
check-tile-lef              not run      see below
check-tile-liberty          not run      see below
==========================  ===========  ===============================================

The capture check had not ended when this record was written (04:05 UTC). Its slow-corner
session had passed its multiplexer and clock checks by 03:09 (84 register-port flip-flops,
each clocked through the test clock multiplexer) and was still in its search for the worst
setup path into those flip-flops, 40 of them new in release 1.2. Because the checks beside
the tile's run go one after another, the extent check, the four-state reset simulation and
the hand-off views with their LEF and Liberty checks had not started. The four-state reset
simulation passed on the same RTL in the CI run of commit 4beaa88; the others have no
result for release 1.2 yet.

Before and after
================

======================================  ====================  ====================
Figure                                  R13 (release 1.1)     R14 (release 1.2)
======================================  ====================  ====================
flat timing setup, SS, worst mode       +32.8 ps              +32.8 ps
flat timing hold, FF, worst mode        +7.6 ps               +8.2 ps
tile setup / hold (sign-off)            +65.8 / +7.5 ps       +49.9 / +8.4 ps
tile cell area                          7,876.3 um2           8,192.2 um2
tile placed cells                       49,655                51,756
tile power on the workload              445.54 mW             446.05 mW
tile bench simulation time              25.4 s                38.7 s
engine (sign-off)                       +43.7 / +9.8 ps       unchanged layout
SRAM-path slack                         367.3 ps              367.3 ps
scan chain lengths                      4,868 to 4,869        4,873 to 4,874
======================================  ====================  ====================

What was not checked
====================

The capture, extent, four-state reset and hand-off checks of run R14 are described above.
The sign-off command's DRC ran on a draw of windows (38 of 190 on the engine, 378 of 1,886 on
the tile). The bench runs the register port only at the rated clock periods, so the
crossing's independence of the clock ratio rests on its four-phase structure as the
specification derives it. The two missing row-end straps of the engine (see the record of
RC2) are still missing, since the engine's layout did not change, and the engine's
utilization misses the plan, as listed in ``signoff/pending``.
