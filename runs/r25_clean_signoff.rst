R25: release 1.1, make signoff from a clean checkout, and the top's release run
================================================================================

``make signoff SIGNOFF_RECORD=--record`` ran once, in one call, on a fresh clone of commit
ba8bbc6 with an empty home folder and a build folder of its own: it rebuilt both levels
from the RTL to GDS, ran the sign-off command's whole run on the lane and then on the
top (4 jobs each, renewing ``runs/signoff.csv``), the project's own checks on the final
views, the test description and the hand-off views with their checks: 121 minutes in
all. The top's release run (``signoff run --release``) then ran on the same build,
after the clone took the commit with the renewed record (a885b6b, which changes only
records and the test description).

The lane's layout is that of release 1.0: its final DEF, netlist and parasitics are
the bytes of R19 and R23 (DEF 088898d51d87), and its GDS is the bytes of R23's
(c685916f7ee6). The top's final DEF, netlist and parasitics (70df0b6c6099, d378134940ef,
3528a407f9cf) are the bytes of R24's trial F, built at 4 threads where this run used 8;
its GDS is 6d6ab3012c51.

Items of make signoff
---------------------

======================  ======  ===============================================================
Item                    Result  Figure
======================  ======  ===============================================================
route-lane, route-top   pass    both levels to GDS; 0 router violations
signoff-lane            pass    SIGNOFF PASS, 27 checks (record not applicable, being renewed):
                                setup +30.1 ps at SS, hold +10.0 ps at FF, drop 0.256%,
                                coverage 99.95% / 99.87%, mutants 27 of 30 and 18 of 20
signoff-top             pass    SIGNOFF PASS, 29 checks (record not applicable): setup +39.6
                                ps at SS, hold +10.1 ps at FF, drop 1.273% (VDD) and 1.029%
                                (VSS), 420.1 mW with 0.731 mW of leakage, port skew 27.9 ps at
                                SS, crossings 19 of 19, coverage 99.88% / 99.83%, mutants 27
                                of 30 and 19 of 20, levels 1 of 1
scan chains, shift      pass    40 chains of 1,356 to 1,357 flops, longest hop 24.6 um (lane
                                24.9 um); 40 of 40 chains at the top and 10 of 10 in a lane
                                shift intact and in the described order
four-state reset        pass    every control output known after reset, RTL and netlists
clock trees at SS       pass    registers of both levels 332.9 to 371.9 ps, 39.1 ps apart
                                (own limits 400 ps and 45 ps)
BIST                    pass    36 of 36 macros through the TAP on the final netlists
flat timing             pass    8 sessions, 349,736 cells; func and bist setup +24.5 ps at SS,
                                hold +10.4 ps at FF
SLVT, utilization       pass    7.7% placed, 9.5% of the final cells; 63.6% at scan insertion
clock trees at FF       pass    registers of both levels 212.9 to 248.3 ps, 35.4 ps apart
check tests             pass    0 of the project's own checks missed its bad case
test description        pass    regenerated from the final layouts; only the top's checksums
                                changed
handoff                 pass    the top's Liberty gives the 2,199 port slacks within 1.03 ps
                                (tolerance 2.5 ps), the lane's its 724 within 0.76 ps
test-handoff            pass    4 of 4 bad views refused
======================  ======  ===============================================================

Against release 1.0 (R23) every figure is the same or better but the VDD rail's drop,
1.273% against 1.17% (limit 1.8%), whose worst point is now the clock leaf
``clock_macro17875`` of a staging buffer at the die's north edge; the VSS rail fell from
1.28% to 1.029%. The clock trees' power in the workload rose from 8.36 to 8.71 mW.

Release run of the top
----------------------

``signoff run signoff/vpu_top.toml --release -j 4`` from the clean clone at a885b6b, into
the build folder that ``make signoff`` had used, so that its ``levels`` check read the
lane's whole run of this build on the same GDS bytes: **SIGNOFF PASS**, 30 passed; not
applicable: frozen, antenna, rebuilt, faults; levels 1 of 1, goals 6 of 6, record 21 of
21 against the renewed ``runs/signoff.csv``; 60 minutes. Its figures are the whole
run's: setup +39.6 ps at SS, hold +10.1 ps at FF, drop 1.273%, 420.1 mW.

The lane was not run with ``--release`` again: its layout is the bytes of R23's, whose
release run passed 28 checks, and its whole run here passes.

A clean-checkout dry run of ``.ci/run`` with an empty home on commit 8702b9a (the flow
of ba8bbc6 and the R24 record) passed in 22 minutes 27 seconds (CI GATE PASS).
