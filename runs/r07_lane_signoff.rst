R07: first whole sign-off run of the lane
=========================================

``signoff run signoff/vpu_lane.toml`` on the lane routed at 19:29 (RTL of 18:55,
SLICES = 2, the 116.3 x 121.0 um outline) took 30 minutes with 8 cores. Verdict: SIGNOFF
FAIL, 18 checks passed. Passed: lock, placement, grid, size (59,527 synthesized cells),
design, macros, LVS, crossings, bench, parasitics, corners, routing, power (95.5 mW),
DRC, exceptions, constrained, clocks, sdc.

===========  ==============================================================  ======================================
Check        Report line                                                     Cause and next step
===========  ==============================================================  ======================================
structure    10 latches (scan_lockup_*), 2 unread inputs, 10 nets with       lockups and unread ports now listed
             drivers that can fight: scan_out[0..9]                          with reasons; the tie cell that the RTL
                                                                             puts on scan_out survives stitching
equiv, rtl   10,543 registers' next states differ; 10 outputs differ         scan was not declared as inserted
                                                                             (now under [[inserted]])
coverage     lines 82.1%, branches 69.1% (bar 90%)                           planned for RTL freeze
electrical   2 ports meet logic with no buffer: exp_ready, scan_in[5]        the flow must buffer every port
slack        setup/func/SS -51 ps, scan_in[8] to u_control.plan_issue/SI,    chains must start at the flop nearest
             2 of 21,633 endpoints                                           their scan_in pin
gatesim      fails from seed 3: vpu_top.sv:654 assertion                     lockstep assertions now held off by
                                                                             the reset pin
ir           drop/VDD 28.4%, drop/VSS 12.0% (limit 0.6%), worst at the       the lane grid has a fault near its
             lane's north-east corner                                        north-east corner; being traced
mutants      8 of 30 caught                                                  the lane's configuration ran only the
                                                                             workload; with all eleven runs 22 of 30
record       no row in runs/signoff.csv                                      written once the figures settle
===========  ==============================================================  ======================================

Hold at the worst corner was +4.4 ps, so the lane leaves little room for the 4 to 6 ps
that flat timing is known to lose inside a block.
