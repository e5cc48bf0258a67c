============================================
T1 and T2: engine utilization, trial layouts
============================================

The floorplan check reads the routed engine of run R10 at 56.2 % utilization against the
plan's 54 %. Two trial layouts of the engine were built beside the release run R11, each in
a work tree of its own from commit aef91e6 with four threads, to the routed and extracted
engine. Neither trial is in the main flow yet: both need the whole sign-off of both levels
on the new engine before they can replace the release layout.

Cause
=====

Of the 4,857 buffers that repair adds to the engine, 2,522 are hold buffers (191.8 um2,
1.8 points). Every shift path between two flip-flops on the same leaf net of the clock
tree was free of hold buffers in R10, while 1,507 of the 3,479 shift paths between leaves
needed them. The chains were stitched before the tree existed, by position alone, so a
chain changed leaf at almost every other flip-flop.

Trials
======

T1 lets hold repair use the delay cells (``HB1xp67`` to ``HB4xp67``), which the platform's
list of cells not to use bars, for the hold repairs only. Repair took them in place of
``BUFx2`` (1,532 of ``HB1xp67``), but inserted slightly more of them, and the hold cells
shrank only from 191.8 to 155.1 um2.

T2 adds, after the clock tree and ahead of the repair, a new order of each engine chain
(``flow/scan/leaf_order.tcl``). A chain keeps its flip-flops, its first scan input and its
last flip-flop, and visits the leaf nets one after another, nearest first, with the
flip-flops of a leaf in a serpentine from where the chain enters to the next leaf. The two
chains then change leaf 529 times instead of 3,479. Measured on the placement before the
tree, the scan wire of chains 0 and 1 goes from 7.1 and 11.8 mm to 8.2 and 8.7 mm.

==============================  ===========  ===========  ===========
Routed engine                   R10          T1           T2
==============================  ===========  ===========  ===========
utilization (floorplan check)   56.2 %       55.8 %       54.6 %
hold cells                      2,522        2,596        652
hold cell area                  191.8 um2    155.1 um2    41.6 um2
shift paths between leaves      3,479        3,481        529
of them with hold cells         1,507        1,587        165
flow setup slack, SS            +49.4 ps     +50.1 ps     +35.8 ps
flow hold slack, FF             +11.8 ps     +10.9 ps     +13.3 ps
router markers                  0            0            0
==============================  ===========  ===========  ===========

The slack figures are the flow's final report on extracted wires, not the sign-off
command's.

The sign-off command's whole run of the engine was made on T2 (``--out`` of its own, four
cores). Every check of function, timing and power passed: setup +46.0 ps at SS, hold
+13.0 ps at FF (R10: +58.5 and +10.3 ps), 50.97 mW, equivalence, crossings, the bench,
gate-level simulation and mutants. It ended in SIGNOFF FAIL on three checks that say
nothing against the layout::

  ERROR drc          0 of 1 items passed, 102 s
          error run: files.gds: there is no file build/engine/6_final.gds
  ERROR lvs          0 of 1 items passed, 102 s
  FAIL  record       16 of 17 items passed, 0 s
          fail cell_area_um2: 5738.3, recorded as 5907 (within 118)

The trial had been built to the final database without its GDS, and the record holds
R10's cell area, which T2 lowers by 2.9 %. Once the GDS had been written,
``--only drc,lvs`` passed on it (``PASS  drc  3 of 3 items passed`` and ``PASS  lvs  7 of 7 items passed``).
The cell area is the only figure that needs a new record.

What limits it
==============

T2 comes within 0.6 points (64 um2) of the plan. What is left is the synthesized netlist
(52.9 % after detailed placement, where the flip-flops alone are 3,058 um2 of 5,783), the
clock tree (76 um2), the taps (about 45 um2), timing repair (149 um2) and the 165 shift
paths between leaves that still need hold cells. With the area recovery of run R10 this
makes three attempts, and the miss stays listed with T2's figure as the best one.
