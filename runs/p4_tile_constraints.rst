=================================================
P4: the register-port constraints relax the clock
=================================================

The first placement of the tile reported -3,086 ps of setup slack, with these paths at
the top of the list::

    -3086.0  (top)  (top)                      rst_n -> reg_rdata[25]
    -2951.4  (top)  u_reg_file.u_request_sync  reg_req -> u_reg_file.u_request_sync.first_q
    -2931.7  (top)  u_reg_file                 reg_wdata[8] -> u_reg_file.wdata_q[8]

The register port's inputs are captured by core flip-flops behind the synchronized
request, and its outputs are gated by the asynchronously asserted reset. The SDC bound
these crossings with a maximum delay of one core period, which also counted the port's
4,000 ps budget on clk_reg, so no layout could meet it. Synthesis then relaxed the whole
core clock (it reported the clock missed by 2.75 ns), and every other tile path was
built for a slower clock. The next worst paths, from the band into the drain scaling
(-385 ps) and in the spine BIST controller in bist mode (-774 ps), were built under that
relaxed clock and are judged again after the fix.

The crossing constraints are being rewritten so that the bound starts after the port
budget. The run after the fix is recorded with its figures.
