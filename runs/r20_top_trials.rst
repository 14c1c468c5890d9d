R20: the top's functional setup, a fourth round of trials, and chain 35
=======================================================================

Trials on scratch copies of the build, from the flow of release 1.0 (commit d10db40)
with the changes below; none of them reached a layout better than release 1.0's, so
none is in the flow as tried here. R21 then adopted a narrower form of two of them (stray
registers only, and the hold trim) with the chain 35 fix, and signed the top off. The changes are kept in
``runs/r20_flow_trials.diff`` (a record, applied nowhere; ``git apply`` takes it).

Causes read off R18
-------------------

* **A stray flop.** The worst path of R18 (-38.9 ps) ends on
  ``u_lsu.u_arbiter.u_store_port.used[1]``, which global placement left at the west edge
  of the die (x = 0.05 um, y = 76.9 um), 267 um from the median of the cells on its nets
  and 76 um from the nearest of them. Its neighbours stand at x = 106 to 186 um in the
  band. The path runs 150 ps through repair buffers out to it and back. Detailed
  placement and every later stage kept it there. Of the top's 11,793 flops, 12 lay more
  than 100 um from the median of their neighbours after global placement; the lane has
  none past 50 um.
* **Over-repaired hold.** Paths from ``l2_ld_rsp_data`` into ``rsp_data`` (-24.9 ps) and
  from ``scan_in[24]`` into ``u_lsu.u_load.beat_data[201]`` (-28.5 ps) carry 8 to 11 hold
  buffers and keep 92 to 133 ps of hold slack at FF in every mode.
* **The store port's reach.** The store port's control sits beside the load port
  (x = 165 um), coupled to it by the older-request counts, while its 656 entry and skid
  registers spread from x = 124 to 482 um under the store pins; the ready pin
  (x = 313.7 um) steers them all.
* **The flow's port reference.** At global routing the flow's SDC took the input delays'
  reference at 514 to 520 ps (an SRAM clock pin), 80 to 100 ps after the registers,
  where sign-off's mean arrival came at 435 ps, so the flow's figures on input paths are
  not sign-off's.

Trials
------

======  ======================================  ======================================================
Trial   Change                                  Result
======  ======================================  ======================================================
E       hold buffers with spare hold removed    on R18's routed top: 893 of 3,620 hold buffers on
        in the ECO (worst hold through each     paths under 30 ps went; the sizing round was taken
        kept above a buffer's fast delay plus   back, the second resized 8,029 cells and routed
        10 ps, over every mode and corner)      16,949 nets again, with 3,993 router violations at
                                                81%; stopped
P       load response before the load request   placement +65.1 ps, global route -40.8 ps (TNS
        on the north edge, so that the L2       -2.19 ns, R18 -47.7 ps and -4.93 ns) in the flow's
        handshakes stand together               figures; detailed routing left 2,073 violations,
                                                shorts on M6 over the restore pair (x = 200 to
                                                240 um), and extraction refused the layout
P+S     as P, and strays moved (below)          global route -75.0 ps; 1,195 router violations
S+E     strays moved after global placement:    616 and 95 cells moved in two passes (used[1] among
        a cell over 50 um from the median of    them); placement +68.3 ps, global route 0.0 ps and
        its neighbours and over 30 um from the  TNS 0 in the flow's figures; detailed routing
        nearest; hold trim in the ECO; the      clean, but detours in the band (x = 227 to 270 um,
        stitch's edge rule (below)              y = 185 um) left nets with 620 ps of slew, and the
                                                ECO's buffers on them ended at -233.4 ps (a 60.6 fF
                                                detour into a restore buffer's address pin)
======  ======================================  ======================================================

The stray pass is right at the flop that it was made for, but moved some 600 synthesis
buffers into the middle of the band as well, where the routing detoured. A next attempt
would move registers only (their tie cells and scan muxes follow), and keep the ECO's
hold trim but run no buffering repair on routed nets.

Chain 35
--------

Cause: the stitch took the edge of a flop from its cell alone, so ``u_tap.tdo``, an
asynchronous set and reset flop clocked through an inverter, counted as rising-edge. It
stood in mid-chain between rising flops, behind a latch clocked like the flop before it
and ahead of a latch clocked like itself, which held a bit of its own: 1,358 stages
against 1,357 counted.

Fix (in the diff): the edge comes from the cell and the inverters on the clock's way
from its root; a falling-edge flop goes to the head of its segment behind a latch clocked
like the rising flop before it, so that it counts one stage; the latch behind it, where
the clock changes, is clocked like the flop after it; the hop pass puts no latch next to
a falling-edge flop. On the S+E trial's final netlist ``make checks-scan-shift`` passed:
40 of 40 chains shift intact and in the described order, chain 35 in 1,357 stages. It
is not in release 1.0, whose layouts it would change.
