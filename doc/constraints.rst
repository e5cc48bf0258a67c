===========
Constraints
===========

Each level has one constraint file, ``constraints/tile.sdc`` for ``atb_tile``
and ``constraints/engine.sdc`` for ``atb_engine``. The mode is taken from the
environment variable ``SIGNOFF_MODE`` (or ``MODE``), and is ``func`` when
neither is set. Times are in ps and loads in fF, as in the ASAP7 libraries.

Modes and clocks
================

=========  ========  =========  ==============================================
Mode       clk       clk_reg    Held by case analysis
=========  ========  =========  ==============================================
func       1111 ps   10 ns      ``test_mode`` 0, ``scan_en`` 0
bist       1111 ps   10 ns      ``test_mode`` 0, ``scan_en`` 0, BIST select 1
shift      10 ns     none       ``test_mode`` 1, ``scan_en`` 1
capture    10 ns     none       ``test_mode`` 1, ``scan_en`` 0
=========  ========  =========  ==============================================

Sign-off times ``func``, ``bist`` and ``shift``. The ``capture`` mode is used
only by the capture check below.

Setup uncertainty is 3% of the period (33.3 ps at 1111 ps, 300 ps at 10 ns)
and hold uncertainty is 8 ps on every clock. Derates are 5% early and late on
cells and nets, and 10% on the cell delays of the fakeram macros, whose views
are typical only.

In ``shift`` and ``capture`` the test clock multiplexer (an ``AO22x2`` cell
selected by ``test_mode``) puts the register-port flip-flops on ``clk``, and
``clk_reg`` is not created. The case analysis on ``test_mode`` carries through
the multiplexer, so in the functional modes those flip-flops see ``clk_reg``
alone.

The BIST select is bit 0 of BIST_CTRL, held in one flip-flop of the register
file. It reaches the dQ bank wrappers directly and each engine's ``bist_mode``
pin through two flip-flops in its band pair. In ``bist`` the tile constraints
find the select flip-flop and the eight band copies by name in the flat
netlist and hold their output pins at 1 (0 on a QN output), and the engine's
constraints hold ``bist_mode`` at 1. In ``func`` none of them is held.

Port budgets
============

Budgets count from the mean clock arrival at the registers (``at_mean_arrival``),
so they follow the clock tree. Minimum delays are 0 ps. Inputs are driven by
``BUFx4_ASAP7_75t_R``. Outputs carry 10 fF at the tile and 5 fF at the engine.

==============================  ==========  ==================  ==================
Ports (tile)                    Clock       func, bist          shift, capture
==============================  ==========  ==================  ==================
``row_*``                       clk         450 ps              450 ps
``kv_*``                        clk         560 ps              560 ps
``drain_*``                     clk         500 ps              500 ps
``dq_*``                        clk         560 ps              560 ps
``reg_*``                       clk_reg     4.0 ns              4.0 ns on clk
``scan_*``, ``test_mode``       clk         450 ps              5.0 ns
``rst_n``, ``rst_reg_n``        none        bounded, see below  450 ps
==============================  ==========  ==================  ==================

The ``tready`` of an input stream and of an output stream keeps the budget of
its interface. The engine's budgets are derived in :doc:`budgets`.

In ``shift`` and ``capture`` the reset synchronizers pass both resets straight
through, and the tester holds them high for the whole scan session. They are
therefore not given the 5.0 ns of the scan pins but the tile's default input
budget of 450 ps. The path from ``rst_n`` through the reset gate of the
register port to ``reg_rdata``, which keeps its 4.0 ns output delay on
``clk``, then has 5.25 ns for about 1 ns of logic and wire, where the scan
pins' budget would leave it 700 ps.

Case analysis and exceptions
============================

Every exception in the files has its reason in a comment directly above it.
The only full false paths are the two on the scan chains below. The others are
hold-only ones.

``test_mode`` and ``scan_en`` (both levels)
   Held at the mode's values, so that each mode times only its own clocks and
   paths.

BIST select and ``bist_mode`` (both levels)
   Timed as ordinary core-clock paths in ``func``. A register write may set or
   clear the select at any time, during traffic too (interface document,
   section Requests that meet, BIST start during traffic), so no bound on the
   cycles between a change of the select and the next macro access or stream
   transfer holds, and a case analysis would take real transitions out of
   timing. ``func`` therefore times the union of the functional and BIST
   paths, together with the paths from the select flip-flop through the band
   copies and each engine's ``bist_mode`` pin into the wrappers' multiplexers
   and registers. ``bist`` holds the select, its band copies and ``bist_mode``
   at 1, so that it reports the BIST paths alone. Every path that this removes
   is timed in ``func`` at the same clock and corners, so the case analysis is
   not an exception. The SRAM-path check reads ``func``, so it measures the
   BIST multiplexers' paths to the macro pins against the same 50 ps as the
   functional ones.

