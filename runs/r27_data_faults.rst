R27: three data faults mended, the SRAMs' check derate, both levels laid out again
==================================================================================

Three RTL faults changed or lost data on input that the interface allows. Each is
mended at its cause, each has a case in the top testbench that failed before its mend
and passes after it, and both levels were laid out once with all of it, together with
the SRAMs' setup and hold derate and the stuck-bit runs of the BIST check.

Changes
-------

===========================================  ========  ================================================
Change                                       Commit    What it does
===========================================  ========  ================================================
SRAM check derate                            4b80e4e   the banks' and staging buffers' setup and hold
                                                       checks carry the 10% derate of their typical-only
                                                       views at both levels and in the flat timing check
vstart of mask and whole-register accesses   c75c295   ``vlm.v`` and ``vsm.v`` count vstart in bytes of
                                                       ceil(vl/8); whole-register accesses keep vstart in
                                                       elements of their EEW; each is empty at vstart >=
                                                       evl; stores clear the enables below vstart
held operation and the next switch           a7d4402   the mark of an operation taken with a switch
                                                       request ends when that switch loads its header,
                                                       and the operation counts as busy from that cycle
BIST request after a core reset              8b29702   the core side takes the TAP's request toggle as
                                                       it stands after its own reset, so only a new
                                                       Update-DR of ``BIST_RUN`` with 1 starts a run
stuck-bit runs of the BIST check             3c54abe   the BIST check through the TAP runs fault-free
                                                       and with a write-data bit of lane 3's bank 6 or
                                                       of restore buffer 0 held at 0
ECO route                                    69752d4   a route that stops with violations is taken up
                                                       again from its wires
lockup latches after the clock tree          e370cbc   a latch added at global route stands beside the
                                                       flop that launches its hop, on its clock leaf
===========================================  ========  ================================================

Tests before and after
----------------------

Each case went into an existing run of the top testbench, since the sign-off takes
twelve runs at most and the bench has twelve.

================  ==========================================  ============================  ===========
Run               Cases                                       Before the mend               After
================  ==========================================  ============================  ===========
``context``       a held ``vsetvli`` in a fresh context with  BENCH FAIL, 12 errors: the    BENCH PASS
                  the way back requested in the next cycle;   held ``vmv.v.x`` returned no
                  a held ``vmv.v.x`` illegal in the fresh     illegal status, the old
                  context; the way back 1 cycle after the     context's ``v4`` then read
                  switch; a restored context with a 60-cycle  0x22 for 0x1111, and the run
                  L2 and the way back after 20 cycles         stalled at 46 of 48 results
``memory``        ``vsm.v`` at vstart 5, 9 and 63; ``vlm.v``  BENCH FAIL, 298 errors: full  BENCH PASS
                  at 5 and 9; ``vs1r.v`` at 100;              enables (0x0001ff00 at
                  ``vl1re8.v`` at 100; ``vs4r.v`` at 1433;    vstart 5), stores at vstart
                  ``vl1re32.v`` at 3, 255 and 256;            63, bytes below vstart
                  ``vl2re16.v`` at 700; ``vs2r.v`` at 2047    overwritten
                  and 2048; a load into a register held at
                  32 bits
``bist``          a passing run on bank 5 of lane 0, then     BENCH FAIL, 132 errors: busy  BENCH PASS
                  ``rst_n`` alone, loads and stores of all    394 cycles after the reset,
                  32 registers; ``rst_n`` in the middle of a  128 L2 lines with the March
                  run after an odd number of runs             pattern
================  ==========================================  ============================  ===========

The protocol's pipeline model (Murphi) had cleared the mark when the switch was taken,
unlike the RTL, so it could not show the first fault. It now ends the mark at the header
load and has two more rules for it; turned off one at a time, each of its five rules
gives a counterexample.

A trial on the SRAM check derate
--------------------------------

