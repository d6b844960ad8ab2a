==================================================
Kittery-DOA parser, snapshot queue and accumulator
==================================================

The parser (``u_parser``, ``kittery_parser``) takes the input stream, frames
its packets, keeps the settings, the grid-valid bit and the drop count, and
writes each detection's samples into a free slot of the snapshot queue. The
queue (``u_queue``, ``kittery_queue``) holds the descriptors of eight
detections and arbitrates port 0 of ``u_sq_0`` and ``u_sq_1``. The
accumulator (``u_accum``, ``kittery_accum`` with two
``kittery_accum_multiply``) forms the upper triangle of each detection's
covariance into one half of ``u_cov_re`` and ``u_cov_im``. Packet formats,
framing, the drop count and reset are those of the interface specification,
sections 2 and 5. The models are ``model/parser.py`` (packets to detection
records) and ``model/accum.py`` (covariance words, bit for bit).

1. Parser
=========

1.1 Input register
------------------

Every accepted beat enters one input register and is decoded in the next
cycle, so no input reaches logic deeper than a register enable. A beat is
accepted at one a cycle unless the decode stage holds the registered beat.
``s_axis_tready`` is a function of registers only.

``s_axis_tready`` is 0 only in the following cases.

=========================================== ===================================
Case                                        Reason
=========================================== ===================================
Reset, and the first cycle after it         ``running`` is cleared by reset
A detection header waits, queue full        No free slot
A detection header follows a closed one     ``q_push`` is in flight, so
                                            ``q_full`` is one cycle old
A header finds a packet open                The open packet is closed first,
                                            the header is decoded next cycle
A steering header is decoded, and then      The load waits for the lanes
until the lanes are drained
=========================================== ===================================

At the full input rate a detection takes 98 cycles: 97 beats and the cycle
that its push holds the next header.

1.2 Packet states
-----------------

The decode stage has five states.

=========== ===================================================================
State       Meaning
=========== ===================================================================
OUTSIDE     No packet open. Payload beats are dropped and counted.
DETECTION   Samples are written to the queue slot taken at the header.
SETTINGS    The settings header was taken, its payload beat is awaited.
WAIT        A steering header was taken. Waits until no detection is in
            flight, then clears grid-valid.
LOAD        Steering words are written to the banks.
=========== ===================================================================

A detection closes on its 96th sample, on an earlier tlast, on a header
with tlast, or when a header arrives. It is pushed once, with FRAME unless
the 96th sample carried tlast. A detection without tlast on its 96th sample
is pushed at that sample, and the beats after it are outside any packet. A
steering load closes after its 3,072nd word, on tlast, or when a header
arrives. Grid-valid is set only when the 3,072nd word carries tlast.

1.3 Drop count
--------------

The drop count is an 8-bit saturating counter, copied into each detection
header's descriptor and cleared there. It counts as follows.

================================================ =========
Beat                                             Count
================================================ =========
Payload beat outside a packet, including every   1
beat past a packet's length
Header of an unknown type                        1
Settings header with tlast                       1
Settings header closed by another header         1
Settings payload beat that does not make a       2
valid settings packet (no tlast, or K not 1-4)
================================================ =========

Beats of detections and steering loads within their length are never
counted.

1.4 Descriptor
--------------

The descriptor (fields in ``kittery_defs.vh``) is stamped when the decode
stage takes the detection header. Tag is header bits [15:0]. K and the
threshold are the settings registers, both 0 until a valid settings packet.
Status has GRID while grid-valid is 0, SETTINGS while settings-valid is 0,
and FRAME as set at close. RANK is 0. Drops is the drop count.

1.5 Steering load
-----------------

A counter of detections in flight rises with every ``q_push`` and falls with
every ``scan_retire``. The WAIT state ends when it is 0 and no push is in
flight, so every detection taken before the load has left the lanes and
keeps the grid it was stamped with. Payload beat 1 + 12t + m is written to
bank (t + m) mod 6 at address 2t + (m >= 6). The bank is kept as a counter
that steps by one a beat and by two at the end of an angle, which needs no
modulo. Data is I from tdata[27:16] and Q from tdata[11:0].

1.6 Write ports
---------------

``q_wr_*``, ``q_push`` and ``st_wr_*`` are registers, two cycles after the
beat is accepted. The steering writes then pass a register slice at the top
level (``u_st_slice``), so they reach the scan unit and the banks one cycle
later, request and data alike. Sample n, channel m of a detection in slot s goes to
``u_sq_0`` (n < 4) or ``u_sq_1`` at address 64s + 12(n mod 4) + m.
``q_wr_data`` and ``st_wr_data`` share one data register.

2. Snapshot queue
=================

The queue keeps eight descriptors in a register FIFO. ``q_wr_slot`` is the
tail and ``q_head_slot`` the head, so slot numbers follow push order.
``q_full`` is set with eight entries, ``q_valid`` with one or more. A write
from the parser takes port 0 of its SRAM and denies the accumulator's read
on both (``acc_rd_grant`` = not ``q_wr_en``). Otherwise both SRAMs read the
accumulator's address.

3. Accumulator
==============

3.1 Read sequence
-----------------

For each detection the accumulator reads element (i, j), i <= j, in
row-major order, in four steps k = 0 to 3. Step k reads address
64s + 12k + j of both SRAMs, which returns x_j(k) from ``u_sq_0`` and
x_j(k + 4) from ``u_sq_1``. The row operand x_i is loaded while the diagonal
element (i, i) streams: four 64-bit registers take the read word in place
of the first one and rotate once a read, so the first register holds step k
whenever the column register does. A read that is not granted is held and
offered again.

