R26: release 1.2, spare cells and decap in both levels
======================================================

Release 1.2 adds spare cells and decap to both levels, so that a later logic fix can be
made in the metal and via layers alone, and gives the supply local charge at the clock
edges. The RTL, the outline, the pins and their order, the clock tree's plan and every
limit stay as in release 1.1. The plan is in the specification (sections Spare cells and
Decap); the flow that carries it out is commit e2925ce, the own checks commit ca6936a.

The first trials ran in a build folder that did not survive a change of machine; only
the figures noted here were kept from them. The result is the clean-checkout ``make
signoff`` of commit ca6936a, whose figures are given in full (section Result).

Plan
----

* Spares: groups of 19 SLVT gates (three ``INVx2``, two ``BUFx2``, three ``NAND2x1``,
  three ``NOR2x1``, two ``AND2x2``, two ``OR2x2``, one each of ``AOI22x1``, ``OAI22x1``,
  ``AO22x1``) and one ``SDFHx1``, with two ``TIELOx1`` holding every input; 1.25% of each
  level's standard cells at placement, on a grid of square tiles over the rows; created
  in the detailed-placement step after scan stitching and before the first repair,
  legalized, then fixed and do-not-touch; a listing written from the final layout and
  shipped with the hand-off.
* Decap: ``DECAPx10`` to ``DECAPx1`` (RVT) after the clock tree and the test clocks,
  before global routing, in the gaps within 5 um along the row and two rows of every
  clock-net driver and SRAM clock pin; the 4 um beside each SRAM pin edge left free.
* ECO: a hold aim of 10.5 ps (the routing stage's margin 11 ps), a setup aim of 30 ps in
  the lane and 40 ps at the top, and at the top only, each SLVT cell whose path keeps at
  least 100 ps of setup slack as LVT goes back to LVT.
* Test clocks: the inverters on ``scan_clk``'s branch to the core are sized up like its
  buffers, and the delay chains of the ring and TAP domains stop within half a buffer of
  the core's arrival (section The ring node's port in the test modes).

Spares
------

==============================  ===============  ===============
Figure                          Lane             Top
==============================  ===============  ===============
standard cells at placement     64,406           63,346
groups wanted (1.25%)           38               38
tile pitch                      20.44 um         40.90 um
groups placed                   36 (756 cells)   36 (756 cells)
share of cells                  1.17%            1.19%
==============================  ===============  ===============

Two of the 38 tiles of each level lie wholly over SRAMs or, at the top, over the lanes,
and take no group. The reach script (``scripts/spare_reach.py``) on the final layouts of
the adopted result gives the greatest distance from any placed standard cell to the
nearest spare of each kind:

=======  ======  =================  ======  =================
Kind     Lane    greatest distance  Top     greatest distance
         spares  (limit 30.7 um)    spares  (limit 61.4 um)
=======  ======  =================  ======  =================
inv      108     20.1 um            108     40.4 um
buf      72      20.3 um            72      40.2 um
nand2    108     20.6 um            108     40.3 um
nor2     108     20.7 um            108     40.3 um
and2     72      21.1 um            72      40.6 um
or2      72      21.5 um            72      41.2 um
aoi22    36      22.4 um            36      41.6 um
oai22    36      22.3 um            36      41.8 um
ao22     36      22.4 um            36      41.6 um
flop     36      23.1 um            36      42.5 um
=======  ======  =================  ======  =================

The lane counts 67,276 placed standard cells and the top 81,622 (the lanes as blocks,
spares and decap not counted); the tie cells are left out of the kinds. Both pass.

Its test case takes the spares of the east half out of a small lane listing and is
refused (``make test-checks``, case spare reach).

The ``vfmul`` zero addend
~~~~~~~~~~~~~~~~~~~~~~~~~

The fix clears the multiply-add's addend ``in_c`` for ``vfmul`` (``signoff/pending``,
lane_bench_fourstate). ``scripts/spare_fix_reach.py form`` derives its gate-level form
from the lane's routed layout (``flow/vfmul_zero_addend.tsv``): the addend's operand mux
is a bank of ``AO``/``OA`` cells whose ``B1``/``C1`` inputs carry the select of the
``vd`` operand. Three gates, forcing that select off for ``vfmul``, serve both slices
of a lane:

==============  ======  ================================  ===================  ========  =======
Gate            Kind    Cut nets, loads moved             Bits                 Slack at  Reach
                                                                               SS
==============  ======  ================================  ===================  ========  =======
vfmul_zero_0    NOR2    ``_028405_``; 18 B1 pins          slice 0: 0-15, 27,   306.3 ps  80.3 um
                                                          29
