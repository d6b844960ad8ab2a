=====================================
Kittery-DOA peak unit and report port
=====================================

The peak unit (``u_peak``, ``kittery_peak``) takes the spectrum denominator
d from the scan lanes, finds the minima of each computed detection, refines
up to K of them by parabolic interpolation and writes the report beats. The
report unit (``u_report``, ``kittery_report``) carries those beats from
``clk`` to ``trk_clk`` through an asynchronous FIFO and sends them on the
report stream. The report format, the peak rule and the reset rules are
those of the interface specification, sections 3 to 5. The bit-accurate
model is ``model/peak.py``.

1. Peak unit
============

1.1 Data path
-------------

Values pass through the stages below, one value a cycle.

============== ================================================================
Stage          Work
============== ================================================================
Staging        A beat of up to L values is captured and shifted out a lane a
               cycle. Beats come at most every 12 cycles, so one register
               suffices for L up to 4.
Run tracking   Each value is compared with the previous one and with the
               threshold. A run of equal values that ends lower than both
               neighbours, away from both edges and below the threshold,
               gives a candidate.
Insertion      The candidate enters the K-slot set of its detection, sorted
               by d. Equal values keep angle order, because candidates
               arrive in ascending angle.
Refinement     One radix-2 restoring divider computes each kept peak's
               offset and spectrum value.
Report writer  Writes the header beat and then one beat a peak, in detection
               order.
============== ================================================================

A candidate holds its run's lowest angle t, d(t), the fall
a = d(t - 1) - d(t) and the rise b = d(t + 1) - d(t). For a run of two or
more angles b is zero, so a plateau refines to t + 1/2.

1.2 Arithmetic
--------------

The offset of the parabola through d(t - 1), d(t) and d(t + 1) is
(a - b) / (2 (a + b)), which lies in (-1/2, 1/2] because a > 0 and b >= 0.
It is rounded to 1/256 of a step, to nearest with ties away from zero::

    q = floor(256 |a - b| / (a + b))      9 quotient bits
    |f| = floor((q + 1) / 2)              0 to 128

and the angle field is 256 t + f, with f taking the sign of a - b. The
spectrum field is floor(2^32 / d(t)), 32 quotient bits. At d(t) = 1 every
step of the division fits, which gives 2^32 - 1, the saturated value,
without a separate case.

The divider shifts a 33-bit partial remainder and a 32-bit quotient
register, one 34-bit subtraction a cycle. Each peak takes 44 cycles, as
follows.

============ ========= ================================================
Step         Cycles    Work
============ ========= ================================================
Load         1         Take the head slot, form ``|a - b|`` and a + b
Offset       9 + 1     Divide, then round and add to 256 t
Spectrum     32 + 1    Divide, then write the peak beat
============ ========= ================================================

1.3 Candidate sets and detection order
--------------------------------------

Two candidate sets let the refinement of one detection overlap the search
of the next. The set of a computed detection is chosen by the parity of the
unit's own count of computed detections, not by ``pk_start_par`` or
``pk_par``. The buffer parity also counts error detections, so two computed
detections with an error detection between them carry the same parity and
would share a set while the first is still being refined. A value with
angle 0 starts the next computed detection, and angle 255 ends it. Neither
parity input is used.

Every ``pk_start`` pushes the header fields (tag, drops, order, status) into
a 16-entry order queue. The report writer serves the queue's head. An error
detection (FRAME, GRID or SETTINGS) gets its header beat with no peaks as
soon as it reaches the head. A computed detection waits until its last
angle has been searched, then gets its header with the number of peaks
found and its peak beats. RANK and the other header fields pass through.
Each announced detection holds at least one reserved report beat until its
report is written, so the report FIFO's depth bounds the queue.

The set of detection d is used again by the computed detection two later,
which is announced only after every value of the detection between them has
been issued, about 3,072 / L cycles after d's last value. The refinement of
d ends long before.

Assertions check the queue's room, that a set is free when it is assigned
and that the search and the refinement never use one set together.

1.4 Timing
----------

The report of a computed detection ends at most 183 cycles after its last
value, at K = 4 with four peaks found: up to L cycles of staging, one of
search, one of insertion, one header beat and 4 x 44 cycles of refinement.
This is well inside 3,072 / L (768 at L = 4), and about 40 cycles more than
the plan's latency budget for the peak unit.

2. Report unit
==============

2.1 FIFO
--------

The FIFO holds 16 beats of 65 bits (data and last) in registers written on
``clk``. Each row has its own clock gate (``kittery_clock_gate``, test
enable ``scan_en``), enabled only by a write to that row. The read side
loads the row at its read pointer into the stream registers on
``trk_clk``. Rows are read only after their write pointer has passed the
synchronizer, so they are stable when read.

The pointers are 5-bit Gray codes held in registers, and they cross
through the following two-stage synchronizers (``kittery_sync``).

