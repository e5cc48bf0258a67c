=======================================
R16: whole run of the clock ratio sweep
=======================================

The bench's run reg_reset gained a sweep of ``clk_reg`` periods at its end (95fb154). The
RTL, constraints and flow are those of release 1.2.1, so R16 checks that the new case
passes on the RTL and on both netlists and that the mutant draws and the bench time still
hold. It is not a release.

The fault that needed the case
==============================

In ``atb_reg_file`` the core read data register loads only at the access, in the cycle
whose edge also raises ``core_ack``. A copy whose load condition is inverted (``else if
(!(access_q))``) loads the addressed register in every other cycle. Its value is wrong only
in the first core cycle of the acknowledge, where it still holds the register of the
access before. The port takes the data at its third ``clk_reg`` edge after the acknowledge
rises, which at the rated 10 ns comes about 20 core cycles later, so the copy passed all
twelve runs.

The sweep writes the five scales and reads ID, the scales, address 0x3FF, SCALE_K,
SCALE_SOFTMAX after a write of SCALE_V, SCALE_V and BIST_CTRL at ``clk_reg`` periods of
0.3, 0.7 and 2.3 ns. At 0.3 ns three edges fit into one core cycle.

=========================  ===============================================  ==========
Period                     Copy with the inverted load                      RTL
=========================  ===============================================  ==========
0.3 ns                     fails: ``clk_reg 0.3 ns: ID: reg_rdata 00000000  pass
                           from address 000, expected 41544201``, and each
                           later read returns the register read before it
0.7 and 2.3 ns             pass                                             pass
the other eleven runs      pass                                             pass
=========================  ===============================================  ==========

The RTL also passes reg_reset from random starts (seeds 4, 5 and 6) and from all ones.

The run
=======

Run R16 is one ``make signoff`` on a new clone of commit 95fb154 at ``/work/rel16``, with
``build/`` a new link to an empty folder under ``/var/cache``::

  make NUM_CORES=8 SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=--release signoff

It started at 21:35 UTC on 2026-12-26 and ``make`` exited with status 0 at 01:09 UTC. CI
ran beside it with five cores until 22:23 UTC.

::

  SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels compared the locked limits (2 of 2), and the record check passed on both (17 of
17 and 18 of 18 against ``runs/signoff.csv``), so every recorded figure is that of R15.

======================================  ====================  ====================
Figure                                  Engine                Tile
======================================  ====================  ====================
setup slack, SS                         +43.7 ps              +84.3 ps
hold slack, FF                          +9.8 ps               +7.1 ps
cell area                               5,741.6 um2           8,175.4 um2
power on the workload                   51.09 mW              445.55 mW
static drop                             0.41 % VDD,           1.17 % VDD,
                                        0.47 % VSS            1.11 % VSS
mutants caught, all / control           29 of 30, 18 of 20    29 of 30, 18 of 20
survivors                               13; 91, 92            24; 93, 109
RTL coverage, lines / branches          100 / 100 %           100 / 99.8 %
gate-level simulation                   24 of 24              24 of 24
bench simulation time                   48 s                  47 s
DRC (judged markers)                    0, 38 of 190 windows  0, 378 of 1,886
======================================  ====================  ====================

In ``gatesim`` reg_reset, with the sweep, passed on the synthesized and the final netlist
from three random starts and from all ones.

The bench times are over the 40 s that the sign-off command advises, which it noted. Alone,
with four jobs and the machine otherwise idle, the bench check on commit 541439e measured
39.0 s for the twelve runs, reg_reset 2.2 s for 58 us (57 us before the sweep).

Own checks and hand-off checks
==============================

Every one ended with the results of R15: own-engine-floorplan open at 54.7 % (pending row);
own-engine-chains, sram and vt pass; own-tile-feed, floorplan, chains (4,873 to 4,874),
shift (16 of 16 in 5,386 cycles), flat (+32.8 ps setup SS, +7.3 ps hold FF), sram
(367.3 ps), vt, capture (hold +32.7 ps SS, +7.3 ps FF, register port +18.4 ps FF), extent,
xcheck, check-tile-lef (385 pins) and check-tile-liberty (most pessimistic 13.4 ps) pass.

What was not checked
====================

DRC ran on the same draw of windows as before. The sweep runs no ``clk_reg`` period above
10 ns, and none with a reset inside it. The bench time under load was not brought under
40 s.
