==============================================
r17: the accuracy study over seeds 1 to 20
==============================================

The accuracy figures of the reference model chapter (section 4.2) came
from the study at its default seed alone: one miss in 126 resolved peaks at
8 steps apart (0.103 steps) and none at 12 or more. Other seeds miss more
often and by more, at 12 steps apart too. r17 runs the study unchanged at
seeds 1 to 20 and takes the sums into the reference model chapter, the
plan (section 5), the README and the pending list. Nothing in the RTL or
the model changed. The block's reports equal the model's bit for bit, so
the figures are those of the design.

1. Runs
=======

Each seed was run from the project's root with the study as it stands::

    python3 -m model.accuracy --trials 20 --seed S

Seed 1 ran alone in 22 s. Seeds 2 to 20 ran three at a time under
``nice -n 10`` in 143 s. Each run prints its own group table (SNR of 10 dB
and more, all K). The study does not sum seeds, so the tables were added
up by a short loop over the saved outputs. Seed 1 gives exactly the figures
that the chapter held before.

The following table gives each seed's figures over the target's SNR range:
resolved peaks, misses and the worst error (steps) at 8 and 12 steps
apart, the worst error at 16 and 24 steps apart and for one source, and
the largest element of W^H W - I.

==== ======== ====== ===== ======== ====== ===== ===== ===== ====== =========
Seed Resolved Misses Worst Resolved Misses Worst Worst Worst Worst  W^H W - I
     at 8     at 8   at 8  at 12    at 12  at 12 at 16 at 24 one    largest
==== ======== ====== ===== ======== ====== ===== ===== ===== ====== =========
1    126      1      0.103 439      0      0.033 0.016 0.009 0.0063 5.7e-04
2    123      3      0.205 432      0      0.046 0.035 0.007 0.0075 1.2e-03
3    119      0      0.097 432      1      0.131 0.014 0.006 0.0041 4.8e-04
4    135      2      0.179 434      0      0.042 0.017 0.013 0.0042 7.3e-04
5    122      2      0.122 419      1      0.111 0.015 0.005 0.0067 5.8e-04
6    160      1      0.108 421      0      0.032 0.032 0.007 0.0039 5.7e-04
7    130      0      0.078 432      0      0.063 0.027 0.007 0.0060 7.6e-04
8    147      1      0.150 433      0      0.056 0.039 0.018 0.0038 6.0e-04
9    120      2      0.248 411      0      0.049 0.041 0.007 0.0048 8.2e-04
10   114      0      0.085 413      0      0.036 0.017 0.009 0.0050 5.3e-04
11   140      0      0.092 423      0      0.034 0.015 0.015 0.0050 8.0e-04
12   150      0      0.072 432      0      0.051 0.021 0.008 0.0036 6.1e-04
13   145      0      0.064 430      0      0.039 0.026 0.006 0.0055 7.8e-04
14   130      0      0.051 425      0      0.049 0.030 0.006 0.0046 9.0e-04
15   143      2      0.108 422      1      0.107 0.016 0.017 0.0058 8.1e-04
16   113      0      0.089 433      0      0.047 0.038 0.016 0.0044 5.7e-04
17   133      2      0.338 411      1      0.115 0.017 0.006 0.0051 9.7e-04
18   131      0      0.072 405      0      0.053 0.024 0.007 0.0050 7.4e-04
19   125      0      0.070 407      0      0.059 0.014 0.006 0.0060 5.5e-04
20   134      2      0.116 410      0      0.067 0.037 0.009 0.0047 1.8e-03
==== ======== ====== ===== ======== ====== ===== ===== ===== ====== =========

The sums are as follows (the reference model chapter, section 4.2, gives
the other columns).

=============== ======== ====== ===========
Sources         Resolved Misses Worst error
=============== ======== ====== ===========
One             11,200   0      0.0075
Two, 8 apart    2,640    18     0.338
Two, 12 apart   8,464    4      0.131
Two, 16 apart   9,533    0      0.041
Two, 24 apart   9,598    0      0.018
=============== ======== ====== ===========

2. The misses
=============

The study lists each miss inside the target region with its reference and
chain angles, as below, and the error is their difference. Two at 8 steps
apart are not found in the same place (the chain column then gives the
chain's nearest peak).

==== ======= = === ===== ========= ========= ========
Seed Spacing K SNR Trial Reference Chain     Error
==== ======= = === ===== ========= ========= ========
1    8       3 30  11    100.491   100.594   0.103
2    8       3 30  2     173.670   173.547   0.123
2    8       3 40  9     103.292   103.469   0.177
2    8       3 40  9     110.842   110.637   0.205
3    12      4 10  19    108.577   108.445   0.131
4    8       2 20  0     199.609   199.488   0.121
4    8       2 40  2     162.067   162.246   0.179
5    8       2 20  9     216.636   216.520   0.116
5    8       2 30  14    48.596    48.719    0.122
5    12      4 40  10    168.658   168.547   0.111
6    8       4 20  8     86.173    86.281    0.108
8    8       2 20  16    221.971   221.820   0.150
9    8       2 20  0     182.549   182.797   0.248
9    8       4 10  14    72.738    78.957    not same
15   8       2 20  11    198.508   193.594   not same
15   8       4 30  1     45.490    45.598    0.108
15   12      4 10  14    168.342   168.449   0.108
17   8       2 40  18    216.822   216.688   0.134
17   8       4 40  0     186.162   186.500   0.338
17   12      3 10  9     128.400   128.516   0.115
20   8       2 10  17    126.009   126.125   0.116
20   8       3 20  9     179.495   179.395   0.101
==== ======= = === ===== ========= ========= ========

To see where each miss arises, every seed's trials were replayed in the
same order through the study's own ``trial()`` (a throwaway script outside
the project), which gives each record's grid and basis errors. At every
miss the rounded grid alone moves the reference peak by at most 0.092
steps (0.070 and 0.092 at two, 0.030 or less at the others), while the solver's words in float on
the same grid give 0.070 to 0.338 steps, close to the chain's error, or
lose the peak as the chain does. The grid column's largest figures, 0.388
steps at 8 apart (seed 8, K = 4, 10 dB, trial 16) and 0.230 at 6 apart
(seed 13, K = 3, 30 dB, trial 8), are trials whose reference minimum is a
pair of nearly equal values of d (486,597 and 486,598 at angles 38 and 39
in the first), where the chain is within 0.016 steps of the reference in
the first and misses by 0.232 steps, outside the target, in the second.

