R15: the top's grid over the lanes, and the test-mode clocks
=============================================================

Trial runs on the frozen netlist of R14 (before review S1), in a scratch tree of the
repository, to judge two fixes before they went into the flow.

Grid
----

R14 read 6.07% of drop on VDD and 4.56% on VSS against the top's 1.8%. We reproduced the
drop with the flow's own analysis (the placed grid, the kit's layer resistances, each lane
at its own run's 95.6 mW, the bumps as feed points): 5.30% on VDD, in the middle of the
lanes. Holding one layer ideal at a time showed where it goes:

======================================  ==============
Layer held ideal (grid of the trial)    Worst VDD drop
======================================  ==============
none                                    10.5 mV
M9                                      2.7 mV
M8                                      2.5 mV
M7                                      2.9 mV
lanes' M6 (their pins)                  3.8 mV
V6, V7 and V8                           9.5 mV
======================================  ==============

Any one lateral layer held ideal removes most of the drop, so it is the spread of each
bump's current sideways, not the vias, and the bump's own size counts: a bump fed at one
2 um point drops far more than one fed over its pad. The grid now has M8 and M9 at a third
of the metal per net (2 um straps every 3 um, alternating), an M7 pair every 2.7 um over
each lane, and the sign-off feeds each bump at points on its net's M9 straps under a
16 um pad (``scripts/bump_sources.py``). A narrower M8 at 80% of the metal gained nothing
(1.54% against 1.55%), nor did 20 and 24 um pads much (1.24% and 1.17%), which we did not
take.

===================================================  ===========  ===========
Grid, flow's own analysis, lanes' power only          VDD          VSS
===================================================  ===========  ===========
R14 grid, bumps at one point each                     5.30%        
M8 and M9 a third per net, 16 um pads                 1.55%        
and M7 a pair every 2.7 um over the lanes (final)     1.38%        1.42%
===================================================  ===========  ===========

A first sign-off ``--only ir`` of a trial layout read 0.95% and 0.87%, but it lacked the
lanes' power (the scratch tree had no lane sign-off run for the top to take it from), so
that figure does not count. The drop of the final layout is read in the closing runs.

Test-mode clocks
----------------

The flow built and repaired the trees in the functional modes only. In a trial on the R14
placement, the scan_clk branch reached the core mux at 671 ps and the ring mux at 922 ps,
and repair had copied the TAP mux fifteen times (one copy took scan_clk at 34 ps, another
at 498 ps). The new stage ``flow/test_clocks.tcl``:

* keeps the three muxes dont_touch from the tree on;
* makes the scan_clk branch strong LVT buffers (core mux input 671 to about 320 ps);
* gives the ring and TAP muxes' test inputs a chain of buffers until their registers'
  mean arrival meets the core's (trial: core 694, ring 690, TAP 704 ps);
* repairs hold with the functional, capture and shift constraints loaded together.

Repair with only the capture constraints loaded added 1,961 buffers and broke the
functional setup (-162.6 ps, TNS -66.9 ns). With all three modes loaded it added 1,790 and
kept 10.5 ps of functional setup. The hold it pads is mostly on the ports: in capture every
input is timed from the test clock's mean arrival with a minimum delay of 0 (the locked
limits), and the test clock's longer insertion widens the 5% early-late spread on those
paths by about 30 ps against the functional clock.

A first routed trial signed off (``--only ir,slack,clocks``) with capture and shift hold
at -13.3 ps on 7 ring input ends, and func and bist setup at -157.7 ps on 4 ends, all of
them the path from ``scan_in[6]`` straight into a ring-domain flop's test input: in the
functional modes that path is a crossing from the core clock's port budget, so its hold
padding broke the crossing bound. Two more changes followed: each chain now starts on a
core-clock flop (``flow/scan_stitch.tcl``), and scan_clk enters at the foot of the channel
between lanes 0 and 1 (test-mode insertion at placement 771 to 526 ps). The ECO now runs
in all three modes and up to three rounds, since one round of the trial came back from the
router at -68.2 ps where its estimate had been +5.0 ps.
