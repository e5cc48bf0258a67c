=======================================
R7: the engines' pin edges routed clean
=======================================

Run R6 left 1,684 router markers, 12 GDS shorts and 21 DRC markers where the top's wires
meet the engines' M5 pins. The engine's abstract closed M5 over the whole engine, and the
openings over the pins left strips of obstruction between them. Three changes fixed it:

* The views also write the engine's exact abstract. Along a 2 um band at each edge, the
  M5 obstruction is replaced by the engine's real M5 shapes (commit 9975421). The lower
  layers stay closed.
* A routing check of that layout found 2,752 end-of-line keep-outs on M5: each top wire
  ended on a pin against the obstruction of the pin's own wire. Each pin now takes in the
  straight run of its own wire within the band, 141 of 215 pins (commit 01beadb).
* The same check found M4 spacing between the abutted banks of each dQ bank pair, whose
  edge rails come too close. The pairs stand 0.192 um apart (commit 01beadb).

The engine and the tile were built again from a clean machine, with 12 place-and-route
threads, at commit 01beadb. The engine's layout is unchanged since run R3, and a whole
engine run on its current GDS ends in SIGNOFF PASS again (setup +58.5 ps at SS, hold
+10.3 ps at FF, 51.1 mW).

==========================  ===========  ===========  =============================
Stage                       Setup, SS    Hold, FF     Markers
==========================  ===========  ===========  =============================
R6, sign-off                +48.0 ps     +9.5 ps      1,684 and 24 shorts
R7, routed (flow's report)  +46.4 ps     +7.5 ps      2 after the last pass, 54 in
                                                      the router's closing check
R7, sign-off                +40.9 ps     +7.2 ps      none
==========================  ===========  ===========  =============================

The 54 markers of the router's closing check are the engines' M5 straps, which end 9 nm
past the engines' far edges and so past the tile's die. The sign-off command's routing
check does not count them.

Sign-off run (``signoff run signoff/tile.toml -j 6 --record``, 83 minutes). It ends in
SIGNOFF FAIL, and every failure is a pending row that nothing fails under any more:
routing, drc, lvs, levels and record. Those rows are removed, and power and ir are then
the only failures left, both pending rows.

===========  ==============================================================================
Check        Result
===========  ==============================================================================
slack        setup +40.9 ps at SS, hold +7.2 ps at FF, every mode, extracted
routing      pass, no marker, no open or short in the trace
lvs          pass
drc          pass in the 378 of 1,886 windows that the deck ran
levels       pass, with the engine's whole run on the same GDS
power, ir    stopped: ``power.macro_mw: fakeram7_64x256 must be a macro of the layout``,
             as in runs R5 and R6, with the command's version 1.6d
passed       lock, size, structure, placement, grid, design, equiv, crossings, macros,
             parasitics, electrical, corners, rtl, coverage, bench, gatesim,
             constrained, exceptions, clocks, sdc, mutants, goals
===========  ==============================================================================

The project's own checks on the routed tile all pass but the IR check. Flat timing with
all eight engine copies flat: +32.0 ps setup at SS and +7.5 ps hold at FF, every mode.
SRAM paths: at least 281 ps, into ``u_engine_4/u_dk.u_even``. SLVT share 0 %. Chains:
16 traced, the shift simulation passes all 16 (4,868 to 4,869 flip-flops). The capture
check, now on extracted wires with its budgets read after the tree is marked built,
passes: hold +28.9 ps at SS and +9.7 ps at FF.

The new own IR check (``scripts/power/top_ir``, with the feed points on their own rails'
straps) reads 9.6 % of static drop on VDD and 8.8 % on VSS at the top of this layout,
against the top's 2.5 % share, so run R8 rebuilds the mesh.
