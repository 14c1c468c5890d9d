R11: whole sign-off run of the frozen lane
==========================================

``signoff run signoff/vpu_lane.toml -j 4 --record`` on the lane routed on the outline of
R10 (116.856 x 122.04 um, commit 20ce726's flow and RTL) took 78 minutes beside other
runs. Verdict: SIGNOFF OPEN, 26 checks passed, one open (mutants), seven not applicable
(frozen, antenna, rebuilt, levels, goals, faults, record). ``runs/signoff.csv`` holds its
17 figures.

================  ======================================================================
Check             Report line
================  ======================================================================
slack             96 of 96 items; setup +26.9 ps, hold +9.0 ps (worst mode and corner)
ir                drop/VDD 0.219 % (at most 0.6), drop/VSS 0.243 %
power             95.6 mW on the workload run
coverage          lines 99.95 %, branches 99.86 % (bar 90 %), eight listed exclusions
gatesim           24 of 24: every run on the synthesized and final netlists, random and
                  all-ones starts
drc, lvs          3 of 3 (36 of 156 windows), 7 of 7
mutants           24 of 30 caught (bar 26), control 16 of 20 (bar 14): open
================  ======================================================================

Since R07 the structure, equivalence, RTL-match, electrical and slack items are closed by
the flow changes of commit 0cd8b02 (scan-in setup timed in the flow, the scan-out tie
cells removed, lockup latches on long hops), and IR by the grid of R08. The six
surviving mutants are the same in every draw that was run: five change nothing at the
lane's ports (interlocks that the sequencer duplicates, a value reloaded unchanged,
addend bits no result uses, a mask chain and a step count that the sequencer never
produces) and one changes only the timing of masked chains, for which the
specification sets no throughput. They stay open in ``signoff/pending``.
