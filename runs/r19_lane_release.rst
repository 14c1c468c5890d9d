R19: the lane's release run
===========================

``signoff run signoff/vpu_lane.toml -j 4 --release`` on the lane of R17, from the
repository at commit d10db40: **SIGNOFF PASS vpu_lane**, 28 checks passed, 35.6 minutes.
With ``--release`` nothing may be open, and nothing was: ``signoff/pending`` holds no row
of the lane.

The lane's layout is the one that R17 signed off. The flow as it stands after this run
(the stray pass of global placement and the trimming of hold buffers in the ECO apply to
the top only, the stitch's edge rule changes nothing in a lane, which has no falling-edge
flop) rebuilt it in a scratch folder to the same final DEF and GDS, byte for byte
(sha256 088898d51d87 and 5f49bf0184d1).

=============  ===================================================================
Check          Figure
=============  ===================================================================
slack          96 of 96 items; setup +30.1 ps at SS, hold +10.0 ps at FF
bench          12 of 12 items, the lane's own bench
coverage       lines 99.95%, branches 99.87%
mutants        27 of 30 caught (90%), control 18 of 20 (90%)
ir             0.256% (1.79 mV), limit 0.6%
drc            3 of 3
power          92.4 mW on the workload run
equiv, rtl     6 of 6, 7 of 7
record         14 of 14 figures as in ``runs/signoff.csv`` (R17)
=============  ===================================================================

N/A: frozen, antenna (the kit has none), rebuilt, levels (the lane holds no hardened
block), goals, faults.
