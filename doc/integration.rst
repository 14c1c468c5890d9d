Kilim-VPU integration
=====================

Kilim-VPU goes into the core as one hard block of 489.132 x 195.75 um (95,748 um2),
2.5:1 with its long side north, in the slot beside the L2. Its four lanes stand in a row
along the south. A band 71.01 um tall along the north holds the port registers, the
sequencer, the context engine with its four staging buffers and the load/store unit.
Every wide interface enters on the north edge in the core's order, and the configuration
ring, the TAP and the scan ports are on the south edge. What the ports do is specified in
Kilim-VPU interface. This document gives what the core's floorplan, clock tree, power
network and timing must know about the block.

The figures here come from R28, the clean-checkout ``make signoff`` of commit 271acff.
Both its lane and its top pass the sign-off command's whole run; the own clock check at
SS misses its limit (open items, at the end). Release 1.1 (R25) is the last release
declared; its figures are in its run record. The open items are
listed at the end, and every measured figure names the run in ``runs/`` that gave it.

Pins
----

Every signal pin is an M5 shape of 0.024 x 0.216 um on the outline, centred on an M5
track (a 48 nm grid offset by 12 nm). The east and west edges carry no pins. The supply
pins are the ends of the M9 straps on the north and south edges (see Power).

North edge
~~~~~~~~~~

The 919 north pins are spread evenly between x = 2.0 um and 487.1 um, one every 0.528 um.
Ports follow the core's order below, west to east, and each bus is in ascending bit
order with bit 0 westmost. The x columns give the centres of a port's first and last
pin in the final layout.

======================  ===  ====  ========  ========
Port                    Dir  Bits  x west    x east
======================  ===  ====  ========  ========
``op_valid``            in   1     2.268
``op_ready``            out  1     2.796
``op_data``             in   128   3.324     70.380
``ctx_valid``           in   1     70.908
``ctx_ready``           out  1     71.436
``ctx_save_base``       in   40    71.964    92.556
``ctx_restore_base``    in   40    93.084    113.628
``ctx_fresh``           in   1     114.156
``ctx_spill_busy``      out  1     114.684
``ctx_spill_done``      out  1     115.212
``res_valid``           out  1     115.740
``res_ready``           in   1     116.268
``res_data``            out  64    116.796   150.060
``res_status``          out  6     150.588   153.228
``clk``                 in   1     153.756
``rst_n``               in   1     154.284
``l2_ld_req_valid``     out  1     154.812
``l2_ld_req_ready``     in   1     155.340
``l2_ld_req_addr``      out  40    155.868   176.460
``l2_ld_rsp_valid``     in   1     176.988
``l2_ld_rsp_ready``     out  1     177.516
``l2_ld_rsp_data``      in   256   178.044   312.684
``l2_st_req_valid``     out  1     313.212
``l2_st_req_ready``     in   1     313.740
``l2_st_req_addr``      out  40    314.268   334.812
``l2_st_data``          out  256   335.340   469.980
``l2_st_mask``          out  32    470.508   486.876
======================  ===  ====  ========  ========

South edge
~~~~~~~~~~

Each chain's two pins lie under the middle of the lane that the chain enters, 20 pins a
lane, alternating ``scan_in[c]`` and ``scan_out[c]``. The ring, TAP and test pins share
the rest of the edge in the order below, which splits the two ring buses into runs
between the scan groups.

=================================  ====  ====  ========  ========
Pins                               Dir   Bits  x west    x east
=================================  ====  ====  ========  ========
``ring_clk``                       in    1     3.852
``ring_rst_n``                     in    1     7.548
``ring_in_valid``                  in    1     11.244
``ring_in_ready``                  out   1     14.940
``ring_in_data[8:0]``              in    9     18.636    48.252
``scan_*`` of chains 0 to 9        both  20    51.612    70.620
``ring_in_data[36:9]``             in    28    73.884    170.604
``scan_*`` of chains 10 to 19      both  20    173.868   192.876
``ring_in_data[47:37]``            in    11    196.140   231.948
``ring_out_valid``                 out   1     235.548
``ring_out_ready``                 in    1     239.148
``ring_out_data[14:0]``            out   15    242.700   292.860
``scan_*`` of chains 20 to 29      both  20    296.124   315.132
``ring_out_data[42:15]``           out   28    318.396   415.116
``scan_*`` of chains 30 to 39      both  20    418.380   437.388
``ring_out_data[47:43]``           out   5     440.748   455.580
``tck``                            in    1     459.276
``tms``                            in    1     463.020
``tdi``                            in    1     466.716
``tdo``                            out   1     470.412
``trst_n``                         in    1     474.156
``scan_clk``                       in    1     477.852
``test_mode``                      in    1     481.548
``scan_en``                        in    1     485.292
=================================  ====  ====  ========  ========

