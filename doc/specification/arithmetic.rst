Arithmetic
==========

K, V, Q and dO enter the tile as FP8 E4M3 codes without their scales. The
dot products of these codes are formed exactly in two's-complement fixed
point and converted to FP32 once. Every later operation is an FP32
multiplication, addition or exponential that rounds once, to nearest even.
The per-block scales are folded into three FP32 constants that meet the data
where the softmax needs true values, and into three output multipliers, so
every output stream carries true FP32 gradients. The Python model in
``model/`` defines each result bit for bit, and the RTL in ``rtl/arith/``
matches it.

Number formats
==============

FP8 E4M3
--------

K, V, Q and dO codes follow the E4M3 format of the OCP 8-bit Floating Point
Specification (OFP8): one sign bit, four exponent bits with bias 7 and three
mantissa bits, with subnormals and without infinity.

==================  ==============================  =====================
Exponent field e    Value                           Codes
==================  ==============================  =====================
0                   (-1)^s × m/8 × 2^-6             0x00 to 0x07, 0x80 to 0x87
1 to 15             (-1)^s × (1 + m/8) × 2^(e-7)    all others
==================  ==============================  =====================

Both zero codes (0x00 and 0x80) are zero. The format reserves 0x7F and 0xFF
for NaN, but the tile does not support NaN inputs and reads these two codes
as the normal numbers they would otherwise encode, +480 and -480. The largest
magnitude of a valid code is 448 (0x7E), and the smallest nonzero magnitude is
2^-9 (0x01).

Every code can be written as an integer significand times a power of two,
``sig × 2^(E-10)`` with ``sig = 8·[e ≠ 0] + m`` and ``E = max(e, 1)``. The
product of two codes is therefore an integer multiple of 2^-18.

FP32
----

FP32 words use the binary32 encoding of IEEE 754-2019 (section 3.4). The
tile deviates from the standard in its handling of subnormals, zero signs and
NaN payloads.

========================  ===================================================
Operand                   Read as
========================  ===================================================
Exponent field 0          zero (zeros and subnormals alike, either sign)
Exponent field 1 to 254   a normal number with its hidden bit, the smallest
                          normals (fields 1 and 2) included
Exponent field 255, m=0   infinity of that sign
Exponent field 255, m≠0   NaN
========================  ===================================================

A result is rounded as follows. The exact result is rounded to a 24-bit
significand, to nearest with ties to even, with an unbounded exponent. If the
rounded magnitude is below 2^-126 the result is +0, and if it is 2^128 or more
the result is infinity with the sign of the exact result. Every zero result is
+0, including ``x - x``, ``(-0) + (-0)`` and ``-1 × 0``. Because the test
against 2^-126 follows the rounding, a value just below 2^-126 that rounds up
to it gives 2^-126. No operation gives a subnormal or -0. The same rules hold
for a sum of two finite operands as for a product, so a sum that passes the
largest finite value (0x7F7FFFFF) is infinity, and a sum of two values near
2^-126 that nearly cancel is +0.

=============================================  ======================
Case                                           Result
=============================================  ======================
Any NaN operand                                0x7FC00000
inf + (-inf)                                   0x7FC00000
0 × inf (also with a subnormal or E4M3 zero)   0x7FC00000
inf + finite, inf + inf of the same sign       that infinity
inf × nonzero                                  infinity, sign of the product
Zero × finite                                  +0
=============================================  ======================

Fixed point
-----------

Exact sums of E4M3 products are signed two's-complement integers in units of
2^-18. The largest product magnitude is 480² = 225 × 2^10, that is
225 × 2^28 units, so a sum of 8 products fits in 40 bits and a sum of 64
products in 43 bits.

Operations
==========

Each operation below rounds once as described under FP32, so its result is a
function of its operands alone and of no internal width.

====================  ==========================================================
Operation             Definition
====================  ==========================================================
fp32 add a ⊕ b        round(a + b). Subtraction a ⊖ b is a ⊕ (b with its sign
                      bit flipped).
fp32 mul a ⊗ b        round(a × b)
fp32 × E4M3           round(a × value(b)), with 0x7F and 0xFF as ±480
E4M3 dot8             exact Σ_k a_k × b_k over eight byte pairs, in units of
                      2^-18, 40 bits
