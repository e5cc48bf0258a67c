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

Sign-off run (``signoff run signoff/tile.toml -j 5``, 5 threads):

===========  ==============================================================================
Check        Result
===========  ==============================================================================
slack        setup +48.0 ps at SS (``kv_tvalid`` input), hold +9.5 ps at FF, every mode
equiv, rtl   pass, with the engines' scan inputs held at 0 as inserted
lvs          12 shorts in the GDS, on nets that the router left with shorts
routing      1,684 markers (1,505 M5 spacing, 87 M6 line-end keep-outs, 55 shorts) and
             24 shorts in the trace of the wires
power, ir    stopped: the locked limits give power for ``fakeram7_64x256`` and
             ``fakeram7_128x64``, which stand inside the engines, not in the tile's layout
passed       size, structure, placement, grid, design, bench, coverage, parasitics,
             electrical, corners, crossings, macros, constrained, clocks, sdc, gatesim
===========  ==============================================================================

The project's own checks on the routed tile: the floorplan check and the chain check pass,
the scan shift simulation passes for all 16 chains (5,381 cycles at 10 ns), and the SLVT
share is 0 % at both levels. The capture check fails: with placement-estimated wires, hold
into the register port misses by 450 ps at SS, and the fast corner gives a setup slack of
-33,622 ns that was not traced. Flat timing first stopped on 48 SI ends that the scan
exceptions leave without a check; in ``func`` and ``bist`` these ends are now counted
apart.

Not done in this run: flat timing in ``shift`` and ``capture``, an own IR figure of the
top, and a route that closes the pin edges.
