===========
Integration
===========

``atb_tile`` is a hard block of 812.16 x 220.32 um (origin at the lower left, core
0.27 um inside the die at the north and south edges) that the chip places 48 times beside its matrix engines. It holds eight
copies of the hardened ``atb_engine`` in two rows, the spine between them and the
head with the dQ banks at the west end. Every signal pin is on the west edge, in the
order given in the West-edge pin order. The figures below are from the release run R15
(commit 9322758) unless another run is named.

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
since their M5 strap ends reach 23 nm past their own outline. In run R15 every layer of
the tile's GDS lies within the die (``scripts/layout/check_extent``), and the router's
closing check and the sign-off command's routing check count no marker. In run R9, before
this change, 16 layers reached up to 23 nm past the north and south edges.

The west edge faces the chip's global buffer. The east edge carries no signal pin, only
the ends of the M6 and M8 supply straps described under `Power`_.

Clocks
======

``clk`` enters the west edge at y = 110.172 um on M4, and ``clk_reg`` at 115.920 um on
M6. The port budgets of the Interface document are counted from the mean clock arrival at
the tile's port registers, so the chip must take the tile's ``clk`` pin as a sink with the
insertion delay below and balance it against the registers that face the tile's ports.

=========  ==========  ==========  ==========  =============  ==================
Clock      Arrival SS  Arrival TT  Arrival FF  Port skew SS   Skew, all top regs
=========  ==========  ==========  ==========  =============  ==================
clk        822.4 ps    599.7 ps    469.3 ps    17.6 ps        83.2 ps
clk_reg    134.5 ps    94.4 ps     71.4 ps     1.8 ps
=========  ==========  ==========  ==========  =============  ==================

Arrival is the mean over the 286 port registers of ``clk`` and the 81 of ``clk_reg`` in
``func``, and port skew the largest distance of one of them from that mean, on extracted
wires in the tile's sign-off run of run R15. The last column is that run's clock skew over
all of the top level's registers. These figures count the top level's own registers. Each
engine adds its own tree behind its clock pin, 337.4 ps at SS with 31.2 ps of skew (the
engine's sign-off run of run R15), and the top balances the engines' registers against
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
rst_n      36 cycles of        115.644     core: sequencer, engines, registers, BIST results;
           ``clk`` and 4 of                after release the dQ banks are cleared for 256 cycles
           ``clk_reg`` (40 ns              before ``kv_tready`` rises
           at the rated
           periods)
rst_reg_n  4 cycles of         116.316     the register-port acknowledge
           ``clk_reg`` (40 ns
           at the rated
           periods)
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
outermost M8 strap of its own net (run R15).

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

These counts are from the LEF that ``make handoff`` wrote in run R15.

``scripts/handoff/check_lef_pins`` compares the LEF with the routed DEF: the names,
directions and uses of all 385 pins, the shapes of the signal pins against the DEF's pins
and those of the supply pins against the DEF's straps on M8 and M9, each within 1 nm,
every signal pin on the west edge, the LEF's size against the die, and no pin under an
obstruction. A signal pin of the LEF may reach up to 2 um into the tile, further than the
DEF's pin, because ``flow/pin_access.py`` extends each pin along the straight run of its
own wire, so that a wire of the chip that ends on the pin meets pin metal rather than the
obstruction (276 of the 383 signal pins in run R15). The check then requires the part
past the DEF's pin to lie on the routed metal of the pin's own net in the DEF. On the LEF
and the routed DEF of run R15 the check passes.

Static drop
-----------

The static drop is shared between the levels: 2.5 % of the supply in the top, from the
feed points to the engines' M5 supply pins, the dQ banks and the top-level cells, and
0.5 % in the engine, from its M5 pins to its cells. The drop in the chip's grid above the
feed points is not included.

=======  =====  ===============  ========================================================
Level    Share  Drop             Source
=======  =====  ===============  ========================================================
top      2.5 %  1.17 % VDD,      the tile's sign-off IR check, typical corner, run R15;
                1.11 % VSS       worst node at dQ bank 1 in the head
engine   0.5 %  0.47 % (3.3 mV)  the engine's sign-off IR check (run R15)
=======  =====  ===============  ========================================================

The tile's check takes each engine at the power of its own sign-off run and spreads it
evenly over the engine's M5 supply pins, which the abstract gives in 5.4 um pieces (see
the Floorplan document, section Static drop of the top). An even spread reads less than
the engine's own power map would: the project's earlier check, which entered that map,
read 2.34 % on VDD on run R9.

