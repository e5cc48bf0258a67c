================================================
R2: the tile's first clock tree and global route
================================================

The tile was placed with the views of the engine from R1 (LEF and slow, typical and fast
Liberty, each written in its own session), which rest on an engine route that is not yet
clean, so every figure here is an estimate.

==================  ==========================  ===================
Stage               Setup (SS)                  Hold (FF)
==================  ==========================  ===================
clock tree          +8.1 ps                     +7.0 ps
global route        -229 ps before repair
after repair        -426 ps
==================  ==========================  ===================

The tree has 816 buffers and reaches the engines' clock pins at 443 ps and the top's
registers at up to 906 ps at SS, balanced against the engines' own 375 to 450 ps. The
worst path on the global routes starts at ``u_dq_accum.clear_q`` in the head and ends in
registers of ``u_dq_accum.u_table``, which placement spread along the band out to
x = 686 um, through about 30 repeaters. ``reg_wdata`` into ``u_reg_file`` misses by
63 ps. Repair made the worst path longer, so the tile was not routed.

The table's registers serve only the head's banks, so the next run keeps them in the
head (a placement region or a register copy of ``clear_q`` for the table) before it is
judged again at global route.
