Kilim-VPU specification
=======================

Kilim-VPU is the vector unit of one application-processor core. It executes RISC-V
Vector 1.0 operations that the core has already decoded, with VLEN = 8192 and ELEN = 32,
in ASAP7 at 1.11 GHz (period 900.9 ps) at SS, 0.63 V, 100 C. Four identical lanes hold
the register file and the arithmetic. The top holds everything that sees the whole
vector: the sequencer, the context engine with its staging buffers, the load/store unit,
the configuration ring, the TAP and the BIST control. What is seen at the ports is
specified in the interface document (Kilim-VPU interface); this document describes how
the unit is built.

Levels
------

============  =====================================================  =========  ===============================
Level         Contents                                               Instances  SRAMs
============  =====================================================  =========  ===============================
``vpu_lane``  register banks, operand queues, bank arbiter and       4          8 x ``fakeregfile_128x64`` (1R1W)
              crossbar, SLICES element slices, lane BIST
``vpu_top``   sequencer, context engine, load/store unit, result,    1          4 x ``fakeram7_64x256`` (1RW)
              ring node, TAP, BIST control, clock and reset
============  =====================================================  =========  ===============================

SLICES is set in ``vpu_pkg``. It may be 2 or 4: the lane moves SLICES/2 words of each
operand per cycle, so an odd count is not supported. The first synthesis of the whole
lane at SLICES = 4 gave 93,000 to 96,000 cells (each slice about 13,400), against a plan
of 70,000. SLICES = 2 gives about 69,000 and is the value we build. The unit then issues
8 FP32 FMAs per cycle at most, half of what SLICES = 4 would give.

Throughput
----------

The top testbench's workload run measures throughput and gives the activity for power.
Context A makes all eight groups dirty, a switch to context B follows, and B runs a chained
``vfmacc.vv`` loop at e32, m1, vl = 256 on its first group while A's spill completes.

=========================  ==========================================================  ==========
Figure                     Meaning                                                     Target
=========================  ==========================================================  ==========
``spill_cycles``           switch accepted to last spill beat accepted by L2           1,300 max
``fma_issue_pct``          FMA element operations issued from B's first FMA to the     75 min
                           end of the spill, over the peak of 4 x SLICES per cycle
``vsetvl_cycles``          vector-length setting taken to ``res_valid``, no            4 max
                           contention
=========================  ==========================================================  ==========

A full spill is 8 x 128 = 1,024 beats and a header. A single-port staging half cannot
drain while it fills, so the last half drains after the last lane read: start + 1,024 +
64 + header, about 1,100 cycles without back-pressure. The 1,300-cycle target therefore
needs L2 to accept at least about 84% of spill beats.

Lane interface
--------------

The lane is hardened once and placed four times. All its ports are on ``clk``. The top
drives the same micro-operations to all four lanes, so their control state is identical
and they make the same choices in the same cycle. ``lane_id`` is tied at the top.

=================  ===  =========  ==============================================================
Port               Dir  Width      Meaning
=================  ===  =========  ==============================================================
``clk``            in   1          core clock, or ``scan_clk`` through the top's mux
``rst_n``          in   1          reset from the top's synchroniser through a pipeline flop beside the lane (both bypassed in test mode)
``lane_id``        in   2          the lane's index, tied at the top
``uop_valid``      in   1          a micro-operation, always taken
``uop``            in   UOP_BITS   ``vpu_pkg::uop_t``
``uop_ready``      out  1          flop: the micro-operation queue has at least two free entries
``uop_retire``     out  1          one pulse for each micro-operation, in order, once its last write or read is done
``lane_busy``      out  1          some micro-operation or spill half is still in progress
``imp_valid``      in   1          an import word, always taken
``imp_ready``      out  1          flop: the import queue has at least two free entries
``imp_raw``        in   1          restore word: written whole to ``imp_reg``/``imp_word``
``imp_reg``        in   5          register of a restore word
``imp_word``       in   5          word of a restore word
``imp_data``       in   64         the lane's 64 bits of the beat
``imp_pending``    out  1          flop: a restore word is queued or not yet written to its bank
``exp_ready``      in   1          an in-order export read may start this cycle
``exp_valid``      out  1          an export word
``exp_spill``      out  1          the word belongs to the current spill half
``exp_entry``      out  6          spill: entry in the staging half; in order: word index
``exp_data``       out  64         the word
``exp_bytes``      out  8          in order: bytes that belong to active elements
``spl_valid``      in   1          start a spill half, held until a cycle with ``spl_ready`` high
``spl_ready``      out  1          flop: the export reader is free
``spl_group``      in   3          group to spill
``spl_half``       in   1          0: registers 4g and 4g+1; 1: registers 4g+2 and 4g+3
``patience``       in   3          cycles without a bank before the export reader takes priority
``scl_valid``      out  1          a scalar result of a scalar micro-operation
``scl_data``       out  32         the lane's part of it
``fflags_set``     out  5          FP flags raised this cycle
``fma_issued``     out  3          FMA element operations issued this cycle
``bist_start``     in   1          start March C- on ``bist_bank``
``bist_bank``      in   3          bank under test
``bist_busy``      out  1          a run is in progress
``bist_done``      out  1          the last run has ended
``bist_fail``      out  1          the last run found a fault
``test_mode``      in   1          scan test
``scan_en``        in   1          scan shift
``scan_in``        in   10         chain inputs
``scan_out``       out  10         chain outputs (tied low in the RTL; the scan step connects them)
=================  ===  =========  ==============================================================

