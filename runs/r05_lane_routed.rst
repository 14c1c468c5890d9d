R05: the lane routed to GDS
===========================

The lane went through clock tree, global route, detailed route, the ECO stage and the
finishing stage in two runs: first at the 130.6 x 149.3 um outline of 17:34, then at
the final 116.3 x 121.0 um outline (RTL of 18:55, SLICES = 2). Figures at SS from the
flow's own timing with extracted parasitics.

========================  ==========  ==========  ==========  =========  =====  ========  ======  =====
Stage (final outline)     WNS         TNS         Hold        Overflow   DRC    Area um2  Cells   SLVT
========================  ==========  ==========  ==========  =========  =====  ========  ======  =====
clock tree, repaired      +26.5 ps    0           +10.0 ps                      11,768    64,331  7.1%
global route, repaired    +19.8 ps    0           +10.8 ps    0                 11,800    64,804  7.5%
finish (extracted)        +26.9 ps    0           +9.3 ps                0      11,887    66,088  6.2%
========================  ==========  ==========  ==========  =========  =====  ========  ======  =====

The first two rows are from the 130.6 x 149.3 um run, the last from the final outline,
where the placed utilization is 85%. The clock tree has 262 buffers in four levels,
208 to 216 ps of insertion at SS and 8 ps of skew; the SRAM clock pins hang on the
register tree about 20 ps after the registers.

The first detailed route left 475 violations, all on M6 over the east bank pair ("more
nets than tracks"): the banks' pins on M4 pulled wires over the macros. A global-route
capacity reduction of 30% on M5 and M6 over each bank removed them all; every later
run routed with no violation, no wiring fault and no antenna violation.
