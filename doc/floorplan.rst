=========
Floorplan
=========

The tile is built in two levels. The engine (``atb_engine``) is hardened once and placed
eight times in the tile (``atb_tile``) as a block. Both levels use the ASAP7 rows of
0.27 um and sites of 0.054 um, and every outline below is a whole number of rows and
sites. The flow that builds them is described in ``tools/README.rst`` and runs from the
Makefile (``make place-engine``, ``make place-tile``).

Engine
======

Outline
-------

The outline follows from the placed area of the first synthesis of the engine RTL.

===========================================  =============
Quantity                                     Value
===========================================  =============
cells after synthesis                        32,079
registers                                    8,367
cell area after synthesis                    4,778 um2
cell area after the scan swap                5,388 um2
cell area after global placement             5,543 um2
macro area (4 x 64x256, 3 x 128x64)          7,308 um2
use after global placement, aimed at          53 %
free core needed                             10,460 um2
core needed                                  17,770 um2
===========================================  =============

The width is set by the row of four 64x256 macros and the two slots between them
(4 x 33.25 + 2 x 23.57 = 180.144 um, or 3,336 sites). The height then follows from the
core area, rounded up to 368 rows (99.36 um). The outline is 180.144 x 99.36 um, and the
placed engine uses 52.8 % of its free core. The width is also a multiple of 0.432 um,
the common step of the sites and of the M5 tracks, so every copy in the tile lands on
the same tracks.

The plan's outline of 165 x 85 um with 16 um slots was tried and does not hold this
netlist. At that size the engine is 80 % full after the scan swap. With 16 um slots and
the height needed for 54 %, the slots hold their cells but global routing overflows at
the slot mouths, because the pins of two 64x256 macros face each slot. The slots were
widened to 23.57 um instead. The table gives the global routing of each trial on M2 to
M5 after placement.

==============================  =========  =================  ==================  =================
Outline and slot                Placed     Slot density       Overflow, slots     Overflow, mouths
                                use        (dK, dV)           (dK, dV, tracks)    (dK, dV, tracks)
==============================  =========  =================  ==================  =================
165.024 x 106.65, 16.00 um      54.1 %     57.0 %, 60.2 %     147, 254            117, 222
180.144 x 97.74, 23.57 um       54.1 %     60.1 %, 60.0 %     0, 0                0, 0
180.144 x 99.36, 23.57 um       52.8 %     60.3 %, 59.8 %     0, 0                0, 0
==============================  =========  =================  ==================  =================

The first row left 993 tracks of overflow over the whole die, the last two none.

Macros
------

The macros are found by their master and a pattern on the wrapper's instance path, so
that the floorplan follows the RTL hierarchy without naming full paths
(``flow/engine/macros.tcl``). Their origins lie on the 48 nm step of the M4 tracks, so
that the macro pins sit on tracks.

=========  ================  ====================  ======  ==========================
Role       Master            Instance pattern      Orient  Position
=========  ================  ====================  ======  ==========================
dK even    fakeram7_64x256   ``dk*.u_even``        MY      north edge, west end
dK odd     fakeram7_64x256   ``dk*.u_odd``         MX      north edge, east of slot dK
dV even    fakeram7_64x256   ``dv*.u_even``        R180    north edge, back to dK odd
dV odd     fakeram7_64x256   ``dv*.u_odd``         R0      north edge, east end
K          fakeram7_128x64   ``u_k``, ``u_key``    MY      west edge, under dK even
staging    fakeram7_128x64   ``stag``              MY      west edge, under K
V          fakeram7_128x64   ``u_v``, ``u_value``  R0      east edge, under dV odd
=========  ================  ====================  ======  ==========================

