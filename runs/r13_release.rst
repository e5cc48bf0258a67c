=================================
R13: release run of release 1.1
=================================

Run R13 is the release run of release 1.1: one ``make signoff`` on a new clone of commit
520ca63 at ``/work/rel13``, beside the main work tree, with ``build/`` a new link to an
empty folder under ``/var/cache``. The command line was::

  make NUM_CORES=8 SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=--release signoff

It ran from 13:31 UTC on 2026-12-25 to 15:11 UTC and ended with exit status 0, without being stopped, split or restarted. It
built both levels from synthesis to GDS, ran the sign-off command's whole run of the engine
(``--release``) beside the tile's layout, then the tile's whole run (``--release``) with
the project's own checks and the hand-off checks beside it, two flat-timing sessions at a
time.

Layout
======

The routed DEF files of both levels are byte for byte those of release candidate RC2
(commit aadc5e2, whose layout inputs are those of 520ca63), so every figure taken from the
layout equals RC2's.

======================================  ====================  ====================
Stage times (eight threads)             Engine                Tile
======================================  ====================  ====================
synthesis                               6 s                   16 s
clock tree                              57 s                  264 s
global route                            32 s                  302 s
detailed route                          713 s                 81 s
ECO on the routed database              24 s (2 rounds)       85 s (none needed)
======================================  ====================  ====================

The engine's route takes 11 minutes where it took 2 in run R12, because the nets that
leave a slot are routed first. Its route left 2 slews over 320 ps, and the ECO mended them
in two rounds with 0 router markers. The tile's route left no limit broken and every scene
within its margin, so its ECO stage changed nothing.

Sign-off command
================

Both whole runs ended in a pass under the release bars, and both compared the locked
limits (``lock``: 2 of 2 items passed on each level)::

  SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed on both (17 of 17 and 18 of 18 items against
``runs/signoff.csv``, which holds RC2's figures), and the tile's ``levels`` check found the
engine's whole run passed on the same GDS and RTL.

======================================  ====================  ====================
Figure                                  Engine                Tile
======================================  ====================  ====================
setup slack, SS                         +43.7 ps              +65.8 ps
hold slack, FF                          +9.8 ps               +7.5 ps
cell area                               5,741.6 um2           7,876.3 um2
placed cells                            34,775                49,655
power on the workload                   51.14 mW              445.54 mW
static drop                             0.41 % VDD,           1.17 % VDD,
                                        0.47 % VSS            1.11 % VSS
clock latency SS, skew                  337.4 ps, 31.2 ps     799.6 ps, 110.5 ps
port skew                               11.0 ps               28.8 ps
mutants caught, all / control           29 of 30, 18 of 20    29 of 30, 18 of 20
survivors                               13; 91, 92            24; 93, 109
RTL coverage, lines / branches          100 / 100 %           100 / 99.8 %
gate-level simulation                   24 of 24              24 of 24
DRC (judged markers)                    0, 38 of 190 windows  0, 378 of 1,886
run time of the longest check           1,593 s (mutants)     3,295 s (drc)
======================================  ====================  ====================

Own checks and hand-off checks
==============================

Each ran through ``scripts/own_check`` in the same ``make``. One fails, and it stands in ``signoff/pending`` with its figure, so ``make`` went on and
the run counts it as open. Every other check passes:

==========================  ======  ==================================================
Check                       Result  Figure
==========================  ======  ==================================================
own-engine-floorplan        open    utilization 54.7 % against 54 % (pending row)
own-engine-chains           pass    2 chains of 4,193 and 4,194 flip-flops
own-engine-sram             pass    every macro path at least 50 ps
own-engine-vt               pass    0 % SLVT
own-tile-feed               pass    feed points on the M9 straps
own-tile-floorplan          pass    channels 3.888 um, keep-outs empty
own-tile-chains             pass    16 chains of 4,868 to 4,869, 0 problems
own-tile-shift              pass    16 of 16 chains shift
own-tile-flat               pass    +32.8 ps setup SS, +7.6 ps hold FF, worst mode
own-tile-sram               pass    367.3 ps, least into a dV macro's write data
own-tile-vt                 pass    0 % SLVT at both levels
own-tile-capture            pass    capture cycle at both corners
own-tile-extent             pass    0 layers past the die
own-tile-xcheck             pass    four-state reset simulation
check-tile-lef              pass    LEF pins against the DEF
check-tile-liberty          pass    every corner in func and bist
==========================  ======  ==================================================

Before and after
================

======================================  ====================  ====================
Figure                                  R12 (release 1.0)     R13 (release 1.1)
======================================  ====================  ====================
flat timing setup, SS, worst mode       -16.7 ps              +32.8 ps
flat timing hold, FF, worst mode        +9.9 ps               +7.6 ps
tile's Liberty views, arcs out of       48 (slow view)        0 in every corner
bounds                                                        and mode checked
engine setup / hold (sign-off)          +58.9 / +11.0 ps      +43.7 / +9.8 ps
tile setup / hold (sign-off)            +60.5 / +8.7 ps       +65.8 / +7.5 ps
engine static drop                      0.48 %                0.47 % (VSS)
engine utilization (routed)             54.6 %                54.7 %
SRAM-path slack                         386.4 ps              367.3 ps
placed cells                            336,219               327,855
======================================  ====================  ====================

What was not checked
====================

The sign-off command's DRC ran on a draw of windows (38 of 190 on the engine, 378 of 1,886 on
the tile). The grid generator drew one of the three row-end straps that the engine's grid
script asks for, and no stage checks for the other two (see the record of RC2). The
engine's utilization misses the plan, as listed in ``signoff/pending``.
