Lane count at first synthesis
=============================

The design was synthesized at 6, 7 and 8 lanes with ``make synth-count`` (``flow/synth.tcl``, LVT and RVT, delay-oriented ABC). The counts are in ``lanes.txt``.

=====  =======  ===========  ==========================================
Lanes  Cells    Flip-flops   Row time (cycles, 8,192 columns)
=====  =======  ===========  ==========================================
6      74,966   9,091        1,368 (171 a block)
7      84,879   10,146       1,176 (147 a block)
8      92,315   11,123       1,024 (128 a block)
=====  =======  ===========  ==========================================

``LANES`` stays at 8. It is the only value that meets the 1,040-cycle row time, and its count is under the ceiling of 100,000 cells. The count nearest 50,000 (six lanes) would miss the row time by a third.

All three counts are near twice the plan's estimate of 50,000. The largest differences from the plan are the lanes (about 7,800 cells each with the MAC, against 5,000), of which the FP32 adder takes 2,200 and the BF16 multiplier 770, the ingress (15,900 against 4,000), whose 16-entry tail buffer read-out and lane-tag search take most of it, and the reducer (8,900 with its adder, against 3,000), which holds 1,024 partial-sum flip-flops. No logic was added to reach a size, and none was cut.