The four 64x256 macros stand along the north edge, which is the far side from the spine.
Each pair faces its slot with its pins, the backs of dK odd and dV even meet in the
middle, and the backs of the outer macros lie on the west and east edges. The read data
pins (``rd_out``) lie in the lowest 12.3 um of a macro, one on every M4 track. The outer
macros keep them there, next to the logic band, and the inner macros (dK odd and dV even)
are mirrored top to bottom, so that their read data pins lie in the slot's top 12.3 um
and the two macros of a pair never put read data pins on the same rows. A mirrored
macro stands 24 nm lower than its partner, because mirroring moves its pins half a
pitch off the M4 tracks. The slot holds the pair's input registers, BIST multiplexers,
the read data registers and the write data register that serves both macros.

The three 128x64 macros hang under the pairs at the ends of the band, with their pins
toward its middle, where the dot-product unit and the lanes are placed. K and staging are
stacked on the west edge and V stands on the east edge. Macros stacked one above the other
(dK even, K and staging on the west edge, dV odd and V on the east edge) stand 1.08 um
(four rows) apart, because the lowest read data pin lies 48 nm above a macro's bottom edge
and needs room for its M4 exit. The band is then free of macros
across its whole width, so the east-west wires of the lanes pass without a detour. A
trial with the staging macro in the middle of the band, and the spare width between the
pairs, overflowed by 9,857 tracks around the staging macro and in that middle gap.

Keep-outs and taps
------------------

Every macro gets a hard placement blockage of 0.9 um all round, and tapcell cuts the rows
by the same halo. Row pieces narrower than 14 um would get no tap, so tapcell drops them.
The slots keep rows 21.8 um wide. Taps stand 50 um apart in each row, shifted by 25 um
from one row to the next, and every row piece ends in a tap on both sides. Every site is
then within 30 um of a tap on both of its wells, which the CI target checks on the rows.

Pins
----

All 215 signal pins lie on the south edge, which faces the spine band, on M5 between the
supply straps, at least two tracks apart. The clock enters at the middle of the edge. The
pin placer orders the other pins by a trial placement of the engine's cells, and every
copy in the tile shares that order. Every input goes to a flip-flop and every output
comes from one, so the pin positions do not decide any path inside the engine.

Power grid
----------

=========  =========  =========  =========  ========================================
Layer      Width      Pitch      Offset     Use
=========  =========  =========  =========  ========================================
M1, M2     0.018 um   0.54 um    rows       rails along the cell rows
M5         0.12 um    5.4 um     0.3 um     straps, VDD and VSS 0.192 um apart
=========  =========  =========  =========  ========================================

The M5 straps run the full height of the engine, over the macros, and are the engine's
supply pins. They meet the rails by stacked vias and the macros' M4 supply rails by V4
where they cross them. The engine has 0.5 % of static drop. Between two straps of one net
5.4 um apart, a row carries under 0.1 % of drop, so most of the budget is left for the
vias.

Layers
------

Engine signals use M2 to M5, and the grid ends on M5. M6 and above are free for the top
to route over the engine.

Tile
====

Outline
-------

The tile is 812.16 x 220.32 um, about 3.7 to 1. It has 15,040 sites by 814 rows, and the
rows leave 0.27 um free at the north and south edges, which other blocks abut: a cell's
rails and wells reach 9 to 22 nm past its row, and no shape may lie outside the die. The
engines stand 54 nm inside those edges, since their strap ends reach 23 nm past their own
outline, and the dQ banks stand inside the rows. ``scripts/layout/check_extent`` fails when
any layer of the tile's GDS reaches past the die.

========================  ============  ==============================================
Part                      Size          Note
========================  ============  ==============================================
head, west end            79.92 um      full height, stream interfaces, sequencer,
                                        register port, dQ accumulator and banks,
                                        drain, spine BIST
engines in a row          4 x 180.144   two rows, pins toward the band
channels between engines  3 x 3.888 um  nine steps of 0.432 um
band                      21.492 um     along the middle, west to east
========================  ============  ==============================================

The width is 79.92 + 4 x 180.144 + 3 x 3.888 um, and the height is two engines, the
band and the engines' insets (2 x 99.36 + 21.492 + 2 x 0.054 um). The head takes the width that the engines and channels leave,
which is a multiple of 0.432 um.

