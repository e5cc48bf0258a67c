======================================================
R10: power and IR by the command, nothing past the die
======================================================

The locked limits now give the tile's macro power for its own dQ bank macro alone, so the
sign-off command's power and IR checks run on the tile. This run rebuilds both levels in
the main work tree at commit 7a4e1bd (layout) and runs the command on each level in a whole
run of its own, with the project's own checks beside them.

Power and IR on the layout of run R9
====================================

The command's power and IR checks were first run alone on run R9's routed tile
(``signoff run signoff/tile.toml --only power,ir``).

::

  PASS  power        4 of 4 items passed, 491 s
          note: each atb_engine counts with the 51.11 mW of its own run
  OPEN  ir           0 of 2 items passed, 1029 s
          fail drop/VDD: 3.9764 % (at most 2.5), 27.8 mV at u_engine_6 (767.563, 141.089)
          fail drop/VSS: 3.0816 % (at most 2.5), 21.6 mV at u_engine_6 (767.524, 140.873)
  figures: power_mw=446.09

The worst node of every engine lay at the same place of the engine, one node of one M5
strap: the solver spreads a block's current over the shapes of its supply pins, and each
strap of the engine's abstract was one shape, so a strap's whole share passed one V5 cut.
This is the lumping that run R9 found in the own check. The command was then run by hand
on an odb of the same layout whose engine abstract gives each M5 supply strap in pieces of
5.4 um, one for each M6 strap of the top that crosses it: 1.74 % on VDD (12.2 mV). The flow
now writes the engine's abstract so (``flow/supply_pieces.py``, cuts more than 1 um clear
of the top's M6 straps in both engine orientations), and the own IR check and its CI test
are retired.

Shapes past the die
===================

Run R9's GDS reached past the tile's north and south edges on 16 layers, by 9 nm (the
cells' M1 and M2 rails, centred on the die edge) up to 23 nm (the engines' M5 strap ends
and their vias). ``scripts/layout/check_extent`` reads each layer's extent in the GDS and
fails on that GDS::

  FAIL  layer 50/0 spans (0.048, -0.023) to (811.800, 220.343)
  FAIL  extent: 16 layers reach past the die (0.000, 0.000) to (812.160, 220.320) um

The tile's rows now leave 0.27 um free at both edges (814 rows in the same die), the dQ
banks stand inside the rows, and the engines 54 nm inside the edges. The band narrows from
21.6 to 21.492 um, which its first row, a halo away from the engines, does not see.

Engine utilization
==================

The floorplan check measures utilization on the routed engine, as the plan defines it, and
reads 56.2 % against the plan's 54 % (55.8 % in the flow's report, which leaves out the
taps). The engine grows from 52.9 % after detailed placement to 54.2 % with the clock tree,
55.1 % at global route and 55.8 % after the ECO. Of the 4,857 buffers that repair added,
2,317 sit only on scan shift paths (hold at the fast corner), 483 before the SRAMs' inputs
and 463 in the ``scan_en`` tree. One attempt was made: ``repair_timing -recover_power 100``
on the routed engine took back only 13.5 um2 (0.2 points) and left +2.3 ps of setup slack,
so it was not used. The die is fixed by a locked goal, so the miss stays listed with what
limits it: the shift path's hold buffers, which stitching by clock-tree leaf could remove.

Results
=======

============================  ======================  ======================
Figure                        R9                      R10
============================  ======================  ======================
tile power (command)          not run, tool error     445.4 mW
IR VDD / VSS (command)        not run, tool error     1.17 / 1.11 %
layers past the die           16                      0
router markers at edges       54                      0
tile setup SS / hold FF       +68.4 / +7.5 ps         +63.5 / +8.6 ps
engine setup SS / hold FF     +58.5 / +10.3 ps        +58.5 / +10.3 ps
engine utilization            56.2 %                  56.2 %
flat timing SS / FF           +49.9 / +7.5 ps         +39.0 / +9.5 ps
SRAM paths, least setup       281.1 ps                281.1 ps
============================  ======================  ======================

The engine's routed DEF is the same as run R9's, bit for bit: its layout inputs did not
change, only the abstract that the tile reads.

The tile's whole sign-off run started while the engine's whole run was still going, and
the engine's run empties its output folder when it starts, so the tile's power check found
no figure of the engine's own run and counted each engine at 0 mW (total 24.5 mW). Its
power and IR checks, which passed at 0.87 % on VDD, are void. They were repeated alone
after the engine's run had ended (``--only power,ir --record``)::

  PASS  power        4 of 4 items passed, 513 s
          note: each atb_engine counts with the 51.11 mW of its own run
  PASS  ir           2 of 2 items passed, 978 s
  figures: power_mw=445.39

The worst node on VDD, 8.2 mV (1.17 %), now lies at dQ bank 1 in the head, not at an
engine. The same overlap failed the whole run's levels check::

  FAIL  levels       0 of 1 items passed, 0 s
          fail atb_engine: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL tile (not signed off): 28 passed; failed: levels

Run alone after the engine's run, ``--only levels`` passes (1 of 1). Every check of the
tile has so passed on this layout, but not in one whole run, which has to be repeated
with nothing else running. ``make signoff`` runs the two levels one after the other, which
avoids the overlap. The whole run also wrote the void power figure into the run table;
``--only power --record`` was run again afterwards to renew it.

Not run or unmet: the run was made in the main work tree, not from a clean clone; the
hand-off views were not built.
