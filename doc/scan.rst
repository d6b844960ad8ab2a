======================================
Kittery-DOA basis store and scan lanes
======================================

The basis store (``u_basis``, ``kittery_basis``) holds the whitened basis W
of two detections. The scan unit (``u_scan``, ``kittery_scan``) deals the
256 grid angles of each detection to L lanes (``u_lane_0`` to
``u_lane_{L-1}``, ``kittery_lane``), reads the steering words from the six
banks and delivers d(t) for every angle to the peak unit. The ports and
their protocol are those of the plan, sections 2.5 to 2.8. The bit-accurate
model is ``model/lane.py``.

1. Schedule
===========

1.1 Pair stream
---------------

Work is one stream of (detection, angle) pairs in detection order, angles
0 to 255 within each. A round lasts 12 cycles, one for each element m, and
every lane runs the same m in the same cycle. Round r gives lane l pair
r L + l. A lane that finishes a detection takes the next detection's first
angle in the same round, so at L = 3 the round that holds angle 255 of one
detection also holds angles 0 and 1 of the next. If the next detection is
not ready, the remaining lanes of that round idle and the next detection
starts at lane 0 of a later round.

The scan unit holds a current detection (its parity and next angle) and at
most one next detection. At the last cycle of each round it deals the next
round from them. The cycles per detection in steady state are as follows.

===== ===================== ===========================
L     Cycles per detection  Lane-cycles per detection
===== ===================== ===========================
1     3,072                 3,072
2     1,536                 3,072
3     1,024 (mean)          3,072
4     768                   3,072
===== ===================== ===========================

At L = 3 a detection spans 85 or 86 rounds (1,020 or 1,032 cycles), and
every three detections take exactly 3,072 cycles.

1.2 Entry
---------

A detection is taken (``bs_take``, ``rs_take`` with ``rs_count``,
``pk_start`` with its descriptor and ``pk_start_par``, all in one cycle)
when ``bs_valid`` is 1 and ``rs_space`` is at least ``rs_count``, which is
1 + K, or 1 for an error detection. The decision is made in cycle t from
``bs_valid``, ``bs_desc`` and ``rs_space`` of cycle t, and the outputs are
registered, so they are asserted in t + 1. No decision is made in t + 1, so
the store and the report unit must show the take in ``bs_valid`` and
``rs_space`` from t + 2 on.

A computed detection is taken only when it is needed next: when no next
detection is held and either no detection is current or the current one
runs out at the next deal (its next angle plus L reaches 256). Its
``pk_start`` thus comes at most two rounds before its first angle is
issued.

A detection with status FRAME, GRID or SETTINGS is taken as soon as it
heads the store, with one beat reserved. It gets no angles, and its
``scan_retire`` pulse and ``bs_release`` of its buffer follow in t + 2. Its
``pk_start`` can therefore come before the last values of the detection
ahead of it. The order of ``pk_start`` is the order of the reports.

1.3 Retire and release
----------------------

When a lane delivers angle 255 of a detection, ``scan_retire`` pulses and
``bs_release`` frees that detection's buffer in the next cycle. An error
detection and a computed one can retire in the same cycle; the second pulse
then follows a cycle later, so ``scan_retire`` pulses exactly once per
detection. ``bs_release`` can free both buffers in one cycle.

2. Steering banks
=================

Steering word (t, m) lives in bank (t + m) mod 6 at address 2t + (m >= 6).
Each bank holds 512 words. In every cycle the lanes work on consecutive
angles t, t + 1, ..., so they read banks (t + m), (t + m + 1), ... mod 6,
which are distinct for L up to 6. Across a detection boundary the next
angle after 255 is 0, and since 256 mod 6 = 4 the banks step by -3 there
instead of +1. For L up to 4 the banks are still distinct: for example
angles 253, 254, 255, 0 at m = 0 read banks 1, 2, 3, 0.

Each lane holds its bank as a one-hot of six bits, set from t mod 6 when
the round is dealt and rotated once a cycle. Bank b's request is the OR of
the lanes that select it, with address {t, m >= 6}.

While no detection is in the lanes, the scan unit passes the parser's
writes (``st_wr_en``, ``st_wr_bank``, ``st_wr_addr``) to the banks as
write requests. Read and write requests share the same output registers.
The parser's write data ``st_wr_data`` goes to the bank wrappers directly,
so it must be presented one cycle after its request, in the cycle in which
the registered request reaches the wrappers.

3. Bus registering
==================

Every bus between the banks, the basis store and the lanes is registered at
both ends. For element m issued in cycle c, the timing is as follows.

======= ===================================================================
Cycle   Event
======= ===================================================================
c       Bank requests (``st_cs``, ``st_we``, ``st_addr``) are registered in
        the scan unit
c + 1   The requests reach the wrappers, which register them beside the
        macros
c + 4   ``st_rdata`` returns from the wrappers' capture registers.
        ``bs_row`` = m is presented to the basis store
c + 5   The six bank words are valid in the scan unit's capture registers
        and row m of both buffers on ``row_bus0`` and ``row_bus1``. Each
        lane selects its bank word and its buffer's row
