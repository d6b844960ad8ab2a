=====================================
Kittery-DOA solver
=====================================

The solver (``u_solver``, ``kittery_solver``) turns one covariance half into
the whitened signal-subspace basis W of the detection. It partitions the
covariance R into G (the first K columns) and H (the other 12 - K), solves the
loaded least-squares propagator P = (G^H G + lambda I)^-1 G^H H by a
Cholesky factorization, and whitens [I; P^H] with the Cholesky factor of
B = I + P P^H, so that the K columns of W are orthonormal by construction.
The bit-accurate model is ``model/solver.py`` (``solve``), and its
floating-point twin of the same algorithm is ``solve_float``.

1. Algorithm
============

1.1 Block scaling
-----------------

The largest diagonal word (``cov_diag_max``, D) sets a block exponent
s = bitlength(D) - 17, held to -16 .. 15. Every stored word w becomes the
18-bit operand floor(w * 2^-s), saturated to +-(2^17 - 1), so the largest
diagonal element lies in [2^16, 2^17). An element below the diagonal is the
conjugate of its mirror. The symmetric saturation keeps the conjugate
exact.

1.2 Products with G
-------------------

The solver reads the half column by column, 12 elements a column, and forms
M = G^H R (K x 12) exactly, in 40-bit accumulators. While column j < K
streams, it loads column j of G into lane j's register ring and forms row
k <= j of the upper triangle of A = G^H G. Element M(k, j) is stored as
round(M(k, j) / 2^16) in 24 bits. Entries of A below the diagonal are
stored as zero and never used.

1.3 Loading and the first factorization
---------------------------------------

The loading is lambda = floor(T / 1024), where T is the sum of the stored
diagonal of A, so it is 2^-10 of the trace of G^H G. The loading is added to
each pivot as the pivot is taken. The rows [A | C] are reduced by Gauss
elimination, which is the LDL^H form of the Cholesky factorization of A:

- for k = 0 .. K-1, the pivot d_k is the real part of row k, column k, plus
  lambda, floored (section 2). It is written back as (d_k, 0), and its
  reciprocal comes from the CORDIC;
- for every row i > k, row i -= f_i row k with f_i = conj(M(k, i)) / d_k,
  over all 12 columns, and column k of row i is set to zero.

Back substitution follows for l = K-1 down to 1: row k -= (M(k, l) / d_l)
row l for every row k < l, and column l of row k is set to zero. The rows
then hold [D | D P], with D = diag(d_k), and no row is divided by its
pivot. Row k of [I | P] scaled by d_k > 0 gives the same W, because a
positive diagonal scaling of [I; P^H] only scales the Cholesky factor of B.

1.4 Second factorization and W
------------------------------

B = I + P P^H is factored in row form (modified Gram-Schmidt), in which
each entry of B's Schur complement is formed as the inner product of two
partially reduced rows Y, so B itself is never held. For k = 0 .. K-1:

- the inner products q_l = <Y_l, Y_k> are formed for l >= k; q_k is the
  pivot, floored (section 2);
- for every l > k, Y_l -= (q_l / q_k) Y_k over all 12 columns.

Row k of W^H is Y_k / sqrt(q_k). The output pass writes basis row m with
W(m, k) = conj(Y_k(m)) / sqrt(q_k) for k < K and zero for k >= K.

1.5 Square roots and reciprocals
--------------------------------

One word-serial CORDIC serves both factorizations, one step a cycle. It
uses the linear and hyperbolic vectoring modes of the iteration given in "A
CORDIC Architecture Implementation for Rectangular to Polar Conversion",
folded onto one adder pair rather than unrolled as in "FPGA Implementation
of a High Speed Multistage Pipelined Adder Based CORDIC Structure for Large
Operand Word Lengths".

- Reciprocal: linear vectoring of y = 1 against the divisor normalized to
  [1, 2) in 20 bits, 18 steps. The quotient digits q_i give
  z = sum (2 q_i - 1) 2^(17 - i), held below 2^17, and
  1 / d = z * 2^-17 * 2^-e with e = bitlength(d) - 1.
- Square root: hyperbolic vectoring of (v + 1/4, v - 1/4), v = z * 2^-17
  (or half of it when e is odd), 20 steps with shifts 1, 2, 3, 4, 4, 5 ..
  13, 13, 14 .. 18, 20 fraction bits. x ends at g sqrt(v), with g the gain
  of those steps; 1 / sqrt(q_k) = (x / g) 2^-floor(e / 2). The gain is
  removed by one product with 79,135 = round(2^16 / g).

Each norm needs a reciprocal (for the Gram-Schmidt factors) and a root (for
the final scale); the root runs while the next rows are reduced.

2. Pivot floors and the rank-limited status
============================================