The worst miss (seed 17, K = 4, 40 dB, trial 0, sources at 178.359 and
186.359) is a plateau: the chain's d at angles 184 to 188 is 33,080,
6,303, 1, 1 and 62,084, so both peaks are refined to t + 1/2 (178.500 and
186.500).

3. Two scenes at high SNR
=========================

Two scenes of two sources at K = 4, on the test grid with an open
threshold, show larger errors of the same kind. Both were run through
``model.kittery.compute`` and ``model.reference.process`` (ideal grid).

=============== ================ ================== ================== =====
Sources         SNR              Chain              Reference          Error
=============== ================ ================== ================== =====
47.363, 55.363  39.75 dB         47.500, 55.500     47.511, 55.140     0.360
219.751,        35.67 dB         219.500, 231.676   219.841, 231.703   0.341
231.751
=============== ================ ================== ================== =====

In the first, d at angles 46 to 49 is 39,669, 1, 1 and 11,396 in the
chain against 55,224, 6,435, 6,178 and 28,937 in the reference, and the
peak at 55 is a plateau as well. In the second, d at 218 to 221 is
137,521, 1, 1 and 28,609 against 173,113, 32,038, 5,642 and 56,606. The
samples (I,Q of channels 0 to 11, one snapshot a line) are as follows.

First scene::

    67,18 -525,727 1784,655 1259,-2590 -3785,-722 -1346,4622 5587,1473 -115,-6670 -7396,-836 213,8205 8920,370 -1732,-9384
    -1408,708 1133,2378 2861,-2215 -2303,-4006 -3757,4016 4324,4788 5377,-4849 -6856,-4194 -5509,6830 8082,4898 5852,-8194 -9729,-3913
    2001,11230 10844,-1934 -3629,-9959 -9752,2340 4641,8296 7950,-3709 -3394,-7243 -5397,4841 3578,5302 4130,-3724 -2847,-3607 -2327,2815
    -302,-122 -399,1310 2332,299 759,-3242 -4364,198 -193,5267 6159,212 -1704,-6739 -7782,922 2290,8235 9062,-1665 -4055,-8975
    3310,-4347 -3595,-2938 -1751,3228 2227,1538 493,-1611 -569,-300 122,-346 -1428,-75 -586,2260 3371,322 798,-4371 -5365,275
    -5744,3212 3496,6426 6305,-5117 -4643,-7487 -6304,7118 6953,7296 7571,-7454 -9621,-5442 -6889,9156 10242,5632 6604,-9880 -11234,-4131
    906,-3298 -2267,-744 -113,1535 362,89 49,523 1655,63 88,-2604 -3426,1005 604,4607 5274,-1543 -1301,-6250 -6601,3037
    842,196 13,208 1178,148 367,-2147 -3139,436 139,4085 5061,-319 -1922,-5633 -6753,1349 2617,7157 8109,-2256 -4321,-7964

Second scene::

    2692,1077 -1011,774 79,375 -1662,-619 2099,-2447 935,4810 -5840,-2032 4450,-6057 1994,8296 -9476,-1579 7558,-6981 4395,10113
    9869,-2251 -3176,8644 -5956,-5465 6950,-998 -746,5562 -3095,-2983 2561,-593 33,1347 219,99 -1644,616 832,-3157 4021,2557
    4888,2510 -3501,1974 -253,-2506 908,480 458,-196 69,1922 -3075,-1620 3352,-3520 794,6159 -7165,-2258 6984,-5108 2721,9271
    -97,676 -1549,-1416 3265,-1596 -1112,5058 -5575,-3007 6967,-3194 -1227,8670 -8941,-3933 9495,-4610 362,11228 -9694,-6753 9716,-7035
    286,2930 -3645,-2158 4445,-3525 -139,7096 -7835,-2364 7383,-5488 660,10138 -10556,-2208 9104,-7060 2902,11452 -11032,-4688 8043,-8875
    3315,4348 -3988,294 670,-2353 414,897 454,-27 -563,1975 -2290,-2871 4654,-2010 -1933,5904 -5665,-4998 8475,-1610 -1246,9564
    -7179,6507 -1531,-8613 7325,1770 -5093,3938 -1863,-4450 3457,856 -1507,1358 -428,-420 -957,-119 1690,-1910 1050,3847 -5426,-443
    -3780,1428 561,-2474 990,617 575,-116 34,2085 -2782,-2275 4501,-1720 491,6365 -6111,-4332 7513,-4380 -1112,9658 -9404,-4603

4. Outcome
==========

The target stays missed at 8 and 12 steps apart and is listed as such in
the pending list. Closing it needs more precision in the solver's factors,
which changes the solver's RTL and its layout, and was not tried.

Not run: the study beyond seed 20, more than 20 trials a cell, SNR above
40 dB, and the two scenes on the RTL (the reports of the RTL and the model
were not compared again here).
