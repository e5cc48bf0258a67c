==========================================================================
RC2: the BIST select timed, the engine's ECO and supply, the Liberty check
==========================================================================

Release 1.0 (run R12) left flat timing 16.7 ps short at SS in func and bist, on the path
from the band's copy of the BIST select into the dK wrappers of engines 0 and 1, and the
tile's slow Liberty view outside its bounds. Release candidate RC2 closes both at their
cause. It was built in the main work tree at commit aadc5e2 with eight threads
(``make layout``) and recorded with ``--record`` as described at the end.

The BIST select
===============

Both levels held the select by case analysis in their functional modes, the tile its
register and the engine its ``bist_mode`` pin, but not the band's two pipeline copies in
between. A register write may set or clear the select at any time, during traffic too, so
no bound on the cycles between a change and the next dependent access holds, and the case
analysis took real transitions out of timing. The engine's layout and its Liberty view
never saw the pin's buffer tree, which flat timing then found 16.7 ps short.

The change times the select as data. ``func`` holds nothing of it at either level, and
``bist`` holds the register, the eight band copies and ``bist_mode`` at 1, which removes
only paths that ``func`` times as well. The constraints document gives the reason. The
engine's route with ``bist_mode`` free is trial T3's, with the same 7 pins over the slew
limit.

The engine's ECO
================

T3's route closed, but its extracted wires broke the 320 ps slew limit at 7 pins, and the
ECO that mended them left 2 to 5 shorts at the south-west corner of ``u_dk.u_odd``. The
same layout was rebuilt here and its nets traced on the global routes (the stage's
database, routed again) and on the extracted route:

================  ==========================  ========  ============  ==============
Net               Driver, loads               Routed    Wire cap,     Slew at loads,
                                              length    global/route  global/route
================  ==========================  ========  ============  ==============
``net2250``       BUFx3 at (54, 91), 5 loads  163.5 um  24.9/36.9 fF  192/373 ps
                  at (69 to 72, 34 to 51)
``net4573``       BUFx2 at (51, 85), 1 load   139.9 um  18.7/32.3 fF  182/339 ps
                  at (68, 51)
``net3865``       BUFx3 at (43, 95), 1 load   157.7 um  39.6/33.9 fF  323/322 ps
                  at (88, 51)
================  ==========================  ========  ============  ==============

The drivers stand at the top of the dK slot, where the mirrored ``u_dk.u_odd`` gives out
its read data, and the loads in the band below the macro. The router takes these nets down
the 23.6 um slot and round the macro's corner at its mouth, two to three times their
half-perimeter (51 um for ``net4573``), with about half the length on M2 and M3, so their
wire capacitance is up to 73 % above the global routes'. No buffer can stand on the macro
in between. The scan input on ``net2250`` sits beside its driver and adds no wire. Over the
nets that leave a slot, the routed slew at cell loads reaches up to 2.5 times the
global-route estimate, and 3 of the 209 estimated above 180 ps break the limit once routed. Sized up to
BUFx12f on the routed database, the three drivers clear all 7 pins.

Two trials tried to mend the nets at the global-route repair and were dropped:

=====  ===================================================  ==========  =============
Trial  Change at the global-route repair                    Setup SS    Slews over
                                                            after it    the limit,
                                                                        routed
=====  ===================================================  ==========  =============
none   slew margin 15 % (the flow)                          +38.7 ps    7
T4     wires of 100 um at most (145 long wires, 170         +23.0 ps    22
       buffers)
T5     the 886 nets that leave a slot repaired again with   +10.7 ps    11 (up to
       a 55 % margin after timing repair (345 buffers,                  461 ps)
       253 cells resized)
=====  ===================================================  ==========  =============

