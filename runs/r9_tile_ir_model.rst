=========================================
R9: the engines' current in the IR check
=========================================

Run R8 left the own IR check of the top at 3.8 % on VDD against the top's 2.5 % share,
with the worst node where the check enters an engine's current, while no top-level cell
dropped more than 10.8 mV (1.5 %). This run looks at how the check enters that current,
and repeats the tile's layout and whole sign-off run in the main work tree, on the layout
of commit bc29fe1 (the same inputs as run R8) and the check of commit cf1fedf.

How the check entered the engines' current
==========================================

The check gives each engine the power of its whole sign-off run, 51.1 mW, and the solver
enters a macro's power at its supply pin shapes. The engine's abstract has 34 M5 straps of
each rail, 99.4 um long, and its M1 and M2 rails as well. These trials ran on the routed
tile of run R8 (the same layout as R9's) and changed only the engine's abstract that the
check reads; none changes the layout.

=================================================  ==========  ==========  ==================
Engine supply shapes in the check                  VDD         VSS         Worst engine node
=================================================  ==========  ==========  ==================
the whole abstract (run R8's check)                3.81 %      3.00 %      26.7 mV
M5 straps only                                     3.81 %      3.00 %      26.7 mV
M5 straps cut into pieces of 5.4 um                1.69 %      1.07 %      8.6 mV
M5 straps cut into pieces of 1.08 um               1.66 %      1.03 %      8.0 mV
as above, one strap cut 40 times finer             1.66 %      n/a         8.0 mV
pieces of equal power by the engine's power map    1.66 %      1.04 %      8.1 mV
power windows of 10.8 um, edges on a 10.6 um grid  2.11 %      1.46 %      14.8 mV
power windows of 5.4 um (taken)                    2.34 %      1.76 %      16.4 mV
=================================================  ==========  ==========  ==================

With the whole abstract or the straps alone, each strap took its share of the current at
one node, near its middle, and the whole of it passed the single V5 cut there and 2.7 um
of a 0.12 um M5 strap. Cut into pieces, the same current spread over every via from the
top's M6 straps, and the worst engine node fell from 26.7 to 8 mV. Leaving out the M1 and
M2 rails changed nothing. Cutting one strap into forty times as many pieces changed
nothing either, and neither did pieces of equal power along each strap: the solver shares
a macro's current among the distinct grid nodes under its shapes, not among the shapes.

An even spread is not the engine, though. Its seven SRAMs draw 38.2 of its 51.1 mW (their
Liberty power and the specification's macro figures) on two fifths of its area, and each
128x64 macro draws 4.6 mW on 16.7 x 21.6 um. So ``scripts/power/supply_abstract.py`` now
splits the straps among power windows, each a macro of its own that the check places over
every engine copy, and gives each window the power that the engine's placed instances
draw inside it, from the per-instance power of the engine's sign-off run. Windows of
10.8 um read 2.11 %, windows of 5.4 um, one strap of each rail wide, 2.34 %. The finer
windows are the check's setting, since a window narrower than one strap of each rail
cannot be fed. The busiest 5.4 um window draws 4.8 times the mean.

The worst node, 16.4 mV on VDD, lies over ``u_engine_6``'s 128x64 macro ``u_value`` at
(810.7, 162.4) um, by the tile's east edge. The feed model's last column of VDD points
stands at x = 781.5 um, 30.7 um from that edge, since the chip grid is modelled only over
the tile. The worst top-level cell drops 11.5 mV (1.6 %), beside dQ bank 1 at the north
edge of the head.

The check was seen to fail with this model on a bad input: on the routed tile of run R7,
whose M7 to M9 straps stood 21.6 um apart, it reads 6.2 % on VDD and 6.0 % on VSS.
``tests/power/test_supply_abstract.py`` runs the abstract writer on a small block and on
six bad inputs, which it must refuse, and runs in CI.

Sign-off run
============

The tile was built again in the main work tree from its power grid stage on (the engine's
views of run R7 unchanged), placement to GDS on 8 threads, and gave run R8's figures
again. The whole run (``signoff run signoff/tile.toml -j 7 --record``, 72 minutes, beside
the flat timing and the trials above) ends in SIGNOFF OPEN, with only power and ir open on
the tool error of runs R5 to R8.

===========  ==============================================================================
Check        Result
===========  ==============================================================================
slack        setup +68.4 ps at SS, hold +7.5 ps at FF, every mode, extracted
routing      pass
lvs, drc     pass, the deck on 378 of 1,886 windows
lock         pass
levels       pass
power, ir    stopped: power.macro_mw names fakeram7_64x256, which is not a macro of the
             tile's layout (version 1.6d)
passed       size, structure, placement, grid, design, equiv, crossings, rtl, parasitics,
             electrical, corners, macros, bench, coverage, mutants, constrained,
             exceptions, clocks, sdc, gatesim, goals
===========  ==============================================================================

Own checks on the routed tile of this run, all of which pass:

========================  ========================================================
Check                     Result
========================  ========================================================
flat timing               setup +49.9 ps at SS, hold +7.5 ps at FF, in func, bist,
                          shift and capture, every engine copy flat (76 minutes on
                          2 sessions at a time, beside the sign-off run)
SRAM paths                at least 281.1 ps of setup slack (64x256 write data)
capture check             hold +35.1 ps at SS and +11.1 ps at FF
top IR                    2.34 % on VDD, 1.76 % on VSS; the tile's power estimated
                          at 447.6 mW, top-level cells 26.6 mW at an activity of 0.1
floorplan, feed points    pass
scan chains               16 chains of 4,868 to 4,869 flip-flops; the shift
                          simulation passes 16 of 16
SLVT share                0 % at both levels
========================  ========================================================

The whole run was repeated on commit 0be6e17, after the bench change that catches mutant
15 (87 minutes, beside the engine's bench, gatesim and mutants on 4 cores). It ends in
SIGNOFF OPEN again with the same figures: 27 checks pass, gatesim 24 of 24 and mutants
among them, and only power and ir are open. The engine's bench (15 of 15), gatesim and
mutants (28 of 30, 18 of 20) pass on the same bench; the engine's whole run was not
repeated.