fix to fp32           round(x × 2^-18) of a 43-bit signed x. It never
                      overflows or flushes, and x = 0 gives +0.
fp32 exp              the algorithm below
====================  ==========================================================

Exponential
-----------

The exponential is computed as ``2^w`` with ``w = z × log2 e``. The product
is truncated to fixed point, its integer part becomes the result exponent,
and ``2^f`` of the fraction f comes from a table of 256 entries with linear
interpolation. The steps are exact integer operations.

1. The input is classified. NaN gives 0x7FC00000, +inf gives +inf and -inf
   gives +0. An exponent field of 134 or more (``|z| ≥ 128``) gives +inf for
   a positive z and +0 for a negative one. An exponent field of 0 reads as
   z = 0, whatever the sign.
2. With the significand ``M`` (24 bits, hidden bit included), the exponent
   field ``e`` and the constant ``LOG2E = 0xB8AA3B29`` (log2 e × 2^31,
   rounded to nearest), the product is ``P = M × LOG2E``, less 1 for a
   negative z. Then ``W = floor(P / 2^(157-e))``, and ``w = W`` for a
   positive z, ``w = -W - 1`` for a negative one. This sets w to
   ``z × LOG2E × 2^-31`` rounded down to a multiple of 2^-24, in units of
   2^-24, as a 33-bit signed integer.
3. ``n = floor(w / 2^24)`` is the integer part. Bits 23 to 16 of w give the
   table index i and bits 15 to 0 the offset r.
4. ``y = T[i] + floor(D[i] × r / 2^16)``. The table holds
   ``T[i] = round(2^(27 + i/256))`` for i = 0 to 256, rounded to nearest, and
   ``D[i] = T[i+1] - T[i]``, so y is 2^f in units of 2^-27 and lies in
   [2^27, 2^28).
5. y is rounded to 24 bits, to nearest even on its lowest four bits. If it
   rounds up to 2^24, the significand becomes 2^23 and n grows by one.
6. The biased exponent is ``n + 127``. If it is 255 or more the result is
   +inf, and if it is 0 or less the result is +0.

=====  ===========  ========
i      T[i]         D[i]
=====  ===========  ========
0      0x8000000    0x58D7D
1      0x8058D7D    0x59158
64     0x9837F05    0x69A72
128    0xB504F33    0x7DA4A
255    0xFF4ECB6    0xB134A
256    0x10000000   none
=====  ===========  ========

The RTL stores ``T[i] - 2^27`` in 27 bits and ``D[i]`` in 20 bits. Note that
the result is exact where it should be: exp(0) and exp(-0) are 1.0.

The relative error has four sources. Linear interpolation on an interval of
width 2^-8 overestimates ``2^f`` by at most (ln 2)²/8 × 2^-16 of its value,
which is 2^-20.06. The truncation of w and the rounding of LOG2E shift w by
less than 1.5 × 2^-24, which is 2^-24 in the result. The table rounding and
the floor of the interpolation product add at most 2^-26.4, and the final
rounding 2^-24. The bound is therefore 2^-19.8 for every result in the normal
range. The model check measures it over 2,413,739 inputs that cover the
normal range, every table interval and small magnitudes down to 2^-40.

===========================  ==========
Relative error of fp32 exp   Value
===========================  ==========
Required                     2^-18
Derived bound                2^-19.8
Largest measured             2^-19.96
Mean measured                2^-20.86
===========================  ==========

Because the interpolation error has one sign, the exponential is biased
upwards by about 2^-21 on average. The model check also confirms that every
input whose true result lies below 2^-126 (or at or above 2^128), by more
than the error bound, gives +0 (or +inf).

Attention backward
==================

Scales
------

Each key block loads five FP32 scale registers. Five constants are derived
from them once per block, in this order of operations.

===============  ==========================================  ===================
Constant         Definition                                  Applied to
===============  ==========================================  ===================
c                (softmax_scale ⊗ q_scale) ⊗ k_scale         x_j, giving S_j
t                do_scale ⊗ v_scale                          y_j, giving dP_j
dk_scale         softmax_scale ⊗ q_scale                     dK at the drain
dv_scale         do_scale                                    dV at the drain
dq_scale         softmax_scale ⊗ k_scale                     dQ bank sums
===============  ==========================================  ===================

dP must carry its scale t before D is subtracted, because D is an input in
true units.

Engine
------

For query row i and key j the engine computes:

