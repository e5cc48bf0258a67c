==================
Partition budgets
==================

Every pin of ``atb_engine`` is joined to a register of the spine's band
pipeline. An engine input is captured by a flip-flop next to the pin, and an
engine output is launched by a flip-flop next to the pin, so each boundary
path runs from one flip-flop to another with the engine edge in between. The
budget of a pin is the share of that path that lies outside the engine,
counted from the mean clock arrival at the engine's registers. Both levels
use the same share for inputs and outputs.

Budgets
=======

=========================  =====================  =====================
Pins                       Input delay            Output delay
=========================  =====================  =====================
every pin but ``clk``      54% of the period max  54% of the period max
                           0 min                  0 min
=========================  =====================  =====================

At 1.111 ns (``func`` and ``bist``) this is 600 ps. In ``shift`` the period is
10 ns and the budget 5.4 ns. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and
outputs carry 5 fF, which stands for the first repeater of the band. The
budgets are written as shares in the engine's sign-off configuration and as
``0.54 * $period`` in the engine constraints.

Derivation
==========

The longest boundary path runs between an engine and the farthest band stage
that serves it. Band stages are at most two partitions apart, so the wire is
at most 340 um. The figures below are timed at SS (0.63 V, 100 C) with RVT
cells, a scan flip-flop (``SDFHx1``) at each end and 340 um of M4 cut into
four segments by three ``BUFx6f`` repeaters, using the platform's layer
resistance and capacitance. On M6 the same path is 40 ps shorter.

===========================================  ========
Item                                            ps
===========================================  ========
band flip-flop clock to output                 179
three repeaters and wire to the engine pin     227
wire from the pin to the engine flip-flop       13
setup of the engine flip-flop                   53
path at SS                                     472
same, with the 5% late derate                  496
===========================================  ========

The top's clock reaches the band registers and the engine's clock pin,    and
the engine adds its own insertion delay. The top balances the two, and a
skew of 50 ps between the band registers and the engine's boundary registers
is allowed for at setup.

An input pin therefore needs (179 + 227) x 1.05 + 50 = 476 ps outside the
engine. The budget of 600 ps leaves 124 ps for detours, fanout to the two
engines of a pair and a longer band stage. The engine keeps 1111 - 600 - 33
= 478 ps (33 ps is the setup uncertainty) for the wire from the pin to its
flip-flop and the setup time, which need (13 + 53) x 1.05 = 69 ps.

An output pin needs (227 + 13 + 53) x 1.05 + 50 = 358 ps outside the engine
when the engine drives its pin through a buffer. The output delay of 600 ps
covers this with 242 ps to spare, and the engine keeps 478 ps for clock to
output and the wire to its pin, which take at most 179 x 1.05 = 188 ps.

On each boundary path the two shares and the uncertainty add up to exactly
one period (600 + 478 + 33 = 1111 ps), so flat timing closes whenever each
level meets its own constraints.

Hold
====

The minimum delays are 0 ps on both sides. At FF the band flip-flop's clock
to output is 39.3 ps, or 37.3 ps with the 5% early derate, and its hold time
is -3.2 ps. Sign-off holds every port register within 30 ps of the mean
arrival at ASAP7, which bounds the skew at hold:

* input pins: the earliest data reaches the engine pin at least
  37.3 - 30 = 7.3 ps after the mean arrival, which is later than the 0 ps
  that the engine assumes;
* output pins: the engine keeps its data stable for the 8 ps of hold
  uncertainty after the mean arrival, and its own flip-flop adds 37.3 ps,
  which covers the band register's 30 ps of skew, its -3.2 ps hold time and
  the 8 ps of uncertainty (34.8 ps).

Flat timing inside a hardened block can read 4 to 6 ps worse than the block
alone, so the engine's own hold repair keeps that margin.

Tile ports
==========

The tile's port budgets are the specification's and stand in the locked
limits. The constraints that apply them, and the exceptions, are described in
:doc:`constraints`.
