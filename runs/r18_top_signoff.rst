R18: the top's whole sign-off, release 1.0
==========================================

``signoff run signoff/vpu_top.toml -j 4 --record`` on the top of commit 7d444c6's flow
(with the lane of R17), after three more builds of the top that this record also
covers. Verdict: **SIGNOFF FAIL vpu_top, 23 passed; failed: crossings, ir, drc, clocks, levels; open: slack**.

The run took 100 minutes, most of it in DRC. Four of its five failures are pending rows
that the closure had made stale (the check itself passed and asked for the row to go):

========================================  ============================================================
Check                                     Result
========================================  ============================================================
lock, size, structure, design, grid,      pass (goals: die 95,748 um2, aspect 2.499, spill 1,271
placement, macros, power, parasitics,     cycles, FMA issue 98%, vector length 2 cycles)
electrical, corners, sdc, constrained,
exceptions, routing, lvs, equiv, rtl,
gatesim, goals
bench, coverage, mutants                  pass: 18 of 18 bench items; coverage 13 of 13; mutants 2 of
                                          2
slack                                     open: shift and capture pass at SS, TT and FF; func and bist
                                          setup -38.9 ps at SS (596 ends); hold +8.9 ps
clocks                                    passes; failed only on the stale pending row vpu_top:clocks,
                                          now removed
ir                                        passes, 1.17% VDD (8.2 mV), 0.98% VSS, at 420 mW; failed
                                          only on the stale row vpu_top:ir, now removed
drc                                       passes on 196 of 980 windows, no M4.W.3 marker (R12: 180);
                                          failed only on the stale row vpu_top:drc, now removed
levels                                    passes with the lane's run R17; failed only on the stale row
                                          vpu_top:levels, now removed
crossings                                 failed: a ring-clocked lockup latch at u_lane2's scan input,
                                          unlisted, and an unused test-mode reset entry; mended, and
                                          --only crossings passes 18 of 18 on the same layout
========================================  ============================================================

Closed since R12
----------------

* **Test modes.** Shift and capture pass hold and setup at SS, TT and FF, and their
  port skew passes (R12: hold to -286 ps, port skew 0.887 ns). scan_clk reaches the
  three muxes over strong buffers, the ring and TAP domains meet the core's mean
  arrival, and hold is repaired with all three modes loaded (R15).
* **Drop.** 1.17% on VDD (8.2 mV, in the middle of u_lane0) and 0.98% on VSS, at
  420 mW with each lane at its own run's power (R14: 6.07% and 4.56%): M8 and M9 at a
  third per net, the bumps fed over their pads, M7 four times as dense over the lanes,
  and the lanes' straps run on over the strip under them (R15, R16).
* **Equivalence and RTL.** Proved with the lanes' scan inputs held (the two 'tool:'
  rows are gone).
* **Crossings.** This run found a lockup latch clocked by ring_clk ahead of u_lane2's
  scan input (the top segment of chain 20 ends on a ring flop) and the test-mode reset
  entry unused; both were mended in the configuration and ``--only crossings`` passed 18
  of 18 on the same layout.

Open
----

**Functional setup at SS, -38.9 ps.** 596 of 24,896 ends miss, 7.62 ns in all, every one
a path from ``l2_st_req_ready`` or ``l2_ld_req_ready`` into its request port's next
state and entries:

.. code-block:: text

   fail setup/func/SS: -0.038932 ns (at least 0), l2_st_req_ready to
        u_lsu.u_arbiter.u_store_port.used[1]$_DFF_PP0_/D; 596 of 24896 endpoints miss

The pin comes 450 ps into the cycle; the port selects the next state of about 660
registers with it, through two gates and a fanout of about 220 ps, and the port budget
counts from the registers' mean arrival while the 5% early-late spread takes about 60 ps
more. Three attempts, each on its own cause:

================================================  ====================================  =======
Attempt                                           Best figure                           Record
================================================  ====================================  =======
ready registers clocked one buffer later, all of  -9.4 ps in sign-off, but 101 port     R16
them                                              registers past the 45 ps window
ECO by sizing alone, aiming at 20 ps (no buffers  -18.3 ps in the flow                  R16
after routing)
global-route repair with hold first and no        -49.3 ps at global route, against     R16
buffer removal                                    -101 ps
================================================  ====================================  =======

The routed result moves by 50 ps from small changes (four lockup latches added before
global routing turned +3.8 ps into -101 ps there), which is the sign that these paths
have no margin in this structure. The fix at the cause is in the RTL: enable the port's
entries through clock gates fed from the ready path, about 20 gates in place of 660
mux selects, which takes about 100 ps off.

**Flow's own setup** at the finish: -16.5 ps (``flow-vpu_top-setup``), the same paths.

**Chain 35** shifts 1,358 stages where the test description counts 1,357: a lockup latch
that the hop pass put ahead of the falling-edge flop ``u_tap.tdo`` (open while its clock
is low) holds a bit of its own (``scan_shift``).

Own checks on the same layout (``make signoff`` items, run one by one): scan chains and
hops pass (40 chains of 1,356 to 1,357 flops, longest hop without a latch 24.6 um), the
four-state reset check and BIST (36 of 36) pass, SLVT share 9.4%, starting utilization
63.6%; flat timing fails func and bist at SS by 32.1 ps (the same paths); the own clock
check fails at SS (55.1 ps of spread and 427.5 ps of insertion against its own 45 and
400 ps) and passes at FF; scan shift passes 39 of 40 top chains and every lane chain.
The test description and the hand-off views are built from this layout and their checks
pass (make test-handoff: 4 of 4 bad views refused).

A clean-checkout run of ``.ci/run`` on commit 8c701b0 with an empty HOME passed
(CI GATE PASS, 43 minutes 54 seconds, with this sign-off run on the same machine), with
the same finish figures as this layout: lane +24.5 ps and +10.4 ps, top -16.5 ps and
+9.2 ps, no router violation.
