===========
Integration
===========

``atb_tile`` is a hard block of 812.16 x 220.32 um (origin at the lower left, core
0.27 um inside the die at the north and south edges) that the chip places 48 times beside its matrix engines. It holds eight
copies of the hardened ``atb_engine`` in two rows, the spine between them and the
head with the dQ banks at the west end. Every signal pin is on the west edge, in the
order given in the West-edge pin order. The figures below are from the release run R12
(commit 9b30036) unless another run is named.

Outline and abutment
====================

The north and south edges carry no signal pin, and the copies of the tile can abut
there. The engines of the north row stand 54 nm inside the north edge and those of the south
row 54 nm inside the south edge, with the engines' 64x256 macros along those edges. The M1 and M2 rail
nearest each of the two edges is VSS, 0.27 um inside it, so a copy can abut another in R0 or mirrored about
the x axis (MX) with the same rail on both sides of the seam.

No shape of the tile may lie outside its die, so that abutted copies need no gap. The
tile's rows leave 0.27 um free at the north and south edges, because a cell's rails and
wells reach up to 22 nm past its row, and the engines stand 54 nm inside those edges,
since their M5 strap ends reach 23 nm past their own outline. In run R12 every layer of
the tile's GDS lies within the die (``scripts/layout/check_extent``), and the router's
closing check and the sign-off command's routing check count no marker. In run R9, before
this change, 16 layers reached up to 23 nm past the north and south edges.

The west edge faces the chip's global buffer. The east edge carries no signal pin, only
the ends of the M6 and M8 supply straps described under `Power`_.

Clocks
======

``clk`` enters the west edge at y = 110.172 um on M4, and ``clk_reg`` at 116.176 um on
M6. The port budgets of the Interface document are counted from the mean clock arrival at
the tile's port registers, so the chip must take the tile's ``clk`` pin as a sink with the
insertion delay below and balance it against the registers that face the tile's ports.

=========  ==========  ==========  ==========  =============  ==================
Clock      Arrival SS  Arrival TT  Arrival FF  Port skew SS   Skew, all top regs
=========  ==========  ==========  ==========  =============  ==================
clk        873.2 ps    633.0 ps    493.0 ps    25.2 ps        103.9 ps
clk_reg    143.1 ps    100.6 ps    76.1 ps     0.7 ps
=========  ==========  ==========  ==========  =============  ==================

