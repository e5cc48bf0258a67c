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

The top's clock reaches the band registers and the engine's clock pin, and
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

Slack by pin group
==================

The tables below give, for each pin group of ``atb_engine`` in ``func``, the budget
applied in the engine's constraints and the worst slack on either side of the pin. Inside
is the engine's whole sign-off run of run R15 (``build/signoff/engine``, verdict SIGNOFF
PASS), timed with the budgets as input and output delays. Outside is the tile's whole
sign-off run of run R15 (``build/signoff/tile``, verdict SIGNOFF PASS), timed with the
engine's Liberty views over all eight copies. Both are on extracted wires, with propagated clocks. A group
marked held is set by case analysis at that level (``engine_id``, ``scan_en`` and
``test_mode``). The tile's constraints cut the engines' scan pins in ``func``, so their
outside columns read none.

In ``func`` the BIST select is timed as data at both levels, because a register write may
change it during traffic. The engine's constraints leave ``bist_mode`` free, and the
tile's leave the select register and its eight band copies free. ``bist`` holds all of them
at 1. The script run with ``--mode bist`` on the same two folders gives the figures of
``func`` for every group but two. It marks ``bist_mode`` held at both corners, and the
outside setup slack of ``bist_fail`` reads +192.6 ps at SS and +664.2 ps at FF instead of
+192.1 and +662.7 ps.

The sign-off reports keep one path for each endpoint. An output's inside figure is exact,
because the path ends at the pin. An input's inside figure is the worst among the
endpoints whose worst path starts at that pin, so a flip-flop that is also reached from a
worse internal path does not count for the pin.

.. include:: budget_slack.rst

The tables are generated by ``scripts/doc/budget_slack.py`` from the two sign-off folders
(``make budget-tables``, with ``SIGNOFF_DIR`` naming the folder that holds ``engine`` and
``tile``).

Every group meets its budget on both sides at both corners. The least setup slack is
+75.9 ps, inside the engine behind ``bist_mode`` at SS, where the select reaches the K
wrapper's data register (``u_key.data_q[51]``) through its buffer tree. The least on the
tile's side is +192.1 ps, behind ``bist_fail`` at SS. The least hold slack is +11.3 ps,
inside the engine behind ``bcast_data`` at FF, and the least on the tile's side is
+38.7 ps, behind ``dbus_valid`` at FF. The functional outputs keep 203 to 318 ps of setup
slack inside the engine at SS, against the 290 ps that the derivation leaves to a
flip-flop next to the pin (478 - 188 ps).

Flat timing
-----------

The flat timing script (``scripts/timing/flat_timing tile``) times the routed tile with
every engine copy read as its netlist and extracted wires, so it also covers the paths
that the views leave out. On the layout of run R15 (``build/sta/flat_tile``) it reads:

=======  ======  =========  ========  =================  ================
Mode     Corner  Setup ps   Hold ps   Crossing setup ps  Crossing hold ps
=======  ======  =========  ========  =================  ================
func     SS      +32.8      +28.7     +164.5             +111.2
func     FF      +306.5     +7.3      +625.4             +43.5
bist     SS      +32.8      +28.7     +165.0             +111.2
bist     FF      +306.5     +7.3      +625.4             +43.5
shift    SS      +3917.1    +28.7     +3917.1            +111.2
shift    FF      +4253.1    +7.3      +4253.1            +43.5
capture  SS      +3917.1    +28.7     +3917.1            +111.2
capture  FF      +4253.1    +7.3      +4253.1            +43.5
=======  ======  =========  ========  =================  ================

The crossing columns are the worst paths through any pin of an engine copy. Every mode
meets setup and hold at both corners. The worst setup path lies inside ``u_engine_3``,
from ``u_lanes.step_pipe_q[31]`` to ``u_lanes.lane[1].u_add.s1_smaller[5]`` (+32.8 ps at
SS), and the engine's own sign-off run reads +43.7 ps for its worst path from the same
register. The worst setup path of the tile's sign-off run, from
``u_dq_accum.g_bank[0].u_bank.add_a_q[25]`` to
``u_dq_accum.g_bank[0].u_bank.u_add.s1_smaller[1]``, has +84.3 ps at SS.

The paths of the BIST select through the engines' ``bist_mode`` pins are timed at both
levels in ``func``, and none of them is worse than the crossing figure above. On the
layout of run R12, whose engine constraints held ``bist_mode`` in ``func`` and ``bist``,
the paths from ``u_band_0.engine_bist_mode`` to ``u_dk.data_q[70]`` of ``u_engine_0`` and
``u_engine_1`` missed setup by 16.7 and 15.2 ps at SS, because the engine's buffer tree
behind the pin had never been timed at the core period.

The worst crossing setup path leaves ``bist_fail_q[3]`` of ``u_engine_7`` for
``u_band_3`` (+164.5 ps at SS), and the worst crossing hold path leaves
``u_drain.dbus_valid_q`` of ``u_engine_1`` for ``u_band_0.dbus_valid_q[1]`` (+43.5 ps at
FF). In ``shift`` the worst setup path across the boundary starts at a lockup latch
(``scan_lockup_10`` into ``u_engine_5``, +3,917.1 ps at SS).

Tile ports
==========

The tile's port budgets are the specification's and stand in the locked
limits. The constraints that apply them, and the exceptions, are described in
the Constraints document.