The lanes stand up to 450 um from the top's units, too far for a handshake that goes from
one lane through the top to another lane within a cycle. Every signal between lane and top
therefore leaves a flop and enters one. ``uop_ready`` (and ``imp_ready``) is a flop that is
high when the lane's queue has at least two free entries. The top registers the AND of the
four lanes' ready and may raise ``uop_valid`` (``imp_valid``) from a flop in any cycle where
that registered AND is high; the lane takes every valid it sees.

Two entries are enough because ``uop_ready`` in cycle t already counts the transfer of cycle
t-1. The registered AND that it produces is seen by the top in cycle t+1, so only the
transfers of cycles t and t+1 can arrive after the lane's last look. The micro-operation
queue holds five micro-operations and the import queue five words. That is one more than a
handshake without the register would need, and it keeps the rates of both ports: a chained
``vfmacc.vv`` stream issues without a bubble, and restore and import words enter at one a
cycle while their banks are free.

``spl_valid`` needs no credit. The context engine raises it from a flop with ``spl_group``
and ``spl_half`` and holds it until a cycle where all four ``spl_ready`` are high, which is
the transfer. The lanes see the same ``spl_ready`` in the same cycle, because they are in
lockstep. ``exp_ready`` is registered in the lane (see below), and ``patience`` and the BIST
ports come from flops at the top.

Micro-operations
~~~~~~~~~~~~~~~~

The sequencer cuts every instruction into micro-operations of one destination register
each (one destination half for narrowing forms) and broadcasts them in order. Fields are
those of ``vpu_pkg::uop_t``:

* ``kind``: ``UOP_ARITH`` (element-wise through the slices), ``UOP_IMPORT`` (a load: the
  import words for ``vd`` arrive on the import port in word order), ``UOP_EXPORT`` (a store:
  the lane exports ``vs2`` in word order), ``UOP_RESHUFFLE`` (the lane exports ``vs2`` in
  order and the same words come back on the import port to be written to ``vd`` = ``vs2``),
  ``UOP_MASK`` (word-wise mask logic) and ``UOP_SCALAR`` (scalar moves, ``vcpop.m``,
  ``vfirst.m``).
* ``funct6``, ``funct3`` and ``vs1_field`` are the instruction's own fields, so the slices
  decode the RVV encoding directly.
* ``vd``, ``vs1`` and ``vs2`` are the registers of this micro-operation. ``vs1_half`` and
  ``vs2_half`` pick the upper half of a narrow source for widening forms; ``vd_half`` the
  upper half of the destination for narrowing forms.
* ``sew`` is the operation's SEW; ``vd_eew`` and ``src_eew`` the layouts (tags) of the
  destination and of the sources.
