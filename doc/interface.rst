=====================================
Kittery-DOA interface specification
=====================================

Kittery-DOA resolves the angles of up to four sources for every radar
detection. A detection arrives as eight snapshots of twelve virtual channels
on an AXI4-Stream input in the core clock, and leaves as one report on a
64-bit AXI4-Stream output in the tracker clock. This page gives everything
that is seen at the ports, fully enough to verify the block from it.

1. Ports
========

The block has the following ports.

================== ===== ======= ==============================================
Port               Dir   Clock   Function
================== ===== ======= ==============================================
clk                in    --      Core clock, 104 MHz (9.615 ns)
trk_clk            in    --      Tracker clock, up to 75 MHz (13.333 ns),
                                 asynchronous, may stop outside reset
rst_n              in    clk     Reset, low active, asynchronous assertion
s_axis_tdata[31:0] in    clk     Input stream data
s_axis_tuser       in    clk     Header flag, 1 on the first beat of a packet
s_axis_tlast       in    clk     Last beat of a packet
s_axis_tvalid      in    clk     Input beat valid
s_axis_tready      out   clk     Input beat accepted when tvalid is also 1
m_axis_tdata[63:0] out   trk_clk Report data
m_axis_tlast       out   trk_clk Last beat of a report
m_axis_tvalid      out   trk_clk Report beat valid
m_axis_tready      in    trk_clk Report beat accepted when tvalid is also 1
scan_en            in    --      Scan shift enable, 0 in functional mode
test_mode          in    --      Test mode, 0 in functional mode
scan_in[7:0]       in    --      Scan chain inputs
scan_out[7:0]      out   --      Scan chain outputs
================== ===== ======= ==============================================

Port timing, with the delays counted from the mean clock arrival at the
registers, is as follows.

=============================== ============ ==================
Ports                           Clock        External delay
=============================== ============ ==================
s_axis_tdata, tuser, tlast,     clk          3.8 ns input
tvalid
s_axis_tready                   clk          3.8 ns output
m_axis_tdata, tlast, tvalid     trk_clk      6.0 ns output
m_axis_tready                   trk_clk      6.0 ns input
rst_n                           clk          4.8 ns input
=============================== ============ ==================

A transfer takes place on a rising clock edge at which both tvalid and tready
are 1. Both streams follow AXI4-Stream: tvalid never waits for tready, and
data, tuser and tlast are held while tvalid is 1 and tready is 0. The block
keeps this rule on m_axis and relies on it on s_axis.

2. Input packets
================

Every packet starts with a header beat, which has tuser = 1. Bits [31:28] of
the header give the packet type. All other header bits not listed are
reserved and ignored.

======= ============= ================================================ ==========
Type    Name          Header fields                                    Length
======= ============= ================================================ ==========
4'h1    Detection     [15:0] tag                                       1 + 96
4'h2    Steering load none                                             1 + 3,072
4'h3    Settings      [2:0] model order K                              1 + 1
other   Unknown       none                                             dropped
======= ============= ================================================ ==========

The length counts the header. A packet is well formed when tlast is 1 on its
last beat and on no earlier beat, and when no header beat arrives before it
ends.

2.1 Detection
-------------

Payload beat 1 + 12n + m carries snapshot n (0 to 7) of channel m (0 to 11),
with I in bits [31:16] and Q in bits [15:0], both 16-bit two's complement.
Each detection is answered by exactly one report, in the order of the
headers, whether or not it is well formed.

2.2 Steering load
-----------------

Payload beat 1 + 12t + m carries the calibrated steering element a_m(t) of
grid angle t (0 to 255) and channel m, with I in bits [27:16] and Q in bits
[11:0], both 12-bit two's complement. Bits [31:28] and [15:12] are ignored.
The grid is valid only after a load of exactly 3,072 payload beats that ends
with tlast.

2.3 Settings
------------

The header carries the model order K, the number of sources that the
solver models. The one payload beat carries the peak threshold (32-bit
unsigned, in units of the spectrum denominator d, section 4). A settings
packet with K outside 1 to 4, or with a length other than two beats, is
dropped and leaves the settings unchanged.

2.4 Framing rules
-----------------

- A beat with tuser = 1 always starts a new packet. A packet that is still
  open then ends as truncated.
- Beats outside a packet (after tlast, or after a dropped packet) are dropped
  until the next header.
- Beats past a packet's length are dropped until the next header.
- A detection that is truncated, that has tlast early, or that has no tlast
  on its 96th sample is reported with the FRAME status and no peaks.
- A steering load that is truncated, short or long leaves the grid invalid.
  Writes stop after 3,072 payload beats.
- The drop count (section 3) counts every beat that is dropped: beats outside
  a packet, beats past the length of a packet of any type, every beat of an
  unknown packet and every beat of a dropped settings packet. The beats that
  a short or truncated detection or steering load did deliver are not
  counted, because the report's status or the grid shows them.

2.5 When settings and the grid take effect
------------------------------------------

Each detection carries the settings and grid state that hold when its header
is accepted.

