R24: the core clock tree within the own spread and insertion limits (release 1.1)
==================================================================================

Trials on R21's placed top (``6_detail_place``, the same bytes that the flow builds),
from the clock tree on, in scratch folders at 3 or 4 threads, with the routed lane of
R19/R23 (its final DEF, netlist and parasitics unchanged). The own clock check
(``scripts/clock_tree.py``, extracted arrivals without derates, both levels' ``clk``
registers) judged each layout; the flow's figures are its own reports
(``7_clock_groups``, ``11_finish``), at SS with derates.

Causes, from R22
----------------

* The tree step set each lane pin against the lane insertion of the lane's own report,
  timed behind the ``BUFx4`` input driver of its SDC (185.6 ps at SS), where the lane in
  place takes 164.8 ps: the lanes came 7 to 27 ps early.
* The top's tree, an RVT clock mux and 9 to 11 levels of LVT buffers from a pin 335 um
  from the east end, was 397 to 430 ps deep at SS.

What stopped trial E, read at its causes
----------------------------------------

E's ECO run was repeated from its routed database (``9_detail_route``), first round only,
with the worst paths before and after it.

* **Router faults.** Detailed routing left one slew fault (``load_slew35593/A``, 350.8 ps
  against 320 ps). The first round's ``repair_design`` mended it, and on the way also
  buffered 25 long wires and 49 nets over the lanes: 70 buffers, 42 resized cells. On
  the path to ``l2_st_req_addr[2]`` it made ``load_slew34744`` a ``BUFx2`` and put an
  RVT ``BUFx8`` and ``BUFx2`` on a 38 fF net over the lanes; after the round's reroute
  (727 nets, an incremental overflow of 78) that path went from +5.1 ps to -75.6 ps, and
  ``u_lsu.u_load.beat_data[220]`` to -55.5 ps. The second round mended setup by
  resizing 1,176 cells (155 up, 517 down, 504 to another threshold voltage), and the
  ECO then routed every net of every changed cell again, 3,356 nets, which ended with
  55 faults.
  Fixes, in the flow (``flow/eco.tcl``, top only): a slew or load fault is first mended
  by the next stronger driver of the same kind and flavour in its place, which keeps
  every wire (on E's routed database: the one fault, by ``BUFx2`` to ``BUFx3``, and
  none left); ``repair_design`` runs only on what that leaves. A cell that changed only
  its threshold voltage keeps its wires: the kit's three flavours of a cell differ only
  in the implant layer of their LEF, so pins and blockages stand where they stood.
* **Hold buffers.** R22's record compared E's 180 with R21's 8, which was wrong: 8 was
  R21's second round; its first round inserted 120, and E's second 9. E's first-round
  buffers end on 169 pins, none of them a lane pin: 90 D pins of input-port registers
  (54 in ``u_sequencer.u_input`` from ``op_data``, 21 in ``u_context.save_base``, 16 in
  the ring node's port), 44 scan inputs and 34 output-port buffers. Those ends met hold
  before the round: ``u_sequencer.u_input.first_rs1[15]/D`` from ``op_data[46]`` had
  +9.3 ps at FF in ``func`` (+11.2 ps in ``capture`` at FF, +42.9 ps at SS). The repair
  pads such narrow ends for coupling and variation beyond its 5 ps margin. What narrowed
  them: the tree builder copied the north port registers' branch buffer (31 copies of
  gates in the clock network, none in R21), so those registers no longer form one tight
  group: at FF they spread over 35.7 ps in the adopted layout against 27.8 ps in R21's,
  and port paths are timed from their mean.

Trials
------

Every trial takes the lane's insertion from the lane's views (164.7 ps at SS, 103.9 ps
at FF, timed from a ``BUFx16f`` leaf as in place; the figure of the own check is 164.8
ps), puts every cell of the top's tree in SLVT but where it says otherwise, gives the
trunk's nets the double rule, and runs the ECO with the two fixes above.

======  ========================================  ===================================================
Trial   Change                                    Result
======  ========================================  ===================================================
SL      as above; the lane leaves ranked by       tree step: registers' mean 332.0 ps (flow), lanes up
        distance from their time alone (R22)      to 20 ps late. Final, extracted: 335.6 to 376.8 ps,
                                                  spread 41.2 ps at SS, 36.8 ps at FF (pass); flow
                                                  setup +30.0 ps, hold +9.6 ps; 80,461 cells, SLVT
                                                  12.7%; ECO: 239 hold buffers in three rounds, no
                                                  router fault