c + 6   Stage A: steering word, Booth digits and basis row in the lane
======= ===================================================================

The capture registers sit at the lanes' end of the bank buses and feed all
lanes. A lane selects its word by the bank one-hot of cycle c, delayed
with the other lane controls by five register stages.

4. Basis store
==============

Each buffer holds 12 rows of four complex words. Column k of a row is in
bits [32k + 31 : 32k], the real part in the upper half, both parts 16-bit
two's complement with W scaled by 2^14. The buffer states are as follows.

============ ============================== ===============================
State        Entered by                     Left by
============ ============================== ===============================
Free         Reset, ``bs_release[b]``       ``bs_commit``
Committed    ``bs_commit``                  ``bs_take``
Scanning     ``bs_take``                    ``bs_release[b]``
============ ============================== ===============================

The solver's write port and commit are registered at the store's input, so
a write or commit acts one cycle after it is presented. ``bs_free`` is 0
while a registered commit is pending. The solver writes the buffer that is
free, and the write pointer moves only while its buffer is not free, so a
buffer never changes under a detection being written. When an error
detection frees its buffer at once, the next detection may use the same
buffer again. Buffers are taken in commit order.

A write takes the columns set in ``bs_wr_mask``. Each buffer, row and
column word has its own clock gate, enabled by a masked write to it, so the
storage needs no load multiplexers. The row registers are gated by the
scanning state of either buffer.

5. Lane arithmetic
==================

5.1 Formats
-----------

The lane computes, for each angle t, exactly the model's integers.

================= ============ ============= ===============================
Quantity          Width        Unit          Notes
================= ============ ============= ===============================
a_m (I, Q)        12 bits      2^-11         Steering word
W(m, k) (re, im)  16 bits      2^-14         Basis word
s_k (re, im)      32 bits      2^-25         Sum of 24 products, exact
v_k (re, im)      20 bits      2^-16         sat20((s_k + 2^8) >> 9)
q (each part)     29 bits      2^-22         (v^2 + 2^9) >> 10
\|a\|^2           27 bits      2^-22         Sum of 24 squares, exact
d                 36 bits      2^-22         \|a\|^2 - sum of the eight q
``pk_d``          32 bits      2^-22         max(d, 1)
================= ============ ============= ===============================

s_k = sum over m of conj(W(m, k)) a_m, so its real part is
W_re a_I + W_im a_Q and its imaginary part W_re a_Q - W_im a_I. With any
16-bit W and 12-bit a, \|s_k\| stays below 2^31, so 32 bits hold it exactly.
\|a\| is at most 4.9, so a part of v_k saturates only when a column's norm
exceeds 1.6, which a unit-norm basis never reaches. A saturated part gives
q = 2^28, more than the largest \|a\|^2 (24 x 2^22), so d is then negative
and the output is 1 whatever the other parts are. d ranges from -2^31 to
below 2^27 and is clamped to at least 1 before output. No square lies
exactly halfway between two multiples of 2^10, so the rounding of q has no
ties.

5.2 Precision
-------------

The rounding of s_k is the only error of the lane that matters. A part
rounded with error e changes d by about 2 v e, so the error grows with the
projection and is largest near the sources. The table compares roundings
of s_k to 2^-11 (16-bit parts), 2^-14, 2^-15 and 2^-16 with exact
arithmetic on the same words. The error of d is taken against the
floating-point spectrum of the same basis words, over 80 bases of one to
four sources on the test grid. The misses and the worst angle errors come
from the accuracy study of the reference model (Kittery-DOA reference
model, section 4), at seeds 1 to 7 with 20 trials each, over the target's
SNR range. Exact means no rounding in the lane, and the target is 0.1
steps.

=========== =========== ========== ======== ============================
Unit of     Error of d  Largest    Misses   Worst error (steps) at
v_k         (rms, LSB)  (LSB)               8, 12, 16, 24 steps apart
=========== =========== ========== ======== ============================
2^-11       1,770       12,738     694      0.491, 0.393, 0.111, 0.052
2^-14       221         1,411      30       0.345, 0.120, 0.039, 0.017
2^-15       111         787        15       0.228, 0.147, 0.039, 0.017
2^-16       55          404        11       0.205, 0.131, 0.035, 0.014
Exact       0           0          11       0.205, 0.135, 0.035, 0.014
=========== =========== ========== ======== ============================

At 2^-16 the lane adds no miss to those of exact arithmetic, so the
remaining misses come from the solver's basis words. A finer unit would
cost a wider squarer for no gain. The squarer takes 20 bits at 2^-16 as
at 2^-15, because both need ten Booth digits. Rounding to 2^-14 would
save a digit but not a level of the squarer's tree.

5.3 Stages
----------

Each lane has 16 products of 12 x 16 bits (four complex products), two
squares of 12 bits and one shared squarer of 20 bits. The products use
radix-4 Booth digits of the steering word, and the partial products are
summed in carry-save form. Each partial product has its sign bit inverted,
which adds a known offset and keeps every row non-negative, so no carry is
lost in the carry-save rows. The accumulators start at minus the offsets of
a whole angle, plus 2^8 for the rounding of s_k, so the offsets cost no
logic per cycle. The squarer adds minus its offset, plus 2^9 for the
rounding of q, in the unused bit positions of its correction row, which
also costs no logic.