- A settings packet applies from the next detection header on.
- A steering load first waits, with s_axis_tready at 0 after its header,
  until every detection accepted before it has left the scan lanes. Those
  detections are scanned with the old grid and keep its validity. The grid
  is then marked invalid, the banks are written, and the grid becomes valid
  again if the load was well formed.
- After reset the grid and the settings are both invalid. A detection is
  reported with the GRID status while the grid is invalid, and with the
  SETTINGS status (and K = 0) until a valid settings packet has arrived.

3. Reports
==========

Each report is a header beat followed by one beat for each peak found, with
m_axis_tlast on its last beat. Reports leave in the order of the detection
headers.

The header beat is laid out as follows.

=========== ============ ======================================================
Bits        Field        Meaning
=========== ============ ======================================================
[63:48]     tag          The detection's tag
[47:40]     drops        Beats dropped between the previous detection header
                         and this one, saturating at 255
[39:35]     --           0
[34:32]     order        K used for this detection (0 with SETTINGS)
[31]        --           0
[30:28]     peaks        Number of peak beats that follow (0 to K)
[27:4]      --           0
[3:0]       status       Bit 0 FRAME, bit 1 GRID, bit 2 SETTINGS, bit 3 RANK
=========== ============ ======================================================

FRAME, GRID and SETTINGS are errors: such a report has no peaks. RANK is a
warning: a pivot of the solver's factorizations fell below its floor, so the
model order exceeds the rank of the data, and the peaks are still reported.
The loaded pivot of data whose rank is below K lies close to the floor,
so rounding decides, and RANK can be 0 when K exceeds the rank of
noiseless data.

Each peak beat is laid out as follows.

=========== ============ ======================================================
Bits        Field        Meaning
=========== ============ ======================================================
[63:48]     angle        Refined grid angle, unsigned with 8 fraction bits
[47:32]     --           0
[31:0]      spectrum     floor(2^32 / d) at the peak's grid angle, saturated
                         to 2^32 - 1
=========== ============ ======================================================

Peaks are given in ascending order of d (strongest first), and equal values
in ascending order of angle.

4. Function
===========

For each detection, the block forms the sample covariance of the twelve
channels, partitions it into G (the first K columns) and H (the rest), solves
for the propagator P, and builds an orthonormal basis W of the signal
subspace. For every grid angle t it then computes

::

    d(t) = |a(t)|^2 - sum over k of |W(:,k)^H a(t)|^2

which is the power of the steering vector outside the signal subspace. d is
clamped to at least 1 LSB. The spectrum is 1/d. The exact fixed-point
arithmetic is that of the reference model (plan, section 5), and a report
equals the model's bit for bit.

A peak is a run of one or more equal values of d, at consecutive angles,
whose neighbours on both sides are higher and whose value is below the
threshold. A run that touches angle 0 or 255 is never a peak. The K peaks
with the lowest d are kept, and each is refined by a parabola through
d(t - 1), d(t) and d(t + 1), where t is the lowest angle of the run.

5. Reset
========

rst_n resets both clock domains. It must be held low for at least one clk
period, and its assertion acts at once in each domain.
Its release is synchronized to clk first and reaches the core domain three
clk cycles after rst_n rises (two synchronizer stages and a release register
midway along the die). The tracker domain is released two trk_clk cycles
after the core synchronizer's output rises. While the core domain is in
reset, s_axis_tready is 0. While the tracker domain is in reset, m_axis_tvalid is 0. A reset discards
every packet, detection and report in flight, the grid-valid bit, the
settings and the drop count. The contents of the steering banks are kept,
but the grid is invalid until the next good load.

s_axis_tready rises at the first core edge after the core domain leaves
reset. An input beat that is offered from the moment rst_n rises is
therefore accepted at the fifth rising edge of clk after rst_n rises, and
not earlier.

If trk_clk is stopped while rst_n is low, the tracker domain stays in reset
after rst_n rises. The core domain then accepts detections until the report
FIFO and the queue are full, and s_axis_tready stays 0 from then on. Reports
leave in order once trk_clk runs.

In test mode (test_mode = 1) the reset synchronizers and the release
register are bypassed, so rst_n acts directly on every register. Both domains leave reset as rst_n rises,
whether or not trk_clk runs, and an input beat offered from that moment is
accepted at the second core edge after rst_n rises. test_mode acts on the
reset path alone, so with scan_en at 0 the block otherwise works as in
functional mode. test_mode must change only while rst_n is low.

6. Throughput and latency
=========================

With m_axis_tready held at 1, the block accepts one detection per
3,072 / L core cycles (L scan lanes). With trk_clk at 75 MHz, the report of
a detection that finds the block idle leaves its last beat within
3,072 / L + 1,500 core cycles of the detection's last sample. Each
detection accepted behind it while its samples are still read delays it by
up to 96 cycles, and at most seven can. A stalled report port or a stopped
trk_clk backs the pipeline up one detection at a time into the queue and
then to s_axis_tready. No report is lost or duplicated.