vfmul_zero_1    NOR2    ``net2102``, ``net2103``; 29 B1   slice 1: 0-15,       299.1 ps  61.8 um
                        pins                              19-31
vfmul_zero_2    OR2     ``_037637_``; 14 B1 and 3 C1      slice 0: 16-26, 28,  271.8 ps  82.3 um
                        pins                              30-31; slice 1:
                                                          16-18
==============  ======  ================================  ===================  ========  =======

Each gate's inputs are the ``vfmul`` decode and the existing select (or its
complement). The reach is the distance at which the path through the cut net still
meets setup at SS with 5 ps to spare, with the spare's delay into the moved loads and a
detour of twice that distance on M3. ``spare_fix_reach.py check`` then takes the
nearest free spare of each kind from the lane's listing:

==============  ================  ===================  ========  =======  =======
Gate            Its logic at      Nearest free spare   Distance  Reach    Margin
==============  ================  ===================  ========  =======  =======
vfmul_zero_1    (71.4, 23.6) um   spare_g009_nor2_2    8.0 um    61.8 um  53.8 um
vfmul_zero_0    (41.8, 24.2) um   spare_g007_nor2_1    10.2 um   80.3 um  70.1 um
vfmul_zero_2    (46.7, 23.4) um   spare_g008_or2_0     12.8 um   82.3 um  69.5 um
==============  ================  ===================  ========  =======  =======

All three lie within reach, the closest margin 53.8 um; the plan needed no change. The
form's own check found every ``in_c`` D input cleared with the control and unchanged
without it, over all values of up to 11 cone inputs, for the 64 ``in_c`` registers of
the two slices.

Decap
-----

==========================================  ================  ================
Figure                                      Lane              Top
==========================================  ================  ================
decap cells (x10 / x6 / x4 / x2 / x1)       2,678 (171 / 284  26,070 (11,158 /
                                            / 413 / 942 /     4,384 / 3,082 /
                                            868)              4,382 / 3,064)
capacitance (ngspice, TT)                   4.30 pF           87.5 pF
power at the workload, sign-off             92.46 mW          420.55 mW
charge of a cycle, P / (V f)                119.0 pC          541.2 pC
switched capacitance at activity 0.1        170 pF            773 pF
first-order droop without / with decap      77.78 / 77.56 mV  77.78 / 76.81 mV
saved (first-order estimate)                0.22 mV           0.97 mV
decap leakage (ngspice, TT)                 13 nW             0.27 uW
==========================================  ================  ================

The droop model draws the cycle's charge at the edge from the local capacitance, the
decap and the non-switching circuit (nine times the switched capacitance at an activity
of 0.1), before the grid replenishes it. It is an estimate of the order of the effect,
not an analysis; the sign-off's drop figures are static. The decap's leakage is not in
the sign-off's power, since the kit gives the decap cells no Liberty view.

No decap cell stands in the 4 um beside an SRAM's pin edge, where the cells keep a free
site each side for the router's access to the SRAM pins. With that band kept free both
levels routed globally with no overflow and detailed routing ended with 0 faults.

Trials
------

* The ECO without Vt recovery left the top with 17.8% SLVT cells; with the recovery at
  100 ps of setup slack, 8.9%, with setup still above the 40 ps aim after the ECO.
* Trial G, the adopted flow but for the test-clock change: every group of the top's
  sign-off checks passed in runs with ``--only`` (power, electrical, slack, corners, ir,
  structure, equiv, lvs, routing, gatesim, placement); 420.6 mW at the workload with
  0.676 mW of leakage and 9.04 mW in the clock trees; VDD drop 1.243%.
* The adopted flow, built in the trial folder: the lane +30.3 ps of setup and +11.0 ps of
  hold at the flow's end, 68,147 cells, 0 router faults; the lane's whole sign-off and
  its release run passed 28 checks on GDS ``b192fd583fc5ea11``, the bytes that the
  clean build of the adopted result makes again; the top +40.1 and +13.4 ps at the
  flow's end, and with ``--only slack`` setup +39.7 ps at SS, hold +13.4 ps at FF, hold
  in ``capture`` at SS +32.4 ps.

The ring node's port in the test modes
--------------------------------------