* ``vl``, ``vstart`` and ``elem_base`` (the global index of the register's first element
  at the destination's width) let each lane find its active elements: lane-local element
  j of the micro-operation is global element ``elem_base + 4j + lane_id``, active when it
  is at least ``vstart``, below ``vl`` and, if ``masked``, its bit in v0 is set.
  Inactive elements keep their old value, which the banks' bit write masks allow
  without reading the destination.
* ``scalar`` is rs1, fs1 or the sign-extended immediate; ``frm`` the rounding mode.

Export and import
~~~~~~~~~~~~~~~~~

An import or export word is a lane's 64 bits of one 256-bit beat. Beat w of register r in
lane order is word w of r in every lane. For a spill half, each lane's export reader
takes, in each cycle, any word of the half that lies in a bank left free by the operand
queues, and names it by its entry ((register - first register) x 32 + word). All four
lanes pick the same entry in the same cycle, so the top writes the four words into one
staging entry. After ``patience`` cycles without a bank the export reader takes priority
for one cycle. A spill half ends when its 64 words have been exported.

In-order exports are read only in cycles where ``exp_ready`` is high, and up to three
words may still arrive after ``exp_ready`` falls.

Import words come in the order sent. A restore word (``imp_raw``) is written whole to the
word that ``imp_reg`` and ``imp_word`` name, and the words of a load or reshuffle go in word
order to the register of the oldest import micro-operation. The lane writes an import word
only into a bank that write-back leaves free, so a word can wait in the queue for some
cycles. ``imp_pending`` is a flop that is high from the cycle after a restore word was taken
until the cycle after the last restore word was written. The context engine sets a group's
restored bit only once the four lanes' ``imp_pending`` are low, looking from the second
cycle after it sent the group's last restore word, since it sees the flags through a
register of its own. An operation that waits for the group therefore never reads a word
before it is in the banks.

Top units
---------

``vpu_sequencer`` decodes operations, holds vtype, vl and the tags, issues reshuffles and
micro-operations, and asks ``vpu_context`` for the groups that each operation touches.
``vpu_context`` keeps the dirty and restored bits, runs the switch, and moves spill and
restore data through the staging buffers. ``vpu_lsu`` owns the L2 channels and the
lanes' import and export ports, permutes between byte order and lane order, and
arbitrates L2 between vector accesses and the context engine. ``vpu_result`` orders
result beats. ``vpu_ring_node``, ``vpu_tap`` and ``vpu_bist_ctrl`` are the ring node,
the TAP and the BIST control. The rules that keep the dirty and restored bits, the
sequencer's issue and the L2 traffic in order, and the Murphi models that check them,
are in Lazy context protocol.

Clocks, modes and resets
------------------------

==============  ==============  ==========  ==================================================
Clock           Port            Period      Domain
==============  ==============  ==========  ==================================================
``clk``         ``clk``         0.9009 ns   everything but the ring node and the TAP, lanes included
``ring_clk``    ``ring_clk``    10 ns       ring node and the ring copy of ``CONFIG``
``tck``         ``tck``         20 ns       TAP controller and its data registers
``scan_clk``    ``scan_clk``    10 ns       every flop in ``shift`` and ``capture``
==============  ==============  ==========  ==================================================

The three functional clocks are mutually asynchronous. Uncertainty is 27 ps for setup
and 8 ps for hold on every clock, and every cell and net is derated by 5% early and late
(10% on the SRAMs, whose only timing view is typical).

There are four modes. In ``func`` all three functional clocks run. In ``shift`` and
``capture`` (``test_mode`` = 1) a clock mux at the root of each domain
(``vpu_clock_mux``) selects ``scan_clk``, and each reset synchroniser
(``vpu_reset_sync``) is bypassed, so that the reset pin drives the flops directly;
``scan_en`` is 1 in ``shift`` and 0 in ``capture``. ``bist`` is ``func`` with the
memory wrappers switched to their BIST ports, at speed. The lanes have one clock port and
one reset port, driven by the top's core-domain mux and synchroniser, so a lane sees
``scan_clk`` through its ``clk`` port in test mode.

Clock gates are ``ICGx1`` cells behind ``vpu_clock_gate``, with their test enable tied to
``test_mode`` so that every flop is clocked in scan. Control flops have an asynchronous
reset and datapath flops none. ASAP7 has no scan flop with an asynchronous reset, so the
scan step puts a mux ahead of each ``DFFASRHQNx1`` for those.

Floorplan
---------

The die is a 2.5:1 rectangle, wide side north, sized so that the standard cells (taps
included, at placement after scan insertion) and the 36 SRAMs fill 63% of it. The
outline was derived at RTL freeze from the scan-inserted databases of both levels (run
R10 in ``runs/``):

==================================  ====================  ======================
Content                             Lane                  Top
==================================  ====================  ======================
standard cells after scan insertion 9,161.8 um2           8,425.5 um2
SRAMs                               8 x 280.9 um2         4 x 1,556.1 um2
total                               11,409.0 um2          14,649.9 um2
==================================  ====================  ======================

Four lanes and the top hold 60,286 um2. At 63% the die is 95,692 um2, which as a 2.5:1
rectangle on the placement grid is 489.132 x 195.75 um, or 95,748 um2.

The staging buffers (``fakeram7_64x256``, 33.25 x 46.8 um, every pin on one 46.8 um edge)
are placed only in the orientations R0, R180, MX and MY. ASAP7 fixes the direction of
fins and gates, so a real memory could not be turned by 90 degrees. A buffer therefore
stands 46.8 um tall with its pins facing east or west. The north band is 71.0 um tall:
the buffers stand at its top with a 1.35 um halo above and below, and a strip of 21.6 um
of logic under them carries the buses between the west and the east of the band.

The two buffers of a pair take the same write data, and their read data meet in one
256-bit mux, so they face each other across a channel of 20.16 um that holds that logic
(the west buffer in MY, the east one in R0). The bits then run north and south across the
buffers on M5 and M7, which are nearly free there. Back to back, with the pins facing
outward, every one of those bits crossed the pair on M6, the only free horizontal layer
over a buffer, and the top's first routes left thousands of faults there (run R10). The
restore pair stands at the west end of the load-data pins and the spill pair is centred
under the store-data pins.

The four lanes stand in a row along the south, lane 0 west, each 116.856 x 122.04 um,
2.7 um from the die's west and east edges and 5.4 um apart. The channels between them
hold no rows, so only the top's M7 crosses them. A strip of 2.7 um of top rows under the
lanes takes the buffers of the south pins and the lockup latches ahead of the lanes' scan
inputs. With its banks and its cells at scan insertion a lane is 80% full, and about 84%
after the clock tree and repair; it routes at that density.

Inside a lane the eight banks stand as four columns of two (67.2 um tall), in two
back-to-back pairs with pins facing outward (R0 and MY), with the arbiter and crossbar
between the pairs and the slices around them. The lane's micro-operation, import and
export ports are on its north edge; scan and BIST ports on its south edge.

Lanes route on M1 to M6 and bring their supply out as M6 straps. The top routes signals up
to M7, over the lanes included. M8 and M9 carry power only, from bumps on a 50 um
checkerboard, VDD and VSS alternating, and each bump is a source point for the drop
analysis. M9 runs north to south in 2 um straps, two of each net every 25 um, one of
them on the net's bump column, and M8 alternates its 2 um straps every 5 um.

Power and drop budget
---------------------

The drop limit of 3% per rail at 1.25 times the workload's power is 2.4% at the
workload's power. It is shared as 0.6% inside a lane and 1.8% at the top, because the
drops of the two levels add. Each bank counts 2.5 mW and each staging buffer 3 mW, so the
SRAMs alone are 8 x 4 x 2.5 + 4 x 3 = 92 mW.

Port timing
-----------

Port budgets count from the mean clock arrival at the port registers. On the north edge
every input is captured by a flop next to its pin and every output leaves a flop next to
its pin, so the north port registers form one clock group of their own, balanced across
the whole edge and placed early in the tree. Paths between that group and the rest of the
core domain close with the offset between the two groups.

=========================  ====  ============  ===================================
Ports                      Edge  Clock         Input and output delay
=========================  ====  ============  ===================================
``op_*``, ``ctx_*``,       N     ``clk``       360 ps
``res_*``
``l2_*``                   N     ``clk``       450 ps
``ring_*``                 S     ``ring_clk``  4 ns (40%)
``tms``, ``tdi``,          S     ``tck``       8 ns (40%)
``tdo``, ``trst_n``
``scan_*``, ``test_mode``  S     ``scan_clk``  4 ns (40%)
=========================  ====  ============  ===================================

With 900.9 ps of period, a north input leaves 900.9 - 450 - 27 (uncertainty) = 424 ps for
the pin wire, the input buffer and the capture flop's setup, which a flop next to its
pin meets easily. The south ports are slow, so their first and last flops sit in the
north band and their wires cross the lanes on M7.

Test
----

Each lane has 10 scan chains and the top's flops form 40 segments, one at the head of
each lane chain, so the 40 chains are balanced by construction: every lane chain holds
the lane's flops divided by ten, and every top segment the top's flops divided by forty.
Chains are stitched in placement order after a first global placement, with a lockup
latch (``DLLx1``) wherever adjacent flops change clock or partition tree. No hop is longer
than 30 um except at a lockup latch or a partition boundary, and no chain ends on a
synchroniser's first stage.

March C- BIST covers all 36 SRAMs at speed: one engine in each lane for its eight banks
and one at the top for the four staging buffers, each selected, run and read per macro
through the TAP.
