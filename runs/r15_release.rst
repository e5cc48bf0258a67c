==================================
R15: release run of release 1.2.1
==================================

Release 1.2.1 mends the one case of the register-port fault that release 1.2 left, and
finishes the sign-off that run R14 left open. The engine is unchanged, so its layout is
byte for byte that of runs R13 and R14.

Register request answered before a core reset
=============================================

A request whose ``reg_ack`` had been high at a ``clk_reg`` edge, and that the requester
still held high through ``rst_n`` alone, counted as new after the release. ``forward`` was
``!core_req && reg_req && !ack_sync``, and ``core_req``, the withdrawn flag and the
acknowledge synchronizer follow the core reset alone, so the tile forwarded the request
again and took ``reg_write``, ``reg_addr`` and ``reg_wdata`` from the port as they then
were. ``atb_reg_port`` now keeps an answered flag on the ``clk_reg`` side, set while
``reg_req`` is high once ``reg_ack`` has been high at an edge, cleared with ``reg_req`` low
and reset by the port reset alone, and the request is forwarded only while it is clear
(811a65a).

The tile bench's run reg_reset has a new sweep of 21 requests (three ways of changing or
keeping the fields, held 1 to 4 edges after ``rst_n`` alone, and both resets in three
orders). The held-read sweep's case of a read held through ``rst_n`` until acknowledged now
expects no second acknowledge.

=================================  ====================================  =========================
Case                               RTL of release 1.2 (a032491)          RTL of 811a65a
=================================  ====================================  =========================
write of SCALE_Q acknowledged,     SCALE_K reads 64baee1c after 3 and    SCALE_K and SCALE_Q
port changed to a write of         4 held edges (1 and 2 read            read 3f800000, no
SCALE_K, ``rst_n``                 3f800000)                             ``reg_ack`` while held
read of SCALE_V, then the same     SCALE_K reads 64baee1c after 3 and    as above
                                   4 held edges
fields kept                        SCALE_Q reads 40490fdb after 3 and    as above
                                   4 held edges
read held through ``rst_n``        ``reg_ack`` 1 with 3f800000 after     no ``reg_ack`` in 20
until acknowledged                 the release, three phases             edges
=================================  ====================================  =========================

The run passes at ``clk_reg`` periods of 0.7 and 10 ns. At 97 ns it fails on the old and the
new RTL alike in the earlier sweep, whose 40 ns port reset is then shorter than the four
``clk_reg`` cycles that the interface asks for.

Capture check
=============

In run R14 the capture check's slow session spent over an hour in its search for the worst
setup path out of the 84 register-port flip-flops, and the own checks after it never
started. Timed one flip-flop at a time on R14's layout, the search filtered by a flip-flop
as start point took about 0.1 s for each of the first 17, and for
``u_reg_port.core_wdata[26]`` it had not ended when each of two sessions (two threads and
one) was stopped, after more than 25 minutes in that search. The search to the flip-flops took 3 ms for all of them. The flip-flops are
clocked through the test clock multiplexer, whose select is the ``test_mode`` port.

The check now reads the worst slack out of the flip-flops at their output pins (231340b).
On R14's layout, for 40 flip-flops at each corner, hold read the same as the filtered
search and setup up to 105.9 ps lower, since the pin slack has no clock reconvergence
credit. With a 2 ns minimum delay added from the register-port cells the check fails at
both corners into and out of the register port.

Record run RC4
==============

The tile was laid out again in the main work tree at 2379977 with eight threads, and the
sign-off command's record checks ran on it with ``--record`` (``--only`` bench, size,
placement, routing, slack, power, levels, crossings, constrained and exceptions). All passed
except ``levels``, which read the engine's earlier whole run in that build as changed since
by the register port's RTL. Its figures went into ``runs/signoff.csv`` at 9322758. The own
checks and hand-off checks ran on the same build and all ended, with the results that R15
repeats below. R15's routed DEF of the tile is byte for byte that of RC4.

=======  ==========================  ==========  ==========  ===========  =============
Run      Checks run                  Setup SS    Hold FF     Cell area    Excepted ends
=======  ==========================  ==========  ==========  ===========  =============
RC3      sign-off subset, record     +49.9 ps    +8.4 ps     8,192.2 um2  480
RC4      sign-off subset, record     +84.3 ps    +7.1 ps     8,175.4 um2  464
=======  ==========================  ==========  ==========  ===========  =============

The release run
===============

Run R15 is one ``make signoff`` on a new clone of commit 9322758 at ``/work/rel15``, beside
the main work tree, with ``build/`` a new link to an empty folder under ``/var/cache``. The
command line was::

  make NUM_CORES=8 SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=--release signoff