Clocks
------

==============  ==========  ===============================================  ==============================
Clock           Period      Domain                                           Tree at SS (FF), final layout
==============  ==========  ===============================================  ==============================
``clk``         0.9009 ns   everything but the ring node and the TAP,        port registers 333.6 ps
                            lanes included                                   (219.1 ps); registers of
                                                                             both levels 325.2 to
                                                                             377.5 ps (209.6 to 254.4)
``ring_clk``    10 ns       ring node and the ring copy of ``CONFIG``        own tree, not balanced to clk
``tck``         20 ns       TAP controller and its data registers            own tree, not balanced to clk
``scan_clk``    10 ns       every flop in scan shift and capture             through the three clock muxes
==============  ==========  ===============================================  ==============================

The three functional clocks are asynchronous to each other and meet only at
synchronizers and handshakes inside the block. The port budgets below count from the
mean clock arrival at the north port registers, not from the ``clk`` pin. The core's
tree should therefore treat ``clk`` as a sink with an insertion delay of 333.6 ps at SS
and 219.1 ps at FF (R28: the sign-off's mean arrival at the port registers, with
derates), so that the core's flops on these channels are clocked together with our port
registers, which spread 33.8 ps about that mean, within the sign-off's 45 ps. The
registers of both levels lie between 325.2 and 377.5 ps at SS (extracted, without
derates), 52.3 ps apart, over the own limit of 45 ps (open item ``clock_tree``), and
44.9 ps apart at FF. Inside the block the lanes' clock pins are reached early, by the
lane's own insertion delay (171.2 ps at SS, 110.2 ps at FF), so that the lanes'
registers come out with the top's: ``u_lane1`` and ``u_lane2`` at 163.9 and 163.2 ps at
SS, while ``u_lane0`` and ``u_lane3`` come at 183.2 and 190.5 ps, 18 and 26 ps
late. The clock pin keeps its place.

With ``test_mode`` = 1 a clock mux at the root of each domain selects ``scan_clk``, so
every flop, the lanes' included, runs on ``scan_clk``, and the reset synchronizers are
bypassed so that the reset pins drive the flops directly. ``scan_en`` = 1 shifts the 40
chains. In functional operation both pins must be held low, and the sign-off's
functional modes take them as constants.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in
its own domain. The core domain leaves reset one cycle after its synchronizer, because
the top's logic and each lane have one more reset flop placed next to them. While a
domain is in reset its ports accept nothing and its valid and ready outputs are low, and
the first transfer may come in the first cycle after release. ``trst_n`` must be
asserted at power-up, because the TAP has no power-on reset of its own. The full rules
are in Kilim-VPU interface, section Resets. For integration, a reset of one domain alone
does this:

===============  ====  ==========================================================================
Reset            Edge  Effect of this reset alone
===============  ====  ==========================================================================
``rst_n``        N     Clears the operations in flight, vtype, vl, the register tags, the FP
                       flags not yet reported, the core copy of ``CONFIG`` and the counters,
                       and leaves every group restored and dirty, so the first switch after it
                       spills all eight groups. The L2 must reset this unit's port with the
                       same reset and drop every load response still owed, because the load
                       channel has no tag. A ring request in progress is answered with the
                       error bit. A BIST run in progress stops, ``BIST_STATUS`` reads ``000``,
                       and the macro's contents are undefined. The reset itself starts no BIST
                       run.
``ring_rst_n``   S     Clears the ring node and the ring copy of ``CONFIG`` and drops any message
                       in the node. ``ring_in_ready`` is low during the reset. The core domain,
                       its copy of ``CONFIG`` included, runs on unchanged.