Power on the workload
---------------------

The sign-off command's power check gives the tile 445.55 mW on the testbench's workload
at the typical corner (run R15): each of the eight engines at the 51.09 mW of its own
sign-off run, and the dQ banks and top-level cells 36.81 mW. The activity comes from a
simulation without cell delays, so glitch power is left out.

Reuse of the engine
===================

The engine is signed off on its own (SIGNOFF PASS in runs R3, R7, R10, R12, R13, R14 and
R15), and that run stands for all eight copies, which are the same layout. The tile
places the engine by the views written from its routed layout: its LEF and its Liberty at
the slow, typical and fast corners (``build/engine/abstract``), and merges its GDS. The
tile's sign-off run checks that the engine's run said PASS on the same GDS and RTL, and in
run R15 it passed.

Timing of the tile with the views leaves out paths inside the engines, so the flat timing
script times the routed tile with every engine as its netlist (the Partition budgets,
section Flat timing). In run R15 the tile's sign-off run reads +84.3 ps of setup slack at
SS and +7.1 ps of hold slack at FF with the views, and the flat run reads +32.8 ps and
+7.3 ps, with every mode met. The engine's constraints time ``bist_mode`` in ``func``, so
its views carry arcs from that pin and the tile's sign-off run times the paths of the BIST
select into the engines. In run R12, whose engine held ``bist_mode`` at a constant, the
flat run missed setup by 16.7 ps at SS on such a path, which the views did not show.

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
which showed no difference in the tile's run of run R15, and does not judge the tile's own
views.

In run R15 ``make signoff`` builds the views and runs both checks beside the tile's
sign-off run. The LEF pin check passes (385 pins, 382 supply shapes on M8 and M9). The
check of the Liberty views against flat timing passes on the views of all three corners
in modes ``func`` and ``bist`` (section Views against flat timing below).

Timing views
============

The tile's Liberty views give every input its setup and hold requirement against its clock
pin and every output its delay from that pin, with the tile's clock tree counted in. They
are written from the routed tile at the slow, typical and fast corners, one corner a
session with the engines' views of the same corner, from the constraints of mode ``func``
read without their driving cells.

The views cover modes ``func`` and ``bist``, which have the same clocks and hold the same
test pins. ``bist`` also holds the BIST select high, and with it the stream handshakes
``kv_tready``, ``kv_tvalid``, ``row_tready`` and ``row_tvalid``. The views keep the
``func`` arcs of these four ports, which ``bist`` does not time, so the chip may leave them
in its ``bist`` analysis or cut them. Every other arc holds in both modes.

The views do not cover ``shift`` and ``capture``. These modes define no ``clk_reg``, move
the register-port flip-flops to ``clk`` and time the scan ports, none of which the views
hold. In these two modes the chip must time the tile from the hand-off netlists and SPEF
files of both levels with the mode's SDC, each engine copy under its own instance.

The chip must read the views with these properties in mind:

=====================  ====================================================================
Property               What the views hold
=====================  ====================================================================
modes                  ``func`` and ``bist``, as described above
clocks                 arcs against ``clk`` or ``clk_reg``, from the pin's edge
port edges             ideal (0 ps) when written, and tables up to about 320 ps of slew
output loads           tables over the whole capacitance on the pin's net, which starts at
                       the pin's own capacitance (the tile's wire behind the pin, up to
                       1.36 fF in run R15), so the chip's timer adds that to its own
                       net as it does for any cell's output