The first routed outline (run R4) had a head of 38.016 um and a band of 15.12 um. The
head then held the banks and a 21.3 um column, and the placer spread the dQ accumulator
and the drain along the band, 47,000 cells in all. The band could not carry them and the
wires along the tile, and detailed routing left 10,392 markers there. The head was widened
to hold the spine's units, and the band was made 6.48 um higher for the wires. At global
route the wider head alone left 1.7 % of the die over the router's capacity, and with the
higher band too none (run R5).

Engines
-------

Engine ``e`` sits in pair ``e/2`` counted from the west. Even engines form the north row
at R0, odd engines the south row mirrored about the x axis (MX). The south edge of every
engine, which carries all of its pins, therefore faces the band. Mirroring keeps the x
position of every pin, so both engines of a pair present their buses to the band at the
same x. The engines start at multiples of 0.432 um from the west edge and keep their
M5 tracks in step with the tile's.

The tile reads each engine through its abstract LEF, which blocks every layer that the
engine uses over its whole area. Written as it comes, the obstruction on M5 also covers
the pins and reaches 0.023 um past the engine's edge, so every wire that reaches a pin ran
into it (1,704 shorts in runs R4 and R5). ``flow/pin_access.py`` opens the obstruction
over each pin, from the pin's inner end out past the edge and half the gap to the next pin
wide on each side. The router then left 1,658 markers in place of 5,460 (run R6), most of
them spacing to the obstruction beside pins that stand further apart than 0.096 um.

The channels between engines are 3.888 um wide and hold no cells, since their rows would
be under 14 um wide. They carry the supply and the wires from the band to the engines
above M5.

dQ banks
--------

The four ``fakeram_256x64`` banks of the dQ accumulator stand in two stacked pairs in
the head, against the first pair of engines. Banks 0 and 1 are above the band and banks
2 and 3 below it, all at R0, so their pins face west toward the head's logic. The head
keeps a column of 63.2 um west of the banks for the logic of the head.

Band
----

The band is 21.6 um high and runs from the head to the east edge. It holds the
pipeline registers of the four band pairs, the repeaters of the broadcast and drain
buses, and the clock trunk. Top signals run east-west on M4 and M6 in the band and on M6
over the engines.

Head group
----------

During global placement the head's units (the dQ accumulator, the drain, the block
context, the sequencer, the register file and port, the broadcast, the spine BIST and the
reset synchronizers) are held in a fence west of the banks, full height
(``flow/tile/groups.tcl``). Synthesis leaves names only on registers and macros, so each
gate joins the head or the rest by the votes of its neighbours, over the nets of up to 40
pins and a few rounds, with a vote for the head from every port. About 32,400 cells join
the head. Without the fence the placer drew the drain out to x = 235 to 611 um, half way to
the engines that feed it, and its 64 output wires crossed the tile to the west edge. The
fence is removed after global placement, so that later buffers and the legalizer are free.

Pins
----

Every port of the tile lies on the west edge, on M4 and M6, at least two tracks apart.
The clock enters at the middle of the edge, where its trunk turns east along the band.
No pin stands on the north, south or east edge.

Power grid
----------

=========  =========  =========  ========================================================
Layer      Width      Pitch      Use
=========  =========  =========  ========================================================
M1, M2     0.018 um   0.54 um    rails of the head and the band
M5         0.12 um    5.4 um     straps of the head and the band, and over the dQ banks
M6         0.288 um   5.4 um     straps over the whole tile, joining the engines' M5 pins
M7         0.544 um   10.8 um    mesh
M8         1.6 um     5.4 um     mesh, horizontal
M9         1.6 um     5.4 um     mesh, vertical, fed by the chip grid
=========  =========  =========  ========================================================