Every pivot has a floor. When a pivot is below its floor, the floor is used
in its place and the RANK status bit (``STATUS_RANK``) is set in the
committed descriptor.

=================== ======================= ==================================
Factorization       Floor                   Meaning when reached
=================== ======================= ==================================
A (elimination)     2 lambda, at least 1    The unloaded Schur complement is
                                            below 2^-10 of the trace: the
                                            order exceeds the data's rank
B (Gram-Schmidt)    1 (inner-product units) Cannot happen: Y_k keeps its
                                            identity entry d_k >= 1; the check
                                            flags an arithmetic fault
=================== ======================= ==================================

The following cases give a defined result.

- All-zero input: every pivot of A is floored to 1, P = 0 and
  W = [I; 0] exactly (16,384 on the diagonal). RANK is set.
- Full-scale input (every sample -32,768 - 32,768j): at K = 1, W(:, 0) is
  4,734 in row 0 and 4,729 (1/sqrt(12)) in the other rows. RANK is clear
  at K = 1 and 2 and set at K = 3 and 4.
- A noiseless single source at K = 4: G^H G has rank 1, three pivots are
  floored and RANK is set. The span of W holds the source: d at its angle
  is below 3e-4 of abs(a)^2.
- K above the number of sources: the extra columns span noise directions
  held by the loading; RANK is set when their Schur complements fall below
  the floor. With noiseless data of lower rank than K, the loaded pivot
  lies close to the floor (a single source at K = 2 puts it
  lambda^2 / (c + lambda) below, with c = A(0, 0)), so rounding decides,
  and such a source sets RANK at some angles and not at others.
- A detection with FRAME, GRID or SETTINGS status is not computed: the half
  is released, the solver waits for ``bs_free`` and commits the descriptor
  unchanged, with no basis writes.

3. Number formats
=================

The formats are fixed by the model and justified by its error against the
floating-point twin (section 6). The working rows carry no exponent of their
own. Each operand taken from a row is a window of 18 bits placed at the
row's largest part, and each factor is an 18-bit mantissa with a right
shift, so a small Schur complement keeps its precision.

================== ======================================= ===================================
Quantity           Format                                  Reason
================== ======================================= ===================================
R operand          18 bits, largest diagonal in            Multiplier width, about 17 bits
                   [2^16, 2^17)                            below the strongest channel
M accumulation     40 bits, exact                          12 products of at most 2^35
Row words          24 bits, M / 2^16 rounded               Largest M is 12 * 2^35, so 2^22.6
                                                           after the shift; with loading at
                                                           2^-10 a weak pivot keeps about
                                                           11 bits
Row window         18 bits, shift w = bitlength(OR) - 17,  Operand precision relative to the
                   w in -17 .. 6                           row, not to the trace
Factor             18-bit mantissa, right shift 0 .. 31    Fixed factors (2^-12 step) gave
                                                           six times the spectrum error
Update guard       8 bits below the row's LSB              Rounding of each update to 1/2 LSB
Reciprocal         18 bits, 2^-17 units, exponent 6 bits   CORDIC with 18 steps
W                  16 bits, 2^-14 units, saturated         Output format of the basis store
================== ======================================= ===================================

The window of a row uses the OR of the one's-complement magnitudes of
every word written to the row since the row's last reset, which happens at
the start of the stream and at the start of each pass that writes the row.
The window of a word x is floor(x * 2^-w). A product of a factor
(m, a) with a window is conj(F) * window, shifted right by
a = x - w_source - 8, held to 0 .. 31, where the factor is m * 2^-x. A row
update is round((old * 2^8 - contribution) / 2^8), saturated to 24 bits.

The exponent of each factor follows from its product:

================== ==========================================================
Factor             Shift a (n: normalizer shift of the product)
================== ==========================================================
Elimination, k     9 + e_k - 2 w_k - n
Back substitution  9 + e_l - w_k - w_l - n
Gram-Schmidt       9 + e - w_l - n1 - n2 (n1 from the inner product)
Final scale        11 + floor(e / 2) - n, applied with 14 fraction bits
================== ==========================================================

4. Hardware
===========

The datapath has four lanes, a row file, four G rings, one normalizer and
the CORDIC, all on one gated clock (``kittery_clock_gate``, enabled from
``cov_ready`` to ``bs_commit``, test enable on ``scan_en``). Control
registers reset asynchronously on ``rst_n``; data registers have no reset.

============================= ===============================================
Part                          Contents
============================= ===============================================
``kittery_solver_lane``       conj(g) * r with three 19 x 18 multipliers
                              (k1 = u (gx + gy), k2 = gy (v - u),
                              k3 = gx (u + v)); window, operand, multiply,
                              add, shift and result stages; factor and hold
                              registers