Arrival is the mean over the 285 port registers of ``clk`` and the 35 of ``clk_reg`` in
``func``, and port skew the largest distance of one of them from that mean, on extracted
wires in the tile's sign-off run of run R12. The last column is that run's clock skew over
all of the top level's registers. These figures count the top level's own registers. Each
engine adds its own tree behind its clock pin, 325.3 ps at SS with 32.0 ps of skew (the
engine's sign-off run of run R12), and the top balances the engines' registers against
the band's, as the Partition budgets describe.

``clk`` and ``clk_reg`` are asynchronous to each other. In scan test ``test_mode``
moves the register-port flip-flops to ``clk`` and ``clk_reg`` is not used.

Resets
======

Both resets are active low, asserted asynchronously and released through two-flop
synchronizers in each clock domain they reach.

=========  ==================  ==========  ====================================================
Reset      Minimum length      Pin y (um)  Use
=========  ==================  ==========  ====================================================
rst_n      40 ns (36 cycles    115.836     core: sequencer, engines, registers, BIST results;
           of ``clk`` and                  after release the dQ banks are cleared for 256 cycles
           4 of ``clk_reg``)               before ``kv_tready`` rises
rst_reg_n  40 ns (4 cycles     115.920     the register-port handshake
           of ``clk_reg``)
=========  ==================  ==========  ====================================================

Every clock must run for the whole minimum length. The resets may be asserted and
released in any order. The constraints give each reset one core period from its pin to
the synchronizers and the gated stream handshakes, with no hold check, so the chip's
reset network needs no alignment to either clock. In scan test both resets must be held
high through shift and capture, where they are timed with the 450 ps budget of the other
inputs.

Power
=====

Feed model
----------

The tile is fed from the chip's grid on its M9 straps. The model that the tile is
verified with has one feed point of each rail every 43.2 um each way, 95 points of
VDD and 95 of VSS, each a 1.6 um square on an M9 strap of its rail. The first VSS point
is at (1.3, 10.8) um and the first VDD point at (3.9, 10.8) um.
``scripts/power/feed_points`` writes the points into the ``[power]`` sources of the
tile's sign-off configuration from the M9 line of the tile's grid and its core size, and
its ``--check`` option fails when the two differ. The chip's grid must feed the tile at
least this densely, or the drop below no longer holds.

The grid of the top is given in ``flow/tile/grid.tcl``. The layers that the chip's grid
meets are these:

=========  ==========  ========  =========  =============================  ========================
Layer      Direction   Width     Pitch      Centre lines                   Extent
=========  ==========  ========  =========  =============================  ========================
M9         vertical    1.6 um    5.4 um     VSS x = 1.3 + 5.4k,            VSS y = 0.77 to 218.37,
                                            VDD x = 3.9 + 5.4k             VDD y = 3.37 to 215.57 um
M8         horizontal  1.6 um    5.4 um     VSS y = 1.3 + 5.4k,            west to east edge
                                            VDD y = 3.9 + 5.4k
M7         vertical    0.544 um  10.8 um    from x = 2.0 um                y = 0.37 to 218.1 um
M6         horizontal  0.288 um  5.4 um     from y = 0.513 um              west to east edge
=========  ==========  ========  =========  =============================  ========================

M8 and M9 carry only supply. A pitch of 5.4 um does not divide the tile's height, so
the M8 straps of two abutted copies are 4.32 um apart at the seam rather than 5.4 um.
The M9 straps of copies stacked in one column line up. Each M9 strap ends on the
outermost M8 strap of its own net (run R12).

Supply pins of the LEF
----------------------

The tile's LEF for the chip (``build/handoff/tile/atb_tile.lef``) gives VDD and VSS as
pins on the M8 and M9 straps, one shape a strap over its whole length, because these are
the layers that the chip's grid meets and they carry no signal. The obstruction of M8 and
M9 is opened over the straps and covers the rest of the die, so the chip can route nothing
over the tile on those layers. The gaps between the straps are 1.0 um, the spacing that
the 1.6 um straps need to a parallel wire on those layers, so no wire of the chip could
run there anyway. The supply metal below M8 is not part of the pins and lies under the
obstruction. The pins are added by ``flow/supply_pins.py`` from the list of strap shapes
of the routed tile.

===  ======  ============  ============  =============
Pin  Use     Shapes on M8  Shapes on M9  Total
===  ======  ============  ============  =============
VDD  POWER   40            150           190
VSS  GROUND  41            151           192
===  ======  ============  ============  =============

These counts are from the LEF that ``make handoff`` wrote in run R12.

``scripts/handoff/check_lef_pins`` compares the LEF with the routed DEF: the names,
directions and uses of all 385 pins, the shapes of the signal pins against the DEF's pins
and those of the supply pins against the DEF's straps on M8 and M9, each within 1 nm,
every signal pin on the west edge, the LEF's size against the die, and no pin under an
obstruction. A signal pin of the LEF may reach up to 2 um into the tile, further than the
DEF's pin, because ``flow/pin_access.py`` extends each pin along the straight run of its
own wire, so that a wire of the chip that ends on the pin meets pin metal rather than the
obstruction (280 of the 383 signal pins in run R12). The check then requires the part
past the DEF's pin to lie on the routed metal of the pin's own net in the DEF. On the LEF
and the routed DEF of run R12 the check passes.

Static drop
-----------

The static drop is shared between the levels: 2.5 % of the supply in the top, from the
feed points to the engines' M5 supply pins, the dQ banks and the top-level cells, and
0.5 % in the engine, from its M5 pins to its cells. The drop in the chip's grid above the
feed points is not included.

=======  =====  ===============  ========================================================
Level    Share  Drop             Source
=======  =====  ===============  ========================================================
top      2.5 %  1.17 % VDD,      the tile's sign-off IR check, typical corner, run R12;
                1.11 % VSS       worst node at dQ bank 1 in the head
engine   0.5 %  0.48 % (3.3 mV)  the engine's sign-off IR check (runs R3 and R12)
=======  =====  ===============  ========================================================

The tile's check takes each engine at the power of its own sign-off run and spreads it
evenly over the engine's M5 supply pins, which the abstract gives in 5.4 um pieces (see
the Floorplan document, section Static drop of the top). An even spread reads less than
the engine's own power map would: the project's earlier check, which entered that map,
read 2.34 % on VDD on run R9.

Power on the workload
---------------------

The sign-off command's power check gives the tile 445.30 mW on the testbench's workload
at the typical corner (run R12): each of the eight engines at the 50.98 mW of its own
sign-off run, and the dQ banks and top-level cells 37.42 mW. The activity comes from a
simulation without cell delays, so glitch power is left out.

Reuse of the engine
===================

The engine is signed off on its own (SIGNOFF PASS in runs R3, R7, R10 and R12), and that
run stands for all eight copies, which are the same layout. The tile places the engine by
the views written from its routed layout: its LEF and its Liberty at the slow, typical
and fast corners (``build/engine/abstract``), and merges its GDS. The tile's sign-off
run checks that the engine's run said PASS on the same GDS and RTL, and in run R12 it
passed.

