==============================================================
T1, T2 and RC1: engine utilization, trials and the leaf order
==============================================================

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

Fourth attempt: leaves in tree order
====================================

The probe below read T2's routed engine: the clock arrival at each flip-flop at the fast
corner, the clock cells above each leaf net, and which shift paths between leaves had a
hold cell in front of the scan input. The leaves' arrivals spread over only 14 ps (156.7
to 170.8 ps), and the order in which two leaves are clocked does not decide the hold need.
How far up the tree their clock paths part does, because the early and late derates
apply to the part of the path that the two flip-flops do not share.

===========================================  =============  ===================
Shift paths between leaves in T2             Paths          With hold cells
===========================================  =============  ===================
capture leaf clocked earlier                 261            67
capture leaf clocked at the same time/later  272            102
leaves of one buffer                         204            2
paths parting two levels higher              88             9
paths parting at the first tree levels       166            132
===========================================  =============  ===================

An order in which no path captures on a later leaf would sort the leaves by arrival, and
since the arrivals of different branches overlap, most paths would then part near the
root, which needs hold cells four times in five. The chains therefore visit the leaves
depth first along the tree (``flow/scan/leaf_order.tcl``): below each clock cell the
branches are taken nearest first, and the branch that leads to the chain's fixed last
flip-flop goes last. The stitch log of the new order counts 441 of the 531 leaf changes
between leaves of one buffer and 31 that part three or more levels higher.

Two ways to take back the area that repair gives to paths with slack to spare were
judged at placement and global route on the same input, and dropped:

* The first placement's timing passes buffer and size at an overflow of 0.3 and keep
  what they add (153 um2 in T2). Without them
  (``-keep_resize_below_overflow 0``) the cells after the spread were 10 um2 fewer, but the
  placement changed, the clock tree grew from 368 cells (76.2 um2) to 513 (100.0 um2), and
  global routing ended in overflow.
* Setup repair before the tree took the worst path on the legal placement past the
  target by sizing and then kept buffering, with every end met. Repair without buffers
  (``-skip_buffering``) ended the spread 2 um2 larger, and global routing needed 395 hold
  buffers and ended at 54.3 % in the flow's count.

The tree order alone went into the flow and is the layout of the release candidate RC1
(commit c0f3932, eight threads), which the release run repeats.

==============================  ===========  ===========  ===========
Routed engine                   R10          T2           RC1
==============================  ===========  ===========  ===========
utilization (floorplan check)   56.2 %       54.6 %       54.6 %
cell area with taps             5,954.9 um2  5,786.2 um2  5,779.7 um2
hold cells                      2,522        652          463
of them before scan inputs      about 2,300  about 238    21
hold cell area                  191.8 um2    41.6 um2     30.4 um2
flow setup slack, SS            +49.4 ps     +35.8 ps     +44.6 ps
flow hold slack, FF             +11.8 ps     +13.3 ps     +11.3 ps
==============================  ===========  ===========  ===========

Hold cells before scan inputs are counted from the routed DEF by following each hold
cell's output to the first pin that is not a buffer's. Of RC1's 463, 223 stand before
data inputs of flip-flops and 192 before the SRAMs' inputs, which need 50 ps of hold at
every corner.

What limits it
==============

RC1 stays 0.6 points (60 um2) above the plan. Of its 5,780 um2, the scan flip-flops take
3,058, the 5,199 inverters that their QN outputs feed directly about 230, the clock
tree 76 and its clock gates 92, the taps 48, buffers of timing repair 181 and hold cells 30.
Scan hold cells are no longer a cause. With the area recovery of run R10 and trials T1
and T2 this makes four attempts, and the miss stands in the pending list with RC1's figure.
