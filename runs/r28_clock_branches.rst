R28: the top's clock tree, port branch and lane pins balanced from any ancestor net
===================================================================================

R27's layouts failed one check of the top's whole sign-off, the port skew of ``clk``
at SS (49.8 ps against 45 ps), and the own clock check at SS and FF (65.4 and 51.7 ps
against 45 ps). Both came from the step of the top's clock tree that balances the two
kinds of sink which the tree builder times without what lies below them: the input of
the north port registers' branch buffer, with its own subtree below, and each lane's
clock pin, with the lane's tree behind it. This run changes that step alone (commit
271acff) and lays out both levels again from a clean checkout.

Cause
-----

On R27's placement the step's log and the tree's reports showed:

* The port branch buffer hung on a leaf net of its own (``clknet_leaf_4``), so its 702
  registers came one subtree later than the others: 21 ps at the tree step, 24 ps on
  the routed layout at SS (``reports/11_clock_groups.txt``: 354.8 ps against 330.9 ps).
  Sign-off's 2,154 port registers hold these 702, 603 registers that the ready pins
  steer (one buffer later on purpose) and 821 on ordinary leaves, so the branch's
  offset widened the group's spread.
* The lane step searched four ancestor levels of each lane's leaf. ``u_lane3``'s leaf
  hangs on a level-3 net; its higher nets lie 200 to 265 um from its pin, and hung
  directly their wire moved the other registers' mean by more than 3 ps, which the step
  refuses.

Trials at the tree step
-----------------------

Each trial ran the top's tree step on R27's placement (copies of R27's build; the step
takes about a minute) and was judged by its log, which gives each branch's registers
against the other registers' mean at SS. Trials 3 and 4 are kept as differences in
``runs/r28_clock_trials.diff``.

=====  ==========================================  =======  ======  ======  ======  ======
Trial  Change                                      port     lane0   lane1   lane2   lane3
=====  ==========================================  =======  ======  ======  ======  ======
1      search up to the root, hung directly        +31.6    -1.6    +1.6    -1.6    +34.8
2      off its first net a branch hangs from a     -2.5     +17.0   -3.9    +0.4    +27.4
       tap beside the net's driver; 3 ps guard
       on the mean from the branch's first net
3      lane pins left out of the builder, hung     -1.3     +20.6   +1.5    +28.8   +72.2
       afterwards by taps and repeaters
4      as 2 with repeaters, the mux's net          +19.6    -0.4    +1.8    -0.4    +24.7
       allowed, guard on the sampled spread
adopt  as 2 with a repeater every 100 um           -0.9     +17.0   -3.9    -3.6    +27.4
=====  ==========================================  =======  ======  ======  ======  ======

Figures in ps after the step's delay buffers. In trial 3 the builder's tree came 33 ps
faster (other registers' mean 305 ps), and no lane could then reach its target: from
the root's net the lanes came 20 to 72 ps late, from the clock mux's net up to 45 ps,
and a tap there moved every register by 6.6 ps, since the mux is weak. In trial 4 the
spread guard refused the nets that brought the port branch to time (the sampled spread
rose from 31.9 ps to 49.7 ps on them). Trial 2 with repeaters was adopted: the port
branch comes to time; ``u_lane0`` and ``u_lane3`` stay late, since every higher net is
later for them (their pins lie 100 and 265 um from the root buffer) or moves the other
registers.

Result: make signoff from a clean checkout
------------------------------------------

``make signoff SIGNOFF_RECORD=--record`` ran once, in one call, on a fresh clone of commit
271acff with an empty home folder and a build folder of its own (12:31 to about 15:05).
The lane's final DEF is ``f2b86184802b1925``, the same bytes as R27's, since the step's
change touches the top alone; the top's final DEF is ``5249cc9e09200141``.

The top's whole run within it passed every check of the layout but failed the sign-off's
check of the pending list: nothing failed any more under the row ``vpu_top:clocks`` (port
skew), which R27 had listed. The run was stopped during its DRC, the row was removed
(commit 9bb09c5), and the top's whole run was run again on the same layouts, alone among
sign-off runs, with ``--record`` (73 minutes), while ``make signoff`` went on with the own
checks.

======================  ======  ===============================================================
Item                    Result  Figure
======================  ======  ===============================================================
route-lane, route-top   pass    both levels to GDS; 0 router violations
signoff-lane            pass    SIGNOFF PASS, 27 checks (record renewed), the figures of R27:
                                setup +40.7 ps at SS, hold +9.5 ps at FF, drop 0.256%
signoff-top             FAIL    first run: the pending row ``vpu_top:clocks`` with nothing
                                failing under it; stopped
signoff-top, again      pass    SIGNOFF PASS, 29 checks (record renewed): setup +30.2 ps at SS
                                (``l2_st_req_ready`` into the store port's entries), hold
                                +13.2 ps at FF, port skew of ``clk`` 33.8 ps (limit 45 ps),
                                clock slew 29.2 ps, drop 1.142% (VDD) and 1.006% (VSS),
                                421.45 mW with 0.682 mW of leakage and 8.31 mW in the clock
                                trees, 82,805 cells, coverage 99.88% / 99.83%, mutants 27 of
                                30 and 19 of 20, crossings 19 of 19, levels 1 of 1
scan chains, shift      pass    40 chains of 1,359 to 1,360 flops; 40 of 40 chains shift
                                intact and in the described order
four-state reset        pass    every control output known after reset
clock trees at SS       FAIL    the top's and the lanes' registers 325.2 to 377.5 ps, 52.3 ps
                                apart (own limit 45 ps); the top's registers alone 326.3 to
                                371.7 ps (45.4 ps); the 2,126 north port registers 324.2 to
                                357.7 ps, 1.2 ps after the other registers' mean; lane pins
                                at 183.2, 163.9, 163.2 and 190.5 ps against about 165 ps
clock trees at FF       pass    registers of both levels 209.6 to 254.4 ps, 44.9 ps apart
BIST                    pass    36 of 36 macros on the final netlists; a stuck bit fails its
                                own macro alone, in a lane bank and in a staging buffer
flat timing             pass    8 sessions, 360,281 cells; func and bist setup +31.0 ps at SS,
                                hold +13.3 ps at FF
spares                  pass    reach of every kind within its limit at both levels
SLVT, utilization       pass    8.0% placed, 8.8% of the final cells; 63.7% at scan insertion
check tests             pass    0 of the project's own checks missed its bad case
test description        pass    regenerated from the final layouts
handoff                 pass    the lane's Liberty gives its 723 port slacks within 0.82 ps,
                                the top's its 2,200 within 1.02 ps
test-handoff            pass    4 of 4 bad views refused
======================  ======  ===============================================================

The top's setup at SS fell from +41.7 ps (R27) to +30.2 ps on the same path: with the port
branch at the other registers' mean, fewer of the registers that the ready pins steer
come early enough to take their buffer (105 of 1,112 at the tree step, against 603 in
R27), so fewer of them gain its 25 ps.

Not done
--------

* The own clock check at SS fails (``clock_tree`` in ``signoff/pending``): ``u_lane0``
  and ``u_lane3`` come 18 and 26 ps late, and the top's registers alone span 45.4 ps.
  A clock root nearer the die's middle, or a later register tree within the 400 ps
  limit, was not tried.
* No ``.ci/run`` dry run of 271acff or later was made; the make signoff above ran the
  same flow in the same environment.
* The release runs were not started, and no release is declared.
