R02: first full-size placements of both levels
==============================================

The first placements ran at full size at SS, 900.9 ps, with scan flops, 5% OCV and 27
ps of uncertainty, the lane at SLICES = 4 (RTL of 16:35) and the top with the lanes as
macros (RTL of 16:55). Timing is at detailed placement with ideal clocks.

=====================  ========  ========  ============  ===============================
Run                    WNS       TNS       Utilization   Routability estimate
=====================  ========  ========  ============  ===============================
lane, 138 x 178 um     +27 ps    0         69%           12% of the die over 100%
top, 617 x 247 um      -128 ps   -761 ps   86% (band)    20% over 100%, worst 2,305%
=====================  ========  ========  ============  ===============================

Before repair the lane's late paths were all inside the slices (FMA product to
magnitude -78 ps, conversion normalisation -57 ps); repair closed them by Vt swaps.

The top had two kinds of fault. The worst paths were handshakes that went from one lane
through the top and back to all four lanes in one cycle::

    u_lane3/imp_ready -> vpu_lsu (AND of four) -> u_lane0/imp_valid   -128 ps, 463 um
    u_lane3/uop_ready -> vpu_sequencer          -> u_lane0/uop_valid   -95 ps, 515 um
    u_core_reset_sync -> u_lane3/rst_n                                  -61 ps, 360 um

No amount of buffering closes a 900 um round trip in 900 ps, so the RTL changed: the
top now registers the AND of the lanes' ready, which are themselves flops that count
two free entries, and each lane's reset leaves a pipeline flop beside it. The second
fault was congestion. Global placement filled the 5.4 um channels between the lanes with
logic, and the band had no rows under the staging buffers for horizontal buses; the
worst global-routing cell was at 2,305% at the mouth of the channel between lanes 1 and
2. The channels got soft blockages and the band a strip of rows under the buffers
(run R04).

Not checked: hold, and anything after placement.