A detection with FRAME, GRID or SETTINGS takes a half with its descriptor
and a largest diagonal word of 0, and is popped without reads.

3.2 Pipeline
------------

A granted read passes the following stages. Each stage's registers are
clocked by a gate enabled by the stage before it, and a tag (half, element,
diagonal, step) travels with the data.

======= ========== =============================================================
Cycle   Stage      Work
======= ========== =============================================================
0       Request    Address granted
3       Read       Read words on ``sq0_rdata`` and ``sq1_rdata``
4       Operand    Column and row registers
5       Multiply   Eight real products a MAC, column parts split at bit 8
                   (16 x 9 bits each)
6       Combine    ac + bd and bc - ad for each of the two MACs
7       Sum        Accumulated over the four steps
8       Buffer     floor(R / 16) written to the write buffer after step 3
======= ========== =============================================================

3.3 Formats
-----------

Samples are 16-bit two's complement, so the words keep every bit as follows.

================================ ======= ======================================
Value                            Bits    Largest magnitude
================================ ======= ======================================
Partial product                  24      below 2^23
One MAC, ac + bd or bc - ad      33      2^31
Sum over eight snapshots         36      2^34
Stored word, bits [35:4]         32      2^30
================================ ======= ======================================

3.4 Halves and the write buffer
-------------------------------

A detection starts when the queue is not empty and the next half to fill is
free. The half is marked busy at the start, full when its element 77 is
written, and free again on ``cov_release``. ``cov_ready`` shows the oldest
full half, so halves are handed over in detection order. The largest
diagonal word is kept as the diagonal elements leave the sum stage and is
stored with the half.

Solver reads always take the covariance port. Element words wait in a
four-word buffer and are written in cycles without a solver read. A
detection's first read of an element reserves a buffer word, and a new
element starts only while fewer than four are reserved, so the buffer can
never overflow and a busy solver stalls the reads instead.

3.5 Cycle budget
----------------

An isolated detection, with every read granted and no solver reads, takes
312 reads and the pipeline: 322 cycles from ``q_valid`` to ``cov_ready``,
against 340 allowed. Back to back, the first read of a detection comes four
cycles after the last read of the one before, while that one's pipeline
drains.

3.6 Slot release
----------------

``q_pop`` is asserted the cycle after the last read is granted, while that
read is still in the SRAM. This is safe, because the parser's first write
into a freed slot reaches the macro at least four cycles after the pop
(queue count, header decode, sample decode, request register) and goes to
word 0 of the slot.

4. Clock gating
===============

The units gate their data registers as follows, each with ``scan_en`` as the
test enable. Control registers are reset by ``rst_n`` and run on ``clk``.

=================== ====================================== ====================
Gate                Registers                              Enable
=================== ====================================== ====================
u_input_gate        Input beat                             Beat accepted
u_work_gate         Descriptor, write data and addresses   Beat in the input
                                                           register
u_operand_gate      Column and row operands                Read word arrives
u_multiply_gate     Partial products                       Operands valid
u_combine_gate      MAC sums                               Products valid
u_sum_gate          Accumulated sums                       MAC sums valid
u_buffer_gate       Write buffer words                     Element complete
=================== ====================================== ====================

The queue has no ``scan_en`` port, so its descriptor registers use enables.

5. Verification
===============

``make -C tests/unit/front`` builds two simulator benches under
``build/front``, with the SRAM wrappers, the queue SRAM models and the
kit's cell models. The vectors in ``tests/cases/front`` are written by
``gen_front.py`` from the models.

The benches cover the following.

============ ==================================================================
Bench        Cases
============ ==================================================================
front_parser Stray beats; detections before settings and grid; settings with
             K = 0, K = 5, one beat and three beats; unknown packets;
             truncated, short, long and header-only detections; drop count
             saturation; queue full with the consumer held; a load behind
             detections in flight; short, long, cut and header-only loads;
             reset inside a load, inside a detection and with a full queue;
             a header in the first cycle after reset. Every descriptor, every
             sample word read back through the accumulator port and every
             bank write is compared with the model.
front_accum  All -32768, all 0, all 32767, random and extreme samples; error
             detections; random grant gaps; a solver that reads each half
             three times, which fills the write buffer. Every covariance word,
             descriptor and largest diagonal word is compared with the model,
             and the cycle count of isolated detections is measured.
============ ==================================================================

The results are as follows.

============================================ ==================================
Figure                                       Result
============================================ ==================================
Parser: detections, sample words checked     44, 3,648
Parser: steering writes checked              14,887
Parser: loads behind detections in flight    4 of 8
Accumulator: halves, words checked           23, 3,432
Accumulator: isolated detection, cycles      322 (limit 340)
Accumulator: write buffer peak               4 words
============================================ ==================================

A trial synthesis at ss_100C_1v60 (area-driven, layout estimate) gave the
following.

=============== ======= ========= ==================================
Unit            Cells   Registers Spare at 9.615 ns
=============== ======= ========= ==================================
Parser          628     239       0.42 ns
Queue           1,483   514       4.78 ns
Accumulator     9,155   1,563     0.04 ns (3.16 ns built for speed)
=============== ======= ========= ==================================
