=============================
R8: a denser mesh at the top
=============================

The own IR check of the top, written after run R7, read 9.6 % of static drop on VDD and
8.8 % on VSS against the top's 2.5 % share. The M7 to M9 straps of each rail stood
21.6 um apart, so every feed point fed a sparse M8 and M9 mesh. The check also found every
feed point on the other rail's strap, since the grid's first strap is ground and its
offset is the strap's centre. ``scripts/power/feed_points`` now puts each rail's points on
its own straps, still one every 43.2 um each way.

The M8 and M9 straps now stand 5.4 um apart, at the same 1.6 um width, which keeps the
1.0 um spacing of wide metal between the rails, and the M7 straps 10.8 um apart (commit
bc29fe1). The tile was built again from its floorplan on the engine of run R7.

=====================================  ==========  ==========
Own IR check, worst drop               VDD         VSS
=====================================  ==========  ==========
R7, routed, mesh at 21.6 um            9.6 %       8.8 %
R8, placed, M8 and M9 at 5.4 um only   4.6 %       3.7 %
R8, placed, M7 at 10.8 um as well      3.9 %       3.0 %
R8, routed                             3.8 %       3.0 %
=====================================  ==========  ==========

Four trials on the placed tile, not taken into the flow, bound the rest. With M7 at
5.4 um the drop stayed at 3.7 %. With the engines at no power the head alone still dropped
23 mV (3.3 %) at its north edge, where the nearest feed points are 37 um away; the
top-level cells draw 184 mA there at the assumed activity. With the feed array centred on
the tile it read 3.2 %, and with every bump modelled as a 16 um pad over three straps of
its rail 2.7 %. The feed model is that of the floorplan document and stays as it was.
These trials point below the M8 and M9 mesh: to the head's and the band's M5 and M6
straps with their via stacks, and to the way the check enters each engine's current at
its pins.

==========================  ===========  ===========  =============================
Stage                       Setup, SS    Hold, FF     Markers
==========================  ===========  ===========  =============================
R7, sign-off                +40.9 ps     +7.2 ps      none
R8, routed (flow's ECO)     +61.4 ps     +7.6 ps      0 after the last pass, 54 in
                                                      the router's closing check
R8, sign-off                +68.4 ps     +7.5 ps      none
==========================  ===========  ===========  =============================

On the routed tile the worst top-level cell drops 10.8 mV (1.5 %) on VDD, next to a dQ
bank at the north edge. The worst node, 26.7 mV, is where the check enters the current
of ``u_engine_6`` into the grid, so the miss is at the engines' pins.

The tile was built in a second work tree of the same commits, with the engine's views,
GDS and whole run copied in: placement on 3 threads, the later stages on 8. Its sign-off
run (``signoff run signoff/tile.toml -j 7 --record``, 75 minutes) ends in SIGNOFF OPEN,
with only power and ir open on their tool error. Lock was not applicable there, since the
work tree has no locked limits beside it to compare with; the main tree's run R7 passed it
on the same configuration.

===========  ==============================================================================
Check        Result
===========  ==============================================================================
slack        setup +68.4 ps at SS, hold +7.5 ps at FF, every mode, extracted
routing      pass
lvs, drc     pass, the deck on 378 of 1,886 windows
levels       pass
power, ir    stopped on the tool error of runs R5 to R7
passed       size, structure, placement, grid, design, equiv, crossings, rtl, parasitics,
             electrical, corners, macros, bench, coverage, constrained, exceptions,
             clocks, sdc, gatesim, mutants, goals
===========  ==============================================================================

Own checks on the routed tile: flat timing with all eight engine copies flat gives
+49.9 ps of setup at SS and +7.5 ps of hold at FF, every mode; each of its eight sessions
ended cleanly, and its summary step was stopped before it wrote its table. The floorplan
check, the chain check and the shift simulation (16 of 16 chains) pass. SRAM paths have
at least 281 ps of setup slack, SLVT share is 0 %, and the capture check passes with hold
+35.1 ps at SS and +11.1 ps at FF.
