=======================================
R3: the engine routed clean, signed off
=======================================

The inner 64x256 macros of each pair (dK odd, dV even) were mirrored top to bottom, so the
two macros of a pair no longer put their read data pins on the same rows at the slot's
mouth, and stacked macros were parted by four rows. Detailed routing then ended with no
marker in about two minutes, against 79 to 97 markers after R1.

The first whole sign-off run on that route passed every check whose pending row said only
that no route existed, and found three faults that were then fixed in the flow and the
macro models:

==========================================  ===========================================
Found by sign-off                           Fix
==========================================  ===========================================
bcast_valid and part_grant meet logic       every port buffered at placement
with no port buffer (electrical)
bist_fault run on u_engine_3.u_dv.u_odd     macro models match the flattened, escaped
finds no fault in the netlists (gatesim)    macro names of a netlist
147 clock-gate SE pins at 408 ps (320 ps    test_mode and scan_en trees repaired with
limit), found on the rebuilt engine         their holds lifted
==========================================  ===========================================

The third whole run, on the layout of commit 79754eb's flow, ended::

    PASS  slack        54 of 54 items passed
    PASS  electrical   20 of 20 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

==============================  ==============================
Figure                          Value
==============================  ==============================
setup slack (SS, extracted)     +58.5 ps
hold slack (FF, extracted)      +10.3 ps
clock latency, skew (SS)        325 ps, 33 ps
port skew                       12.3 ps
static IR drop                  0.48 % (3.3 mV)
power                           51.1 mW
cell area                       5,907 um2
==============================  ==============================

The macros' timing views are typical only, so paths through them are estimates, and
their layouts are empty, so DRC and LVS see them as their LEF pins. runs/signoff.csv
holds the figures of the second run, which the third matched.