======================================== ============== ==================
Instance                                 From           To
======================================== ============== ==================
``u_report.u_sync_write_pointer``        ``clk``        ``trk_clk``
``u_report.u_sync_read_pointer``         ``trk_clk``    ``clk``
======================================== ============== ==================

The row registers to ``m_axis_tdata`` and ``m_axis_tlast`` are the third
crossing, qualified by the write pointer.

2.2 Space reservation
---------------------

The scan unit reserves a report's beats before the detection enters the
lanes, so the peak unit's writes are never refused. In the core domain::

    rs_space = 16 - (write pointer - synchronized read pointer) - reserved

where reserved grows by ``rs_count`` on ``rs_take`` and falls by one on each
write. A report can be shorter than its reservation, because fewer than K
peaks may be found, so the write with ``rf_wr_last`` also returns the
unused part. A 16-entry queue of reservation sizes, in detection order,
gives the size of the report being written. ``rs_space`` is formed from
registers, so a take shows in it from the cycle after the one in which
``rs_take`` is 1.

2.3 Stream port
---------------

``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tvalid`` come straight from
registers. A row is loaded when the FIFO is not empty and the stream
register is empty or being taken, so the port sends a beat every
``trk_clk`` cycle while ``m_axis_tready`` is 1.

2.4 Reset
---------

Both domains are reset by ``rst_n`` and assert together. Their releases can
come apart, in either order, and the tracker domain stays in reset while
``trk_clk`` is stopped. Until the tracker domain leaves reset the read
pointer stays at zero, so the core domain writes until the reserved space
is used and then reserves nothing more. ``m_axis_tvalid`` and
``m_axis_tlast`` are 0 while ``trk_rst_n`` is low.

3. Verification
===============

Both benches run in the simulator with the kit's clock gate model, from
``tests/unit/peak`` (``make all``; ``make cases`` writes the vectors).
``test_peak.py`` runs the model's hand-worked cases, checks that the
committed vectors match their generator, and runs both benches.

The peak bench drives the unit from ``tests/cases/peak``, written by
``tests/unit/peak/make_cases.py`` from the model, at every lane count. The
generator plays the scan unit: rounds every 12 cycles or slower, values a
lane latency after their round, error detections at once and in bursts of
up to 12, and a mid-traffic reset at L = 3 with a detection announced in the
first cycle after it. The spectra include the plateau cases 90, 60, 60,
20, 70 and 20, 60, 60, 90, minima and runs at both edges, all-equal
values, d = 1, full-scale values, ties, thresholds equal to and one above a
minimum, and K from 1 to 4. Every beat is compared with the model bit for
bit.

The report bench runs the two clocks free and plays the scan and peak
units, with reports from 1 to 5 beats reserved and up to that many written.
It checks every beat exactly once and in order, the stream rules, that
``rs_space`` never promises more than the free space, and that it is exact
once the port has drained. Each run resets both domains twice in
mid-traffic, releasing them in each order, with a reservation and a ready
port in the first cycle after each release.

The results are as follows.

============================ ====================================================
Run                          Result
============================ ====================================================
Peak, L = 1                  30 beats exact, worst latency 136 cycles
Peak, L = 2                  35 beats exact, worst latency 181 cycles
Peak, L = 3                  132 beats exact, 25 straddling beats, reset,
                             14 reports waiting at most, worst latency 182
Peak, L = 4                  65 beats exact, worst latency 183 cycles
Report, 13.333 ns, random    6,375 beats, 14 rows used at most
Report, 4.1 ns, random       6,610 beats, tracker faster than the core
Report, 13.333 ns, long      1,613 beats, stalls up to 2,000 cycles, 16 rows used
Report, 7 ns, long, stopped  1,631 beats, ``trk_clk`` stopped in reset, 16 rows used
============================ ====================================================

Every report run also made three exact space checks at rest. Run as
four-state simulations, both benches give the same results and see no
unknown control output after reset.

Each bench was made to fail once on purpose. Keeping equal values in the
higher angle's favour gave 16 wrong beats at L = 3. Consuming one reserved
beat per write, without the return at the last beat, left ``rs_space`` at 2
to 4 instead of 16 once the port had drained.

4. Size
=======

A trial synthesis at ss_100C_1v60 with the layout estimate gave the
following figures, before scan and layout.

================ ========= =========== ================= ==================
Unit             Cells     Registers   Area (um2)        Slack at 9.615 ns
================ ========= =========== ================= ==================
kittery_peak     6,747     1,949       70,812            met
kittery_report   2,316     1,215       32,618            met
================ ========= =========== ================= ==================

The candidate sets (832 register bits) and the order queue (496) are most
of the peak unit, and the FIFO rows (1,040) most of the report unit. Both
keep their row clock gates (24 and 16). The peak unit is about 2,700 cells
over the plan's estimate of 4,000.
