R22: the clock trees against the own spread and insertion limits
==================================================================

Trials on scratch copies of R21's placed top (``6_detail_place``, flow of commit
3576a7a), from the clock tree on, at 3 or 4 threads. Release 1.0 keeps R21's layout, so
none of them is in the flow; trial E meets both limits and is recorded for the next
release in ``runs/r22_clock_trials.diff`` (a record, applied nowhere; ``git apply``
takes it).

Causes read off R21
-------------------

The own clock check (``make checks-clock``, extracted arrivals without derates) fails at
SS on R21's final layouts with a spread of 57.7 ps over the ``clk`` registers of both
levels (limit 45 ps) and an insertion of 430.0 ps (limit 400 ps).

* **The lanes come early.** The tree step sets each lane's ``clk`` pin to the top
  registers' mean less the lane's insertion, which it reads from the lane's own final
  report: 185.6 ps at SS. That report times the lane behind the input driver of the
  lane's SDC (a ``BUFx4``), which adds about 20 ps. In place, the lane pin is driven by a
  ``BUFx16f`` leaf, and the lane's registers sit 164.8 ps behind it (the figure of its
  timing view and of the own check). So the four lane pins (214.7 to 235.6 ps) come 7 to
  27 ps before balance, and the lane registers start at 372.4 ps against the top's 397.3
  ps.
* **The top's tree is deep.** The path from ``clk`` to a top register passes a
  ``BUFx24`` beside the pin (28 ps), the core clock mux (an ``AO22x2`` in RVT, 44 to 47
  ps), the root ``BUFx24`` (30 ps) and 9 to 11 levels of LVT buffers of 25 to 45 ps
  each: 397.3 to 430.0 ps. The clock pin stands at x = 153.8 um on the north edge, 335
  um from the die's east end.
* The 22 registers behind the L2 ready pins that take one buffer more are north port
  registers (up to 437.4 ps), which neither failing figure counts. The pending row had
  named them as the cause, which was wrong; the row now gives the causes above.

Trials
------

======  ======================================  ======================================================
Trial   Change                                  Result
======  ======================================  ======================================================
A       lane insertion taken as the lane is     finish: lane pins 235.1 to 242.4 ps; flat spread
        timed in place (164.8 ps at SS, 104.2   38.3 ps (pass), insertion 394.8 to 431.1 ps (fail);
        at FF); a lane still early after its    the flow's setup +30.2 ps and hold +9.9 ps (R21
        leaf is placed gets buffers ahead of    +18.4 and +9.8)
        that leaf, each sized to bring it
        nearest its target
B       A, and the core clock mux moved to the  clock tree, before repair: registers' mean 421.8 ps
        middle of the box round its sinks       (A 413.3), up to 455.4; the trunk from the pin to
        (from x = 140.1 to 244.1 um)            the mux grows by what the branches lose; stopped
C       A, and leaf clusters of at most 32      clock tree, before repair: 628 leaf buffers (A 520),
        sinks within 40 um                      mean 450.2 ps; stopped
D       A, and the three clock muxes in SLVT    clock tree, before repair: mean 408.7 ps, up to
                                                423.3 ps. Its routed run is void: two stages of it
                                                ran at once in its folder, and the later ones read a
                                                database with the RVT mux
E       D, and the top's tree cells in SLVT     clock tree: mean 347.9 ps; detailed route, extracted:
        (its buffers, root, leaves, the port    top registers 332.3 to 365.0 ps, lane pins 178.9 to
        branch, the SRAM leaves and the lane    189.4 ps, flat 332.3 to 370.5 ps, spread 38.2 ps;
        delays); the lane's tree stays LVT      ``checks-clock`` passes at SS and FF; the flow's
                                                setup -7.7 ps and hold +10.3 ps at detailed route
                                                (R21 -9.0 and +10.1 there); 81,771 top cells (R21
                                                84,182), SLVT 22.4% of them (24.6%). On the
                                                extracted layout the ECO inserted 180 hold
                                                buffers (R21: 8); its second round routed 3,356
                                                nets again and ended with 55 router faults (at 3
                                                and at 4 threads), and extraction refused the
                                                layout
======  ======================================  ======================================================

Trial E is the fix: the SLVT tree takes 60 ps off the top's insertion. The lane pins
then come 3 to 20 ps late at the tree step (4 to 14 ps once routed) instead of early,
which the whole spread still absorbs. The lane insertion was given to the trials by hand, from the
own check's extracted lane arrivals; in the flow the lane's view step, which times the
lane without the input driver, would write it for the top.

Not done
--------

* E's ECO round and a final layout: its reroute left 55 router faults (20 shorts, 28
  against the LEF's extended rules, 7 spacing faults, in the band at y = 143 to 196 um),
  whose cause was not read. The 180 hold buffers say that hold at FF moved with the
  faster tree; which paths they sit on was not read either.
* No sign-off run, flat timing or power figure on any trial. Adopting E changes the
  top's layout, so it needs the top's whole and release runs again (about three and a
  half hours with the own checks), which did not fit beside the clean-checkout
  ``make signoff`` of release 1.0.

Corrected in R24
----------------

The comparison of E's 180 hold buffers with R21's 8 was wrong: 8 was R21's second ECO
round, and its first inserted 120. R24 gives where E's buffers end and what stopped its
ECO round.