SL, GR  SL's global route, own check on the       365.6 to 408.2 ps, 30 to 40 ps above the extracted
        router's estimated parasitics             figures: the estimate does not judge the tree's
                                                  depth here, so trees were judged at the tree step
                                                  and on the extracted detailed route
L       SL with LVT leaf buffers                  tree step: registers' mean 364.4 ps, up to 389.7 ps.
                                                  Final: 372.8 to 410.8 ps (insertion fails), spread
                                                  38.0 ps; flow setup -8.6 ps; 83,780 cells, SLVT 16.7%
a       the four lane leaves on one ``BUFx24``    tree step: registers' mean +30.0 ps, the ``AO22``
        branch from the core clock mux            mux loaded with the branch's wire; dropped
b       a late lane's pin on its leaf's input     no gain: the lane's ``clk`` pin (8.8 fF) loads the
        net, without the leaf                     net as much as the leaf saves; dropped
c       the east lane's leaf on a ``BUFx12f``     +42.8 ps late: 300 um of wire on one buffer; dropped
        branch beside the root
F       SL, with a lane that the net leaves       tree step: lanes 0 to 2 within 3.4 ps of their
        early ranked before one it leaves late,   time, the east lane +18.2 ps (its pin lies 260 um
        and delay buffers bringing it to time     east of the clock pin); registers' mean 330.6 ps.
        (adopted, commit ba8bbc6)                 Final: see below
F2      F, and the tree builder makes no copies   tree step: the 702 port registers within 11 ps at
        of gates                                  SS. Final: 344.4 to 380.1 ps, spread 35.7 ps at SS,
                                                  31.7 ps at FF; flow setup +32.0 ps, hold +10.5 ps;
                                                  83,403 cells, SLVT 16.1%; 164 hold buffers in the
                                                  ECO but 4,749 hold cells in all (F 4,023), its
                                                  first ECO round routed 2,420 nets again (no fault
                                                  left). Not adopted: 8 ps deeper and 3,000 cells
                                                  more for a narrower spread that F does not need
======  ========================================  ===================================================

Trials a to c were stopped at the tree step (about a minute each); SL, L, F and F2 ran
to the final layout (about 16 minutes each at 4 threads).

Adopted: F
----------