1. ``x_j = fix_to_fp32(Σ_d q[d] × K[j][d])`` and
   ``y_j = fix_to_fp32(Σ_d dO[d] × V[j][d])`` over the 64 dimensions of the
   raw codes. The sums are exact, so the order of the eight dot8 results
   that make up each sum does not matter.
2. ``S_j = c ⊗ x_j`` and ``P_j = exp(S_j ⊖ L_i)``.
3. ``dP_j = t ⊗ y_j`` and ``dS_j = P_j ⊗ (dP_j ⊖ D_i)``.
4. ``dV_j[d] = dV_j[d] ⊕ (P_j ⊗ dO[d])`` and
   ``dK_j[d] = dK_j[d] ⊕ (dS_j ⊗ q[d])``, each product an FP32 × E4M3
   multiplication. On the first row of a block the product is written
   without the addition.
5. The dQ partial of engine e for dimension d is the sum of
   ``dS_j ⊗ K[j][d]`` over the engine's 16 keys in ascending order. The
   first product starts the sum, and each later one is added with ⊕.

Spine
-----

For every row and dimension the spine adds the eight engine partials into a
bank word that starts at +0, one ⊕ per engine in commit order, and the dQ
output is the bank word ⊗ dq_scale. Engine e works on dimension group
(r + 2e) mod 16 in round r of a row, so the partials of dimension d (group
g = d div 4) are committed with the engines sorted by (g - 2e) mod 16,
smallest first.

=============  ==========================
Group g        Commit order of engines
=============  ==========================
0, 1           0, 7, 6, 5, 4, 3, 2, 1
2, 3           1, 0, 7, 6, 5, 4, 3, 2
4, 5           2, 1, 0, 7, 6, 5, 4, 3
2k, 2k + 1     k, k - 1, ... (mod 8)
=============  ==========================

Values at the ends of the range
-------------------------------

The tile does not check its FP32 inputs. L, D and the five scales are used as
they arrive, and every step above follows the rules under FP32, so infinities
and NaN pass through the steps like other values. An accumulator of dK or dV
that holds NaN keeps it to the end of the block, and one that holds an
infinity keeps it until an infinity of the other sign makes it NaN. The dQ
sums start again with every row. With finite scales, a row gives the
following for every key whose score S is finite.

=====================  ============================  ==========================================
Row input              P and dS                      Outputs
=====================  ============================  ==========================================
L NaN                  both NaN                      the row's dQ and the block's dK and dV
                                                     are NaN
L = +inf               P = +0, dS = +0 (NaN where    dV unchanged, dK unchanged where dS is
                       dP ⊖ D is infinite or NaN)    +0, the row's dQ +0
L = -inf               P = +inf, dS = ±inf (NaN      every dV term ±inf, NaN where the dO
                       where dP ⊖ D is +0)           code is a zero, and dK and dQ terms the
                                                     same with q and K
L with exponent 0      L reads as zero, P = exp(S)   as for L = 0
D NaN                  dS NaN, P unchanged           the row's dQ and the block's dK are NaN,
                                                     dV is unchanged
D = +inf or -inf       dS = -inf or +inf (NaN        dK and dQ terms infinite, NaN where the
                       where P = +0)                 code is a zero
D with exponent 0      D reads as zero               as for D = 0
=====================  ============================  ==========================================

P is +0 where S ⊖ L lies below about -87.34 and +inf from about 88.72, as
step 6 of the exponential gives, so a row whose L exceeds all its scores by
more than 87.34 adds nothing, as L = +inf does. A NaN in a row never keeps
its payload (0x7F802000 gives 0x7FC00000 words like any other NaN).

A scale is read like any other operand, and the five constants follow from
it by the products above. A NaN SCALE_SOFTMAX makes c, dk_scale and dq_scale
NaN, and every output word 0x7FC00000. An infinite scale makes the constants
that use it infinite: with SCALE_DO = +inf, t and dv_scale are infinite, dS is
infinite or NaN for every key, and every dV word is ±inf, or NaN where dV_raw
is +0. A zero or subnormal scale makes its constants +0: with SCALE_Q = 0, c
and dk_scale are +0, S is +0 for every key and every dK word is +0, or NaN
where dK_raw is infinite or NaN.

Streams
=======

