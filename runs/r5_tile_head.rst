====================================================
R5: a wider head, a higher band and the head's units
====================================================

Run R4 routed the tile on an outline with a 38.016 um head and a 15.12 um band, and left
10,392 router markers. Placement had spread the dQ accumulator and the drain along the
band: of the drain's 1,893 flip-flops, the middle 80 % stood between x = 235 and 611 um,
and its 64 output wires crossed back to the west edge. At global route the repair added
8,619 buffers to 8,528 nets for the noise of their neighbours, which took setup from -175
to -407 ps before timing repair, and that repair stopped on the scan hops from the lockup
latches into the engines, which it could not mend.

Changes, each from those reports:

* The head takes the width that the engines leave, 79.92 um, and the band is 21.6 um
  high. The tile is 812.16 x 220.32 um (3.7 to 1, R4 3.6 to 1).
* The head's units are held in a fence west of the banks during global placement
  (32,443 cells, with the gates between their registers), and set free afterwards.
* The router's noise repair is off at the tile.
* In ``func`` and ``bist`` the paths through the engines' scan pins are false.
  ``check_chains`` proves that those pins carry nothing but the chains.

The same changes with the 15.12 um band (trial E2) met setup after repair too (+3.9 ps),
but left 1.7 % of the die over the router's capacity at global route, against none with
the higher band.

==========================  ===========  ===========  ==========  ============================
Stage                       Setup, SS    Hold, FF     Overflow    Markers
==========================  ===========  ===========  ==========  ============================
R4 global route, repaired   -314 ps      -7.4 ps      0           n/a
R5 global route             +19.7 ps     -21.0 ps     0           n/a
R5 global route, repaired   +6.1 ps      +10.8 ps     0           n/a
R5 routed (estimate)        -114 ps      +10.4 ps     n/a         5,460 (R4: 10,392)
==========================  ===========  ===========  ==========  ============================

The band is routed clean now: 4 markers lie inside it, against 4,962 in R4. The other
5,456 stand where the top's wires meet the engines' pins, at y = 99.36 and 120.96 um, on
M5 (1,704 shorts with the engine), M6 (line-end keep-outs and spacing) and V6. R4 had the
same 1,704 shorts. The engine's abstract blocks M5 over the whole engine, its pins
included, and 0.023 um beyond its edge, so every wire that reaches a pin meets the
obstruction, and the vias up to M6 crowd at the pins, which stand 0.096 um apart. With
the shorts the layout is not extracted, and the routed slack is a global-route estimate.
The route also lengthened the worst paths by about 120 ps against global route.

A whole sign-off run on this layout was stopped after 48 minutes, in DRC, once its LVS had
shown that the GDS held no engine layout. The GDS merge read the engine's LEF and GDS by
paths relative to the DEF's folder and left empty cells, and DRC on that GDS would mean
nothing. What it had judged by then:

===========  ==============================================================================
Check        Result
===========  ==============================================================================
slack        setup -71.7 ps at SS on extracted wires, on 26 scan hops from ``clk_reg`` to
             ``clk`` flip-flops (``u_reg_port.rdata_q`` to ``u_reg_file.core_rdata`` SI),
             and on no other path; hold met at FF (+10.2 ps)
parasitics   extracted, despite the markers
lvs          the engines are missing from the GDS
rtl, equiv   16 of 1,044 engine inputs differ: the engines' scan inputs, which the
             lockup latches drive
exceptions   the bound from the resets to ``reg_ack`` and ``reg_rdata`` matches no path
power, ir    stopped: the locked limits give power for the engines' own macros, which
             are not macros of the tile's layout
routing      5,460 markers and 361 shorts, at the engines' pin edges
others       size, placement, structure, grid, crossings, electrical, corners, clocks,
             sdc, constrained, macros, gatesim, bench and coverage passed
===========  ==============================================================================

The fixes (absolute paths in the merge, a crossing bound on the scan hops, the dead bound
removed, the engines' scan inputs held under ``[[inserted]]``, the abstract opened over the
pins) went into run R6. Not done in this run: the ECO on extracted wires, the scan shift
simulation and the capture check on the routed tile.
