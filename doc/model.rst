=====================================
Kittery-DOA reference model
=====================================

The reference model predicts every report beat of the block from its input
events, bit for bit. It is written in Python with NumPy and lives in
``model/``. Each unit has its own bit-accurate model, which its owner checks
against the unit's RTL. The packet-level model ``model/kittery.py`` chains
them, applies the sequencing rules of the interface specification and
writes the testbench's vectors. A floating-point reference of the same
algorithm sets the error budget of the fixed-point formats.

1. Packet-level model
=====================

1.1 Chain
---------

``kittery.run(events)`` takes the input events in order and returns the
expected report beats, with a boundary marker for each reset. The events
are the input beats (data, tuser, tlast and the idle cycles before the
beat), resets, waits and idle periods (``model/packets.py``). Only beats
and resets change the reports. Each closed detection passes through the
unit models in the following order.

================ ======================= =====================================
Stage            Unit model              Result
================ ======================= =====================================
Framing          ``parser.Parser``       Descriptor fields, samples, grid
Covariance       ``accum.covariance``    78 real and 78 imaginary words
Basis            ``solver.solve``        W, 12 x 4 words of 16 bits, RANK
Spectrum         ``lane.spectrum``       256 values of d, at least 1
Peaks            ``peak.peaks``          Refined angles and spectrum values
Report           ``peak.report``         Header and peak beats with tlast
================ ======================= =====================================

A detection with the FRAME, GRID or SETTINGS status skips the data path and
is reported with its header alone. The RANK bit from the solver is added to
the status of a computed detection.

1.2 Sequencing
--------------

The model is timing-free. Each detection takes the settings and the grid
that hold when its header is accepted, so a settings packet applies from
the next detection header on. A steering load waits in the block until the
detections ahead of it have left the lanes, so in the model it simply
starts a new grid that only later detections see. A reset clears the
settings, grid-valid, the drop count and any open packet. A detection that
is still open when the reset comes gives no report. The steering words are
kept, but they can only be used again after a complete load, which rewrites
every word.

The reports of detections accepted before a reset are listed ahead of its
boundary marker. The testbench accepts any prefix of them, because the
reset can fall while they are still in the block.

2. Floating-point reference
===========================

``model/reference.py`` follows the same algorithm in float64 without
quantization. It forms R from the samples, scales it by a power of two from
its largest diagonal, loads G^H G with the solver's fraction of its trace
(2^-10), raises any pivot below twice the loading to that value and flags
it, solves for P, and whitens [I; P^H] by the Cholesky factor of I + P P^H.
The spectrum, the peak rule and the parabolic refinement are those of the
interface specification. d is kept in the lanes' unit of 2^-22, so a
threshold means the same in both. The reference basis agrees with the
solver's own float twin to 1e-13.

3. Test scenes
==============

The test array is a virtual uniform linear array of 12 elements (three
transmitters and four receivers) at half-wavelength spacing. The grid covers
a field of view of plus and minus 60 degrees, uniform in u = sin(theta).
Grid angle t lies at u = sin(60 deg) (t - 128) / 128, so one grid step is
0.0068 in u, or 0.39 degrees at broadside. A grid over all of [-1, 1) would
wrap, so that sources at its two ends would lie a few steps apart.

Element m of a steering vector is exp(j (pi m u + phase_m)), scaled to 2047
and rounded to 12-bit parts. The per-channel phase errors of the following
table stand for the array's calibration. The sources see the same errors,
so the loaded grid is calibrated to them.

=========== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Channel     0    1    2    3    4    5    6    7    8    9    10   11
=========== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Phase (deg) 0    4    -3   7    -6   2    5    -8   3    -2   6    -4
=========== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

Each source has a constant modulus of 6,000 LSB and a random phase in each
of the eight snapshots. The noise is complex Gaussian, and the SNR is the
first source's power over the noise power in one channel. Samples are
rounded and saturated to 16 bits. The special cases use all-zero input,
every part at -32768, and a noiseless source of modulus 32,767.

4. Accuracy
===========

4.1 Target
----------

The refined angle of every source peak must lie within 0.1 grid steps of
the floating-point reference, and the chain must find it in the same place
(within half a step), at an SNR of 10 dB or more, for one source at K = 1
to 4 and for two sources 8 or more steps apart at K = 2 to 4. A source
peak is a reference peak that lies within two steps of a true source and
within a quarter of the spacing to the other source. The reference uses
the ideal grid, so the error includes the 12-bit steering format.

4.2 Results
-----------

``python3 -m model.accuracy --trials 20 --seed S`` runs the study with
random source positions: 20 trials for one source at each K from 1 to 4
and each SNR from 0 to 40 dB in 5 dB steps, and for two sources at each
spacing, each K from 2 to 4 and each SNR from 0 to 40 dB in 10 dB steps.
The following table sums seeds 1 to 20 (run record r17) and gives the
worst figures over SNR of 10 dB and more and over K, in grid steps. Grid is
the error of the rounded grid alone, basis that of the solver's words on
that grid in float, and chain that of the whole chain. Spacings below 8
steps lie outside the target.