``kittery_solver_row``        Twelve 48-bit words, a read port, a write
                              port and the magnitude OR of the row
``kittery_solver_ring``       Twelve 36-bit words of G, one column
``kittery_solver_normalize``  18-bit mantissa and shift of a 41-bit
                              complex word, two stages
``kittery_cordic``            Reciprocal and square root, one step a cycle
``kittery_solver_scale``      Block scaling of one read word
============================= ===============================================

Every operation is a pass over the 12 columns, one column a cycle, with a
latency of 7 cycles from issue to the write of the result:

- stream: the 144 reads, with M accumulated per column;
- update: rows -= factor * source row, with a column forced to zero where
  the algorithm sets one;
- inner products: sums of conj(source window) * own window;
- factor products: reciprocal * one word, then the normalizer;
- output: scale * own window to the basis store.

A pivot of the elimination is taken from the pass write of its diagonal
word, and the first from the stream once the trace is complete, so each
reciprocal runs while the pass drains.

Three changes shorten the lanes' paths after layout without changing the
latency or any result. The operand selects, the source select and the
result stage's mode, zero, first and enable bits are decoded from the tags
one stage early and registered in each lane. Each lane holds its own copy
of the stream word and selects its own source window. The diagonal words of the trace are registered
before they are added, so the loading and the first pivot follow the
stream one cycle later, inside the time that the pipeline takes to drain.

A trial synthesis of the unit alone at ss_100C_1v60 gave 46,300 cells, of
which 8,380 are registers, with the 9.615 ns clock met by the synthesis
estimate; with clock gates inferred for the enabled registers it gave
38,300. The twelve multipliers take about 10,000 of them, the row file and
G rings about 8,000. These are estimates without layout.

5. Ports, schedule and cycle count
==================================

The solver starts when it is idle and ``cov_ready`` is 1. It reads the half
in 144 consecutive cycles (column by column, element (min(i,j), max(i,j))
at 128 * half + e) and pulses ``cov_release`` in the cycle after the last
request, long before the result. The accumulator's writes to the other half
wait during these reads. The solver then computes, waits for ``bs_free``,
writes the 12 basis rows with ``bs_wr_mask`` = 1111 (columns k >= K zero),
and pulses ``bs_commit`` with the descriptor, RANK added, one cycle after
the last write.

The cycle count from ``cov_ready`` to ``bs_commit`` with ``bs_free`` at 1
depends only on K, as measured by the unit bench.

===== ============ =================================================
K     Cycles       Main parts
===== ============ =================================================
1     256          Stream 152, Gram-Schmidt of one row, output
2     400
3     548
4     700          Stream 152, elimination 4 pivots, back
                   substitution 3 passes, Gram-Schmidt 4 steps,
                   output 19
===== ============ =================================================

6. Accuracy
===========

The bit-accurate model was compared with its floating-point twin over 1,000
random scenes (one to four sources at 0 to 40 dB, eight snapshots, levels of
2^5 to 2^15, K of 1 to 4) by ``make_cases.py --accuracy 1000``.

============================================ ============ ============ =========
Error                                        Median       99 %         Largest
============================================ ============ ============ =========
max abs(W^H W - I)                           7.0e-5       2.7e-4       8.6e-4
norm(W W^H - Wf Wf^H), K <= sources          2.1e-4       1.4e-2       2.2e-2
norm(W W^H - Wf Wf^H), K > sources           5.8e-3       1.3e-2       1.7e-2
max abs(d - df) / abs(a)^2, K <= sources     8.8e-5       6.1e-3       8.2e-3
max abs(d - df) / abs(a)^2, K > sources      2.1e-3       5.6e-3       7.8e-3
============================================ ============ ============ =========

Here Wf is the floating-point basis and d the spectrum denominator of a
unit-modulus steering vector over 256 angles. The largest subspace errors
are in directions whose pivots lie near the loading: weak sources, and the
noise columns when K exceeds the number of sources.

7. Verification
===============

``make -C tests/unit/solver`` writes ``tests/cases/solver/cases.hex`` from
the model (``make_cases.py``) and runs the bench ``solver_tb.sv`` in the
simulator. The bench holds the covariance halves in a memory that
answers three cycles after each request and returns random data otherwise.
It presents the cases back to back, overwrites each half with random data
once it is released, and checks every basis word, the row count, the write
mask, the committed descriptor, reads after release, reads outside the half
and writes without ``bs_free``. The cases are all-zero input, full-scale
input, full-scale noise, a noiseless source at K = 2, 3 and 4, K above the
number of sources, very small inputs, error detections, a busy basis store
and 48 random scenes, run twice with data registers started from random
values. ``make -C tests/unit/solver fail`` flips one expected bit and passes
only when the bench fails.
