======================
Timing and size checks
======================

The tile is built in two levels, and sign-off times the tile with the engine's timing view
in place of its eight copies. Three scripts in ``scripts/timing`` measure what that leaves
out: timing of the whole tile with every engine copy as its own netlist, the setup slack of
every path to and from an SRAM macro, and the share of SLVT cells at each level. They read
the flow's databases under ``build/engine`` and ``build/tile`` and write only under
``build/sta``.

=====================  ===============================================  ==============
Script                 Measures                                         Fails
=====================  ===============================================  ==============
``flat_timing``        worst setup and hold slack per mode and corner,  when it cannot
                       and the worst paths across the engine boundary   measure
``sram_slack``         worst setup slack into and out of each macro     below 50 ps
                       kind at each level (func mode, slow corner)
``vt_share``           standard cells of each threshold flavour, per    above 28 %
                       level
=====================  ===============================================  ==============

Every script also fails when an input is missing, when a timer session ends with an
error, and when a section of its report is empty or cannot be read.

Inputs
======

The libraries, macros, constraints and layer ranges are those of the flow. The drivers read
them from the Makefile (``flow/platform.mk``, ``flow/engine.mk`` and ``flow/tile.mk``), so a
change of the flavours in ``VT_LIST`` or of a macro list reaches the checks unchanged.

=====================  ======================================================================
Input                  Source
=====================  ======================================================================
layout of a level      the newest ``build/LEVEL/N_*.def`` from detailed placement (3_3) on;
                       global placement and scan stitching are skipped
parasitics             ``STAGE.spef`` beside that DEF once the level is routed and extracted,
                       otherwise estimated from the placement
slow corner            ``SLOW_LIB_FILES`` (SS, 0.63 V, 100 C) and the macros' Liberty
fast corner            ``FAST_LIB_FILES`` (FF) and the macros' Liberty
macros                 ``fakeram7_128x64`` and ``fakeram7_64x256`` in the engine,
                       ``fakeram_256x64`` in the tile; typical views only, derated by the SDC
constraints            ``constraints/tile.sdc`` for the flat tile, ``constraints/engine.sdc``
                       for the engine alone, with ``SIGNOFF_MODE`` set to the mode
engine abstract        ``build/engine/abstract/atb_engine.lef``, which the tile's DEF places
=====================  ======================================================================

Each level's netlist is written from its DEF by OpenROAD (``write_verilog``), because the
flow keeps no netlist after synthesis. Before routing, the same session estimates the wires
with ``estimate_parasitics -placement`` over the flow's signal layers (M2 to M5 in the
engine, M2 to M7 in the tile) and the platform's ``setRC.tcl``, and writes them as SPEF. The
flat session then reads either kind of SPEF the same way. ASAP7 has one RC set, so both
corners read the same SPEF. Every report names the database and says whether its
parasitics were estimated or extracted.

These files are kept under ``build/sta/levels/LEVEL`` and are written again only when the
DEF is newer.

Flat timing
===========

One OpenSTA session (``sta``) is run for each mode (func, bist, shift) and corner (slow,
fast). It reads the corner's libraries, the engine netlist and the tile netlist, links
``atb_tile`` with the hierarchy kept, and reads the tile's SPEF and then the engine's SPEF
once for each copy with ``read_spef -path u_engine_N``. The tile's SDC is read last. Clocks
stay ideal until both levels have a clock tree (a database from stage 4 on), and are
propagated from then on, with ``clock_tree_built`` set so that the port budgets count from
the mean clock arrival.

The session stops before timing when one of these holds:

- the tile does not contain exactly eight copies of ``atb_engine`` (``ENGINE_COPIES``),
- more than 1 % of the drivers have no parasitics, which is what a SPEF of the wrong level
  or copy leaves,
- more than 1,000 names of the SPEF files are not in the netlists (``SPEF_UNMATCHED_LIMIT``),
- a name in the SDC matches nothing,
- ``check_setup`` finds unconstrained ends, registers without a clock or outputs without an
  output delay,
- an input without an input delay reaches a timed end once it is given one.

Inputs whose paths are bounded by ``set_max_delay`` (the two resets in the functional modes)
and ``clk_reg`` in the scan modes, which the test clock multiplexer stops, pass the last
check. Multiple clocks, loops and generated clocks are noted in the report and do not fail
it.

OpenSTA passes no clock edge through an ``ICG`` cell whose ``ENA`` or ``SE`` is held at 1,
which in shift mode leaves every register behind a clock gate untimed. The session therefore sets those pins to X with ``set_logic_dc`` after the SDC,
and leaves their own gating checks out of the unconstrained ends. The report gives the
number of pins so released.

The report of each session gives the worst setup and hold slack and their totals, the worst
path of each path group, and the ten worst setup and hold paths that pass a pin of an engine
copy, with the level at each end (``top`` or ``u_engine_N``). Full paths are in the
``.paths`` file beside it.

SRAM path slack
===============

The SRAM check runs one session of the flat tile in func mode at the slow corner, loaded as
above. For every pin of every macro that is not a clock pin and not held at a constant, it
takes the setup slack of the worst path through the pin. That is the worst path ending at an
input (``addr_in``, ``wd_in``, ``we_in``, ``ce_in``) or starting at the
macro's clock and leaving by ``rd_out``. A pin with a signal but no timed path fails the
check as unconstrained. Each macro kind must keep at least 50 ps (``SRAM_MARGIN``) at each
level.

======  ====================  ===========
Level   Macro                 Copies
======  ====================  ===========
engine  ``fakeram7_128x64``   3 per engine
engine  ``fakeram7_64x256``   4 per engine
tile    ``fakeram_256x64``    4
======  ====================  ===========

