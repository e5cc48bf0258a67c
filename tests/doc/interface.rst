=========
Interface
=========

Ports
=====

============  ====  ====  =========  ===========================
Port          Dir   Bits  Clock      Budget and use
============  ====  ====  =========  ===========================
clk           in    1                core clock
rst_n         in    1     async      core reset
row_tdata     in    2     clk        450 ps
row_tready    out   1     clk        450 ps output delay
reg_ack       out   1     clk_reg    4.0 ns
test_mode     in    1     static     1 in scan test only
============  ====  ====  =========  ===========================