The vias from M6 to M7 have a cut pitch of 0.078 um, to keep the spacing rule of V6, and
those from M8 to M9 one of 0.114 um, which the GDS merge needs. M8 and M9 carry only
supply. The top's share of the static drop is 2.5 %, with the macros at 3.5 mW (64x256),
2.0 mW (128x64) and 3.0 mW (256x64).

At a 5.4 um pitch, the M8 and M9 straps of the two rails keep the 1.0 um spacing of wide
metal.

The chip grid above the tile is modelled by feed points on the M9 straps, one point of
each rail every 43.2 um each way, so each rail is fed on a 43.2 um array.
``scripts/power/feed_points`` writes them into the tile's sign-off configuration from the
M9 line of the tile's grid and the core size, and its ``--check`` option fails when the
two differ. An engine is fed over its M5 supply pins.

Static drop of the top
----------------------

The sign-off command's IR check measures the top's static drop at the typical corner, from
the feed points to every top-level cell, every dQ bank and the engines' M5 supply pins,
against the top's 2.5 % share. Each engine counts with the power of its own sign-off run
(51.1 mW), and the engine's own sign-off measures the rest, from its M5 pins to its cells,
against its 0.5 %.

The solver spreads a block's current over the shapes of its supply pins. With each M5
strap of the engine's abstract given as one shape, a strap's whole share met the top's
grid at a single via, and the check read 3.98 % on VDD on the routed tile of run R9, with
the worst node at that via on every engine. The engine's abstract therefore gives each M5
supply strap in pieces of 5.4 um, one for each M6 strap of the top that crosses it
(``flow/supply_pieces.py``). The cuts fall more than 1 um clear of the top's M6 straps in
both engine orientations, so that every via of the top lies inside one piece. On the same
layout the drop fell to 1.74 % on VDD.

This model spreads each engine's power evenly over its straps. The project's own check of
run R9, now retired, entered the engine's power by 5.4 um windows of its placed instances
instead, where the busiest window (over a 128x64 macro) draws 4.8 times the mean, and read
2.34 % on VDD and 1.76 % on VSS. Its model and trials are in the records of runs R8 and R9.

Layers
------

Top signals use M2 to M7. M8 and M9 carry only the supply mesh.

Placement results
=================

These are the results of the placement with estimated wires and ideal clocks, at the
slow corner, with the scan flip-flops stitched, 5 % derates and 10 % on the macros (run
P6, commit 5d1bcf1). Hold is before any hold repair.

=========  ============  ===========  ======  ===================  ==========  ===========
Level      Cells placed  Placed use   SLVT    Worst setup (modes)  Worst hold  Overflow
=========  ============  ===========  ======  ===================  ==========  ===========
engine     34,318        53.4 %       0 %     +56.3 ps (func)      -7.0 ps     0 tracks
tile       47,388        n/a          0 %     +65.5 ps (func)      +0.9 ps     0 tracks
=========  ============  ===========  ======  ===================  ==========  ===========

The first placement of the tile missed by 3,086 ps, because its register-port crossings
were bounded by one core period on top of the port budget. The run records in ``runs/``
give that and the later fixes. The reports ``build/LEVEL/reports/3_4_timing_MODE.rpt``
list the worst paths by start, end and module, and ``make image-engine`` and
``make image-tile`` draw the placed levels.

Clock tree and routing
======================

Both levels go on from the placement through the same stages, one session each. From the
clock tree on, every stage times the three modes (``func``, ``bist``, ``shift``) at the slow
and the fast corner together, six scenes in one session, and the macros' typical views
serve both corners. Each stage saves its database as ODB and DEF, so that a later stage
restarts from it.

=================  ============================  =======================  ===================
Stage              Script                        Result                   Make target
=================  ============================  =======================  ===================
spreading          ``flow/spread.tcl``           ``4_0_spread``           (engine only)
clock tree         ``flow/cts.tcl``              ``4_1_cts``              ``cts-LEVEL``
global routing     ``flow/global_route.tcl``     ``5_1_global_route``
detailed routing   ``flow/detail_route.tcl``     ``5_2_route``
ECO                ``flow/eco.tcl``              ``5_3_eco``              ``route-LEVEL``
fill               ``flow/fill.tcl``             ``6_final``              ``final-LEVEL``
final report       ``flow/final_report.tcl``     ``reports/6_final.rpt``  ``final-LEVEL``
GDS                ``flow/gds.py``               ``6_final.gds``          ``gds-LEVEL``
engine views       ``flow/views.tcl``            ``abstract/``            ``abstract-engine``
=================  ============================  =======================  ===================