``trst_n``       S     Puts the TAP in Test-Logic-Reset with IDCODE selected. A BIST run in
                       progress completes on its own within 2,600 ``clk`` cycles.
===============  ====  ==========================================================================

Inside the block the path from each reset pin to its synchronizer is bounded, counted
from the pin, to 900.9 ps for ``rst_n``, 4,900.9 ps for ``ring_rst_n`` and 8,900.9 ps
for ``trst_n``. The release has no hold relation to the clock.

Port budgets
------------

The block assumes the following budgets. An input delay is the time the core's logic and
wires take after the clock edge at our port registers, and an output delay is the time
the core needs before the next edge. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and
every output sees 10 fF.

=========================================  ====  ============  =========  ==========
Ports                                      Edge  Clock         Input      Output
=========================================  ====  ============  =========  ==========
``op_*``, ``ctx_*``, ``res_*``             N     ``clk``       360 ps     360 ps
``l2_*``                                   N     ``clk``       450 ps     450 ps
``ring_*``                                 S     ``ring_clk``  4 ns       4 ns
``tms``, ``tdi``, ``trst_n``, ``tdo``      S     ``tck``       8 ns       8 ns
``scan_*``, ``test_mode``, functional      S     ``clk``       360.4 ps   360.4 ps
every port in shift and capture            N, S  ``scan_clk``  4 ns       4 ns
=========================================  ====  ============  =========  ==========

Hold is checked with a minimum delay of 0 on every port. ``tdo`` leaves a falling-edge
flop, so the next device on the chain takes it on the rising edge of ``tck``. Every
output of the block leaves a flop. Every north input is captured by a flop next to its
pin, but several pass through logic first, as the next section shows.

Inputs with logic before their first register
---------------------------------------------

A port whose outputs leave flops must know within the cycle whether its transfer took
place, so the three north ready inputs (``res_ready``, ``l2_ld_req_ready`` and
``l2_st_req_ready``) select the next state of their channel's registers, and so do the
valid inputs ``op_valid``, ``ctx_valid`` and ``l2_ld_rsp_valid``. A second register
stage would change what ready means at the pins. The L2 request ports compute the next
state for each outcome from their own registers, so there the pin only selects. The
table counts the cells from each pin to its first register in the synthesized netlist.

=========================  ======  =========  ==================================================
Input                      Levels  Registers  What it drives
=========================  ======  =========  ==================================================
``res_ready``              6       356        the result register's next state, the bypass and
                                              the pop of the result queue
``l2_ld_req_ready``        4       95         the load request port's entry and skid, and the
                                              store port's count of older loads
``l2_st_req_ready``        6       671        the enables of the store request port's 328-bit
                                              entry and skid, and the load port's count
``op_valid``               7       11         the beat count and slot state of the operation
                                              input
``ctx_valid``              7       276        the switch handshake and the hold that stops
                                              ``op_ready`` and the sequencer
``l2_ld_rsp_valid``        3       2          the response ready of the next cycle
``op_data``                5       547        bit 1 (a second beat follows) and the beat
                                              multiplexer in front of the input slots
``ctx_fresh``              3       91         the choice of header at a switch
=========================  ======  =========  ==================================================