In release 1.1 the ring node's port registers met hold by 10 to 12 ps in ``capture`` and
``shift`` at SS (``message[19]`` to itself +10.7 ps before the ECO's round, R24), less
than in release 1.0. The cause is in the flow's test-clock step. In the test modes
``scan_clk`` reaches the core's registers through the clock muxes and the core tree,
and the ring and TAP domains through branches that the step balances to the core by
chains of delay buffers. The step sized up the buffers on ``scan_clk``'s branch to the
core but not its two inverters, which stayed weak RVT cells driving a long net; the
core's arrival then came from a slow edge, and the delay chains, which added whole
buffers until they passed it, overshot. The ring port was clocked 112 to 129 ps after
the core at SS in release 1.1, so data launched by the core's registers reached it
sooner, measured from its own clock, and its hold narrowed.

The fix, in ``flow/test_clocks.tcl``: the branch's inverters take ``INVx8`` in LVT and
its buffers ``BUFx16f`` in LVT, and a chain stops once the core's arrival minus the
ring's is at most 12 ps, half a buffer. On the adopted top the ring domain has 10 delay
buffers and its registers' mean arrival is 470.1 ps against the core's 462.4 ps at SS.
``scripts/ring_port_hold.tcl`` gives, on the final top of the adopted result with the
sign-off's constraints of each mode, one corner a session:

=========  ======  ==================  ==================  =====================================
Mode       Corner  Port registers'     Other registers'    Worst hold among the port's registers
                   mean clock arrival  mean (11,671)
                   (125)
=========  ======  ==================  ==================  =====================================
capture    SS      513.5 ps            458.1 ps            +30.5 ps, ``message[40]`` D
shift      SS      513.5 ps            458.1 ps            +30.5 ps, ``message[40]`` D
capture    FF      289.6 ps            292.3 ps            +18.9 ps, ``message[22]`` SI
shift      FF      289.6 ps            292.3 ps            +18.9 ps, ``message[22]`` SI
func       SS      215.4 ps            338.4 ps            +59.9 ps, ``message[22]`` SI
func       FF      145.3 ps            219.5 ps            +18.9 ps, ``message[22]`` SI
=========  ======  ==================  ==================  =====================================

``message[19]``'s own worst hold in the test modes is now +126.0 ps at SS and +83.6 ps
at FF (from ``ring_in_data[19]``). The port's hold in ``capture`` and ``shift`` at SS
went from 10 to 12 ps (release 1.1, before the ECO's round) to +30.5 ps (after it); the
top's ECO added fewer hold cells there (the worst ends of the test modes now lie in the
sequencer's input queue, +32.4 ps at SS in the sign-off).

The port still comes 55.4 ps after the other registers at SS, though within 3 ps of them
at FF. The step balances the chains at SS with placement's parasitics, where it saw the
ring 7.7 ps after the core (470.1 against 462.4 ps); the routed layout has the ring
later. One cause is seen in the layout: the global route's repair puts a weak RVT buffer
(``BUFx2``, 36 ps at SS) on each of the scan clock's branch nets after the step
(``load_slew22392`` ahead of the ring's chain, ``load_slew22394`` ahead of the core's
mux), since the step makes the branch's cells do-not-touch but not their nets. The rest
of the gap at SS, and why it is not at FF, was not traced. Neither was changed in this
run.

Result: make signoff from a clean checkout
------------------------------------------

``make signoff SIGNOFF_RECORD=--record`` ran once, in one call, on a fresh clone of commit
ca6936a with an empty home folder and a build folder of its own: 143 minutes. The
lane's final DEF, GDS and abstract are the bytes of the trial build (DEF
``1ae9316712e0d215``, GDS ``b192fd583fc5ea11``, LEF ``fe5b4901e974bcd8``); the top's
final DEF is ``66cc0bfcf93d0d6d``, its netlist ``2888e5aa51aaf673``.

======================  ======  ===============================================================
Item                    Result  Figure
======================  ======  ===============================================================
route-lane, route-top   pass    both levels to GDS; 0 router violations
signoff-lane            pass    SIGNOFF PASS, 27 checks (record being renewed): setup +36.7
                                ps at SS, hold +10.9 ps at FF, drop 0.256%, 92.46 mW (1.106 mW
                                leakage, 6.13 mW in the clock tree), port skew 14.7 ps,
                                coverage 99.95% / 99.87%, mutants 27 of 30 and 18 of 20
signoff-top             pass    SIGNOFF PASS, 29 checks (record being renewed): setup +39.7
                                ps at SS, hold +13.4 ps at FF, drop 1.285% (VDD) and 0.957%
                                (VSS), 420.55 mW with 0.666 mW of leakage and 9.02 mW in the
                                clock trees, port skew 27.0 ps at SS, crossings 19 of 19,
                                coverage 99.88% / 99.83%, mutants 27 of 30 and 19 of 20
scan chains, shift      pass    40 chains of 1,356 to 1,358 flops, longest hop 26.5 um (lane
                                24.7 um); 40 of 40 chains at the top and 10 of 10 in a lane
                                shift intact and in the described order
four-state reset        pass    every control output known after reset, RTL and netlists
clock trees at SS       FAIL    the top's clk registers 328.5 to 383.3 ps, 54.8 ps apart (own
                                limit 45 ps); the lane's 30.7 ps; insertion under 400 ps
