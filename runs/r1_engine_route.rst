=========================================
R1: the engine's first routing attempts
=========================================

The engine was taken from the placement of P3 and later P6 through its own clock tree,
global route and detailed route, in trials and in runs of the committed stages (c92d27d).
It is routed but not clean, so no GDS or sign-off run was made from it.

What each trial showed, in order:

======  ==========================================  =================  ==============
Trial   Change                                      Router markers     Hold (after)
======  ==========================================  =================  ==============
1       stock placement, tree with macros tapped    5,121 and rising   +7.3 ps FF
2       55 % partial blockage over the slots        42 at iteration    +6.3 ps FF
        and 6 um of their mouths                    11
3       slots 45 %, mouths 8 um                     34                 n/a
4       slot corners 20 % within 5 um               1                  +10.0 ps FF
                                                                       after ECO
run 3   taps within 40 um of their branch           162                n/a
run 4   taps as BUFx12 chains from the branch       79                 +0.8 ps before
        that best meets the lead                                       repair
run 5   hold mended only where it fails             97                 n/a
======  ==========================================  =================  ==============

In the first trial about 3,000 of the markers sat at the mouth of the dV slot. Both
slots were about 70 % full of cells at the mouth rows, cells of the sender, the dK
wrapper and the lanes sat inside the dV slot, and every one of their nets crossed the
mouth beside the 512 read-data and 256 write-data wires of the pair. Global routing had
reported 1,043 nets for 814 tracks there. Blockages that keep the slots at about 45 %
and their mouths free moved those cells into the band and cleared the mouths.

Trial 4 left one marker, a spacing fault on M4 at K's rd_out[0], which lies 48 nm above
K's bottom edge where the staging macro abuts K. That pin has no legal exit, so the
floorplan needs a gap between K and staging (four macro pairs abut). Its hold ECO on the
extracted routes took 658 buffers and reached +10.0 ps at FF with setup +45.9 ps at SS,
but the extraction showed 10 max-slew violations, and an ECO with repair_design then
shorted in the dV corner (RCX-0577).

The runs of the committed stages also let the macros' clock pins, which lie on the
north edge far from the ungated branches, arrive 8 ps early to 48 ps late against the
flip-flops, depending on how the taps were chosen, and a trial with taps 100 um from
their branch lost 250 ps of hold at global route. Taps are now kept within 40 um, built
as BUFx12 chains.

Open after R1: the gap between K and staging, the remaining markers at the inner
corners of dK odd and dV even and beside the M5 straps in the band, slew repair in the
ECO, the engine's GDS and its fast and typical views, and then the tile.
