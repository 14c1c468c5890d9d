R16: both levels on the RTL of review S1, and the top's functional setup
=========================================================================

Both levels were rebuilt from the RTL of review S1 with the new lane grid (M4.W.3), the
top's new grid and the test-mode clocks of R15.

The lane routed clean at setup +17.6 ps and hold +10.1 ps in the flow's finish report,
67,355 cells (66,579 before S1).

The top's first build signed off (``--only slack,clocks,ir``) with shift and capture
passing at every corner for the first time, and the functional setup broken:

.. code-block:: text

   OPEN  slack   82 of 84 items passed
         fail setup/func/SS: -0.084731 ns, u_lsu.u_arbiter.vf_count[0] to
              u_lsu.u_load.beat_data[248]; 88 of 24897 endpoints miss, by 2.204 ns in all
         fail setup/bist/SS: the same
   figures: setup_slack_ns=-0.084731 hold_slack_ns=0.009637

The drop of that run (1.69% on VDD) does not count: the top takes each lane's power
from the lane's own sign-off run on the same GDS, which did not exist yet, so the lanes
drew nothing. It showed the next-worst spot though, the strip under the lanes (below).

Causes and fixes
----------------

The failing ends were the request ports of the L2 channels and paths inside the
load/store unit. Three things added up:

* The ready pins of the L2 channels come 450 ps into the cycle (360 ps for the result
  channel), and each selects the next state of several hundred registers of its request
  port through a few gates and a fanout tree of about 220 ps. The port budget counts from
  the registers' mean clock arrival, late, while the capturing registers are early, so
  the 5% early-late spread on both sides takes about 60 ps more. With hold now repaired
  in shift and capture as well, the repair could no longer trade those paths' hold
  margin for setup. Those 1,112 registers now take their clock one LVT buffer later
  (about 25 ps), inside the 45 ps window for registers on port paths.
* The ECO's buffering came back from the router worse than its estimate: three rounds
  took the extracted -39.0 ps to -94.1 ps, with a repair buffer driving 36 fF of wire
  into a BUFx2 (121 ps). The ECO now sizes only, and repairs slew only where it fails.
* Global routing in all three modes repaired less than in the functional mode alone in
  one trial (-52.1 against -25.1 ps), but more in another (-60.6 against -82.5 ps), so
  it stays in all three modes.

============================================  =============  ==========  =========
Trial from the same placement                 setup (flow)   TNS         hold
============================================  =============  ==========  =========
first build, ECO with buffering, three        -94.1 ps       -2,697 ps   +9.9 ps
rounds
ECO by sizing only                            -18.3 ps       -484 ps
ECO one round, margin 20 ps                   -33.6 ps       -1,655 ps
ready registers one buffer later, ECO by      +5.3 ps        0           +10.0 ps
sizing only
============================================  =============  ==========  =========

Strip under the lanes
---------------------

With the sign-off's instance powers and each lane at 95.6 mW, the flow's own analysis of
the first build read 2.39% on VDD, worst at a clock buffer in the 2.7 um strip under the
lanes: the lanes' halo cuts the straps over the strip, which reaches the grid only at the
channels, 122 um apart. The lanes' M7 straps now run on down over the strip to the die's
edge, with vias onto the strip's straps of their own net: 1.38% on VDD (worst in the
lanes) and 1.47% on VSS (worst at the strip's west end) in the same analysis.
