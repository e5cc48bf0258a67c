=================================
R6: the tile's whole sign-off run
=================================

The tile was built again from its floorplan with the fixes of run R5: the engine's abstract
opened over its pins (``flow/pin_access.py``), the engine merged into the tile's GDS by
absolute paths, the scan hops from ``clk_reg`` to ``clk`` bounded like the other
register-port crossings, the bound that matched no path removed, and the engines' scan
inputs held under ``[[inserted]]``. The layout is that of commit c7760f6, with the
constraints and sign-off configuration of the commit that records this run, whose changes
to them alter no path that the flow repairs.

==========================  ===========  ===========  ==========  =========================
Stage                       Setup, SS    Hold, FF     Overflow    Markers
==========================  ===========  ===========  ==========  =========================
global route, repaired      +15.1 ps     +9.3 ps      0
routed (flow's estimate)    +43.1 ps     +9.6 ps      n/a         1,658
sign-off, extracted         +48.0 ps     +9.5 ps      n/a         1,684 and 24 shorts
==========================  ===========  ===========  ==========  =========================

The opening of the pins took the markers from 5,460 (run R5) to 1,658. Trial E6, with an
opening of one wire spacing each side of a pin, left 1,642, and the committed opening of
half the gap to the next pin left 1,658. In both, most of what remains (1,505) is M5
spacing between a wire on a pin and the obstruction beside pins that stand further apart
than 0.096 um, where a strip of obstruction is left between the openings.

Sign-off run (``signoff run signoff/tile.toml -j 5``, 69 minutes, 9.3 GB at most). It ends
in SIGNOFF FAIL: equiv, rtl, slack and exceptions failed only because their pending rows
still stood while they passed (the rows are removed), and routing, lvs, drc, power, ir,
levels and record stay open.

===========  ==============================================================================
Check        Result
===========  ==============================================================================
slack        setup +48.0 ps at SS (``kv_tvalid`` input), hold +9.5 ps at FF, every mode
equiv, rtl   pass, with the engines' scan inputs held at 0 as inserted
lvs          12 shorts in the GDS, on nets that the router left with shorts
routing      1,684 markers (1,505 M5 spacing, 87 M6 line-end keep-outs, 55 shorts) and
             24 shorts in the trace of the wires
drc          21 markers in the 378 of 1,886 windows that the deck ran: M6 spacing (6),
             V5 spacing (1) and V6 spacing (14), at the engines' pin edges
levels       the engine's GDS was written again by the flow after run R3, and no run
             of the engine has judged it
power, ir    stopped: the locked limits give power for ``fakeram7_64x256`` and
             ``fakeram7_128x64``, which stand inside the engines, not in the tile's layout
passed       size, structure, placement, grid, design, bench, coverage, mutants,
             parasitics, electrical, corners, crossings, macros, constrained, clocks,
             sdc, gatesim, goals
===========  ==============================================================================

The project's own checks on the routed tile: the floorplan check and the chain check pass,
the scan shift simulation passes for all 16 chains (5,381 cycles at 10 ns), and the SLVT
share is 0 % at both levels. The capture check fails: with placement-estimated wires, hold
into the register port misses by 450 ps at SS, and the fast corner gives a setup slack of
-33,622 ns that was not traced. Flat timing first stopped on 48 SI ends that the scan
exceptions leave without a check; in ``func`` and ``bist`` these ends are now counted
apart. Run again with all eight engine copies flat, the engine's extracted SPEF and the
tile's SPEF from this sign-off run, it passes in every mode:

=======  ======  ==========  ========  ===================  ==================
Mode     Corner  Setup       Hold      Setup across engine  Hold across engine
=======  ======  ==========  ========  ===================  ==================
func     slow    +41.4 ps    +31.3 ps  +56.5 ps             +93.1 ps
func     fast    +264.2 ps   +9.5 ps   +561.9 ps            +36.0 ps
bist     slow    +45.4 ps    +31.3 ps  +56.5 ps             +93.1 ps
bist     fast    +264.2 ps   +9.5 ps   +561.9 ps            +36.0 ps
shift    slow    +3905.2 ps  +31.3 ps  +3905.2 ps           +93.1 ps
shift    fast    +4290.0 ps  +9.5 ps   +4290.0 ps           +36.0 ps
capture  slow    +3905.2 ps  +31.3 ps  +3905.2 ps           +93.1 ps
capture  fast    +4290.0 ps  +9.5 ps   +4290.0 ps           +36.0 ps
=======  ======  ==========  ========  ===================  ==================

Flat timing in ``capture`` passes on extracted wires where the capture check, on
placement-estimated wires, fails hold into the register port by 450 ps. The cause of the
difference was not traced.

The SRAM-path check on the same wires gives at least 281 ps of setup slack into and out
of all 60 macros (worst into ``u_engine_5/u_dk.u_even``), against the 50 ps required;
the figure rests on the macros' typical-only views and is an estimate.

Not done in this run: an own IR figure of the top, and a route that closes the pin edges.