The kit's cells and files for these stages are set in ``flow/platform.mk``, and the
margins, densities and layers of each level in ``flow/engine.mk`` and ``flow/tile.mk``.
The early view of the placed engine, for trials at the top, is written by
``make abstract-engine-placed`` to ``build/engine/abstract_placed``.

Spreading
---------

The placement fills the engine's slots to about 60 % and puts logic there that does not
serve the macros. Every wire of a slot's cells leaves through its mouth, which also carries
the 512 read data and 256 write data wires of the pair, and detailed routing left over
5,000 markers at the mouths. Before the clock tree the placement therefore goes on from
where the cells stand, spread evenly at a density of 0.56, with the slots and 8 um below
their mouths held to 45 % and 8 um round each pin-side bottom corner of the 64x256 macros
held to 20 % by partial blockages. The lowest read data pins sit at these corners, one on
every M4 track, and their wires turn there. The blockages are removed before legalization,
which would take them as hard ones.

Clock tree
----------

The tree has BUFx12 at its root and in its trunk, and BUFx4 to BUFx12 at the leaves, sized
by their load. Clock wires are estimated with the resistance and capacitance of M5 (the
platform's clock wire is far slower than the M4 and M5 that the tree is routed on), the
skew is bounded at 25 ps so that the tree builder spends none on timing, and clock nets
that reach no register stay on M4 and M5 in the engine and on M4 to M7 in the tile.

The memories' clock pins are taken off the clock net before the tree is built, since the
tree builder would give them a tree of their own, clocked well apart from the registers.
Each memory is then clocked by a chain of BUFx12, one every 25 um, from the ungated branch
of the register tree whose arrival with the chain comes closest to 20 ps ahead of the
registers' mean arrival at the fast corner. The fakeram inputs need 50 ps of hold at every
corner and have over 500 ps of setup to spare, so the lead stands in for hold buffers at the
memory inputs, and the read data leaves earlier too. The chain is chosen twice, the second
time with the delay that each buffer shows in place. A single buffer at the far end of a
long wire was tried first: the 64x256 clock pins lie on the north edge, far from any
ungated branch, and such a wire, estimated at 40 to 70 ps, was so much slower once routed
that hold at the memory inputs fell to -250 ps at global routing.

Hardened blocks stay on the clock net, and the tree waits for the insertion delay of their
views. The SDC is read again once the tree is built, with ``clock_tree_built`` set, so that
the port budgets count from the registers' mean arrival.

Timing repair
-------------

Setup is repaired after the tree and on the global routes with 10 ps in hand. Before
routing, hold is only mended where it fails, since every margin spent on estimates came
back as hundreds of buffers in the slots. The ECO on the extracted routes then keeps 6 ps
of hold in every scene of the engine, because flat timing across the levels reads hold
inside the engine 4 to 6 ps worse than the engine alone (see :doc:`budgets`). Hold repair
in ``shift`` covers the scan paths, whose enable the functional modes hold at 0. Slew and
load are repaired on the global routes with 15 % of each limit in hand, because extraction
reads the slews of long nets higher than the global routes do.

Routing
-------

Engine signals use M2 to M5 and tile signals M2 to M7. The global router counts the full
capacity of every layer. With a quarter held back, as the platform does, the global routes
of the dV slot could not finish (1,043 nets across a mouth counted at 814 tracks), while
the detailed router does fill the tracks. A detailed route runs up to 64 iterations and
40 minutes, is taken up once more from its wires if markers remain, and the markers that
are left are then mended in place.

ECO
---

The ECO stage extracts the routed database and repairs it where a scene misses setup,
keeps less hold than its margin, or breaks a slew, load or fanout limit. Placed cells are
locked, so that only new and resized cells move. The wires of every net whose pins or
cells changed are removed, and the global and detailed routes are brought up to date. A
pin that the router finds no way into (DRT-1231) can stop that route on a net that was not
touched, and the stage then removes that net's wires as well and routes once more. A route
with shorts cannot be extracted, and the stage then passes the database on unchanged.

Fill, GDS and views
-------------------

Every row is filled with decap and filler cells of both thresholds, and the taps stay. The
GDS is merged by KLayout from the final DEF, with the platform's layer map and the cells'
own GDS, and every cell stays an instance. Port shapes are copied from the pin datatype
(251) to the drawing datatype, so that a port's metal is there for the level above and for
the checks. The fakeram macros have no layout and stay empty cells of their name.

The engine's views are written from the routed database, one session per corner (slow,
fast, typical), because with several corners loaded every view takes the slow corner's
clock to output. The constraints are read without their driving cells, which the timing
model would otherwise count into every arc. The LEF comes from the slow session.