BIST                    pass    36 of 36 macros through the TAP on the final netlists
flat timing             pass    8 sessions, 355,167 cells; func and bist setup +30.4 ps at SS,
                                hold +11.0 ps at FF
spares                  pass    reach of every kind within its limit at both levels; the
                                ``vfmul`` fix's three spares within reach
SLVT, utilization       pass    9.4% placed, 8.6% of the final cells; 63.6% at scan insertion
clock trees at FF       pass    registers of both levels 206.8 to 249.3 ps, 42.4 ps apart
check tests             pass    0 of the project's own checks missed its bad case
test description        pass    regenerated from the final layouts
handoff                 pass    both levels' views checked; the lane's Liberty gives its 724
                                port slacks within 0.78 ps, the top's its 2,198 within 0.95 ps
test-handoff            pass    4 of 4 bad views refused
======================  ======  ===============================================================

``make signoff`` thus ended with one item failed, the own clock check at SS, and
release 1.2 is not declared. The release runs were not started.

The spread at SS
~~~~~~~~~~~~~~~~

The tree step's estimate already had the top's registers 321.0 to 353.9 ps (33 ps
apart); on the routed layout they lie 321.8 to 376.3 ps by the flow's own report. The
latest registers hang on some 20 leaves in the band just above the third lane (near
x = 255 um, y = 130 um), behind ``clkbuf_5_3_0`` and ``clkbuf_7_4_0`` (both ``BUFx6f``,
31 and 41 ps at SS) and a leaf stage of 55 ps; the routes added up to 22 ps there,
as much as the tree builder itself foresaw (its report gave the tree 41.3 ps of skew
and up to 22.5 ps more from routing). Release 1.1's tree, on a placement without
spares, had come out at 39.1 ps.

Four trials followed, each from the same lane and the same top database up to the stage
it changes, each to GDS, and read by the own clock check at SS on its final layout:

=====  ====================================================  ========  =========  ==========  =======
Trial  Change                                                Top regs  With the   Insertion   Flow
                                                             at SS     lanes, SS  at SS       setup
=====  ====================================================  ========  =========  ==========  =======
R26    the flow of ca6936a                                   54.8 ps   54.8 ps    383.3 ps    +40.1
A      no decap at the top                                   51.7 ps   51.7 ps    378.8 ps    +34.8
B      the ECO, before its first round, makes the buffers    44.4 ps   49.5 ps    382.3 ps    +34.3
       of late subtrees stronger and those of early ones
       weaker, by the routed parasitics
C      the tree builder's skew bound at 50 ps, which its     47.4 ps   49.7 ps    378.6 ps    +32.0
       own report named as leaving room for its reserve
D      the leaf clusters of the top's tree at most 25 um     25.9 ps   36.2 ps    380.4 ps    +39.9
       across
=====  ====================================================  ========  =========  ==========  =======

