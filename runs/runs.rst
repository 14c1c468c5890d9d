Runs
====

One row a run that decided something; each has a record beside this file. Figures at
SS with 5% OCV and 27 ps of uncertainty. Slack before the clock tree is with ideal
clocks; hold is judged from the clock tree on.

=====  ======================================  ==============  ========  =========  ========  ===================  =====  ===============
Run    What                                    Stage reached   WNS       TNS        Hold      Overflow             DRC    Area
=====  ======================================  ==============  ========  =========  ========  ===================  =====  ===============
R01    lane synthesis at SLICES 4 and 2        synthesis                                                                  59,700 cells
R02    lane, first placement (SLICES 4)        placement       +27 ps    0                    12% of die > 100%           69% placed
R02    top, first placement                    placement       -128 ps   -761 ps              20% of die > 100%           86% band
R03    outline without SRAMs counted twice     placement                                                                  486.8 x 194.7
R04    top band, 21.6 um strip                 placement       +61 ps    0                    309 edges                   71 um band
R05    lane, final outline                     finish          +26.9 ps  0          +9.3 ps   0                    0      11,887 um2
R06    lane, clean checkout (716c6ad)          finish          +29.5 ps  0          +10.0 ps  0                    0      83.6% placed
R06    top, clean checkout (716c6ad)           placement       +29.4 ps  0                    1,500 edges at GRT          66.2% placed
R07    lane, whole sign-off                    sign-off        -51 ps    -52.5 ps   +4.4 ps                        0      14,063 um2 die
R08    lane, new power grid                    finish          +32.9 ps  0          +9.7 ps   0                    0      IR 0.22%
R09    lane, CI from a clean checkout          finish          +32.9 ps  0          +9.7 ps   0                    0      83.6% placed
R09    top, CI from a clean checkout           placement       +25.7 ps  0                                                66.4% placed
R10    top, lane pin slots, pairs on channels  detailed route  +13.8 ps  0          +10.0 ps  8.3% of die > 100%   0      489.1 x 195.8
R11    lane, whole sign-off (frozen RTL)       sign-off        +26.9 ps  0          +9.0 ps   0                    0      14,261 um2 die
R12    top, routed, whole sign-off             sign-off        +26.7 ps  0          +7.2 ps   0                    0      78,802 cells
R13    top, synchronizers chained, vias off    finish, checks  +26.3 ps  0          +9.7 ps   0                    0      80,345 cells
       the lanes' strap breaks (CI 95f0ae1)
R14    top, an M9 strap on each bump column    finish, checks  +26.3 ps  0          +9.7 ps   0                    0      80,345 cells
       (CI a7d9b3e)
R15    top grid and test-mode clocks, trials   sign-off,       -157 ps   -272 ps    -13.3 ps  0                    0      grid drop 1.38%
       on the R14 netlist                      some checks                          capture                               (own estimate)
R16    both levels on the RTL of S1, top       sign-off,       -84.7 ps  -2,204 ps  +9.6 ps   0                    0      86,542 cells
       functional setup                        some checks
R17    lane, whole sign-off (RTL of S1)        sign-off        +30.1 ps  0          +10.0 ps  0                    0      67,329 cells
R18    top, whole sign-off, release 1.0        sign-off        -38.9 ps  -7,620 ps  +8.9 ps   0                    0      86,951 cells
R19    lane, release run                       sign-off        +30.1 ps  0          +10.0 ps  0                    0      67,329 cells
R20    top trials: strays, pin order, hold     finish, checks  -233 ps                        2,073 DR faults      0      82,099 cells
       trim, chain 35 (none adopted)                           (S+E)                          (P)
R21    top, strays and hold trim adopted,      sign-off        +21.7 ps  0          +9.7 ps   0                    0      84,299 cells
       release run
R22    top clock tree trials A to E (none      detailed route  -7.7 ps   -7.7 ps    +10.3 ps  0                    0      81,771 cells
       adopted); E meets the own clock limits  (E)
R23    both levels, make signoff from a        sign-off        +21.7 ps  0          +9.7 ps   0                    0      84,299 cells
       clean checkout, release runs                            (top)                                                      (top)
R24    top clock tree: lane insertion from     finish (F)      +30.2 ps  0          +10.5 ps  0                    0      80,384 cells
       the lane's views, SLVT tree, trunk
       rule, ECO fixes; trials SL, L, a to c,
       F (adopted), F2
R25    release 1.1: make signoff from a        sign-off        +39.6 ps  0          +10.1 ps  0                    0      80,384 cells
       clean checkout, the top's release run                   (top)                                                      (top)
R26    release 1.2 candidate: spares and       sign-off        +39.7 ps  0          +13.4 ps  0                    0      82,543 cells
       decap, make signoff from a clean                        (top)                                                      (top)
       checkout (own clock check at SS
       fails); clock trials A to D
R27    three data faults mended, SRAM check    sign-off        +41.7 ps  0          +12.8 ps  0                    0      85,636 cells
       derate, stuck-bit BIST; make signoff                    (top)                                                      (top)
       from a clean checkout (top port skew
       and own clock checks fail)
R28    top clock tree: port branch and lane    sign-off        +30.2 ps  0          +13.2 ps  0                    0      82,805 cells
       pins from any ancestor net by taps;                     (top)                                                      (top)
       make signoff from a clean checkout
       (both levels pass; own clock check at
       SS fails)
=====  ======================================  ==============  ========  =========  ========  ===================  =====  ===============
