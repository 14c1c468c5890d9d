R06: both levels from a clean checkout, and the top's routing
=============================================================

The flow ran from a clean checkout of commit 716c6ad with ``make route-lane`` and
``make place-top`` (8 threads), as CI runs it: synthesis to GDS and views for the lane
in about 9 minutes, synthesis to detailed placement for the top in about 4.

=============================  ==========  ========  ==========  ======  =====  ===============  ======
Level, stage                   WNS (SS)    TNS       Hold        DRC     Util.  Cells            SLVT
=============================  ==========  ========  ==========  ======  =====  ===============  ======
lane, finish (extracted)       +29.5 ps    0         +10.0 ps    0       83.6%  66,349           7.5%
top, detailed placement        +29.4 ps    0         (no tree)          66.2%  67,000           5.9%
=============================  ==========  ========  ==========  ======  =====  ===============  ======

The early sign-off (constraints, exceptions, taps) passed at both levels, the
equivalence proofs (synthesized against the RTL, placed against synthesized) passed at
both levels, and the floorplan check passed 132 checks at the top: 40 chains of 1,345 to
1,346 flops, no hop over 30 um outside a lockup latch, legal macro orientations only,
channels within 12 um.

The top does not route yet. A separate run took the placed top through its clock tree
(2,059 north port registers on their own branch, balanced at 354 to 366 ps against 354
to 370 ps for the other registers; the lanes' clock pins reached at 190 to 198 ps so that
the lanes' own 177 ps puts their registers about 12 ps after the top's), at -46 ps after
repair. Global routing then overflowed on about 1,500 gcell edges, 11 to 12% of the
die, worst at x = 274.7 um in the band between the restore and the spill pairs, where
2,069 nets must cross and only M5 to M7 are free over the buffers. The placement's own
estimate showed the same spot. The cause is the plan's band: the restore pair's 512
read bits and the lanes' 256 export bits both cross the middle of the die inside a
band 71 um tall, and the buffers block four layers of it. This is the next floorplan
change (for example the restore pair moved beside the spill pair's west edge so that
the two buses no longer cross, or the lanes' import and export pins moved to the lane
corners nearest each pair).
