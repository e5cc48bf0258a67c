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

ENGINEBLOCK

TILEBLOCK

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
