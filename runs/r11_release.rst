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

OWNBLOCK

Hand-off views
==============

HANDOFFBLOCK

Results
=======

RESULTTABLE