All streams are 64 bits wide. The inputs carry raw E4M3 codes and FP32 row
values in true units, and the outputs carry FP32 gradients in true units.

================  ======  ======================================================
Stream            Beats   Contents
================  ======  ======================================================
kv load           2048    for engine e = 0 to 7, 128 beats of K then 128 of V.
                          Beat 8j + c of a part holds key j of the engine
                          (global key 16e + j), dimensions 8c to 8c + 7, with
                          dimension 8c + k in bits 8k + 7 to 8k.
query row         17      beats 0 to 7 hold q and beats 8 to 15 hold dO, laid
                          out like K. Beat 16 holds L in bits 31 to 0 and D
                          in bits 63 to 32.
drain             8192    for engine e = 0 to 7, 512 beats of dK then 512 of
                          dV. Beat 32j + b of a part holds key j of the
                          engine, dimension 2b in bits 31 to 0 and 2b + 1 in
                          bits 63 to 32.
dQ flush          32/row  beat k of a row holds bank word w = k div 4 of bank
                          b = k mod 4, that is dimension 8w + b in bits 31 to
                          0 and 8w + b + 4 in bits 63 to 32.
================  ======  ======================================================

L is the log-sum-exp of the row's true scores over the block's 128 keys and
D is rowsum(dO ∘ O), both in FP32. Every block has at least one row. The drain carries dK_raw ⊗ dk_scale and
dV_raw ⊗ dv_scale once per block, after the block's last row. The dQ flush
is sent per tile of 32 rows, and the last tile of a block holds the
remaining rows, so a block of 100 rows gives tiles of 32, 32, 32 and 4 rows.
tlast is asserted on the last beat of each tile.

Primitives
==========

Every primitive is fully pipelined and accepts one operation per cycle.
Operands present in cycle c give the result in cycle c + L, and the inputs go
straight into the first stage's logic. The result comes from a register. All
stage registers, the output register included, load only while ``enable`` is
high. While it is low the inputs are ignored and ``y`` holds. There is no
reset, so ``y`` is undefined until L enabled cycles have passed.

====================  ==================================  ===  =========================
Module                Ports besides clk and enable        L    Stages
====================  ==================================  ===  =========================
atb_fp32_add          a[31:0], b[31:0], y[31:0]           3    align, add, round
atb_fp32_mul          a[31:0], b[31:0], y[31:0]           3    partial products and
                                                               five carry-save levels,
                                                               last two levels and sum,
                                                               round
atb_fp32_mul_fp8      a[31:0], b[7:0], y[31:0]            2    multiply, round
atb_fp32_exp          z[31:0], y[31:0]                    6    multiply by LOG2E, sum,
                                                               shift and table,
                                                               interpolation product,
                                                               interpolation sum, round
atb_fp8_dot8          a[63:0], b[63:0], y[39:0] signed    3    products, pair sums, sum
atb_fix_to_fp32       x[42:0] signed, y[31:0]             2    magnitude and leading
                                                               zeros, round
====================  ==================================  ===  =========================

The table below gives each primitive on its own, synthesized at the slow
corner (0.63 V, 100 C) with RVT and LVT cells, 33.3 ps of uncertainty, a 5%
late derate and 100 ps of input delay. The multiplier's row is from a later
synthesis with 150 ps of input delay, after its first stage was cut back to
carry-save form, because an operand multiplexer in front of the earlier first
stage (a 24x8 product with a full add) missed the clock in the spine. Its
first stage now keeps 199 ps of slack with that input delay. The row of the
dot product is from before it was split into three stages.

====================  =====  =========  ============
Module                Cells  Registers  Area (µm²)
====================  =====  =========  ============
atb_fp32_add          1146   139        143.0
atb_fp32_mul          2083   222        287.4
atb_fp32_mul_fp8      598    74         76.4
atb_fp32_exp          3874   361        494.2
atb_fp8_dot8          2708   336        354.5
atb_fix_to_fp32       694    82         85.9
====================  =====  =========  ============

Reference model
===============

``model/arith.py`` defines each primitive on Python integers and is the
reference for this chapter. ``model/arrays.py`` repeats the primitives on
numpy arrays for speed, and ``model/tile.py`` uses them to produce the drain
and dQ streams of a list of key blocks.

