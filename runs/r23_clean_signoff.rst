R23: make signoff from a clean checkout, and the release runs on it
=====================================================================

``make signoff`` ran once, in one call, on a fresh clone of commit baf1965 with an empty
home folder and a build folder of its own. It rebuilt both levels from the RTL to GDS,
ran the sign-off command's whole run on the lane and then on the top (4 jobs each), the
project's own checks on the final views, the test description and the hand-off views
with their checks: 191 minutes in all. The release runs (``signoff run --release``)
then ran on the same build, the lane's first.

The rebuilt layouts are those of R19 and R21: the final DEF and netlist of both levels
are the same bytes (top sha256 b7dcbcc0ae0f962d and 7d26232b76ea617e, lane DEF
088898d51d87). The GDS files differ from R21's only in their date fields, since the merge
has written none since commit 7c1955b: with the dates cleared, R21's files give this
run's bytes (lane c685916f7ee6, top f431fb5e8e5c).

Items of make signoff
---------------------

======================  ======  ===============================================================
Item                    Result  Figure
======================  ======  ===============================================================
route-lane, route-top   pass    both levels to GDS; 0 router violations
signoff-lane            pass    SIGNOFF PASS, 28 checks: setup +30.1 ps at SS, hold +10.0 ps
                                at FF, drop 0.256%, coverage 99.95% / 99.87%, mutants 27 of 30
                                and 18 of 20
signoff-top             pass    SIGNOFF PASS, 30 checks: setup +21.7 ps at SS, hold +9.7 ps at
                                FF, drop 1.28%, 420.2 mW, crossings 19 of 19, coverage 99.88% /
                                99.83%, mutants 27 of 30 and 19 of 20
scan chains, shift      pass    40 of 40 chains at the top and 10 of 10 in a lane shift intact
                                and in the described order
four-state reset        pass    every control output known after reset, RTL and netlists
clock trees at SS       fail    top registers 397.3 to 430.0 ps, lane and top registers 57.7 ps
                                apart (own limits 400 ps and 45 ps); open, R22
BIST                    pass    36 of 36 macros through the TAP on the final netlists
flat timing             pass    8 sessions; func and bist setup +20.4 ps at SS, hold +9.8 ps
                                at FF
SLVT, utilization       pass    7.7% placed, 11.9% of the final cells; 63.6% at scan insertion
clock trees at FF       pass    every figure within the limits
check tests             pass    0 of the project's own checks missed its bad case
test description        pass    ``doc/test/`` regenerated, the same bytes as committed
handoff                 pass    the top's Liberty gives the 2,199 port slacks within 1.06 ps
                                (tolerance 2.5 ps), the lane's Liberty its 724 within 0.76 ps
test-handoff            pass    4 of 4 bad views refused
======================  ======  ===============================================================

Every figure of the two whole runs equals the release runs' R19 and R21 but the
simulators' run times. The clone was left without a changed file.

Release runs
------------

Both ran from the clean clone, one after the other, with 4 jobs, into the build folders
that ``make signoff`` had used, so that the top's ``levels`` check read the lane's
release run on the same GDS bytes.

==========  ====================================================  ==========
Level       Verdict                                               Time
==========  ====================================================  ==========
vpu_lane    SIGNOFF PASS, 28 passed; not applicable: frozen,      41 min
            antenna, rebuilt, levels, goals, faults
vpu_top     SIGNOFF PASS, 30 passed; not applicable: frozen,      78 min
            antenna, rebuilt, faults; levels 1 of 1, record
            21 of 21 against ``runs/signoff.csv``
==========  ====================================================  ==========

Not done
--------

* The own clock check at SS fails, as listed in ``signoff/pending`` (row ``clock_tree``);
  R22 holds the trials on it.
