R09: CI from a clean checkout
=============================

``.ci/run`` ran on a clean checkout of commit 57db76d with an empty HOME and only PATH
in the environment, in 25 minutes 53 seconds (15 cores). Every step passed.

- Lint, the own checks on their bad inputs, and the CI gate on its bad inputs.
- Sign-off lock, design, bench and mutants. Lane: mutants 24 of 30 (bar 26) and 16 of
  20 in control, listed as open; SIGNOFF PARTIAL. Top: bench and mutants pass; SIGNOFF
  PARTIAL.
- The flow: lane through GDS and views, top through detailed placement.
- Early sign-off (constraints, exceptions, taps) of both placed layouts.
- Equivalence: each level's synthesized netlist against the RTL, and its placed netlist
  against the synthesized one.
- The floorplan and scan check: lane 50 checks (10 chains of 1,054 to 1,055 flops, core
  116.26 x 120.96 um at 83.6%), top 132 checks (40 chains of 1,345 to 1,346 flops, core
  486.81 x 194.67 um at 66.4%), orientations, pin sides, channels and keep-outs.
- The gate: lane at finish setup +32.9 ps, hold +9.7 ps, 0 router violations, 0 wiring
  faults; top at detailed placement setup +25.7 ps.

=====================  ========  =====  ========  ======  =======
Level, stage           WNS       TNS    Hold      DRC     Cells
=====================  ========  =====  ========  ======  =======
lane, finish           +32.9 ps  0      +9.7 ps   0       66,567
top, placement         +25.7 ps  0                        67,772
=====================  ========  =====  ========  ======  =======

SLVT is 6.6% of the 334,040 cells of four lanes and the top.