derates                in the setup and hold arcs, not in the delay arcs, which take the
                       chip's own derate as any cell's delay does
clock uncertainty      none, the chip adds its own
register port          every ``reg_`` input and output against ``clk_reg`` only, since
                       the inputs reach only ``clk_reg`` flip-flops, so the chip restates
                       nothing for them
resets                 setup arcs only, the bound of one core period is not carried
no arcs in ``func``    ``scan_in`` (cut), ``scan_en`` and ``test_mode`` (held low), and
                       ``kv_tlast``, which the netlist connects to nothing
=====================  ====================================================================

Views against flat timing
-------------------------

``scripts/handoff/liberty_vs_flat HANDOFF/tile [OUTPUT]`` (``make check-tile-liberty``)
compares the view of every hand-off corner with the routed tile timed flat, every engine
copy as its netlist on its extracted SPEF, in modes ``func`` and ``bist``. It reads only
the hand-off folders of the tile and the engine and the flow's libraries, and writes
``liberty_vs_flat.rpt`` with one table per corner and mode to ``HANDOFF/checks`` or the
folder given. The flat session reads each mode's constraints as the views were written,
so the port budgets become zero delays, the driving cells and the clock uncertainty are
left out, and a bound from a port or a cut from a port toward one clock is dropped. A cut
of a whole port stays.

For every input and each clock the flat session takes the worst setup and hold
requirement of any path from the port to a register, against the edge at the clock port,
for rising and falling data. For every output it takes the latest and earliest arrival
from each clock port. The Liberty tables are read at the same port slew and at the load
that the chip's timer puts on an output of the view, the constraints' 10 fF plus the
capacitance of the view's own pin. The flat session has the same sum on the cell that
drives the port. The delay arcs are derated as the chip would derate them. Both sides are
taken at 0 ps, the slew the views were written at, and at 30 ps, which lies between index
points of every table. Every bit is compared, and so is the worst bit of each port group
against the worst flat bit. In ``bist`` a port that has no flat path at all is listed as
held, and its arcs are not failed. A port with any flat path is compared in full. The
report names ``shift`` and ``capture`` as not compared.

The model may be optimistic by 5 ps at most. Its tables are linear between index points,
and its delay arcs are derated by the global factor alone. It may be pessimistic by 20 ps,
about 2 % of the core period, which costs the chip margin but no failure. The check fails
when an arc lies outside these bounds, when an arc is found on one side only (but for the
held ports of ``bist``), when a port group has no arc unless each of its ports is held
constant, cut or unconnected, when the flat timing finds a path from an input straight to
an output or the model has a combinational arc, and when a session does not finish or a
file is missing or cannot be parsed. It fails on copies of the slow view with the setup
table of ``kv_tdata[5]`` raised by 50 ps, with the late rising table of ``dq_tvalid``
lowered by 10 ps, with the hold arc of ``kv_tvalid`` removed, and with the file cut off
halfway, on a copy of the typical view with the late rising table of ``dq_tvalid`` lowered
by 10 ps (10.1 ps optimistic in both modes), and without the typical SPEF or the ``bist``
SDC. The comparison alone is also run in CI on a small block whose output pin has 4 fF of
its own (``tests/handoff/test_compare_arcs.py``). It must pass on the good views, on a late
arc 10 ps pessimistic and on an output held with ``--held``, and must refuse each of
fifteen bad views and measurements, among them the output pin's capacitance left out.

On the hand-off views of run R15 the six comparisons pass, 2,886 arcs each in ``func``
and 2,854 in ``bist``, where the four held ports have no path. The six sessions take 61 s
on four threads. The largest differences over all bits and both slews, in ps, are:

