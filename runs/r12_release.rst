=====================================
R12: release run of release 1.0
=====================================

Run R12 is the release run of release 1.0: one ``make signoff`` on a new clone of commit
9b30036 at ``/work/rel12``, beside the main work tree, with ``build/`` a new link to an
empty folder under ``/var/cache``. The command line was::

  make NUM_CORES=8 SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=--release signoff

It ran from 02:26 to 04:03 UTC on 2026-12-25 and ended with exit status 0, without being
stopped, split or restarted. It built both levels from synthesis to GDS, ran the sign-off
command's whole run of the engine (``--release``) beside the tile's layout, then the
tile's whole run (``--release``) with the project's own checks and the hand-off checks
beside it, two flat-timing sessions at a time (``BESIDE_JOBS=2``). An earlier start of
the same run, on another machine, was cut off when that machine was shut down; nothing of
it was reused, and this run started from an empty folder.

Layout
======

The figures of both levels equal those of the release candidate RC1 (commit c0f3932, whose
layout inputs are those of 9b30036) to the last digit the reports print: cell area,
placed cells, wire length, slack, power and drop below. The machine was not the one that
built RC1, so the DEF files were not compared byte for byte.

======================================  ====================  ====================
Stage times (eight threads)             Engine                Tile
======================================  ====================  ====================
synthesis                               6 s                   15 s
clock tree                              47 s                  251 s
global route                            27 s                  357 s
detailed route                          102 s                 101 s
ECO on the routed database              8 s                   113 s
======================================  ====================  ====================

Sign-off command
================

