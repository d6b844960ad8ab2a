==========================
Kittery-DOA design plan
==========================

Kittery-DOA is the propagator-method direction-of-arrival estimator of an
automotive radar SoC, on sky130 (sky130_fd_sc_hd and the kit's SRAM macros)
at 104 MHz. This plan is the block's specification: units, memories,
arithmetic, budgets, clocking and floorplan. What is seen at the ports is
given in the interface specification.

1. Data flow
============

Detections pass through six units in order:

parser -> snapshot queue -> accumulator -> covariance (two halves) -> solver
-> basis store (two buffers) -> L scan lanes with six steering banks -> peak
unit -> report FIFO (clk to trk_clk) -> report port.

Every detection carries a descriptor from the parser to the report. The
descriptor holds the tag, threshold, model order K, status and drop count
(fields in the shared header ``kittery_defs.vh``). A detection with an error
status (FRAME, GRID or SETTINGS) passes every unit in order but is not
computed: the accumulator and solver skip it, the lanes give it no angles,
and the peak unit reports it with no peaks.

2. Unit interfaces
==================

The top level instantiates every unit and SRAM wrapper. Each unit is clocked
by ``clk`` (the report unit also by ``trk_clk``), reset by the synchronized
core reset, and gates its own datapath clock through
``kittery_clock_gate`` with ``scan_en`` as the test enable.

2.1 SRAM wrappers
-----------------

Each SRAM sits in a wrapper (``kittery_sram_512x32``, ``kittery_sram_256x32``)
that registers the request beside the macro and captures the read word
beside it. A request (``req_cs``, ``req_we``, ``req_addr``, ``req_wdata``)
presented in cycle c returns ``rdata`` in cycle c + 3. ``rdata`` is only
meaningful in that cycle. Port 1 of every macro is tied inactive.

2.2 Parser to queue
-------------------

The following signals connect the parser and the queue.

================ ====== ========================================================
Signal           From   Meaning
================ ====== ========================================================
q_wr_slot[2:0]   queue  Slot that the next detection fills
q_full           queue  All eight slots hold detections
q_wr_en          parser Write a sample word
q_wr_sel         parser 0: ``u_sq_0`` (snapshots 0-3), 1: ``u_sq_1`` (4-7)
q_wr_addr[8:0]   parser 64 x slot + 12 x (n mod 4) + m
q_wr_data[31:0]  parser Sample word as received
q_push           parser The detection in slot q_wr_slot is closed
q_push_desc      parser Its descriptor
================ ====== ========================================================

The parser accepts a detection header only while ``q_full`` is 0, and pushes
exactly one descriptor per detection header, well formed or not.

2.3 Queue to accumulator
------------------------

The queue gives the oldest detection (``q_valid``, ``q_head_desc``,
``q_head_slot``). The accumulator asserts ``q_pop`` for one cycle once it no
longer needs the slot. It reads both queue SRAMs at one address
(``acc_rd_en``, ``acc_rd_addr``); a read counts only in a cycle with
``acc_rd_grant`` = 1, which is 0 whenever the parser writes. The words
return on ``sq0_rdata`` and ``sq1_rdata`` three cycles after a granted
request.

2.4 Accumulator, covariance and solver
--------------------------------------

The accumulator owns port 0 of ``u_cov_re`` and ``u_cov_im`` (same control,
real and imaginary words). The solver's reads (``sol_rd_en``,
``sol_rd_addr``) always win and return on ``cov_re_rdata`` and
``cov_im_rdata`` three cycles later. The accumulator's writes wait in a short
buffer for free cycles.

Half h holds element e at word 128h + e, where element (i, j) with i <= j is
e = 12i - i(i - 1)/2 + (j - i). The stored word is floor(R(i, j) / 16) of the
real or imaginary part, with R(i, j) = sum over n of x_i(n) conj(x_j(n)).

The accumulator fills the halves alternately. ``cov_ready`` says that the
oldest unreleased half (``cov_half``) is complete, with its descriptor
``cov_desc`` and the largest diagonal word ``cov_diag_max``. The solver
asserts ``cov_release`` for one cycle once it has read everything it needs
from that half.

2.5 Solver to basis store
-------------------------

The basis store has two buffers, each of 12 rows of four complex words
(16-bit real and imaginary parts). The solver writes the buffer that the
store selects, only while ``bs_free`` is 1: ``bs_wr_en`` with ``bs_wr_row``,
``bs_wr_mask`` (one bit per column k) and ``bs_wr_data`` (column k in bits
[32k + 31 : 32k], real part in the upper half). It then asserts
``bs_commit`` with the descriptor, after which the buffer belongs to the
lanes. Columns k >= K must be written as zero. An error detection is
committed without writes.

2.6 Basis store to scan
-----------------------

``bs_valid`` says that the next committed buffer (``bs_buf``) waits, with
``bs_desc``. The scan unit takes it with ``bs_take`` and frees buffer b with
``bs_release[b]`` once every angle of that detection has left the lanes.
The scan unit drives the row index ``bs_row``; one cycle later the store
drives row ``bs_row`` of buffer 0 on ``row_bus0`` and of buffer 1 on
``row_bus1``.

2.7 Scan to steering banks, parser and report
---------------------------------------------

The scan unit drives port 0 of the six steering wrappers (``st_cs``,
``st_we``, ``st_addr``). During a steering load it passes the parser's
writes (``st_wr_en``, ``st_wr_bank``, ``st_wr_addr``; the data goes
straight to every bank). It pulses ``scan_retire`` once for each detection
that leaves the lanes (at once for an error detection), which lets the
parser know when a steering load may start.

Before a detection enters the lanes, the scan unit needs report FIFO space
for its whole report: 1 + K beats (1 for an error detection). ``rs_space``
is the free space less what is reserved; ``rs_take`` with ``rs_count``
reserves it. A report with fewer than K peaks is shorter than its
reservation, so the report unit keeps the size of each reservation in order
and returns the unused part on the report's last beat.

2.8 Scan to peak unit
---------------------

``pk_start`` (one cycle, with ``pk_start_desc`` and the buffer parity
``pk_start_par``) announces each detection as it enters the lanes, in order.
Lane l then delivers ``pk_valid[l]`` with ``pk_d`` (d clamped to at least
1, 32 bits) and ``pk_angle`` (8 bits) and ``pk_par``. All lanes deliver in
the same cycle, lane 0 holding the lowest pair index. Each non-error
detection delivers angles 0 to 255 exactly once, in ascending order.

2.9 Peak unit to report FIFO
----------------------------

The peak unit writes report beats (``rf_wr_en``, ``rf_wr_data``,
``rf_wr_last``) in detection order. Space is always reserved, so the FIFO
never refuses a write.

3. Memories
===========

The memories and their use are as follows.

============== ========================================== ====================
Instance       Macro                                      Use
============== ========================================== ====================
u_sq_0, u_sq_1 sky130_sram_2kbyte_1rw1r_32x512_8          Snapshot queue
u_cov_re,      sky130_sram_1kbyte_1rw1r_32x256_8          Covariance halves
u_cov_im
u_st_0..u_st_5 sky130_sram_2kbyte_1rw1r_32x512_8          Steering banks
============== ========================================== ====================

Steering word (t, m) lives in bank (t + m) mod 6 at address 2t + (m >= 6),
with I in bits [23:12] and Q in bits [11:0].