Engine results
--------------

The figures are those of the flow's own timer, at SS and FF with 5 % derates and 10 % on
the macros, by estimated wires after the tree, by the global routes after global routing
and, because the route did not close, by the global routes after detailed routing too.
Skew is the spread of the registers' clock arrivals, the mean of early and late.

=================================  ==============  ==============  ====================
Figure                             Clock tree      Global route    Detailed route
=================================  ==============  ==============  ====================
setup, func and bist (SS)          +44.6 ps        +56.8 ps        +57.3 ps
total negative slack               0               0               0
hold, every mode (FF)              +2.8 ps         +5.8 ps         +4.9 ps
hold, every mode (SS)              +19.6 ps        +24.8 ps        +22.0 ps
global route overflow              (none)          0 tracks        (none)
router markers                     (none)          (none)          97
cells, cell area                   35,895,         37,260,         37,260,
                                   5,800 um2       5,902 um2       5,902 um2
register arrival, SS               (none)          (none)          281 to 375 ps
register arrival, FF               (none)          (none)          153 to 205 ps
=================================  ==============  ==============  ====================

The tree has 419 buffers and an insertion delay of 349 to 373 ps at SS by the tree
builder, with 24.6 ps of its own skew. The port registers lie within 25.0 ps (SS) and
15.0 ps (FF) of the registers' mean arrival. The memory chains give leads of 12.6 to
35.4 ps at FF. The timing views give the engine's clock tree path as 375 to 450 ps at SS.

Of the 97 markers, 70 lie within 3 um of the pin-side bottom corners of the inner 64x256
macros (dK odd at 56.8 um and dV even at 123.3 um), where the read data of the inner macros
turns toward the middle of the band under the macro edge, and 18 along the M5 strap at
124.5 um below the dV even corner. One lies at K's ``rd_out[0]``, 48 nm above K's bottom edge, which the staging macro
abuts: no wire can leave that pin on M4 at the wide-metal spacing to the staging macro.
Both want room in the floorplan, a gap between K and staging and more room at the inner
corners, rather than more spreading.

Tile results
------------

The tile is placed with the views of the routed engine. Its tree has 816 buffers and
reaches the engines' clock pins at 443 ps and the top's registers at up to 906 ps at SS,
so that the top's registers meet the engines' registers behind the engines' own 375 to
450 ps. The memory chains of the four dQ banks give leads of 8.6 to 30.0 ps at FF. After
the tree the tile meets setup by 8.1 ps and hold by 7.0 ps at FF. On the global routes
setup fails by 229 ps, and by 426 ps after repair, on paths that cross the tile through
some 30 repeaters from the dQ accumulator in the head (``u_dq_accum.clear_q`` to
``u_dq_accum.u_table``), and the tile is not routed yet.