``engine_id`` (engine)
   Held at 0. The top ties each copy's identity to its own constant, and the
   pins feed only the engine's boundary flip-flops, so no path from them is
   ever exercised and the value held does not change any other path.

``rst_n`` and ``rst_reg_n`` (tile, ``func`` and ``bist``)
   Each reset is asserted asynchronously and released through a two-stage
   synchronizer in each domain that it reaches. The paths from both ports
   carry ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``.
   The gated stream handshakes (``row_tready``, ``kv_tready``, ``drain_tvalid``
   and ``dq_tvalid``) keep their output delays inside the bound of one core
   period. ``reg_ack`` and ``reg_rdata`` are reached only through the
   asynchronous inputs of the ``clk_reg``-domain synchronizers, where timing
   paths end, so they need no bound of their own. In the test modes the
   synchronizers are bypassed and the tester holds both resets high, so they
   are timed as ordinary inputs with the default budget.

Scan chains (tile, ``func`` and ``bist``)
   Paths from ``scan_in`` and through the engines' ``scan_in`` and
   ``scan_out`` pins are false. In these modes ``scan_en`` is held at 0, so
   every scan flip-flop takes D and its SI input is not read. The paths end on
   SI pins only, which ``scripts/scan_shift/check_chains`` proves on the placed
   and the routed DEF: it fails when ``scan_in`` reaches anything but the first
   element of its chain, or when the net of an engine's scan pin, through its
   buffers, reaches any pin but the lockup latch ahead of the engine and the
   flip-flop after it. An engine's chain ends some 700 um from the west edge,
   and without the exception each of these hops would be timed in one core
   period. In ``shift`` they are timed at the 10 ns shift clock.

Register-port crossing (tile, ``func`` and ``bist``)
   The register-port inputs reach only ``clk_reg`` flip-flops. The forwarded
   request ``u_reg_port.core_req`` enters a two-flop synchronizer on ``clk``.
   The forwarded write, address and data are taken on ``clk_reg`` in the edge
   at which ``core_req`` rises and held until the next request, and core
   registers take them only in a cycle of the synchronized request. In the
   other direction the core acknowledge enters a two-flop synchronizer on
   ``clk_reg``, and the core read data stays stable until the acknowledge
   falls. The other ``clk_reg`` flip-flops reach ``clk`` flip-flops only along
   the scan chains, on SI pins that are not read in these modes, and those hops
   are bounded in the same way. Every crossing path carries ``set_max_delay
   -ignore_clock_latency`` and ``set_false_path -hold``. Clock groups and full
   false paths are not used, because they would remove the bound.

A ``set_max_delay`` that starts at a port counts the port's input delay. Each
bound leaves the tile one core period for its own part of the path.

=======================================================  ================================  =======
From                                                     To                                Bound
=======================================================  ================================  =======
``rst_n``, ``rst_reg_n``                                 synchronizers, stream handshakes  1111 ps
``clk`` registers                                        ``clk_reg`` registers             1111 ps
``clk_reg`` registers (request, fields, scan hops)       ``clk`` registers                 1111 ps
=======================================================  ================================  =======

Capture check
=============

In a capture cycle the register-port flip-flops are clocked by ``clk``
through the test clock multiplexer, later than the core flip-flops that feed
them. A good tile can then fail capture on hold, which no sign-off mode
shows. ``scripts/check_capture`` times the placed tile in ``capture`` mode at
the slow and the fast corner, one OpenROAD session each, and reports the
worst setup and hold slack of the whole tile and of the paths into and out of
the flip-flops behind the multiplexer. It fails on a negative slack, on a
missing multiplexer, and on a register-port flip-flop that ``clk`` does not
reach. The paths into those flip-flops are found by a path search to them.
The paths out of them are read as the slack at their output pins, since every
such path leaves through one and every path through one starts at its
flip-flop. That reading is exact for hold, and for setup it lacks the clock
reconvergence credit, so it is up to about 106 ps pessimistic. A path search
filtered by those flip-flops as start points is not used, because for some of
them the timer's search did not end. Clocks are propagated once the database
has a clock tree and ideal before it. The tree is marked built before the constraints are read, so that
the port budgets follow it. A routed DEF is timed on the extracted SPEF that
the flow writes beside it, and a placed one on placement estimates.

The check is run on the routed tile DEF by ``make own-checks-tile``::

    scripts/check_capture build/tile/6_final.def tile

On the routed tile of run R15 it passes with hold +32.7 ps at SS and +7.3 ps
at FF, and +18.4 ps into and out of the 85 register-port flip-flops at FF.
On run R14's layout, with a 2 ns minimum delay added from the register-port
cells to the constraints, it failed hold into and out of the register port at
both corners.