Before the mends, the derate alone was laid out from the previous RTL in a scratch build.
The lane closed as before (flow setup +30.0 ps, hold +13.5 ps). The top's ECO round
resized 6,468 cells and put in 471 hold buffers, routed 7,661 nets again, and its route
stopped with 49 shorts at two crowded spots (near x = 231 um and x = 373 to 392 um,
y = 144 to 150 um), which the extraction refuses. Taken up again from its wires, as the
routing stage already does, the route ended with 0 violations, and that trial finished
at +3.9 ps of setup. The ECO now does so (commit 69752d4). The layout of this run did not
need it: each of its three ECO routes ended at 0 violations on the first call, so the
flow of 69752d4 builds the same layout.

A first run, and a lockup latch far from its clock leaf
-------------------------------------------------------

A first ``make signoff`` from a clean checkout of commit 589208d (the mends and the
derate, before the two flow changes below) built both levels to GDS with 0 router
faults, but the lane's whole run failed one check of 27:

.. code-block:: text

   FAIL  clocks       16 of 20 items passed
           fail slew/func/TT: 68.122 ps (at most 60), scan_lockup_22/CLK; 1 of 10644 pins over

``scan_lockup_22`` is one of the three lockup latches that the global-route stage adds
for scan hops stretched past 25 um since placement. The stage put it at the flop that it
feeds, at (17.2, 72.6 um), and joined it to the clock leaf of the flop that launches the
hop, whose ``BUFx12f`` stands at (43.1, 68.3 um) among its 45 other sinks: 26 um of wire
on a leaf that the tree builder had already sized. A latch added after the tree now
stands beside the launching flop, on the same leaf, and the long wire is the latch's
output, a data net that has half a cycle (commit e370cbc). On a scratch copy of that
build, with the flow of e370cbc, the lane's worst clock pin slew at TT fell to 39.9 ps
(from 67.8 ps by the same measurement, against the sign-off's 68.1 ps), and its flow
ended at +31.0 ps of setup and +13.9 ps of hold. The first run's top went on to its
whole run, whose figures are not the result and are noted only where they differ
(section Not done).

Result: make signoff from a clean checkout
------------------------------------------

``make signoff SIGNOFF_RECORD=--record`` ran once, in one call, on a fresh clone of commit
e370cbc with an empty home folder and a build folder of its own (178 minutes, with
other runs on the machine). A ``.ci/run`` of the same commit from another clean clone
passed (CI GATE PASS) and built the same top, byte for byte (final DEF
``326403918280fb1b``). The lane's final DEF is ``f2b86184802b1925``, its GDS
``ffee0e47221fbcb7`` and its abstract ``924488be50960ac3``, which differs from release
1.1's; it was not compared with it line by line.

======================  ======  ===============================================================
Item                    Result  Figure
======================  ======  ===============================================================
route-lane, route-top   pass    both levels to GDS; 0 router violations; each ECO route of
                                the top ended at 0 violations on its first call
signoff-lane            pass    SIGNOFF PASS, 27 checks (record renewed): setup +40.7 ps at
                                SS, hold +9.5 ps at FF, drop 0.256%, 92.82 mW (1.106 mW
                                leakage, 6.19 mW in the clock tree), port skew 10.1 ps, clock
                                slew 39.3 ps, coverage 99.95% / 99.87%, mutants 27 of 30 and
                                18 of 20
signoff-top             FAIL    SIGNOFF FAIL, 28 of 29 checks (record renewed); clocks: port
                                skew of ``clk`` 49.8 ps at SS, 47.4 ps at TT, 46.9 ps at FF
                                (limit 45.0 ps). The rest passes: setup +41.7 ps at SS, hold
                                +12.8 ps at FF, drop 1.242% (VDD) and 0.957% (VSS), 421.79 mW
                                with 0.700 mW of leakage and 8.45 mW in the clock trees,
                                crossings 19 of 19, coverage 99.88% / 99.83%, mutants 27 of 30
                                and 19 of 20, levels 1 of 1
scan chains, shift      pass    40 chains of 1,359 to 1,360 flops; 40 of 40 chains at the top
                                and 10 of 10 in a lane shift intact and in the described
                                order
four-state reset        pass    every control output known after reset, RTL and netlists
clock trees at SS       FAIL    the top's and the lanes' registers 319.1 to 384.4 ps, 65.4 ps
                                apart (own limit 45 ps): ``u_lane3``'s clock pin at 197.4 ps,
                                the others at 162.6 to 169.3 ps; the top's registers alone
                                44.4 ps, the lane's 25.0 ps
BIST                    pass    36 of 36 macros through the TAP on the final netlists; with a
                                stuck bit, macro 30 (lane 3, bank 6) and macro 34 (restore
                                buffer 0) each read 110 and the other 35 read 010
flat timing             pass    8 sessions, 363,112 cells; func and bist setup +31.0 ps at SS,
                                hold +13.2 ps at FF
spares                  pass    reach of every kind within its limit at both levels; the
                                ``vfmul`` fix's four spares within reach
SLVT, utilization       pass    8.0% placed, 8.4% of the final cells; 63.7% at scan insertion
clock trees at FF       FAIL    registers of both levels 208.5 to 260.2 ps, 51.7 ps apart
                                (``u_lane3``'s pin at 136.8 ps, the others 110.6 to 112.1 ps)
check tests             pass    0 of the project's own checks missed its bad case
test description        pass    regenerated from the final layouts
handoff                 pass    both levels' views checked; the lane's Liberty gives its 723
                                port slacks within 0.82 ps, the top's its 2,200 within 1.04 ps
test-handoff            pass    4 of 4 bad views refused
======================  ======  ===============================================================

``make signoff`` thus ended with three items failed, all from the top's clock tree.
The first run of R27 (commit 589208d) had passed the top's port skew at 43.3 ps, with its
lane pins at 190.0 to 194.7 ps by the flow's report; this run's lane differs in the
places of three lockup latches and the routes after them, and its lane views gave the
top's tree step a mean insertion of 170.9 ps at SS where the first run's gave 168.6 ps.
The tree step moves the input of each lane pin's leaf to the ancestor net, at most four
levels up, that brings the pin nearest its target (the top registers' mean less the
lane's insertion, about 166 ps here), and adds delay buffers to a pin that comes early.
With leaves of at most 25 um the tree is 6 to 15 levels deep, and none of ``u_lane3``'s
four ancestors was early enough: the step's log reads

.. code-block:: text

   pass 2: u_lane3 clock leaf on clknet_3_1__f__013427_, lane registers +32.3 ps from the registers' mean 341.5 ps
   u_lane3 clock pin: 0 delay buffers, lane registers 32.6 ps from the registers' mean

where the first run's found a net within 0.3 ps. A search that reaches higher in the
tree is the next thing to try. Why the port registers' branch came 13 ps after the
other registers' mean was not traced.

Not done
--------

* The top's clock tree: the lane pins' balance and the port branch (above) are open in
  ``signoff/pending`` (``clock_tree``, ``vpu_top:clocks``); no layout with a fix has run,
  so ``vpu_top`` is not signed off on this layout.
* The release runs were not started, and no release is declared.
* The stuck-bit runs inject a write-data bit held at 0, which reads like a stuck column;
  they do not model a single-cell fault.
* A power-up without ``trst_n`` is mended by construction only: every bench asserts
  ``trst_n`` at the start.
* The sequencer's unit bench still expects an overlap that review S1 made legal; it is
  listed in ``signoff/pending`` (``unit_bench_sequencer``), and no make target runs the
  unit benches.
* The first run's top sign-off passed 28 of 29 checks (``levels`` failed, since the lane
  had failed); its own checks were stopped once the second run started.
