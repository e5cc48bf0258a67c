=====================================
P6: both levels meet every mode placed
=====================================

Both levels were synthesized and placed from a clean checkout of 5d1bcf1, after the
reset budgets of the test modes were set to 450 ps (3a2d742) and the bank wrappers'
BIST error flag was taken out of the held select's cone (93af3d4). Slack is at the slow
corner with ideal clocks and placement-estimated wires, so it is an estimate; hold is
before any hold repair.

==========  ======  ===============  ================  ===============
Level       Mode    Worst setup      Before (P3, P5)   Worst hold
==========  ======  ===============  ================  ===============
engine      func    +56.3 ps         +52.9 ps          -7.0 ps
engine      bist    +56.3 ps         +52.9 ps          -7.0 ps
engine      shift   +3,415.8 ps      +3,423.6 ps       -7.0 ps
tile        func    +65.5 ps         +31.1 ps          +0.9 ps
tile        bist    +65.5 ps         -442.4 ps         +0.9 ps
tile        shift   +4,213.7 ps      -316.9 ps         +0.9 ps
==========  ======  ===============  ================  ===============

Global routing of both levels shows no overflow. The engine has 34,318 placed cells
(53.4 % of its free core by the floorplan check, 11.9 % LVT, no SLVT) and the tile's top
level 47,388 (14.3 % LVT, no SLVT), so the tile holds about 322,000 cells with its
eight engines. The floorplan check passes on both levels.

Not yet seen: the clock tree, routing and extracted parasitics, the fast corner, and
the nets behind the held BIST select, which placement repair leaves unbuffered
because they are constant in func (the capture-mode check fails on their slew).
