=================================================
T3: the BIST select timed into the engines, trial
=================================================

Flat timing in the release run R12 misses setup by 16.7 ps at SS in func and bist, from the
band's copy of the BIST select (``u_band_0.engine_bist_mode``) into ``u_dk.data_q[70]`` of
engines 0 and 1. The engine's constraints hold ``bist_mode`` by case analysis in both
functional modes, so neither the engine's layout nor its Liberty view times that input.
Trial T3 tests the change that the README names as the way out: the engine's func mode
leaves ``bist_mode`` free. It was built after R12 on a branch of its own from commit
9b30036, with build folders apart from the release's. It is not in the main flow.

Change
======

One line of the engine's constraints, with a comment that gives the reason (the band
changes ``bist_mode`` at run time, two cycles after a register write to the BIST select,
and nothing bounds the cycles between that change and the wrappers' next capture)::

  -    func    {test_mode 0 scan_en 0 bist_mode 0}
  +    func    {test_mode 0 scan_en 0}

func then times the union of the functional and BIST paths and the paths from the
``bist_mode`` pin, and the func view, from which the tile's layout and sign-off read the
engine, carries the pin's arcs. bist still holds the pin at 1.

Engine layout
=============

The engine was laid out twice from the same inputs, at four and at eight threads; both
gave the same final report. Figures are the flow's, not the sign-off command's.

================================  ==================  ==================
Routed engine                     R12                 T3
================================  ==================  ==================
flow setup slack, func SS         +44.6 ps            +42.3 ps
flow hold slack, func FF          +11.3 ps            +13.2 ps
utilization (floorplan check)     54.6 %              54.7 %
router markers after the route    0                   0
ECO on the extracted route        none needed         4 slew buffers,
                                                      31 hold buffers
router markers after the ECO      0                   5 shorts
================================  ==================  ==================

The detailed route itself closed. On its extracted wires every scene met its margin, but 7
slew, load or fanout limits were broken, so the ECO stage ran. Its design repair added 4
buffers, and its hold repair, which runs in every ECO, added 31 hold buffers where no
scene failed hold (the repair pads endpoints that meet hold narrowly). The ECO's route
then left 5 shorts on M2 and M3 between x 56.70 and 56.97 um and y 52.45 and 52.62 um,
at the south-west corner of the dK macro ``u_dk.u_odd`` (placed at 56.822, 52.536), where
the macros' pins crowd the wires; one of the new slew buffers (``load_slew5628``) stands
beside it at 55.674, 51.3 um. With those shorts the flow's extraction is refused and the
engine's wires are estimated.

Two route mends were tried on the ECO, each on the same database:

* a second call of the router from the wires it left, as the route stage already makes:
  5 shorts fell to 4;
* then the wires of the 6 nets that the markers name removed and routed again: 11 markers.

Neither closes the route. A third ECO ran hold and setup repair only where a scene falls
short, which none did, so only the design repair changed the layout (4 buffers, one cell
resized, 7 nets touched); its route left 4 shorts, and a second call 2, again at the same
corner (x 56.66 to 56.90 um, y 52.32 to 52.58 um, on M2 and M3). The ECO's report then
named the 7 pins over the slew limit of 320 ps on the extracted route::

  _35464_/C      372.88 ps     _35365_/C      372.88 ps     _53990_/C2     371.96 ps
  _55411_/B2     366.84 ps     _55411_/B3     366.84 ps     rebuffer2253/A 338.87 ps
  _34461_/A      322.01 ps

The route before the ECO is clean in every try, so the shorts come from taking up the
touched nets again beside that corner, and the ECO is there only for these slews, which
the repair before the route, with its 15 % margin on estimated wires, left up to 53 ps
over. Traced in the routed DEF, the nets behind them are not the ``bist_mode`` tree: they
are outputs of read data registers of the dK and dV wrappers (``u_dk.rd_data_odd_q[95]``,
``[104]`` and ``u_dv.data_q[66]``, through repair buffers at y 85 to 95 um) that run 40 to
75 um to logic at x 67 to 71 um, y 34 to 51 um, with a scan input on the same nets.

A fourth try raised the engine's slew margin from 15 to 30 % for every repair from the
spread on. The ECO's route then closed (0 markers), but the extracted route had 21 pins
over the limit (up to 390.8 ps, at ``rebuffer2253/A``), and 7 were left after the ECO, so
a larger margin on estimated wires does not reach these nets; the change was dropped.
The trial stopped there. The sign-off command's whole run of this engine was started and stopped before
it ended, since its routing checks would fail on the shorts.

Flat timing
===========

The tile was laid out at four threads on the first trial engine (flow final func SS
+64.3 ps setup, FF +9.8 ps hold), and ``MODES=func scripts/timing/flat_timing tile`` ran
on both levels, with the tile on its extracted wires and the engines, which the
extraction refused, on estimated wires:

=====================  ===============  ===============
Flat timing, func      R12              T3
=====================  ===============  ===============
setup, SS              -16.7 ps         +35.2 ps
hold, FF               +9.9 ps          +6.7 ps
across the engines,    -16.7 ps         +149.3 ps
setup SS
=====================  ===============  ===============

The band's select into the engines no longer limits setup. These figures rest on the
engines' estimated wires and are not comparable with the release's extracted ones.

Next
====

* Find why the routed slews of these long read-data nets exceed the estimate by a third
  (their layers, detours round the macros, or the scan input on each), and place or
  buffer them so that the ECO has nothing to do; or keep what the ECO adds and re-routes
  clear of the macros' corner pockets.
* Then the sign-off command's whole run of both levels on the new layout, the record of
  their figures, and a release run.
* The tile holds the BIST select register by case analysis in its functional modes too,
  so its direct paths into the dQ banks' wrappers are timed only in capture mode; the same
  change at the tile would time them in func.