``python3 -m model.check`` exits non-zero if any of its checks fails. It
compares the array primitives bit for bit with the integer ones on 20,000
operand pairs each, measures the exponential, compares the tile model bit for
bit with a scalar walk of the engines and spine on a random block and on both
blocks of range_ends, and compares the tile model
with a float64 attention backward. The last check uses two blocks of 64 rows,
one with the scales q 2^-3, k 2^-2, v 2^-6, dO 2^-10 and softmax 1/8 and one
with uneven scales, and computes L and D from the same inputs in float64. The
error of an output is taken norm-wise over the block and per element
relative to the largest magnitude of its row (a key for dK and dV, a query
row for dQ). The option ``--unscaled-dp`` forces t to 1.0, and every dK and
dQ comparison then fails by a factor of about 2^16.

=======  ===================  ===================  ===============
Output   Norm-wise (largest)  Per element          Bound
         over seeds 1 to 8    (largest)            (norm, element)
=======  ===================  ===================  ===============
dK       2^-20.45             2^-19.52             2^-18, 2^-17
dV       2^-20.46             2^-19.59             2^-18, 2^-17
dQ       2^-20.46             2^-19.62             2^-18, 2^-17
=======  ===================  ===================  ===============

The error is dominated by the exponential, whose bias carries into dV and,
through dS, into dK and dQ.

Test data
=========

Unit vectors
------------

``tests/arith/run.sh`` writes 20,000 vectors per primitive into
``build/arith/vectors`` and runs each primitive's testbench against them,
with one cycle in eight stalled and random operands presented during stalls.
The vectors include every pairing of 24 special FP32 words (zeros,
subnormals, the smallest normals, the largest finite values, infinities and
NaNs), every E4M3 code against those words and against every other code,
exact ties, results at both ends of the exponent range and cancellations. A
bench fails on a wrong result and on an output that moves during a stall.
The script also compares the 256 table entries of ``atb_fp32_exp`` with the
model's, because a small error in D[i] rarely reaches a rounded result.
``run.sh verilator`` runs the same benches under Verilator. The variables
``SIM``, ``RTL``, ``SEED`` and ``COUNT`` select the simulator command, the
RTL directory, the seed and the number of vectors (at most 32,000).

Tile cases
----------

``make -C tests/cases`` rewrites the testbench data from ``model/cases.py``
and ``make -C tests/cases check`` fails if the files in the tree differ from
what the model writes. The seeds are fixed, and L and D are computed with
exactly rounded sums so that the files do not depend on the numerical
library. In range_ends, an L that is not a given word is the row's largest
score, as the model computes it, plus the margin.

============  =======  ===================================================
Case          Rows     Contents
============  =======  ===================================================
workload      100      one block, three full dQ tiles and one of 4 rows
two_blocks    100, 40  two blocks with different K, V and scales. The
                       second has uneven q, k, v and dO scales, and its K
                       and V hold 0x7F, 0xFF and subnormal codes.
short         5        one block, for reset and stall runs. K and V hold
                       0x7F, 0xFF and subnormal codes.
range_ends    5, 6     two blocks with q and dO codes of every magnitude.
                       In the first, L lies 84 to 86 above the largest
                       score, so P lies below 2^-120, sums and products
                       with exponent fields 1 and 2 and flushed results
                       occur in every engine and lane, and the output
                       scales of 2^40 keep them visible. In the second, L
                       lies 86 to 87.5 below it, so P lies near 2^127 and
                       dK, dV and dQ sums reach exponent 254 and
                       overflow. The rows also set L to +inf, -inf and
                       0x00C00000, and D to +inf, 0x7F802000 (a NaN) and
                       a subnormal.
============  =======  ===================================================

Each case directory holds the files below. Every file begins with the line
``// generated by model/cases.py, do not edit``.

=============  ==============================================================
File           Contents
=============  ==============================================================
kv.hex         the kv load of each block in turn, one 64-bit beat per line
rows.hex       the query rows of each block in turn
drain.hex      the expected drain of each block in turn
dq.hex         the expected dQ flush of each block in turn
manifest.txt   one line each: ``blocks N``, ``kv_beats N``,
               ``rows_beats N``, ``drain_beats N``, ``dq_beats N``, then
               per block ``block B rows R q_scale H k_scale H v_scale H
               do_scale H softmax_scale H`` with the scales as hex words
=============  ==============================================================

tlast of the dQ flush is not stored. It follows from the rows of each block
and the tile rule above.
