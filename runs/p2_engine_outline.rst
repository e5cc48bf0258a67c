=============================================
P2: the 16 um slots of the plan do not route
=============================================

The plan sized the engine at 165 x 85 um for 25,000 cells with 16 um slots between the
facing 64x256 macros. The engine synthesized to 32,079 cells and 8,367 flip-flops, and
at 165 x 85 um it was 80 % full after the scan swap. At 165 x 106.65 um, the height that
gives 54 %, the slots held their cells (57 and 60 % density), but global routing
overflowed by 147 and 254 tracks in the slots and 117 and 222 at their mouths, 993 over
the die. Each slot faces the pins of two macros, and the nets of both cross its mouth.

The slots were widened to 23.57 um, which sets the width to 180.144 um, and the height
follows from the core area at 54 %. A further trial with the staging macro in the
middle of the band overflowed by 9,857 tracks, so K and staging were stacked on the west
edge and V put on the east edge.

==============================  ===========  =========  ===================  ==========
Outline                         Utilization  Slots      Overflow (tracks)    Kept
==============================  ===========  =========  ===================  ==========
165.0 x 106.65 um               54.1 %       16.00 um   993                  no
180.1 x 97.74 um                54.1 %       23.57 um   0                    no
180.1 x 99.36 um                52.8 %       23.57 um   0                    yes
==============================  ===========  =========  ===================  ==========

The tile grows with the engine to 770.3 x 213.8 um, about 3.6:1 against the plan's
710 x 185 um. The derivation is in the floorplan chapter.