==========  ======  ==========  =========  ========================================
Corner      Mode    Pessimism   Optimism   Most pessimistic arc
==========  ======  ==========  =========  ========================================
slow        func    13.4        0.1        ``reg_rdata[5]`` early, falling
slow        bist    13.4        0.1        ``reg_rdata[5]`` early, falling
typical     func    9.1         0.1        ``reg_rdata[5]`` early, falling
typical     bist    9.1         0.1        ``reg_rdata[5]`` early, falling
fast        func    7.0         0.1        ``reg_rdata[5]`` early, falling
fast        bist    7.0         0.1        ``reg_rdata[5]`` early, falling
==========  ======  ==========  =========  ========================================

Output loads of the views
~~~~~~~~~~~~~~~~~~~~~~~~~

Before the check read the tables at the pin's capacitance too, it failed R12's slow view
on 48 of 2,886 arcs, up to 7.7 ps optimistic and 22.7 ps pessimistic, and it had read 10 fF
where the chip's timer reads 10 fF plus the pin. In run R12 hold repair left buffers in
front of 156 of the 183 output pins, and the wire from the last of them to the pin gives
the pin up to 2.46 fF (``drain_tdata[23]``), which the view states as the pin's
capacitance. The late arcs
of a pin behind such a wire gain about 3.5 ps a femtofarad at SS. Timed at the same loads,
a wrapper that holds the view as a cell gives the arrivals of the corrected reading within
0.1 ps. At SS, ``func`` and 0 ps of slew:

==========================  ==========  ==============  ==========  ======  ==================
Arc                         Pin (fF)    View at 10 fF   View with   Flat    Left after the
                                                        the pin                 load
==========================  ==========  ==============  ==========  ======  ==================
``reg_rdata[17]`` late ^    2.26        784.7           792.7       792.4   0.3 pessimistic
``reg_rdata[17]`` late v    2.26        745.0           750.9       750.6   0.3 pessimistic
``reg_rdata[17]`` early v   2.26        483.6           489.0       506.3   17.3 pessimistic
``dq_tdata[38]`` late ^     1.70        1258.0          1263.9      1263.1  0.9 pessimistic
``drain_tdata[52]`` late ^  1.96        1328.6          1335.4      1334.6  0.8 pessimistic
``row_tready`` late ^       1.73        1341.5          1347.5      1346.6  0.9 pessimistic
==========================  ==========  ==============  ==========  ======  ==================

In run R12 the early falling arcs of 22 bits of ``reg_rdata`` stayed 14 to 18 ps
pessimistic at SS, and in run R15 the most pessimistic is that of ``reg_rdata[5]`` at
13.4 ps. Each of the 22 leaves the tile through a four-input AND gate (AND4x1). The other ten agree
within 0.7 ps: bits 0 to 7 behind AND2x2 gates, bit 26 behind a NOR2x1 and bit 13 behind
an AND4x1 of its own. The view's early arrival at these pins lies about
18 ps under the flat one at every load and slew, while the session that writes the view
times the same path as the flat session does (532.97 ps underated on ``reg_rdata[17]``).
Writing the view without derates changes only its setup and hold tables, and writing it
without the bounds and hold cuts between ``clk`` and ``clk_reg`` (the ``set_max_delay
-ignore_clock_latency`` of the constraints), without the clock uncertainty or without the
port budgets changes no table. The arrival does not move with the BIST select,
``test_mode`` and ``scan_en`` released. The difference is pessimistic, within the bound,
and was 17.7 ps on ``reg_rdata[12]`` in run R11's views. Its cause inside the view
writer is not traced.

Estimates
=========

The SRAM macros have timing and power views at the typical corner only. The
constraints derate the macros' cell delays by 10 % at both ends, and the figures that
rest on those views are estimates:

* every slack through a macro pin, at SS and FF, among them the SRAM-path setup slack of
  at least 367.3 ps over all 60 macros (run R15, into a write data pin of the dV macro
  ``u_dv.u_even`` of ``u_engine_1``);
* the macros' power, 38.02 of the engine's 51.09 mW (run R15), and the dQ banks' 3.0 mW
  each, which is the specification's figure;
* the static drop of both levels and the tile's power, which use those powers.

