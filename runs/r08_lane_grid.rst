R08: the lane's power grid
==========================

The first whole sign-off of the lane (R07) read a static drop of 28.4% on VDD and 12.0%
on VSS against the lane's 0.6%. The drop file put all of it on the two rails of the top
row, climbing from 40 mV at the west end to 199 mV at the east, and elsewhere under 6.2
mV (median 0.44 mV). Those rails had one M2-M5 via stack, at x = 0.49 um. The lane's 337
north pins are M5 stubs 0.336 um apart, and the grid generator keeps its M5 straps
clear of them, so no strap reached the top row; deleting the signal pins before
generating the grid made the row connect, which confirmed the cause. Behind it were two
smaller faults: the large clock buffers at the row ends beside each bank's pin edge,
where the halo removed the nearest strap (6.2 mV), and the inner strap pair of each
mirrored bank, which fell inside its neighbour's halo (3.9 mV).

The grid script now joins every outer rail to the nearest via stack with an M3 riser (95
in the lane), puts an M5 pair every 2.7 um in place of 5.4 um, adds a pair at each bank
pin edge that has none within 0.9 um, and gives each bank three 0.216 um pairs.

=========================================  ==================  ==================
Grid (sign-off ir check)                   VDD                 VSS
=========================================  ==================  ==================
before (R07 layout)                        199 mV, 28.42%      84.1 mV, 12.01%
same layout, outer-rail risers only        6.20 mV, 0.886%     5.79 mV, 0.827%
same layout, final script                  1.58 mV, 0.226%     1.70 mV, 0.243%
rebuilt lane                               1.53 mV, 0.219%     1.70 mV, 0.243%
=========================================  ==================  ==================

The rebuilt lane (95.7 mW) still routes with no violation, at +32.9 ps at the flow's
finish stage. On it the sign-off's grid, ir, power, routing, DRC (36 of 156 windows),
LVS and macros checks passed; its slack was not re-judged by the sign-off. The denser M5
takes 10.6% of the global router's M5 capacity and 4.5% of M3's.

The top's grid had the same edge fault (gaps of up to 16 um between via stacks on the
outer rails) and M8/M9 straps trimmed short of the outer bump rows; both are fixed in
its script but not yet built. A rough estimate with one source point a bump and each
lane drawing 95.7 mW at its pins gave 13% at the top against its 1.8%, so the top's
bump mesh needs wider and denser M8/M9 straps before its sign-off.