Both moved the detours to other nets and cost setup. What moved the route was its order:
the nets that leave a slot (954 on RC2's engine) are now routed first, so that they take
the short ways through the mouth before the nets that have room elsewhere. On the same
global routes the route then left 2 pins over the limit where it had left 38.

The shorts came from where the ECO placed its cells and which wires it had to lay again.
T3's new buffer ``load_slew5628`` stood at (55.674, 51.3 um), inside the pocket at the
macro's corner where the macros' pins take every M4 track, and the re-route of the touched
nets could not close beside it (14 markers between x 55.5 and 57.2 um, y 49.1 and 52.9 um,
on M2 to M5, in the first call of that try). The ECO stage now:

* places new and resized cells with a hard blockage over each macro corner at a slot's
  mouth (8 um round it);
* sizes up, in place, the buffers that drive a net over the slew limit, before the design
  repair adds any cell;
* repairs timing only where a scene falls short of setup or of the hold margin (6 ps at
  the engine, which flat timing across the levels spends);
* runs in rounds while a limit is broken, three at most;
* routes the whole block anew on its guides where the touched nets cannot be routed again
  beside the wires that stay;
* fails on any router marker that the closing design-rule check finds.

On the engine without the new straps (below) one round left 5 slews and a second none,
with 0 markers and no hold buffer. With the straps and the old route order, 38 slews came
out of the route, the touched nets could not be routed again (6 markers), and the block
routed anew gave 51 new slews, so the route order above was needed as well.

The engine's supply
===================

The first record run of RC2, on the engine above, failed the sign-off command's static drop
check: 0.55 % on VDD and 0.59 % on VSS against 0.5 % (3.84 and 4.15 mV), both at
(18.198 um, y 51.03 and 28.62 um). The rows of the band start at x 17.658 um beside the K
and staging macros, and the nearest M5 straps of the 5.4 um pattern stand 4.2 and 4.4 um
further in, so the rails there draw from one side only. The macro clock buffers of K and
staging (BUFx12, 15.8 uW each) stand at those row ends, and with ``bist_mode`` timed the
lanes next to them moved in: 1,467 uW within x 17 to 40 um, y 20 to 60 um, against 337 uW
in run R12, whose drop of 0.48 % had the same worst node. A drop analysis of the same
layout with the power of that run (own script on the open tools, not a sign-off figure)
read the same 3.84 and 4.14 mV. Moving the two buffers 4 to 9 um inward read 0.51 % on VDD,
with the worst node then at the dK slot's row end, so the fix is in the grid: each band row
end beside a K, V or staging macro with no strap of a net within 2 um gets a strap of that
net. The slots keep their M5 tracks for the read data. On the west both nets qualify and on
the east VDD alone, but the grid generator drew only the first strap of the west pair (VDD at
17.858 um): the VSS strap at 18.050 um and the VDD strap at 162.094 um that the script asks
for are not in the layout, and nothing in the stage fails on that. The drop passes all the
same (below), with 0.03 % to spare on VSS, and the missing straps are listed as open.

The tile's Liberty check
========================

The views were right, and the check read them at the wrong load. A view's delay tables
are indexed by the whole capacitance on the output's net, which the chip's timer takes as
its own load plus the view pin's capacitance (the tile's wire behind the pin, up to
2.46 fF behind the hold buffers at the outputs), while the check read them at the
constraints' 10 fF alone. At about 3.5 ps per fF at SS, that made every arc behind hold
buffers look optimistic by up to 7.7 ps. Read at the sum, the views of run R12 agree with
flat timing, and a view read as a cell in a small wrapper netlist gives the same arrivals
within 0.1 ps:

==============================  =====  ==============  =============  ========  =======
Arc, SS, 0 ps slew              Pin    View at 10 fF   View at 10 fF  Timer on  Flat
                                fF                     plus the pin   the view
==============================  =====  ==============  =============  ========  =======
``reg_rdata[17]`` late rise     2.26   784.7           792.7          792.65    792.4
``reg_rdata[17]`` early fall    2.26   483.6           489.0          489.00    506.3
``dq_tdata[38]`` late rise      1.70   1,258.0         1,263.9        1,263.93  1,263.1
``drain_tdata[52]`` late rise   1.96   1,328.6         1,335.4        1,335.43  1,334.6
==============================  =====  ==============  =============  ========  =======

Clock latency and driving cells, derates, the clock crossing's bound, the case analysis,
common-path credit and the tables' interpolation were each changed in turn on R12's
layout and moved no arc. The check now reads the tables at the chip's load, compares every
hand-off corner (slow, typical and fast) in modes func and bist, and lists as held the four
stream ports that bist leaves no path. On R12's views it passes every comparison: 0 arcs
out of bounds, at most 17.5 ps pessimistic and 0.1 ps optimistic at SS. The early falling
arcs of 22 ``reg_rdata`` bits, each behind an AND4x1, stay 14 to 18 ps pessimistic: the view
writer's early arrival there is about 18 ps below its own session's timing at every load
and slew, and this has not been traced further.

Record
======

The engine's whole run of the sign-off command (``--record``) passed, 28 checks, with the
record's figures written. Of the tile only the checks that give the record's figures were
run (``--only bench,size,placement,routing,power,slack,constrained,exceptions --record``),
because its whole run of about an hour is the release run's. That run wrote a tile power of
36.4 mW, the top's cells alone, since without ``levels`` the engines count only by their
Liberty views. A second run (``--only power,levels --record``, with its own output folder)
took each engine at its own run's power and wrote the figure again (445.5 mW). The project's own
checks and the hand-off checks ran beside it.

=============================  ====================  ====================
Figure                         RC1 (record)          RC2 (record)
=============================  ====================  ====================
engine setup slack, SS         +58.9 ps              +43.7 ps
engine hold slack, FF          +11.0 ps              +9.8 ps
engine synthesized cells       32,154                31,153
engine cell area               5,731.7 um2           5,741.6 um2
engine wire length             370,707 um            362,536 um
engine power                   50.98 mW              51.14 mW
engine static drop             0.48 %                0.41 % VDD, 0.47 % VSS
tile setup slack, SS           +60.5 ps              +65.8 ps
tile hold slack, FF            +8.7 ps               +7.5 ps
tile cell area                 8,323.6 um2           7,876.3 um2
tile wire length               611,337 um            592,437 um
flat timing, func SS / FF      -16.7 / +9.9 ps       +32.8 / +7.6 ps
=============================  ====================  ====================

