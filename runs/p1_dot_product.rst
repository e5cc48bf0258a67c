========================================
P1: the FP8 dot product misses the clock
========================================

The first synthesis of the engine at 1.111 ns gave 32,661 cells. With the eight-wide
FP8 dot-product unit left out, synthesis estimated +5 ps of setup slack, and the only
path that missed the clock lay inside that unit, at -265 ps. Its second stage added
the eight shifted, signed products in one cycle, which synthesis built as a long chain.

The sum now takes two stages: four pairwise sums, then the sum of the four. The unit's
latency went from 2 to 3 cycles, and the dot-product control waits one cycle longer. A
row's dot products and softmax still finish well inside the 768-cycle row (433 cycles
before the change).

=====================  =========  ==========
Figure                 Before     After
=====================  =========  ==========
dot-product latency    2          3
worst path in unit     -265 ps    met
engine bench           pass       pass
row interval           768        768
=====================  =========  ==========

The unit vectors of the arithmetic (20,000 per primitive) and the engine bench, which
compares every partial and drain beat with the model, passed after the change. The
placement of P3 shows the unit's paths at +62 ps and more.
