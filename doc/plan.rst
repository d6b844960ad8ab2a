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
straight to every bank). These writes cross the die from the parser at the
input pins to the scan unit and the banks, so they pass one register slice
(``kittery_write_slice``) on the way, placed midway along the band. It pulses ``scan_retire`` once for each detection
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

4. Unit chapters
================

Each unit's function, formats, schedule and verification are given in its
own chapter of the specification:

- Kittery-DOA parser, snapshot queue and accumulator
- Kittery-DOA solver
- Kittery-DOA basis store and scan lanes
- Kittery-DOA peak unit and report port
- Kittery-DOA reference model (the bit-accurate model, the floating-point
  reference and the accuracy study)
- Kittery-DOA top-level testbench
- Kittery-DOA floorplan

5. Arithmetic
=============

The formats along the data path are as follows. Each is bit-exact in the
reference model, and the accuracy study of the reference model chapter
(section 4) justifies them against the floating-point reference.

=================== ============================ ==============================
Quantity            Format                       Note
=================== ============================ ==============================
Sample x            16-bit I and Q               As received
Covariance word     32-bit, floor(R / 16)        Real and imaginary SRAMs
Solver rows         18-bit windows with a shift  Block exponent from the
                                                 largest diagonal
Loading             trace(G^H G) / 1024          Pivot floor twice the loading
Basis W             16-bit parts, value / 2^14   Saturated; columns k >= K zero
Steering a          12-bit I and Q, value / 2^11 As loaded
Projection s_k      20-bit parts, value / 2^16   Rounded half up
d                   36-bit signed, units 2^-22   Clamped to at least 1
Refined angle       8.8 unsigned                 Grid angle and fraction
Spectrum            floor(2^32 / d)              Saturated to 2^32 - 1
=================== ============================ ==============================

The accuracy target is a refined angle within 0.1 grid steps of the
floating-point reference, at the same peaks, at an SNR of 10 dB or more, for
one source and for two sources 8 or more steps apart. The chain misses it
at 8 and 12 steps apart, because of the error of the solver's words
(reference model chapter, section 4). Over seeds 1 to 20 of
``python3 -m model.accuracy --trials 20 --seed S``, 18 of 2,640 resolved
peaks miss at 8 steps apart (worst 0.338 steps) and 4 of 8,464 at 12 steps
apart (worst 0.131 steps). One source (worst 0.0075 steps) and sources 16
or 24 steps apart (0.041 and 0.018 steps) meet it.

6. Budgets
==========

6.1 Throughput and latency
--------------------------

The lanes set the rate: 3,072 lane-cycles per detection, one detection per
3,072 / L core cycles. The accumulator, solver and peak unit each finish a
detection within that interval. Latency is counted in core cycles from the
handshake of a detection's last sample to the handshake of its report's last
beat, with an idle block and m_axis_tready at 1. Its parts at L = 1 and
K = 4 are as follows.

===================================== ========== ==========
Step                                  Plan       Design
===================================== ========== ==========
Parser and queue                      4          about 5
Accumulator to cov_ready              330        322
Solver, cov_ready to commit (K = 4)   750        700
Lane fill and drain                   30         about 55
Scan                                  3,072 / L  3,072
Peak unit                             140        up to 136
Report FIFO and port                  30         about 20
===================================== ========== ==========

The design column comes from the unit testbenches (accumulator, solver,
scan and peak), whose chapters give the runs. The top-level testbench's
latency run measures 4,307 cycles at L = 1 against the limit of
3,072 + 1,500 = 4,572, and its workload run 3,072 cycles a detection in
steady state.

6.2 Cells
---------

L is set after the first synthesis to come nearest the planned 93,000
placed cells. The first synthesis at L = 3 gave 122,646 cells, because the
solver came to about 50,000 cells against its estimate of 18,000: it keeps
its rows as 18-bit windows with a shift, which costs alignment shifters in
each of its four multiply lanes, for about a sixth of the spectrum error of
plain fixed-point factors. L = 1 gives 88,040 synthesized cells; L = 2 would
give about 103,000. The synthesized cells per unit at L = 1 are as follows.

========================== ========== ==========
Unit                       Plan       Synthesis
========================== ========== ==========
Parser                     3,000      478
Queue                      --         548
Accumulator                10,000     9,272
Solver                     18,000     46,976
Basis store                5,000      5,845
Steering capture, crossbar 3,000      754
Each lane                  16,500     15,034
Peak unit                  4,000      6,004
Report                     2,000      2,081
========================== ========== ==========

7. Clocks, reset, modes and test
================================

``clk`` runs everything except the read side of the report FIFO and the
report port, which run on ``trk_clk``. The only crossings are the report
FIFO (Gray pointers through two-stage synchronizers, words qualified by
them) and the reset into ``trk_clk``.

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in ``clk``, which is placed beside the reset pin because
``rst_n`` has only half a period (its input delay is 4.8 ns) to reach it.
The synchronizer's output drives a release register at the middle of the
die, which resets every unit. The release thus crosses the 4.8 mm die in
two registered hops of half its length, and the core domain leaves reset
three ``clk`` cycles after ``rst_n`` rises. The ``trk_clk``
synchronizer is reset by the core synchronizer's output, so the tracker
domain is released two ``trk_clk`` cycles after it. ``test_mode`` bypasses
both synchronizers and the release register, so the tester drives reset
directly. In the shift mode ``rst_n`` is held
inactive.

Each unit gates its datapath clock with a ``sky130_fd_sc_hd__sdlclkp``
cell (``kittery_clock_gate``), whose test enable is ``scan_en``, so every
register shifts while ``scan_en`` is 1.

Full scan uses eight chains, stitched by placement after global placement,
with lengths within 2% of each other, a lockup latch wherever a chain passes
between the clocks, and no chain ending on a synchronizer's first stage. The
scan ports are declared in the RTL, with ``scan_out`` tied low there. The
sign-off modes are ``func`` (``scan_en`` and ``test_mode`` at 0) and
``shift`` (``test_mode`` at 1 and ``scan_en`` free, both clocks at 40 ns
from the tester), which times shift, capture and the paths from
``scan_en``. The flow's repairs see ``scan_en`` free, so the shift paths
are repaired too.

8. Floorplan
============

The outline is a 4:1 rectangle sized for 52% utilization, with the six
steering banks in the south row, the queue and covariance SRAMs in the north
row, and the logic in the band between the rows and in the north-east bay.
Revision 2 cedes a full-length strip off the north edge. The derivation of
the outline, the macro rows, regions, pins, power grid, clocking and the
track budget across the band are given in the floorplan chapter.