Timing of the tile with the views leaves out paths inside the engines, so the flat timing
script times the routed tile with every engine as its netlist (the Partition budgets,
section Flat timing). In run R12 the tile's sign-off run reads +60.5 ps of setup slack at
SS and +8.7 ps of hold slack at FF with the views. The flat run holds +9.9 ps of hold slack
at FF but misses setup by 16.7 ps at SS in ``func`` and ``bist``, on the path from the
band's copy of the BIST select (``u_band_0.engine_bist_mode``) into the dK wrapper's data
register of engines 0 and 1. The engine's views have no arc from ``bist_mode``, so the
tile's sign-off run does not time that path. The miss is open in the pending list.

The chip can take the tile the same way, by its own views and its sign-off run, and
need not open the engines. The engines' test is reached through the tile's BIST and scan
(the Test integration document).

Hand-off views
==============

``make handoff`` writes the views of both levels from their routed databases into
``build/handoff/engine`` and ``build/handoff/tile``. Every file name starts with the
level's design name (``atb_engine`` or ``atb_tile``), written NAME below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``NAME.gds``
     - final layout of the level; the tile's holds the eight engines, and the SRAM
       macros are empty cells that the memories' own layout replaces
   * - ``NAME.lef``
     - abstract; the engine's is the one that the tile was placed with, and the tile's
       is written in the slow corner's session, with the west-edge pins opened for
       access and the supply pins on the M8 and M9 straps
   * - ``NAME.v``
     - netlist of the routed level without tap cells; the tile's instantiates
       ``atb_engine`` eight times
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing model at one corner
   * - ``NAME_slow.spef``, ``NAME_typical.spef``, ``NAME_fast.spef``
     - extracted parasitics of the level's own wires at one corner
   * - ``NAME_func.sdc``, ``NAME_bist.sdc``, ``NAME_shift.sdc``, ``NAME_capture.sdc``
     - constraints of one mode

=========  ======  =======  ===========
Corner     Cells   Supply   Temperature
=========  ======  =======  ===========
slow       SS      0.63 V   100 C
typical    TT      0.70 V   25 C
fast       FF      0.77 V   0 C
=========  ======  =======  ===========

Each Liberty view is written in a session with only its own corner loaded, because with
several corners loaded every view takes the slow corner's clock to output. The tile's
session reads the engine's view of the same corner. Every such session reads the ``func``
constraints without their driving cells, since the timing model would otherwise count the
clock port's driving cell into every arc. The SDC files keep the driving cells and give
times in picoseconds, the unit of the libraries. They are written after the slow corner's
parasitics have been read, because the port budgets refer to the register nearest the
mean clock arrival. The tile's SPEF covers the top level alone, and a flat analysis reads
the engine's SPEF once for each copy, under ``u_engine_0`` to ``u_engine_7``.

``make handoff-checks`` runs two checks of the project's own on the tile's views, outside
the sign-off command: the LEF pin check, which compares the pins of the tile's LEF with
those of its routed DEF, and the check of the tile's Liberty views against its flat
timing. The sign-off command's macro check compares the engine's LEF, Liberty and model,
which showed no difference in the tile's run of run R12, and does not judge the tile's own
views.

In run R12 ``make signoff`` builds the views and runs both checks beside the tile's
sign-off run. The LEF pin check passes (385 pins, 382 supply shapes on M8 and M9). The
check of the Liberty views against flat timing fails on the slow corner's view and passes
on the fast corner's (section Views against flat timing below), and the miss is open in
the pending list.

Timing views
============

The tile's Liberty views give every input its setup and hold requirement against its clock
pin and every output its delay from that pin, with the tile's clock tree counted in. They
are written from the routed tile at the slow, typical and fast corners, one corner a
session with the engines' views of the same corner, from the constraints of mode ``func``
read without their driving cells. The chip must read them with these properties in mind:

=====================  ====================================================================
Property               What the views hold
=====================  ====================================================================
clocks                 arcs against ``clk`` or ``clk_reg``, from the pin's edge
port edges             ideal (0 ps) when written, and tables up to about 320 ps of slew
derates                in the setup and hold arcs, not in the delay arcs, which take the
                       chip's own derate as any cell's delay does
