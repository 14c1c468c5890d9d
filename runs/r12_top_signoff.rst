R12: the top routed, and its first whole sign-off run
====================================================

The top was routed on the final outline with the lane of R11 (flow of commit 968ed3f):
the staging pairs face their channels, the lane pins have their slots, the strip under
the lanes has a soft blockage, and the lanes' clock leaves hang where the lanes'
registers come out with the top's. The same flow from a clean checkout (CI of commit
20ce726, 26 minutes) gave the same figures.

==========================================  ===================================================
Flow figure (extracted, SS)                 Value
==========================================  ===================================================
setup, hold                                 +26.7 ps, +7.2 ps
router violations, wiring faults            0, 0
cells                                       78,802 (SLVT 22.1% of the top's; 9.5% of all levels)
clock arrivals at SS                        registers 391.7 ps, north port registers 391.4 ps,
                                            lane registers 400.2 ps (mean)
==========================================  ===================================================

Before the blockage the placer had put 2,900 cells of the ring node, the TAP and the
BIST control under the lanes, and their core-clock paths to the band crossed the lanes
on M7 with no room for a repeater: -213 ps after routing, 60 pins over the slew limit.
A leaf of a lane clock on the clock mux's own net had delayed the whole tree by 100 ps;
the leaves now take an upper net only where the registers' mean moves by 3 ps at most.

``signoff run signoff/vpu_top.toml -j 4 --record`` on that layout took 100 minutes.
Verdict: SIGNOFF FAIL, 18 checks passed; failed: equiv, rtl, structure, crossings,
routing, ir, drc, lvs, slack, clocks; open: levels. Its 18 figures are in
``runs/signoff.csv`` (power 432 mW on the workload run, 51,681 synthesized cells).

===========  =====================================================================  =========================================
Check        Report line                                                            Cause and fix
===========  =====================================================================  =========================================
structure    233 latches not listed (scan_lockup_*)                                 listed under [[allow]] (89a8942)
equiv, rtl   11,640 registers' next states differ; 40 lane scan inputs              scan not declared as inserted (89a8942)
crossings    857 crossings with no [[crossing]] entry                               entries written (89a8942); three
                                                                                    synchronizers whose first stage fed a
                                                                                    lockup latch: stitch fixed (1d7e295)
lvs          1 short: VDD to VSS through u_lane0 and u_lane2                        24 supply vias in breaks of the lanes'
routing      2 shorts: VDD and VSS vias on the lanes' M6 obstruction at             M6 straps; removed (95f0ae1)
             (407.000, 52.197) and (23.600, 51.813) um
slack        func and bist pass at SS, TT and FF; shift and capture fail: hold to   open: the test-mode trees are not
             -286 ps (capture, SS, 296 of 24,586 ends), removal to -221 ps          balanced (see below)
             (ring_rst_n into its synchronizer), recovery -90 ps (trst_n)
clocks       port skew in shift and capture 0.887 ns at SS (at most 0.5); every        open: the same test-mode trees
             functional clock passes
ir           error: power.sources ['M9', 29.2, 24.2] lies on no wire of VDD            the grid generator had dropped the
                                                                                    strap on each bump column (c15898d)
drc          M4.W.3: 180 markers in 196 of 980 windows, all inside lanes                open: two-cut M4-M5 vias of the lane
                                                                                    grid leave 96 nm M4 pads
levels       the lane's run is OPEN                                                 open (lane mutants)
===========  =====================================================================  =========================================

Passed: lock, size, design, placement, grid, bench (18 items), coverage (lines 99.82%,
branches 99.76%), mutants (26 of 30, 18 of 20), macros, power, electrical (every slew,
capacitance and fanout in every mode), parasitics, corners, gatesim (24 items), sdc,
constrained, exceptions, goals. In func and bist the slack check passes at every corner:
setup +34.0 ps at SS (ctx_valid into the context engine), hold +7.1 ps at FF.

In shift and capture every register runs on scan_clk through the clock muxes. The flow
times only the functional modes, where test_mode is 0, so scan_clk reaches the core
mux as a data net, through repair buffers (624 ps in flat timing), while the TAP and
ring trees are about 250 ps shorter than the core's. Paths between the domains, which
are crossings in the functional modes, are ordinary single-clock paths in the test
modes and miss hold. The fix is a test-mode pass of the tree step: a buffered scan_clk
branch to the three muxes, delay at the roots of the TAP and ring trees to the core
tree's insertion, and hold repair with the capture-mode constraints. It was not built
in this run.