Flow setup is the top's worst setup slack at SS at the flow's end, in ps; every trial
ended with 0 router faults. Decap accounts for about 3 ps (A). B moved 12 buffers (5 stronger, 7 weaker, 4 decap
cells removed under the stronger ones; its change is kept in
``runs/r26_clock_trials.diff``): it took the top's registers within the limit, but the
lanes' earliest registers, whose time the top's tree does not set, then stood 49.5 ps
from the latest, and setup fell to +34.3 ps. C changed little. D attacks the cause: a
leaf whose registers are spread wide has long branch wires, which the routes lengthen
most; with clusters of at most 25 um the tree step's estimate spread 21 ps instead of
33, and the routed layout 36.2 ps with the lanes (25.9 ps among the top's registers),
32.5 ps at FF (release 1.1: 35.4 ps), insertion 380.4 ps at SS and 254.3 ps at FF (own
limit 400 ps). Its flow ends at +39.9 ps of setup and +13.5 ps of hold at SS with 0
router faults and 10.5% SLVT at the top. D's change went into the flow after ca6936a
(section Not done).

The sign-off command's groups slack, electrical, clocks, corners, power, ir, routing and
structure (``--only``) on trial D's top all pass: hold +13.0 ps at FF and +32.8 ps in
``capture`` at SS, port skew 13.9 ps at SS (27.0 ps in R26), drop 1.136% on VDD and
0.891% on VSS (1.285% and 0.957% in R26), clock trees 9.29 mW. But its functional setup
at SS is +30.5 ps (``l2_st_req_ready`` into the load port's ``older`` registers), where
the flow's last stage read +39.9 ps and R26's layout gave +39.7 ps in the sign-off: the
port registers' mean clock arrival, from which the port budgets count, rose from 344.8
to 357.9 ps with the deeper tree. That would be a figure worse than release 1.1's (+39.6
ps); why the flow's stage does not see it was not traced. The power group's total in a
run with ``--only`` (51.05 mW) leaves out the workload's activity that the whole run
reads and is not comparable. A ``.ci/run`` from a clean checkout of commit f112671,
with an empty home folder, passed (CI GATE PASS, 36 minutes) and built trial D's top
again to the same bytes (final DEF ``e2dd7e2ea2dd662e``).

Against release 1.1
-------------------

=====================================  ============================  ============================
Figure                                 Release 1.1 (R25)             Release 1.2 candidate (R26)
=====================================  ============================  ============================
lane setup at SS / hold at FF          +30.1 / +10.0 ps              +36.7 / +10.9 ps
top setup at SS / hold at FF           +39.6 / +10.1 ps              +39.7 / +13.4 ps
flat timing, setup at SS / hold at FF  +24.5 / +10.4 ps              +30.4 / +11.0 ps
shift and capture                      pass at every corner          pass at every corner
drop, top VDD / VSS                    1.273% / 1.029%               **1.285%** / 0.957%
drop, lane                             0.256%                        0.256%
router faults, DRC, LVS                0, pass, pass                 0, pass, pass
clock spread, SS / FF                  39.1 / 35.4 ps                **54.8** / **42.4** ps
clock insertion, SS / FF               371.9 / 248.3 ps              **383.3** / **249.3** ps
port registers' insertion, SS / FF     345.0 / 226.6 ps              344.8 / 225.9 ps
scan chains                            1,356 to 1,357 flops          **1,356 to 1,358** flops
longest hop, top / lane                24.6 / 24.9 um                **26.5** / 24.7 um
scan shift, BIST                       40 of 40, 36 of 36            40 of 40, 36 of 36
SLVT share, all levels / top           9.5% / 14.9%                  8.6% / 8.9%
power at the workload                  420.05 mW                     **420.55** mW
leakage, top                           0.731 mW                      0.666 mW
clock trees' power, top                8.71 mW                       **9.02** mW
cells (lane, top)                      67,329, 80,384                68,147, 82,543
=====================================  ============================  ============================

Worse figures are in bold. The clock spread at SS breaks the own limit (section The
spread at SS). The scan chains' split follows the top's placement, which moved with
the lane's placed views: chain 35 took one flop of chain 36, still 0.15% apart against
the limit of 2%. The longest hop, 26.5 um, stays under 30 um. The VDD drop's worst
point is the same SRAM clock leaf in the north strip, and the clock trees draw 0.31 mW
more with the new tree; the power rises by 0.5 mW with it. None of these was traced
further.

Not done
--------

* Release 1.2 is not declared. The flow with trial D's tree (commit f112671) has not
  had its ``make signoff`` from a clean checkout, nor its whole runs with ``--record``
  and its release runs at both levels; ``runs/signoff.csv``, the test description and
  the figures of this record come from ca6936a's layouts. ``signoff/pending`` keeps the
  own clock check (``clock_tree``) until that run passes it. Trial D's setup at SS in the
  sign-off (+30.5 ps, against +39.6 ps in release 1.1) must be brought back first: the
  flow's ECO aims at 40 ps but read +39.9 ps where the sign-off reads +30.5 ps.
* The release runs (``signoff run --release``) of ca6936a's layouts were not started:
  with the own clock check failing, that layout cannot be the release.
* The ring node's port still comes 55.4 ps after the other registers at SS in the test
  modes; the repair's weak buffers on the scan clock's branch nets are a cause, the rest
  was not traced (section The ring node's port in the test modes).
* The clock trees' power (9.02 against 8.71 mW), the VDD drop (1.285% against 1.273%)
  and the move of one flop between chains 35 and 36 were not traced beyond their
  causes named above; with trial D's tree the first two change again.
* The decap's leakage (0.27 uW at the top) is not in the sign-off's power, since the kit
  gives decap cells no Liberty view.
* The earlier trials' builds were lost with a change of machine; their figures in this
  record are those noted at the time, and nothing else of them is kept.