clock uncertainty      none, the chip adds its own
register port          ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` timed
                       against ``clk`` as register inputs, with hold arcs, because the
                       views carry neither the tile's bound of budget plus one period nor
                       its hold waiver toward ``clk``, so the chip restates both
resets                 setup arcs only, the bound of one core period is not carried
no arcs in ``func``    ``scan_in`` (cut), ``scan_en`` and ``test_mode`` (held low), and
                       ``kv_tlast``, which the netlist connects to nothing
=====================  ====================================================================

Views against flat timing
-------------------------

``scripts/handoff/liberty_vs_flat HANDOFF/tile [OUTPUT]`` (``make check-tile-liberty``)
compares the views of the slow and fast corners with the routed tile timed flat, every
engine copy as its netlist on its extracted SPEF, in mode ``func``. It reads only the
hand-off folders of the tile and the engine and the flow's libraries, and writes
``liberty_vs_flat.rpt`` with one table per corner to ``HANDOFF/checks`` or the folder
given. The flat session reads the constraints as the views were written, so the port
budgets become zero delays, the driving cells and the clock uncertainty are left out, and
a bound from a port or a cut from a port toward one clock is dropped. A cut of a whole port
stays.

For every input and each clock the flat session takes the worst setup and hold
requirement of any path from the port to a register, against the edge at the clock port,
for rising and falling data. For every output it takes the latest and earliest arrival
from each clock port. The Liberty tables are read at the same port slew and at the
constraints' load of 10 fF, and their delay arcs are derated as the chip would derate
them. Both sides are taken at 0 ps, the slew the views were written at, and at 30 ps,
which lies between index points of every table. Every bit is compared, and so is the
worst bit of each port group against the worst flat bit.

The model may be optimistic by 5 ps at most. Its tables are linear between index points,
and its delay arcs are derated by the global factor alone. It may be pessimistic by 20 ps,
about 2 % of the core period, which costs the chip margin but no failure. The check fails
when an arc lies outside these bounds, when an arc is found on one side only, when a port
group has no arc unless each of its ports is held constant, cut or unconnected, when the
flat timing finds a path from an input straight to an output or the model has a
combinational arc, and when a session does not finish or a file is missing or cannot be
parsed. It fails on copies of the slow view with the setup table of ``kv_tdata[5]`` raised
by 50 ps, with the late rising table of ``dq_tvalid`` lowered by 10 ps, with the hold arc
of ``kv_tvalid`` removed, and with the file cut off halfway. The comparison alone is
also run in CI on a small block (``tests/handoff/test_compare_arcs.py``), which must pass
and must refuse each of twelve bad views and measurements.

On the hand-off views of run R12 the fast corner's view passes and the slow corner's
fails, on 48 of its 2,886 arcs. The largest differences over all bits and both slews, in
ps, are:

==============================  =============  ============  =============  ============
Arcs                            Pessimism SS   Optimism SS   Pessimism FF   Optimism FF
==============================  =============  ============  =============  ============
setup, every timed input        0.0            0.0           0.1            0.0
hold, every timed input         0.0            0.1           0.0            0.1
late, outputs but reg_rdata     1.3            6.6           1.0            2.8
early, outputs but reg_rdata    7.6            none          3.5            none
late, ``reg_rdata``             0.4            7.7           0.1            3.2
early, ``reg_rdata``            22.7           none          11.9           none
==============================  =============  ============  =============  ============

At SS the slow view is optimistic by more than the 5 ps allowed on the late rising arcs
of ``reg_rdata`` bits 8, 11, 13, 16, 17, 19 and 29 (5.5 to 7.7 ps, worst on
``reg_rdata[17]``), on the late falling arc of ``reg_rdata[17]`` (5.6 ps), and on the
late rising arcs of ``dq_tdata`` bits 38, 39, 44, 53 and 54, ``drain_tdata`` bits 20,
31, 37, 52 and 57, ``drain_tlast`` and ``row_tready`` (5.1 to 6.6 ps). It is pessimistic
by more than the 20 ps allowed on the early falling arcs of ``reg_rdata`` bits 8, 11, 15,
16, 17, 19, 29 and 30 (20.7 to 22.7 ps).

The early falling arcs of 22 of the bits 8 to 31 of ``reg_rdata`` read 14 to 23 ps
pessimistic at SS, where the same bits read 13 to 18 ps on the views of run R10, and the
arcs of bits 0 to 7 agree within 4.8 ps. Most of bits 8 to 31 leave the tile through a four-input AND
gate (AND4x1), and bits 0 to 7 through a two-input one. In run R12 hold repair left
buffers in front of 156 of the tile's 183 output pins, one to nine each, where run R10's
layout had one or two in front of 34 pins. Every arc outside the bounds ends at a pin with
three to seven of them. Whether these buffers cause the differences has not been checked,
and the cause is not traced. On run R10's views the case analysis of the BIST select was
tried and ruled out. The two sessions took 51 s together on four threads.

Estimates
=========

The SRAM macros have timing and power views at the typical corner only. The
constraints derate the macros' cell delays by 10 % at both ends, and the figures that
rest on those views are estimates:

* every slack through a macro pin, at SS and FF, among them the SRAM-path setup slack of
  at least 386.4 ps over all 60 macros (run R12, into a write data pin of the dK macro
  ``u_dk.u_even`` of ``u_engine_0``);
* the macros' power, 38.24 of the engine's 50.98 mW (run R12), and the dQ banks' 3.0 mW
  each, which is the specification's figure;
* the static drop of both levels and the tile's power, which use those powers.

