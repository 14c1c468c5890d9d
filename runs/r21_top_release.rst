R21: the top closes its functional setup; release 1.0
======================================================

The flow of commit 3576a7a (R20's causes fixed, below) rebuilt the top from global
placement on the lane of R17; a clean-checkout run of ``.ci/run`` on commit cb5d284
(34 min 19 s, CI GATE PASS) rebuilt both levels to the same final DEF and netlist
(sha256 b7dcbcc0ae0f962d and 7d26232b76ea617e), the lane's as in R17.

Changes
-------

* **Stray registers.** After global placement, a register more than 50 um from the
  median of the cells on its nets of 60 pins or fewer, and more than 30 um from the
  nearest of them, moves to that median; its tie cells and scan mux follow; detailed
  placement legalizes them. 9 cells moved, the store port's ``used[1]`` among them (267
  um). R20 moved every such cell, some 600 synthesis buffers too, and the router then
  detoured in the band; registers alone left the routing clean.
* **Hold trim in the ECO.** Hold buffers on paths under 30 ps of setup go while the worst
  hold through them, over every loaded mode and corner, keeps 40 ps; 11 of 67 went. The
  ECO aims 30 ps at the top.
* **Chain 35.** The stitch takes a flop's edge from the inverters on its clock;
  ``u_tap.tdo`` heads its segment behind a latch clocked like the flop before it, and the
  latch behind it is clocked like the flop after it.

Flow figures (SS, the flow's own extraction): placement +60.6 ps, global routing 0.0 ps
(TNS 0), detailed routing -9.0 ps with no router violation, after the ECO +18.4 ps of
setup and +9.8 ps of hold (R18: -16.5 ps and +9.2 ps).

Release run
-----------

``signoff run signoff/vpu_top.toml -j 4 --release`` from the repository at commit
c57d37f, on this layout with the lane of R17 and R19: **SIGNOFF PASS vpu_top**, 30 checks
passed, 103 minutes; not applicable: frozen, antenna (the kit has none), rebuilt, faults.

=====================  ==========================================================================
Check                  Figure
=====================  ==========================================================================
slack                  84 of 84 items; func and bist setup +21.7 ps at SS, hold +9.7 ps at FF;
                       shift and capture pass at SS, TT and FF
clocks                 32 of 32; port registers within 31.4 ps of their mean (limit 45 ps)
ir                     1.17% on VDD (8.2 mV, in u_lane0) and 1.28% on VSS (8.95 mV, at a clock
                       buffer in the band), limit 1.8%, at 420.2 mW
drc, lvs, routing      pass; no router violation
equiv, rtl, gatesim    6 of 6, 6 of 6, 24 of 24
bench, coverage        18 of 18; lines 99.88%, branches 99.83%
mutants                27 of 30 (90%), control 19 of 20 (95%)
crossings              19 of 19, with the latch behind ``u_tap.tdo`` listed (commit c57d37f;
                       a first start of this run failed it there and was stopped)
levels, goals          the lane's run R19 on the same GDS; die 95,748 um2, aspect 2.499
record                 21 of 21 figures within the record
=====================  ==========================================================================

Trial sign-off
--------------

``signoff run signoff/vpu_top.toml --only slack`` on this layout: func and bist setup
+21.7 ps at SS, hold +9.7 ps at FF, shift and capture pass at every corner; the only
failure was the pending row ``vpu_top:slack``, which had nothing left under it and went.
The worst ends: ``l2_ld_rsp_data[70]`` into ``rsp_data`` (+21.7 ps), ``l2_ld_req_ready``
into the store port's older counts (+22.3 ps), ``l2_st_req_ready`` into its skid entries
(+23.3 ps); the smallest output margin is +63.6 ps (``l2_st_req_addr[25]``).

Own checks and hand-off
-----------------------

``make signoff`` with only its own items, on the final views of this layout:

==============================  ===================================================================
Item                            Result
==============================  ===================================================================
scan chains and hops            pass: 40 chains of 1,356 to 1,357 flops; longest hop without a
                                latch 24.6 um at the top, 24.9 um in a lane
scan shift                      pass: 40 of 40 chains shift intact and in the described order
                                (R18: 39 of 40, chain 35 one stage longer)
four-state reset                pass: every control output known after reset
BIST through the TAP            pass: 36 of 36 macros
flat timing                     pass in all 8 sessions: func and bist setup +20.4 ps at SS, hold
                                +25.4 ps at SS and +9.8 ps at FF (R18: -32.1 ps)
SLVT share, utilization         pass: 7.7% placed, 11.9% of the final cells; 63.6% at scan
                                insertion
clock trees                     FF passes; SS fails the own limits: top registers 397.3 to 430.0
                                ps, lane and top registers 57.7 ps apart (limits 400 ps and 45
                                ps); the cause given here first, the ready registers clocked
                                one buffer later, was wrong (R22 reads the causes)
test description, hand-off      pass; the top's Liberty at SS, TT and FF gives the routed top's
                                2,199 port slacks within 1.06 ps (tolerance 2.5 ps); 4 of 4 bad
                                views refused
==============================  ===================================================================

Records and files
-----------------

The record (``runs/signoff.csv``) was renewed in two runs of its own before the release
run, which compares with it: ``--only slack,power,routing,size,placement,goals,exceptions,
constrained,sdc --record`` (55 minutes; its power figure, 50.5 mW, left out the lanes,
whose own run it could not read without ``levels``), then ``--only power,levels --record``,
which wrote 420.2 mW with each lane at its own run's power (R18: 420.1 mW).

Between the lane's release run R19 and this run, a rebuild wrote the lane's GDS again
with new timestamps and nothing else changed, so ``levels`` no longer found a run of the
lane on it. The file that R19 judged (sha256 5f49bf0184d1) was put back from the earlier
build; the final DEF of both builds is the same (088898d51d87). Since commit 7c1955b the
merge writes no timestamps, and the same layout gives the same bytes.

Excerpt of the release run's output
-----------------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 56 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 88 s
    PASS  crossings    19 of 19 items passed, 262 s
    PASS  placement    4 of 4 items passed, 516 s
    PASS  equiv        6 of 6 items passed, 574 s
    PASS  bench        18 of 18 items passed, 606 s
    PASS  grid         7 of 7 items passed, 660 s
    PASS  lvs          7 of 7 items passed, 834 s
    PASS  rtl          6 of 6 items passed, 882 s
    PASS  coverage     13 of 13 items passed, 1146 s
    PASS  power        6 of 6 items passed, 1465 s
    PASS  macros       11 of 11 items passed, 1872 s
    PASS  electrical   25 of 25 items passed, 1982 s
    PASS  parasitics   3 of 3 items passed, 1984 s
    PASS  slack        84 of 84 items passed, 1990 s
    PASS  corners      17 of 17 items passed, 1992 s
    PASS  ir           2 of 2 items passed, 2098 s
    PASS  routing      6 of 6 items passed, 3122 s
    PASS  gatesim      24 of 24 items passed, 3432 s
    PASS  exceptions   3 of 3 items passed, 4406 s
    PASS  constrained  33 of 33 items passed, 4408 s
    PASS  clocks       32 of 32 items passed, 4408 s
    PASS  sdc          41 of 41 items passed, 4410 s
    PASS  drc          3 of 3 items passed, 6010 s
    PASS  mutants      2 of 2 items passed, 6187 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS vpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
