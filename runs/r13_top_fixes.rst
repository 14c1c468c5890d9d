R13: the top after the fixes of its first sign-off
==================================================

Three faults of R12 needed a new layout: synchronizer first stages that fed a lockup
latch, and 24 supply vias in breaks of the lanes' M6 straps (a VDD-VSS short in the
merged layout and two vias on the lanes' obstructions). The scan stitch now moves each
first stage beside its second and chains them directly (commit 1d7e295); the clock-tree
stage removes every via onto a lane that does not land on a supply pin of its own net
in the routed lane's abstract (commit 95f0ae1). The CI run of 95f0ae1 from a clean
checkout (23 minutes, CI GATE PASS) routed the top to the same figures as the trial:
setup +26.3 ps, hold +9.7 ps, no router violation, 80,345 cells.

The sign-off's checks for those faults, run on this layout with ``--only`` (structure,
crossings, LVS and routing with the configuration of commit 89a8942, equivalence and
RTL again with that of a7d9b3e; no whole run was made on it):

===========  ==============================================================  ==========
Check        Report line                                                     Verdict
===========  ==============================================================  ==========
structure    7 of 7; 226 listed lockup latches                               PASS
crossings    15 of 15 in func and bist                                       PASS
lvs          7 of 7; 0 shorts                                                PASS
routing      6 of 6; 0 shorts                                                PASS
equiv        registers equal; 40 of 1,964 macro inputs differ                open
             (u_laneN/scan_in, driven by the chains, tied in the RTL)
rtl          40 lane scan inputs differ; with them 33 registers undecided;       open
             34 arbiter registers that synthesis joins (now [[retimed]])
===========  ==============================================================  ==========

The lanes' scan inputs cannot be declared as inserted: the configuration takes only the
top's own ports there (``u_lane*/scan_in*`` was refused). They stay open as a 'tool:'
row, with the project's own equivalence proof of the top standing in.

Still open from R12, on this layout as on that one: shift and capture timing (the
test-mode trees), the port skew of the test modes, and the levels check (the lane's run
is OPEN on its mutants).