=========== ======== ======== ======== ====== ====== ====== ======
Sources     Spacing  Resolved Same     Grid   Basis  Chain  Misses
=========== ======== ======== ======== ====== ====== ====== ======
One                  11,200   11,200   0.0036 0.0068 0.0075 0
Two         4        15       15       0.0191 0.1460 0.0929 0
Two         6        262      261      0.2303 0.2684 0.2684 6
Two         8        2,640    2,638    0.3878 0.3384 0.3384 18
Two         12       8,464    8,464    0.0925 0.1348 0.1312 4
Two         16       9,533    9,533    0.0129 0.0411 0.0411 0
Two         24       9,598    9,598    0.0068 0.0184 0.0183 0
=========== ======== ======== ======== ====== ====== ====== ======

The chain meets the target for one source and for two sources 16 or more
steps apart, and misses it at 8 and 12 steps apart. At 8 steps apart 18 of
2,640 resolved peaks miss: 16 are off by more than 0.1 steps, up to 0.338
steps, and 2 are not found in the same place. At 12 steps apart 4 of 8,464
miss, by up to 0.131 steps. The misses fall at K = 2 to 4 and at every SNR
from 10 to 40 dB. The largest element of W^H W - I over the study is
1.8e-3.

At the same spacings the reference itself is off the true angles by 0.2 to
1.1 steps rms (8 snapshots, loading of 2^-10), so the chain's excess is a
small fraction of the method's own error.

4.3 Cases that miss
-------------------

Every miss in the target region is a pair of sources 8 or 12 steps apart.
There the two minima are shallow and their curvature is small, so a small
error in d moves them. At every miss the 12-bit grid alone moves the
reference peak by at most 0.09 steps, while the solver's words in float on
the same grid give nearly the chain's error, or lose the peak as the chain
does. The grid column's 0.23 and 0.39 steps at 6 and 8 steps apart each
come from one trial whose reference minimum is a pair of nearly equal
values of d, which any small change moves. The chain finds the second
within 0.02 steps. The lanes round each projection s_k to 2^-16 before
squaring it, which adds about 55 LSB rms to d. With exact lane arithmetic
the study gives the same 11 misses at seeds 1 to 7 (basis store and scan
lanes chapter, section 5.2), so the misses come from the solver's words.

At high SNR the error of the solver's words can exceed d itself at the two
angles next to a source. d there falls to zero or below and is clamped to
1, so the peak becomes a two-angle plateau and is refined to t + 1/2. The
study's worst miss at 8 steps apart (K = 4, 40 dB, chain 186.500 against
186.162) is such a plateau. Single scenes miss by more in the same way: two
sources at 47.363 and 55.363 (K = 4, 39.75 dB) are reported at 47.500 and
55.500 against the reference's 47.511 and 55.140, an error of 0.360 steps,
and two at 219.751 and 231.751 (K = 4, 35.67 dB) give 219.500 against
219.841, an error of 0.341 steps (run record r17 gives their samples).
Closing the misses needs more precision in the solver's factors, which is
left open.

An earlier form of the lanes rounded s_k to 2^-11. That put about 1,800 LSB
rms of noise on d and gave 100 misses in the target region (up to 0.49 steps
at 8 steps apart). The study chose the present rounding; the basis store and
scan lanes chapter gives the comparison of roundings.

5. Testbench vectors
====================

``tests/gen_cases.py`` writes ``tests/cases/NAME.in`` and ``NAME.out`` for
every run of the top-level testbench, from fixed seeds. The runs are as
follows.

============ ====== ======= =======================================================
Run          Events Reports Content
============ ====== ======= =======================================================
workload     6,199  32      Grid, then 32 detections back to back, K changed every
                            three, one to three random sources at 5 to 35 dB
latency      3,773  7       One detection at a time, K = 4, 4, 3, 2, 1, 4, 4
straddle     5,449  24      24 detections back to back, peaks near angles 1 to 3
                            and 252 to 254, one source at angle 0.3 (an edge)
stalls       6,179  32      32 detections back to back at K = 4 with open threshold
steering     17,730 15      Detections before any load, short, long, truncated
                            and reset-cut loads, a load of a grid shifted by ten
                            angles behind five detections
framing      8,769  27      Truncated, over-long, early-ended and headerless
                            packets of each type, unknown types, settings with
                            K = 0, 5, 7 and wrong lengths, a detection before
                            any settings
numeric      4,548  15      Zero and full-scale input, noiseless sources at K = 1
                            and 4, K above the number of sources, edges, a
                            plateau and two equal pairs on a slope
settings     4,459  14      Threshold one below, at and one above a peak's d, K
                            and threshold changes between detections
reset        15,166 18      Resets during a detection, a steering load and
                            leaving reports, each followed at once by a beat,
                            and one reset in test mode
backpressure 5,023  20      Idle gaps of 0 to 17 cycles between beats, settings
                            changes
============ ====== ======= =======================================================

The numeric run loads a grid in which angles 57, 64 and 181 repeat angles
56, 63 and 180. The copies give exactly equal values of d in the block, as
in the model, whatever the arithmetic. A noiseless source at angle 60 then
puts equal pairs on both slopes of its peak, which are not peaks, and a
source at 180 makes a two-angle plateau, which is one peak refined to
180.5.

6. Model tests
==============

``python3 -m pytest tests/model`` runs the model's tests in about one
second. They check the numeric cases of section 5 on the chain, the
framing, settings, steering and reset rules on the packet-level model, the
chain against the reference within the target for one and two well-spaced
sources, and that the committed vectors equal what the generator writes.