Both whole runs ended in a pass under the release bars, and both compared the locked
limits (``lock``: 2 of 2 items passed on each level)::

  SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed on both (17 of 17 and 18 of 18 items against
``runs/signoff.csv``, which holds RC1's figures).

======================================  ====================  ====================
Figure                                  Engine                Tile
======================================  ====================  ====================
setup slack, SS                         +58.9 ps              +60.5 ps
hold slack, FF                          +11.0 ps              +8.7 ps
cell area                               5,731.7 um2           8,323.5 um2
placed cells                            35,337                53,523
power on the workload                   50.98 mW              445.30 mW
static drop                             0.48 %                1.17 % VDD, 1.11 % VSS
clock latency SS, skew                  325.3 ps, 32.0 ps     873.2 ps, 103.9 ps
port skew                               12.6 ps               25.2 ps
mutants caught, all / control           29 of 30, 18 of 20    29 of 30, 18 of 20
survivors                               13; 91, 92            24; 93, 109
RTL coverage, lines / branches          100 / 100 %           100 / 99.8 %
gate-level simulation                   24 of 24              24 of 24
DRC (judged markers)                    0, 38 of 190 windows  0, 378 of 1,886 windows
run time of the longest check           1,641 s (mutants)     3,229 s (drc)
======================================  ====================  ====================

The tile's power takes each engine at its own run's 50.98 mW. The tile's draw ran with the
bench that checks PERF_COMMIT_MAX in both_resets, and mutant 25, which survived RC1's draw
with the earlier bench, is caught.

Own checks and hand-off checks
==============================

Each ran through ``scripts/own_check`` in the same ``make``. Three fail, and each stands
in ``signoff/pending`` with its figure, so ``make`` went on and the run counts them as
open:

==========================  ======  ==================================================
Check                       Result  Figure
==========================  ======  ==================================================
own-engine-floorplan        OPEN    utilization 54.6 % of 10,591 um2 (target 54 %);
                                    every other item passes
own-engine-chains           PASS    2 chains of 4,193 and 4,194, scan_en through 435
                                    buffers in 11 levels
own-engine-sram             PASS    at least 386.4 ps (``u_dk.u_even/wd_in[193]``)
own-engine-vt               PASS    SLVT 0 %
own-tile-feed               PASS    feed points match the grid
own-tile-floorplan          PASS    channels 3.888 um, 16 chains of 674 to 675 spine
                                    flip-flops
own-tile-chains             PASS    16 chains of 4,868 to 4,869, scan_en through 638
                                    buffers in 19 levels
own-tile-shift              PASS    16 of 16 chains, 5,381 cycles at 10 ns
own-tile-flat               OPEN    setup -16.7 ps at SS in func and bist; see below
own-tile-sram               PASS    at least 386.4 ps over all 60 macros
own-tile-vt                 PASS    SLVT 0 % at both levels
own-tile-capture            PASS
own-tile-extent             PASS    0 layers past the die
own-tile-xcheck             PASS    no control output unknown after 2,000 cycles
check-tile-lef              PASS    385 pins, 280 of 383 signal pins grown
check-tile-liberty          OPEN    slow view 7.7 ps optimistic, 22.7 ps pessimistic
==========================  ======  ==================================================

Flat timing across both levels, with all eight engine copies on their extracted wires,
took 2,762 s::

  mode   corner     setup   setup tns      hold    hold tns   cross setup   cross hold
  func   slow      -16.7       -31.8      26.7         0.0         -16.7         81.5
  func   fast      273.5         0.0       9.9         0.0         550.8         28.2
  bist   slow      -16.7       -31.8      26.7         0.0         -16.7         81.5
  bist   fast      273.5         0.0       9.9         0.0         550.8         28.2
  shift  slow     3812.1         0.0      26.7         0.0        3812.1         81.5
  capture slow    3812.1         0.0      26.7         0.0        3812.1         81.5

The two failing endpoints are ``u_engine_0/u_dk.data_q[70]`` (-16.7 ps) and
``u_engine_1/u_dk.data_q[70]`` (-15.2 ps), both from ``u_band_0.engine_bist_mode``. The
engine's constraints held ``bist_mode`` by case analysis in both of its functional modes,
so neither the engine's layout nor its Liberty view timed that input, and the tile's own
sign-off, which reads the view, has no arc for it.

The Liberty check compares 2,886 arcs of each view with flat timing in mode func. The slow
view is out of bounds on 48 arcs (``reg_rdata[17]`` 7.7 ps optimistic late and 22.7 ps
pessimistic early, and ``dq_tdata``, ``drain_tdata``, ``drain_tlast`` and ``row_tready``
late arcs 5.0 to 6.6 ps optimistic); the fast view lies within 11.9 ps pessimistic and
3.2 ps optimistic. The cause is not traced; every out-of-bounds arc ends at an output pin
behind hold buffers.

After the run, ``make image-overview-tile`` ran in the same clone and wrote the overview
picture of the README, and ``doc/budget_slack.rst`` regenerated from R12's sign-off folders
equals the committed one. ``doc/pin_order.rst`` matches R12's routed tile
(``check-pin-order``: 383 pins).

Engine utilization before and after the leaf order
==================================================

================================  ===========  ===========  ===========  ===========
Routed engine                     R10 / R11    T2           RC1          R12
================================  ===========  ===========  ===========  ===========
utilization (floorplan check)     56.2 %       54.6 %       54.6 %       54.6 %
cell area (sign-off)              5,907 um2    5,738 um2    5,731.7 um2  5,731.7 um2
hold cells                        2,522        652          463          not counted
================================  ===========  ===========  ===========  ===========

The record of T1, T2 and RC1 gives the causes and the four attempts.

What failed or went unchecked
=============================

* Three own checks fail and are open (above); the release is not signed off on them.
* The sign-off command's DRC ran on a draw of windows (38 of 190 and 378 of 1,886), as
  it does for every run; the other windows were not checked in this run.
* The BIST select's paths straight into the dQ banks' wrappers are held by case analysis
  in the tile's functional modes and are timed only in capture mode (10 ns); nothing in
  the bench bounds a bank access right after a change of the select.
* The hold cells of R12's engine were not counted; RC1's count stands for the same layout.
