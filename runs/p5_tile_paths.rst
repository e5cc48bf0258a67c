===================================================
P5: the tile after the constraint and path fixes
===================================================

After P4 the crossing bounds were rewritten (2786f17), the spine paths that had
missed the clock were registered (aad9218), the FP32 multiplier's first stage was cut
back to carry-save form (f930f01), every scan chain was made to end on a spine flop
at the west edge (dacca08), and the reset synchronizer's bypass was kept as a kit cell
(50684de). The tile was then synthesized and placed again from a clean checkout of
50684de.

==========  ==============  ==============  ==================================================
Mode        P4 worst setup  P5 worst setup  P5 worst path
==========  ==============  ==============  ==================================================
func        -3086.0 ps      +31.1 ps        u_context.u_multiplier stage 1 to stage 2
bist        -3086.0 ps      -442.4 ps       u_core_reset.second_q to a bank wrapper's BIST
                                            error register
shift       +507 ps         -316.9 ps       rst_n to reg_rdata[6], through the reset gate
==========  ==============  ==============  ==================================================

In func every path that P4 listed now meets. The scan outputs, which missed by up to
172 ps, now leave from flops at the west edge.

Two new misses came with the fixes. In bist the synchronous core reset of the head
reaches each bank wrapper's BIST error register through weak OR gates with long
wires (65.5 fF and 519 ps of slew on one net)::

    u_core_reset.u_bypass/Y (AO22x1)   99.2
    _54958_/Y (OR2x2)                 451.2   519 ps slew
    _55041_/Y (AO331x1)              1131.0
    ...g_bank[2].u_bank.u_sram.error_q/D   1456.3   slack -442.4

Before 50684de the bypass multiplexer was merged into that logic, so the reset came
to these registers by other gates. In shift the resets carry the 5 ns input delay of
the scan ports, and the register port's read data the 4 ns output delay of its
budget, so the combinational reset gate between them has 700 ps where it needs
1,017 ps. Both are being fixed, the first in the spine's reset distribution and the
second in the shift-mode budgets of the resets, which the specification requires to
be only 450 ps.

Hold is +1.1 ps at this stage, before any hold repair, and global routing shows no
overflow. The tile has 47,833 placed cells (12.3 % LVT, no SLVT).