A macro belongs to the engine level when its instance lies inside a copy of
``atb_engine``. A macro kind that is missing from its level fails the check.

Threshold flavours
==================

``vt_share`` counts the cells of each level's newest DEF by the suffix of the master name
(``_SL``, ``_L``, ``_R``). Only masters of LEF class ``CORE`` count as standard cells, so
taps, fill, decap and tie cells are left out, as the flow's own utilization report does. The
tile's count covers its own cells and not the engines inside it. The check fails when SLVT
cells exceed 28 % (``SLVT_LIMIT``) of the standard cells at any level, and when a master is
found in none of the LEFs. The LEFs of every ASAP7 flavour are read, so that a netlist with
a flavour outside ``VT_LIST`` is still counted. A line below the table gives the cells of the
whole tile with all eight engine copies.

Running
=======

Each script is run from the repository root (the drivers change to it) and prints its table
and ``PASS`` or ``FAIL`` on the last line. The exit status is 0 only on ``PASS``.

::

    scripts/timing/flat_timing            # tile with every engine copy, all modes and corners
    scripts/timing/flat_timing engine     # the engine alone, with its own SDC
    scripts/timing/sram_slack             # tile (or engine)
    scripts/timing/vt_share               # every level (or the levels named)

Sessions run three at a time with one thread each. A flat session of the placed tile
(334,000 cells in the timer, taps included) takes 2 to 3 minutes and 2.8 GB, so the six
take 6 minutes and the SRAM check a little over 2. Writing a level's netlist and SPEF takes
about 10 s. The engine alone takes 20 s a session, and the flavour count under a second.

=========================  ================================================================
Variable                   Effect
=========================  ================================================================
``MODES``, ``CORNERS``     modes and corners of ``flat_timing`` (default: the level's modes,
                           ``slow fast``)
``JOBS``                   timer sessions at once (default 3)
``ENGINE_DEF``,            layout of a level in place of the newest one
``TILE_DEF``
``ENGINE_SPEF``,           extracted parasitics of a level
``TILE_SPEF``
``ENGINE_SDC``,            constraints of a level in place of those of the flow
``TILE_SDC``
``ENGINE_NETLIST``,        Verilog netlist or DEF for ``vt_share``
``TILE_NETLIST``
``OUT``                    output folder (default ``build/sta``)
=========================  ================================================================

Outputs
=======

=====================================  ======================================================
File                                   Contains
=====================================  ======================================================
``build/sta/levels/LEVEL/STAGE.v``     netlist written from the DEF
``build/sta/levels/LEVEL/STAGE.spef``  parasitics estimated from the placement
``build/sta/flat_tile/summary.rpt``    slack of every mode and corner
``build/sta/flat_tile/MODE_CORNER.*``  report, full paths and log of one session
``build/sta/sram_tile/summary.rpt``    worst slack into and out of each macro kind
``build/sta/vt/summary.rpt``           cells of each flavour at each level
=====================================  ======================================================

Results after placement
=======================

The figures below are from the detailed placements (``3_3_detail_place``) of both levels,
with estimated parasitics and ideal clocks, so hold is not yet repaired.

=====  ======  =========  =========  ========  =========  ============  ===========
Mode   Corner  Setup      Setup TNS  Hold      Hold TNS   Across setup  Across hold
=====  ======  =========  =========  ========  =========  ============  ===========
func   slow    -171.6     -12,200    4.3       0          -171.6        78.3
func   fast    120.5      0          -6.5      -4,720     120.5         35.2
bist   slow    -171.6     -13,641    4.3       0          -171.6        78.3
bist   fast    120.5      0          -6.5      -4,720     120.5         35.2
shift  slow    456.9      0          -31.5     -114       3,900.7       79.4
shift  fast    575.1      0          -21.3     -4,817     4,192.9       35.2
=====  ======  =========  =========  ========  =========  ============  ===========

All figures are in ps. The worst setup path in func and bist runs from a flip-flop in
``u_engine_6`` (the last of its scan chain) to ``scan_out[12]``, which has a 450 ps output
budget in the functional modes, across most of the tile. The next are from
``u_band_2.engine_bist_mode`` into the ``u_dk`` registers of ``u_engine_4`` and
``u_engine_5`` (-135.6 ps), a register that the case analysis on the BIST select does not
reach. In shift mode the worst
hold is the removal check of ``rst_reg_n`` at the port reset synchronizer.

=======  ===================  ======  ========  ========
Level    Macro                Copies  Into      Out of
=======  ===================  ======  ========  ========
engine   ``fakeram7_128x64``  24      675.8     764.3
engine   ``fakeram7_64x256``  32      551.1     774.0
tile     ``fakeram_256x64``   4       733.5     797.3
=======  ===================  ======  ========  ========

=======  ========  ====  =====  ======  ==========
Level    Cells     SLVT  LVT    RVT     SLVT share
=======  ========  ====  =====  ======  ==========
engine   34,138    0     4,206  29,932  0 %
tile     45,165    0     8,823  36,342  0 %
=======  ========  ====  =====  ======  ==========

The whole tile, with eight engine copies, has 318,269 standard cells. The flow's
``VT_LIST`` holds RVT and LVT only, so no SLVT cell can appear until it is widened.

Each check was seen to fail on a bad input: a tile SDC without the ``drain_*`` port
budget (66 unconstrained ends), an engine SDC without an input delay on ``dbus_credit``
(found only by giving it one, because its paths join others), a false path to the spine
macros (296 unconstrained macro pins), a margin of 600 ps (``fakeram7_64x256`` at
551.1 ps), the tile's SPEF read as the engine's (1,160 drivers without parasitics), a
missing DEF, and an engine netlist with 12,000 RVT cells renamed to SLVT (30.3 %).
