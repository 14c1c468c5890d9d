R17: the lane's whole sign-off on the RTL of review S1
======================================================

``signoff run signoff/vpu_lane.toml -j 4 --record`` on the lane of commit 7d444c6 (the
RTL of S1, the bank bar vias of 72 nm, the hop pass before global routing, the lane's own
bench with the merge sequences): **SIGNOFF PASS vpu_lane**, 27 checks passed, 33 minutes.

=============  ===================================================================
Check          Figure
=============  ===================================================================
slack          96 of 96 items; setup +30.1 ps at SS, hold +10.0 ps
bench          12 of 12 items, the lane's own bench, 9 runs
coverage       lines 99.95%, branches 99.87%
mutants        27 of 30 caught (90%), control 18 of 20 (90%)
ir             0.256% (1.79 mV), limit 0.6%
drc            3 of 3; the deck ran on 36 of the 156 windows
power          92.4 mW on the workload run
equiv, rtl     6 of 6, 7 of 7
=============  ===================================================================

N/A: frozen, antenna (the kit has none), rebuilt, levels (the lane holds no hardened
block), goals, faults, and record (the figures were written to ``runs/signoff.csv``).

An earlier run of the same layout from a scratch checkout of the repository failed only
``record``: its figures still held the top bench's throughput figures, which the lane's
own bench does not measure, and 95.6 mW of power. The run above renewed them.

The survivors are a register reloaded with the value that it holds (6), addend bits that
no result uses (7), a chain count bit that only changes the timing of v0 chains (17), a
priority that never shows at the ports (109) and one interlock of the plan (106).

Before this run the same lane, built once without the hop pass before global routing,
had one hop of 30.3 um without a lockup latch (the own chain check failed it). The pass
at global routing added 22 latches; the longest hop without one is now 24.9 um.