============== ===========================================================
Stage          Work
============== ===========================================================
A              Bank word select, Booth digits of a_I and a_Q, basis row
               select by parity
M1             Partial products and a tree of nine rows to two for each
               product and square
M2             Accumulators: the two products of each part and the
               carry-save accumulator, six rows to two
Hold           At the end of the angle: the eight parts are added out,
               shifted by 9 and saturated to 20 bits, and \|a\|^2 is
               added out
Q1             Part select and its ten Booth digits
Q2             Partial products and a tree of eleven rows to two in five
               levels
Q3             Addition and shift by 10
Q4             Subtraction from the residual, which is loaded with
               \|a\|^2 in the cycle before the first square arrives
Output         Clamp to at least 1, ``pk_valid``, ``pk_d``, ``pk_angle``,
               ``pk_par``
============== ===========================================================

The squarer is shared because the lane has 12 cycles for each angle and
needs eight of them. Each column keeps its own copy of the Booth digits to
limit their fan-out. Loading the residual ahead of the first square keeps
the load multiplexer out of the subtraction, which is otherwise the lane's
longest path.

6. Latency
==========

The latencies of the scan unit and lanes are as follows.

=============================================== ===========================
Interval                                        Cycles
=============================================== ===========================
Take decision to ``bs_take`` and ``pk_start``   1
``pk_start`` to the first values (idle lanes)   33
Issue of element 11 to the angle's values       21
Last value of a detection to ``scan_retire``    1
=============================================== ===========================

An isolated detection at L = 3 thus delivers its last value 1,053 cycles
after ``pk_start``: 33 cycles to the first values, then 85 more rounds of
12 cycles.

7. Verification
===============

The unit testbench ``tests/unit/scan/scan_tb.sv`` instantiates the basis
store and the scan unit with six behavioural banks of the wrapper's read
latency. It loads the grid through the parser write path, then commits the
detections of ``tests/cases/scan`` (written by
``tests/unit/scan/make_cases.py`` from the model) four times: back to back,
with random gaps before commits and random report stalls, and again around
a reset in the middle of a detection, with a basis write in the first cycle
after reset. Every third basis of the later passes is written in two halves
by column mask, with other data in the masked columns.

The checks are as follows.

=============================== ==========================================
Check                           Rule
=============================== ==========================================
Values                          Every ``pk_d`` equals the model
Order                           Each computed detection delivers angles 0
                                to 255 once, in stream order, lane 0
                                lowest, on the parity of its ``pk_start``
Lanes                           ``pk_valid`` is a run from lane 0
Entry                           Descriptors in commit order, ``rs_count``
                                1 + K or 1, ``bs_take``, ``rs_take`` and
                                ``pk_start`` together, no reservation
                                beyond the free space
Retire and release              One pulse per detection, within four
                                cycles of its last value or its take
Banks                           No two lanes on one bank in any cycle
Reset                           No activity while ``rst_n`` is low
Throughput                      3,072 lane-cycles per detection over six
                                back-to-back detections
=============================== ==========================================

The results of the runs at each L are as follows.

===== ============= ============ =========== ============ ================
L     Cycles per    Lane-cycles  Values      Straddling   Errors
      detection                  checked     rounds
===== ============= ============ =========== ============ ================
1     3,072         3,072        13,820      0            0
2     1,536         3,072        13,816      0            0
3     1,024         3,072        13,814      31           0
4     768           3,072        13,808      0            0
===== ============= ============ =========== ============ ================

``make -C tests/unit/scan`` runs the model tests and the bench at L = 1 to
4. Faults put in on purpose were found and then removed: a bank map
without the correction at the detection boundary, a rounding constant of
s_k one less than 2^8 (144 wrong values at L = 3), squares truncated
instead of rounded (10,635), the shift of the squares one bit off
(12,956), saturation at 21 bits instead of 20 (9) and no saturation
(15). Only the last detection of the vectors, whose parts come close to
2^20 at angles 126 to 128 and 200, finds the saturation faults, because
any saturated part drives d below zero.

8. Size
=======

A trial synthesis at ss, 100 C, 1.60 V, with registers kept, the clock
gates of the RTL and 2 ns of delay at every port, gives the following
estimates.

================= ========== ========== ============ ======================
Unit              Cells      Registers  Area (mm2)   Estimated slack (ns)
================= ========== ========== ============ ======================
Scan unit, L = 3  45,770     7,726      0.484        +0.10
One lane          14,431     2,369      0.156        +0.05
Basis store       5,867      3,661      0.093        +2.10
================= ========== ========== ============ ======================

The slack is the synthesis estimate of the layout, not a sign-off figure.
The lane's row is a synthesis of the lane alone, whose latest path runs
from the accumulators through the rescaling to the hold registers. The
20-bit parts cost each lane about 5,100 um2 over 16-bit parts, 3.4% of
its area, mostly in the squarer.