``ctx_save_base`` and ``ctx_restore_base`` pass only the load-enable multiplexer of their
flops, because the kit's flops have no enable, and ``l2_ld_rsp_data`` enters its flops
directly. The worst core-clock setup paths of the top start at the L2 channels' store
ready pins and meet their 450 ps budget with 30.2 ps to spare at SS (R28: from
``l2_st_req_ready`` into the store port's registers). On the south edge
``ring_in_valid``, ``ring_out_ready`` and ``tms`` also pass a few cells, within budgets
of 4 and 8 ns.

Power
-----

Bumps
~~~~~

The block takes its supply from 40 bumps on a 50 um checkerboard over its whole area,
VDD and VSS alternating along each row and from row to row, with the south-west bump
VDD. Each bump lands on an M9 strap of its own net. The drop analysis holds every bump
at its ideal voltage, so the core's bump map must place a bump of the named net at
each point below, and the drop of the package and of the network ahead of the bumps is
outside the block's figures.

============  ======================================  ======================================
Row y (um)    VDD bumps, x (um)                       VSS bumps, x (um)
============  ======================================  ======================================
24.2, 124.2   29.2, 129.2, 229.2, 329.2, 429.2        69.2, 169.2, 269.2, 369.2, 469.2
74.2, 174.2   79.2, 179.2, 279.2, 379.2, 479.2        19.2, 119.2, 219.2, 319.2, 419.2
============  ======================================  ======================================

Grid
~~~~

The top's grid (specification, section Power and drop budget, derives it):

=======  ==================================================  ====================================
Layer    Straps                                              Use
=======  ==================================================  ====================================
M1, M2   0.018 um rails on every row (0.27 um)               standard-cell rails
M5       0.12 um, a VDD and VSS pair every 5.4 um            the band's cells, and every 2.7 um
                                                             over the staging buffers
M6       0.288 um pairs every 10.8 um                        the band's cells
M7       0.544 um, a VDD and VSS pair every 10.8 um over     the band; over each lane and the
         the band, every 2.7 um over the lanes and the       strip under it, the lane's own M6
         strip under them                                    straps, which are its supply pins
M8       2 um, east to west, VDD and VSS alternating         spreads the bump current onto M7
         every 3 um
M9       2 um, north to south, VDD and VSS alternating       from the bumps
         every 3 um, VDD straps on the VDD bump columns
=======  ==================================================  ====================================

M8 and M9 carry supply only and run to the outline on every side, where the M9 straps
end as the block's VDD and VSS pins. Each bump is taken as a 16 x 16 um pad joined to
every M9 strap of its net below it (two or three), and the drop analysis feeds it at
points 2 um apart along those straps under the pad. Inside a lane the grid is the
lane's own, with rails on M1 and M2, M5 pairs every 2.7 um and M6 straps every 5.4 um.

Current and drop
~~~~~~~~~~~~~~~~

On the workload run the whole block draws 421.4 mW at TT (R28), of which each lane counts
the 92.8 mW of its own run and each staging buffer 3 mW. At 0.7 V, the supply of the
drop analysis, that is 603 mA a rail, 30.1 mA a bump on average, and 753 mA and 37.7 mA
a bump at 1.25 times that power. The bumps over the lanes carry more than those over the
band; the current of each bump was not read out of R28.

The limit of 3% per rail at 1.25 times the workload's power is 2.4% at the workload's
power, and since the drops of the two levels add, the block shares it out:

============  ======================  ==============  =========================================  ======
Level         At workload power       At 1.25 times   Measured at workload power                 Run
============  ======================  ==============  =========================================  ======
lane          0.6% (4.2 mV)           0.75%           0.256% (1.79 mV)                           R28
top           1.8% (12.6 mV)          2.25%           1.142% VDD (8.0 mV), 1.006% VSS (7.0 mV)   R28
block         2.4% (16.8 mV)          3.0%
============  ======================  ==============  =========================================  ======

The lane's drop is measured from its own M6 straps held ideal, and the top's from the
bumps to the lanes' straps and the band's cells. The worst top drop for VDD lies on
``u_lane0``'s supply at (61.2, 63.8 um), and for VSS in the band at (266.3, 176.6 um),
R28.

Routing layers and keep-outs
----------------------------

===========  ==================================================================
Layers       Use inside the block
===========  ==================================================================
M1 to M6     signals and supply inside each lane, and in the band
M7           the top's signals, over the lanes included (51,015 um in R14), and
             the supply straps onto the lanes
M8, M9       supply only, over the whole outline (no signal wire in R14)
===========  ==================================================================

The block's signals stay on M7 and below, and M8 and M9 hold only its supply mesh,
which covers the whole outline. Inside the block the lanes and the staging buffers have
a halo of 1.35 um without rows, and the floorplan check holds every cell 1.3 um away
from them. The channels between the lanes (5.4 um) and the gaps beside the outer lanes
(2.69 um west, 2.82 um east) hold no rows, so only the top's M7 crosses them. The strip of rows under
the lanes (2.7 um) takes only the buffers of the south pins and the lockup latches in
front of the lanes' scan inputs.

Views
-----

``make handoff`` builds, for both levels, the merged GDS (lanes included), the LEF
abstract, Liberty at SS, TT and FF (each written in a session of its own, from an SDC
without drivers), the netlist with scan, the SPEF and the SDC of each mode, and checks
them as an integrator would use them: LEF against GDS, each Liberty against the routed
block's port slacks within 2.5 ps, and the netlist, SPEF and SDC against the routed
block. The flow extracts with one set of RC rules, so one SPEF serves every corner. The
scan chains are 40 chains of 1,359 to 1,360 flops (R28), chain c made of its top segment
followed by lane c div 10's chain c mod 10; ``doc/test.rst`` gives their order.

Spare cells and metal-only changes
----------------------------------

Both levels carry groups of spare cells, so that a logic fix after the base layers are
on masks can be made in metal and vias alone. Each
group holds, in SLVT, three ``INVx2``, two ``BUFx2``, three ``NAND2x1``, three
``NOR2x1``, two ``AND2x2``, two ``OR2x2``, one ``AOI22x1``, one ``OAI22x1``, one
``AO22x1`` (a 2:1 mux with one of the inverters on its select) and one scan flop
``SDFHx1``, with every input on one of two ``TIELOx1`` and every output open. Each lane
holds 36 groups on a 20.44 um grid and the top 36 groups on a 40.90 um grid, over the
rows of each level; no standard cell stands more than 22.7 um (lane) or 42.3 um (top)
from a spare of every kind (R28).

Instances are named ``spare_g<group>_<kind>_<index>`` and their tie nets
``spare_g<group>_low_<index>``. The hand-off ships a listing of each level's spares
(``vpu_lane_spares.tsv``, ``vpu_top_spares.tsv``: instance, cell, kind and centre in um)
beside its netlist. The spares are fixed in place and marked do-not-touch, and they are
part of the netlist, the GDS and the lane's abstract.

A metal-only change takes the spares nearest to the logic that it changes: it
disconnects the chosen spare's inputs from the tie net, connects them and its output to
the nets of the fix, and cuts the nets it replaces, all on M1 to M6 in a lane and M1 to
M7 at the top. A spare flop's ``CLK`` goes to the nearest leaf net of its clock. Every
change to a lane changes all four lanes, since the top places one layout four times. The
decap cells and fillers stay where they are, so the base layers do not change. The
frozen-layout check of the sign-off then compares the changed layout with the released
one: the spares' reconnection is named in its exceptions with ``spare*``.

Open items and deviations
-------------------------

Each open item stands in ``signoff/pending`` under the key given.

===========================  =====================================================================
Item                         Figure, and what it means for integration
===========================  =====================================================================
``clock_tree``               The registers of both levels 52.3 ps apart at SS (own limit 45
                             ps), ``u_lane0``'s and ``u_lane3``'s clock pins 18 and 26 ps
                             late; the sign-off's checks of the top pass.
``lane_bench_fourstate``     The lane bench's float run fails in the four-state simulator from
                             unknown values that no two-state value can produce (simulator
                             pessimism, proved); no effect on silicon.
``unit_bench_sequencer``     A case of the sequencer's unit bench expects an overlap that the
                             unit now executes, as the interface specifies; no effect on
                             silicon.
===========================  =====================================================================

Two sizes differ from the plan. Four element slices made a lane of 96,000 cells (R01),
so each lane has two, and the unit issues at most 8 FP32 FMAs a cycle instead of 16.
The block holds 360,245 cells after routing (lanes 69,360 each, top 82,805, R28)
against about 310,000 planned.

Estimates
---------

Neither SRAM has a timing view beyond typical, so every path into or out of a bank or a
staging buffer is timed with a 10% derate and is an estimate. The SRAMs draw only the
power given for them (2.5 mW a bank, 3 mW a staging buffer), so the 420 mW, the current
per bump and both drops are estimates. The top's timing, power and drop see each lane
through its abstract and timing views, and the flat timing across the hierarchy (R28) is
the one timing figure that does not. The sizes of both SRAMs, and with them the outline,
come from the kit's stand-in memories, which exist only as abstracts.
