=====================================
R11: release run of both levels
=====================================

Run R11 is the release run: ``make signoff`` on a clean clone of commit aef91e6, with
``build/`` a new link into an empty folder, thread counts pinned to eight
(``NUM_CORES=8 SYNTH_THREADS=8 PNR_THREADS=8``), six cores for the sign-off command and
``SIGNOFF_RECORD=--release``, so that each level's whole run applies the release bars.
It rebuilt both levels from synthesis to GDS, ran the command on the engine and then on the
tile, and then the project's own checks.

The first start gave the command both ``--record`` and ``--release``, which it refuses::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The run was started again with ``--release`` alone on the same build folder. The layout
stages' stamps matched, so nothing was rebuilt.

Layout
======

The routed DEF files of both levels are those of run R10, byte for byte (same checksums),
so every layout figure of run R10 holds for R11. Only the GDS files differ, in their
time stamps.

Sign-off command
================

The engine's whole run, then the tile's, each ended in a pass under the release bars::

  SIGNOFF PASS engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The engine gives setup +58.5 ps at SS and hold +10.3 ps at FF, 51.11 mW on the workload,
0.48 % static drop and 33.2 ps of clock skew, and its draw of mutants catches 29 of 30 and
18 of 20 in control logic (survivors 13, 91 and 92).

The tile gives setup +63.5 ps at SS and hold +8.6 ps at FF, 445.39 mW on the workload
with each engine at its own run's 51.11 mW, and a static drop of 1.17 % on VDD and 1.11 %
on VSS (worst node at the macro of dQ bank 1). DRC took 6,565 s of the run and passed
with no judged marker; the router's check, LVS and the levels check passed. Its draw
catches 28 of 30 mutants and 18 of 20 in control logic (survivors 24, 25, 93 and 109),
and the gate-level simulation passes 24 of 24 runs. The record check found every main
figure within 2 % of ``runs/signoff.csv``, which holds run R10's figures, so the file is
unchanged.

The command's lock check had nothing to compare in the clone, whose parent folder holds no
copy of the locked limits (N/A). ``signoff run --only lock`` passed on both levels in the
main work tree, on the same locked files.

Own checks
==========

``make -k own-checks-engine own-checks-tile`` ran in the same clone. Every check passed
but one::

  FAIL  utilization: 56.2% of 10591 um2 (target 54%)

The tile's floorplan, chains (16 of 4,868 to 4,869 flip-flops, 0 problems), shift
simulation (16 passed), four-state reset simulation, feed points, SRAM paths (at least
281.1 ps), SLVT share (0 %), capture check, GDS extent (0 layers past the die) and the
engine's chains, SRAM paths and SLVT share passed. Flat timing across both levels, with
all eight engine copies on their own extracted wires, gave the figures of run R10 in
every mode: setup +39.0 ps at SS and hold +9.5 ps at FF in ``func`` and ``bist``.

To save time, the own checks were started by hand while the tile's DRC was still running,
and ``make signoff`` was stopped once it had reached them, so that the two runs would not
write the same reports. The first start of the flat timing ran eight timer sessions at
once with the sign-off of CI beside it, and the machine ran out of memory: one session
(``bist_slow``) was killed. The flat timing was then run again whole with four sessions
at once (2,330 s), and the checks after it followed.

Hand-off views
==============

The clone was then brought to commit a37149e, whose layout and sign-off inputs are those
of aef91e6 (the commits between add the view checks, the overview picture and documents),
and ``make handoff-checks image-overview-tile`` ran on the same build folder. No layout
stage was redone. Both checks passed::

  PASS Liberty views of atb_tile match the flat timing
  PASS  lef pins: 385 LEF pins, 385 DEF pins (383 signal, 274 of them grown along their
        wires, 2 supply), 382 supply shapes against the straps on M8 M9, SIZE 812.16 BY
        220.32, equal to the DEF

The Liberty views lie within 17.7 ps (pessimistic, ``reg_rdata[12]``) and 2.8 ps
(optimistic, ``drain_tdata[48]``) of the flat timing at SS, and 9.5 and 1.1 ps at FF,
over 2,886 arcs. The overview picture came out byte for byte as the committed one. The
budget tables regenerated from R11's sign-off folders equal those of run R10 but for the
run names.

Results
=======

============================  ======================  ======================
Figure                        Engine                  Tile
============================  ======================  ======================
verdict (release bars)        SIGNOFF PASS            SIGNOFF PASS
setup SS / hold FF            +58.5 / +10.3 ps        +63.5 / +8.6 ps
flat timing SS / FF           n/a                     +39.0 / +9.5 ps
power on the workload         51.11 mW                445.39 mW
static drop                   0.48 %                  1.17 % VDD, 1.11 % VSS
mutants, all / control        29 of 30, 18 of 20      28 of 30, 18 of 20
RTL coverage, lines/branches  100 / 100 %             100 / 99.8 %
utilization (own check)       56.2 % (target 54 %)    n/a
============================  ======================  ======================

What is open after this run: the engine's utilization (trial T2 reaches 54.6 %, not yet
in the release flow) and the mutant survivors listed in the verification plan.
