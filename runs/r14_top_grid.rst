R14: bump straps, and the top's drop
====================================

The top's whole sign-off (R12) could not read the static drop: its power sources, one
point on M9 at each bump, lay on no wire. The grid generator drops a strap within 2 um of
another, so of the three 2 um straps that each net had around its bump column only the
two outer ones had been built, 5 um apart, with the bump between them. Each net now has
a strap centred on its bump column and a second one 5 um further out, every 25 um
(commit c15898d). The layout otherwise equals R13's: setup +26.3 ps, hold +9.7 ps, no
router violation (CI of a7d9b3e from a clean checkout, 21 minutes, CI GATE PASS).

``signoff run signoff/vpu_top.toml --only ir,grid,lvs,routing`` on it:

========  ================================================================  =======
Check     Report line                                                       Verdict
========  ================================================================  =======
grid      7 of 7                                                            PASS
lvs       7 of 7, 0 shorts                                                  PASS
routing   6 of 6                                                            PASS
ir        drop/VDD 6.0717 % (at most 1.8), 42.5 mV at u_lane0               FAIL
          (61.116, 63.788); drop/VSS 4.5616 %, 31.9 mV at u_lane3
========  ================================================================  =======

The worst drop lies in the middle of the lanes, which draw 96 mW each from the bumps
through M8 and then the 0.544 um M7 straps every 10.8 um onto their own M6 straps. That
M7 level is the narrow part of the path; a denser or wider M7 over the lanes (they carry
few signals there) is the next step. The first estimate (R08) had put the drop at 13%.

Own checks on this layout (``make checks`` items with the final views): scan chains pass
(40 chains of 1,345 to 1,346 flops, no hop over 30 um), SLVT 8.1% of the final cells,
flat timing passes in func and bist at SS and FF (setup +21.6 ps, hold +9.5 ps) and fails
in shift and capture (hold to -340.1 ps at SS), and the clock check reads 59.6 ps of skew
among the top's clk registers (limit 45 ps) where the flow's extracted report reads
27.1 ps.
