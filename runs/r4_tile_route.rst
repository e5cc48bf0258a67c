===================================
R4: the tile's first detailed route
===================================

The tile was taken through its clock tree, global and detailed routing, the ECO stage,
fill and GDS on the engine views of R3. Three faults in the flow were found and fixed on
the way, all by reading the paths at global route:

* The clock-tree stage read the constraints again after the tree without removing the
  ideal port delays of the first read, so every port kept an ideal hold check and hold
  repair strung up to 30 buffers on inputs such as ``dq_tready`` (up to 1 ns of setup lost).
* On the global routes the repair also held the nets that cross the engines to the
  router's own slew limit less the flow's margin, which placed 14,580 buffers along the
  band. The repair now keeps no margin on that limit (see tools/).
* After the new placement chain 9 started on a clk_reg flip-flop and ``scan_in[9]`` was
  timed as a crossing. scan_in is now cut from timing in func and bist.

==================  ==================  ==================  =========
Stage               Setup, SS           Hold, FF            Markers
==================  ==================  ==================  =========
R2 global route     -426 ps             +7.0 ps             n/a
R4 global route     -314 ps             -7.4 ps             n/a
R4 final            -285 ps (estimate)  -4.8 ps (estimate)  10,392
==================  ==================  ==================  =========

The route left 10,392 markers (end-of-line keep-outs, shorts and cut spacing), most on
M2, M4 and M6 in the band between x = 100 and 500 um and y = 80 to 120 um, where the
band's 15 um height carries the spine's 47,000 cells and every wire along the tile. With
the shorts the layout is not extracted, so the final timing above uses global-route
estimates. The worst paths are the drain's 16-entry read multiplexer (``read_pointer_q``
to ``pair_data_q``), whose 64-bit entries placement spreads over about 640 um of band, and
the engine interface, where the top tree grows about 24 % from its estimate on the routes
while the engines' own latency stays fixed.

Not done in this run: a whole sign-off run of the tile, flat timing, the capture check and
the scan shift simulation on the routed tile. The next run needs more room for the band's
wires (a taller band or a wider head that holds the drain and the dQ accumulator) and a
register stage after the drain's read multiplexer.