Commit ba8bbc6. The clean checkout's build of R25 (8 threads) gave the same final DEF,
netlist and parasitics, byte for byte, as trial F (4 threads); the lane's final layout
is the same as R19's and R23's (its GDS the same bytes as R23's).

=============================  =========================================  ==============================
Figure                         Adopted (R24 F, R25)                       Release 1.0 (R21, R23)
=============================  =========================================  ==============================
own check at SS                332.9 to 371.9 ps, spread 39.1 ps (pass)   372.4 to 430.0 ps, 57.7 ps
own check at FF                212.9 to 248.3 ps, spread 35.4 ps (pass)   passed
top registers at SS            333.4 to 365.2 ps, mean 345.4 ps           397.3 to 430.0 ps
lane pins at SS                182.9, 180.4, 175.2, 190.9 ps              214.7 to 235.6 ps
north port registers at SS     334.3 to 375.9 ps (FF 213.5 to 249.2)      398.8 to 437.4 (235.3 to 263.1)
tree step                      352 buffers of the builder, 290 leaves,    LVT, RVT muxes
                               5 to 12 levels, largest slew at a
                               register 37.5 ps
trunk                          118 nets with the double rule, 7.2 mm:     builder's rule on half the
                               3.55 mm on M6, 2.57 mm on M7, 0.59 mm on   levels
                               M5, 0.48 mm on M4; the longest 256 um
tree cells                     493, all SLVT                              727 (724 LVT, 3 RVT)
flow, final stage              setup +30.2 ps, hold +10.5 ps              +18.4 ps, +9.8 ps
top cells                      80,384; SLVT 14.9%                         84,299; SLVT 24.5%
hold cells at the top          4,023                                      6,435
ECO                            401, 30 and 9 hold buffers in three        120 and 8 in two rounds
                               rounds; 999, 77 and 18 nets routed again;
                               no router fault
top power at TT, no activity   leakage 0.696 mW, of which the Clock       0.821 mW, Clock group
(``scripts/tree_power.tcl``)   group 18.4 uW                              2.0 uW
=============================  =========================================  ==============================

The tree step's reading of the lane's figure (``lane_insertion`` in ``flow/backend.tcl``)
was run on three view folders: R25's took 164.7 ps at SS and 103.9 ps at FF; a copy whose
FF timing view had one line added since the figure was written stopped with "is stale",
and a copy without the FF figure stopped with "is missing".

The SLVT tree leaks 16 uW more than the LVT one. The faster tree leaves more of the cycle
to the data paths, so timing repair made 8,700 fewer cells SLVT, and the top leaks 125 uW
(15%) less in all. A cheaper tree does not do: with LVT leaves (trial L) the registers
reach 410.8 ps and setup misses by 8.6 ps.

The ECO's 440 hold buffers (401 in its first round): the routed layout had 4 ends that missed hold,
the worst ``u_ring_node.u_port.message[24]/D`` by 5.8 ps; the rest pad ends that met
hold narrowly. They end on 213 D pins (115 in the ring node's port, 52 in
``u_sequencer.u_input``, 45 in ``u_lsu.u_arbiter``), 73 scan inputs, 78 output-port
buffers and 13 lane inputs (``wd_in``). The ring node's port registers meet hold by 10
to 12 ps in ``capture`` and ``shift`` at SS before the round (``message[19]`` to
itself: +10.7 ps; +49.2 ps in ``func`` at FF). Why that domain's hold is narrower in
the test modes than in release 1.0 was not traced. In all the top has 2,400 fewer hold
cells than in release 1.0.

The lockup latch behind ``tdo``
-------------------------------

In ``shift`` and ``capture`` the sign-off gives a setup slack of 0 at every corner, and
``runs/signoff.csv`` carries it as the top's ``setup_slack_ns``. The path is
``u_tap.tdo`` (a falling-edge register) into the lockup latch ``scan_lockup_240`` (a
``DLLx1``, open while ``scan_clk`` is low) ahead of the first flop of the next chain
segment. The latch is transparent when the data comes, so the timer lets the path
borrow into the open phase and reports what it borrows as zero slack; the time is
paid back on the path out of the latch. ``scripts/latch_paths.tcl`` gives both on the
final layout of R25 (extracted parasitics, the sign-off's constraints of each mode, one
corner a session):

=========  ======  ==============  ==============  ==============================  ====================
Mode       Corner  Time borrowed   Largest borrow  Slack out of the latch (into    Next worst end of
                                                   ``u_context.u_spill.            ``scan_clk``
                                                   word_data[220]``, scan input)
=========  ======  ==============  ==============  ==============================  ====================
capture    SS      391.8 ps        4,948.5 ps      +4,506.3 ps                     ``tdo``, +640.6 ps
capture    TT      269.7 ps        4,973.4 ps      +4,663.0 ps                     ``tdo``, +756.4 ps
capture    FF      201.9 ps        4,980.3 ps      +4,748.7 ps                     ``tdo``, +814.2 ps
shift      SS      391.8 ps        4,948.5 ps      +4,506.3 ps                     ``tdo``, +640.6 ps
shift      TT      269.7 ps        4,973.4 ps      +4,663.0 ps                     ``tdo``, +756.4 ps
shift      FF      201.9 ps        4,980.3 ps      +4,748.7 ps                     ``tdo``, +814.2 ps
=========  ======  ==============  ==============  ==============================  ====================

So the 0 is a borrow of 202 to 392 ps out of about 4,950 ps that the latch allows, and
the path that pays it back has 4.5 ns to spare; past the latch, the worst setup end of
the test modes is ``tdo`` with +640.6 ps at SS.

Not done
--------

* The east lane still comes 11 to 15 ps after the top registers' mean: its pin lies 260
  um east of the clock pin, and neither a branch of its own nor a higher net brought it
  nearer (trials a to c). The clock pin keeps its place in the north pin order.
* Trial F2 (no copies of gates in the tree) is recorded, not adopted.
* Why the ring node's port registers meet hold more narrowly in the test modes than in
  release 1.0 was not traced; the ECO mends it, and the top has fewer hold cells in all.
* The scratch scripts that read E's first ECO round (its repeat, the hold buffers'
  ends and their slack by mode and corner) are not in the repository; the figures above
  are theirs.