It started at 08:46 UTC on 2026-12-26 and was not stopped, split or restarted.
Both whole sign-off runs and every check beside them had ended at 10:30 UTC, when ``make``
exited with status 0.

======================================  ====================  ====================
Stage times (eight threads)             Engine                Tile
======================================  ====================  ====================
synthesis                               5 s                   20 s
clock tree                              52 s                  292 s
global route                            38 s                  361 s
detailed route                          686 s                 93 s
ECO on the routed database              23 s                  71 s
======================================  ====================  ====================

Sign-off command
================

Both whole runs ended in a pass under the release bars, and both compared the locked
limits (``lock``: 2 of 2 items passed on each level)::

  SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed on both (17 of 17 and 18 of 18 items against ``runs/signoff.csv``
of RC3 for the engine and RC4 for the tile), and the tile's ``levels`` check found the
engine's whole run passed on the same GDS and RTL. The bench's reg_reset run passed on the
RTL and, in ``gatesim``, on the synthesized and the final netlist from four initial states
each.

======================================  ====================  ====================
Figure                                  Engine                Tile
======================================  ====================  ====================
setup slack, SS                         +43.7 ps              +84.3 ps
hold slack, FF                          +9.8 ps               +7.1 ps
cell area                               5,741.6 um2           8,175.4 um2
placed cells                            34,775                52,996
power on the workload                   51.09 mW              445.55 mW
static drop                             0.41 % VDD,           1.17 % VDD,
                                        0.47 % VSS            1.11 % VSS
clock latency SS, skew                  337.4 ps, 31.2 ps     822.5 ps, 83.2 ps
port skew                               11.0 ps               18.3 ps
mutants caught, all / control           29 of 30, 18 of 20    29 of 30, 18 of 20
survivors                               13; 91, 92            24; 93, 109
RTL coverage, lines / branches          100 / 100 %           100 / 99.8 %
gate-level simulation                   24 of 24              24 of 24
bench simulation time                   36.6 s                37.9 s
DRC (judged markers)                    0, 38 of 190 windows  0, 378 of 1,886
======================================  ====================  ====================

Own checks and hand-off checks
==============================

Each runs through ``scripts/own_check`` in the same ``make`` and every one ended. One fails,
and it stands in ``signoff/pending`` with its figure, so the run counts it as open.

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
own-tile-shift              pass         16 of 16 chains shift in 5,386 cycles
own-tile-flat               pass         +32.8 ps setup SS, +7.3 ps hold FF, worst mode
own-tile-sram               pass         367.3 ps, least into a dV macro's write data
own-tile-vt                 pass         0 % SLVT at both levels
own-tile-capture            pass         hold +32.7 ps SS, +7.3 ps FF; into and out of
                                         the 85 register-port flip-flops +18.4 ps FF
own-tile-extent             pass         0 layers past the die
own-tile-xcheck             pass         no control output unknown after 2,000 cycles
check-tile-lef              pass         385 LEF pins against 385 DEF pins
check-tile-liberty          pass         2,886 arcs in func, 2,854 in bist, at each of
                                         three corners; most pessimistic 13.4 ps
==========================  ===========  ===============================================

Before and after
================

======================================  ====================  ====================
Figure                                  R14 (release 1.2)     R15 (release 1.2.1)
======================================  ====================  ====================
flat timing setup, SS, worst mode       +32.8 ps              +32.8 ps
flat timing hold, FF, worst mode        +8.2 ps               +7.3 ps
tile setup / hold (sign-off)            +49.9 / +8.4 ps       +84.3 / +7.1 ps
tile cell area                          8,192.2 um2           8,175.4 um2
tile placed cells                       51,756                52,996
tile power on the workload              446.05 mW             445.55 mW
tile clock latency SS                   865.0 ps              822.5 ps
tile bench simulation time              38.7 s                37.9 s
engine (sign-off)                       +43.7 / +9.8 ps       unchanged layout
SRAM-path slack                         367.3 ps              367.3 ps
scan chain lengths                      4,873 to 4,874        4,873 to 4,874
capture, extent, reset simulation,      not ended or not run  pass
hand-off views and checks
======================================  ====================  ====================

What was not checked
====================

The sign-off command's DRC ran on a draw of windows (38 of 190 on the engine, 378 of 1,886 on
the tile). The capture check's setup figures out of the register-port flip-flops are up to
about 106 ps pessimistic, as above. The bench runs the register port at the rated clock
periods, and by hand the reg_reset run passed at a 0.7 ns ``clk_reg``; its fixed 40 ns
port resets keep it from running at periods above 10 ns. The engine's two missing row-end
straps (see the record of RC2) are still missing, and the engine's utilization misses the
plan, as listed in ``signoff/pending``.
