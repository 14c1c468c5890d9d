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
operand per cycle, so an odd count is not supported. We build SLICES = 2, so the unit
issues 8 FP32 FMAs per cycle at most, half of what SLICES = 4 would give.

Sizes
~~~~~

=============  ========  ============  =================
Level          Planned   Synthesized   Placed and routed
=============  ========  ============  =================
``vpu_lane``   70,000    60,602 (R28)  69,360 (R28)
``vpu_top``    30,000    53,058 (R28)  82,805 (R28)
whole unit     310,000   295,466       360,245
=============  ========  ============  =================

The lane was planned at SLICES = 4. A slice alone synthesizes to about 13,400 cells
(multiplier 5,350, FMA 4,770, ALU 1,640, conversions 1,170), so four slices take
54,000 cells before any queue or control, and the first lane at SLICES = 4 gave 93,000
to 96,000 (run R01). At SLICES = 2 the lane is 60,602 cells (R28), 13% under the plan
(59,656 before the merge micro-operations of review S1).
Synthesized before review S1 with its units kept as modules (61,336 cells, 3% more than flat), the two
slices take 25,051, control and issue 11,750, the three operand fetches with their
queues and the three mask fetches 10,056, import, export, mask and scalar logic and
write-back 9,252, and the crossbar, bank arbiter, bank wrappers and BIST 3,801.

The top was planned at 30,000 cells and synthesizes to 53,050 (51,681 before review
S1), still well inside the
110,000 that the sign-off can hold in one level. Synthesized with its units kept as
modules before review S1 (52,308 cells, 1% more than flat), it divides as follows:

==============================  ======  =========  ===============================================
Unit                            Cells   Registers  Largest parts
==============================  ======  =========  ===============================================
load/store unit                 27,239  5,788      store engine 12,172, L2 port registers and
                                                   arbiter 6,646, load engine 4,731, import port
                                                   and permutations 3,690
sequencer                       11,105  2,388      issue stage 5,974, decode and tags 3,455,
                                                   operation input 1,671
context engine                  8,617   1,866      spill engine 4,025, restore engine 3,089,
                                                   with the staging buffers
result unit                     2,913   837
ring node, TAP, BIST control    2,374   750        March C- engine 790
clock and reset roots           60      11
==============================  ======  =========  ===============================================

Two things make the difference. The load/store unit alone is about the whole plan,
because it holds 256-bit beats at every step: the store engine's queue of six export
words, the beat it assembles and the previous beat for unaligned lines, the L2 port
registers with their skid entries (328 bits each on the store side) and the 256-bit
response register, and the two lines that the load engine joins. And the kit's flops
have no load enable, so a register that loads only sometimes takes a multiplexer in
front. In the top 7,064 of the 11,640 registers take their input straight from such an
AO32 cell. The permutations between byte order and lane order are only 817 cells.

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
64 + header, about 1,100 cycles without back-pressure. The 1,300-cycle target holds when
L2 accepts every spill beat. With L2 taking 85% of stores the spill takes about 1,420
cycles.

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
  ``UOP_MERGE_OUT`` and ``UOP_MERGE_IN`` (the two halves of a reshuffle split around an
  arithmetic micro-operation, see Overlapping operands), ``UOP_MASK`` (word-wise mask
  logic) and ``UOP_SCALAR`` (scalar moves, ``vcpop.m``, ``vfirst.m``).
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
word that ``imp_reg`` and ``imp_word`` name, and the words of a load, a reshuffle or a
merge go in word order to the register of the oldest import micro-operation. The lane writes an import word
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

Tags, reshuffles and overlapping operands
-----------------------------------------

Element i of any width lies in lane i mod 4 at lane-local index i div 4. Bytes 32w to
32w+31 of a register are therefore word w in the four lanes, whatever the width, and a
change of layout moves bytes only within one 256-bit beat. The load/store unit's
permutation does exactly that, so a reshuffle is one pass of the register through it
(``UOP_RESHUFFLE``): the lanes export the register in word order, the unit turns each
beat into byte order and then into the new layout, and the lanes write the words back in
order.

The sequencer's front keeps a tag for every register, coded as in the header beat. Only
registers that hold an element below vl take part in an operation: the steps cover
them, and a destination register without such an element gets no step, no reshuffle
and no merge, and keeps its bytes and its tag. Before an operation the front lists the
registers to reshuffle first: a source that holds an element below vl in another
layout, v0 read as a mask, and a destination register in another layout that holds an
element below vl and keeps some other element (below vstart, at or above vl, masked off,
the elements that a scalar move leaves, or any bit of a mask destination). A shared
register (below) is never on this list. A destination register that the operation
writes whole only changes its tag. The front writes the new tags when it hands the
operation to the issue stage, before the banks have changed: every destination register
with an element below vl takes the destination width, which also settles a shared
register, and every other reshuffled register the width it is reshuffled to.

Overlapping operands
~~~~~~~~~~~~~~~~~~~~

RVV allows a destination group to overlap a source group of another width in three
shapes: a compare into the lowest register of a source group, a narrowing into the
lowest part of its source group, and a widening whose narrow source group lies in the
highest part of its destination group (Kilim-VPU interface, Overlapping register
groups). A register in both groups, a shared register, is read at the source width and
written at the destination width. The steps of an operation read their words before
they write them, and no step writes a word of a shared register that a later step still
reads, so an operation that writes every element of its shared registers simply runs in
place. When a shared register holds an element below vl and keeps others, reshuffling it
first would destroy the source layout, and what matters is when its reading ends:

=============  =============================================  =========================================
Shape, LMUL n  Shared registers read before they are written  Shared register R, read and written by
                                                              the same step A
=============  =============================================  =========================================
compare        none                                           vd, read by step 0 and written by every
                                                              step
narrowing      vd+i for 0 < i < n, read by step i and first   vd, read by step 0 and written by steps
               written by step 2i                             0 and 1
widening       vd+n+j for 0 <= j < n-1, read by steps 2j and  vd+2n-1, whose upper half step 2n-1 reads
               2j+1 and first written by step n+j             while it writes the register
=============  =============================================  =========================================

At fractional LMUL the compare and narrowing shapes lie in one register, which is R.

A shared register that is read before it is written gets a plain reshuffle to the
destination width just before the first step that writes it. The sequencer's scoreboard
and the lane hold that reshuffle until the steps that read the register have retired.

R is read and written by the same step, A, and the issue stage sends a merge around A:

1. ``UOP_MERGE_OUT`` of R, with a reshuffle descriptor to the load/store unit. The lanes
   export R in word order at the source width, and the words come back on the import
   port in the destination layout.
2. A itself.
3. ``UOP_MERGE_IN`` of R. The lanes write the returning words into R in word order, but
   only at the bits of elements that the operation leaves inactive: below vstart, at or
   above vl, masked off, and for a mask destination every bit from vl to 8191. These bit
   masks are formed as for a masked load, per bit for a mask destination, so A's results
   and the old values never write the same bit.

The remaining steps follow. Two orderings in the lane make the merge correct without
holding the register anywhere:

* A dispatches while the merge-out is still exporting. A step of A that writes word w
  of R issues once the merge-out's count has passed w, so it waits only for the old
  value of that one word. For this the merge-out's slot counts the words it has
  exported, as a writer's slot counts the words written. A's writes therefore never
  reach a word whose old value has not left.
* The merge-in dispatches without waiting for A or the merge-out, and writes word w of R
  only once A's count has passed w or A has finished its last write. A writes word w only
  after its last read of R word w: a widening step reads R word w for its destination
  words 2w-32 and 2w-31, and a narrowing step for its destination word w div 2. A compare
  keeps its count at zero, so the merge-in waits for it to finish. A cannot retire before
  the merge-out, which waits for the merge-in to take its words, so its retirement
  would come too late to serve here.

Every other pair keeps the lane's ordinary rules. The merge-in waits for older steps
that read R (in a widening, step 2n-2 reads the lower half of R), and every later writer
of R waits for the merge-in. In the sequencer's scoreboard the merge-out and the
merge-in count as arithmetic, so the three do not wait for one another there. The lane
dispatches in micro-operation order, and its export reader and import writer each take
their micro-operations in that order, as the load/store unit takes the descriptors. A
plain reshuffle that is held at dispatch therefore holds a later merge-out too, and the
words that come back always belong to the oldest import micro-operation.

Words that the merge-out has exported and the merge-in has not yet written wait in the
load/store unit's export queue and import stage and in the lanes' import queues. The
merge-in takes the oldest of them once A has passed it, and A can pass any word that has
been exported, so these queues always drain. Restore words share the import queues. The
issue stage therefore sends the merge-out only once every group that the operation
touches is restored, so no restore is under way while the merge words are parked, and a
restore started by a later operation only waits behind merge words that are draining.

As an example, take ``vwadd.vv v4, v5, v6`` at e16, m1, tail undisturbed, vl = 300, with
v4 to v6 tagged e16. v4 holds elements 0 to 255 and is written whole. v5 is the shared
register R: it holds the narrow sources 0 to 511 and the wide elements 256 to 511, of
which 300 to 511 keep their old bytes 176 to 1023.

==  =================  =============================================  ==========================================
#   Micro-operation    Registers                                      Effect
==  =================  =============================================  ==========================================
1   ``UOP_ARITH``      ``vd`` v4, lower halves of ``vs2`` v5 and      elements 0 to 255
                       ``vs1`` v6
2   ``UOP_MERGE_OUT``  ``vs2`` v5, ``src_eew`` e16, ``vd_eew`` e32    v5 leaves in word order and returns at e32
3   ``UOP_ARITH``      ``vd`` v5, upper halves of ``vs2`` v5 and      elements 256 to 299, words 0 to 5 of v5
                       ``vs1`` v6
4   ``UOP_MERGE_IN``   ``vd`` v5, ``vd_eew`` e32, ``elem_base`` 256,  elements 300 to 511 get the old bytes
                       ``vl`` 300
==  =================  =============================================  ==========================================

v4 and v5 are then tagged e32 and v6 stays e16. At vl = 200 the same operation has one
step, and v5 keeps its bytes and its e16 tag. A masked ``vwadd.vv v8, v10, v12`` at e16,
m2 and vl above 768 reshuffles v10 before step 2 and merges v11 around step 3.
``vmseq.vv v8, v8, v9`` at e32, m1 merges v8 around its one step, and the merge-in keeps
bits 256 to 8191. A masked ``vfncvtbf16.f.f.w v8, v8`` at e16, m2 and vl above 512 merges
v8 around step 0 and reshuffles v9 before step 2.

Some cases need a word more:

* An operation with vl = 0, or with vstart at or above vl, sends no micro-operation and
  changes no tag. For whole-register accesses and for ``vlm.v`` and ``vsm.v``, vl here
  is their effective length (NFIELDS x VLEN / EEW elements, or ceil(vl/8) bytes with
  vstart in bytes). ``vmv.x.s`` and ``vfmv.f.s`` read element 0 whatever vl and vstart
  are, after a reshuffle of their source to SEW if it is held at another width.
* Elements below vstart are kept like any other inactive element, by the merge-in and by
  the plain reshuffles.
* A masked operation keeps its masked-off elements whatever ``vma`` says, and the
  merge-in reads v0 as a masked load does.
* The tail of a mask destination is kept as well, which RVV allows since a mask tail is
  agnostic. Leaving it in the banks as it was would not do: under the mask tag those bits
  read as the old bytes in another order, which is neither the old value nor all ones.
* A widening multiply-add or a ``.wv`` form whose narrow source lies in its destination
  or wide source group needs R in both layouts within one step, at its last word. Such
  an operation reads one register at two widths and stays illegal.
* The front checks the overlap shapes on the encoding and vtype alone, so a shape that
  RVV reserves is illegal at any vl and vstart. The check for a register read at two
  widths counts only registers with an element below vl, so it passes an operation with
  vl = 0.

A switch is taken only when the sequencer is idle (Lazy context protocol, rule P1). An
operation belongs to the context of its first beat, and its second beat is taken even
while a switch is pending. For an operation of the outgoing context, in flight covers
everything from the taking of its first beat until the last of its micro-operations (the
reshuffles, the steps, the merge-out and the merge-in) has retired in all four lanes and
the load/store unit holds no descriptor and no word. Operations of the incoming context
wait behind the switch and do not count (rules P2 and P3). A switch requested during a
sequence waits for all of it, so the header beat carries the tags after the operation and
the saved registers are in the layouts that those tags name. The front's early tag
update is never seen.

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
``scan_en`` is 1 in ``shift`` and 0 in ``capture``. The tester holds the three reset
pins inactive through shift and capture, so the bypassed resets are constants there.
``bist`` is ``func`` with the memory wrappers switched to their BIST ports, at speed. The lanes have one clock port and
one reset port, driven by the top's core-domain mux and synchroniser, so a lane sees
``scan_clk`` through its ``clk`` port in test mode.

Clock gates are ``ICGx1`` cells behind ``vpu_clock_gate``, with their test enable tied to
``test_mode`` so that every flop is clocked in scan. Control flops have an asynchronous
reset and datapath flops none. ASAP7 has no scan flop with an asynchronous reset, so the
scan step puts a mux ahead of each ``DFFASRHQNx1`` for those.

The core clock's tree spans both levels. The top's tree reaches each lane's ``clk`` pin
early by the lane's own insertion delay, so that the ``clk`` registers of the top and of
the four lanes are clocked together, and only the north port registers form a group of
their own. Across both levels those registers must arrive within 45 ps of each other,
taken from the extracted parasitics of the final layouts without derates, at SS and at
FF. The figure is the sign-off's port-skew rule for ASAP7, which keeps every register on
a port path within 5% of the period (45 ps) of the mean arrival. We hold the whole spread
to it, so that every register meets the rule whatever the shape of the spread. Read only
as a distance from the mean, the rule would allow a spread of up to 90 ps.

The registers that the ready pins of the L2 channels and the result channel steer (the
request ports' entries and their next states, about 1,100) take their clock one buffer,
about 25 ps, later than the rest. Those pins come 450 and 360 ps into the cycle and pass
a few gates and a wide fanout before the registers, while what the registers launch has
the time to spare. The 25 ps stay inside the 45 ps about the mean that registers on port
paths are held to.

In test mode all three domains run on ``scan_clk``, so a path that crosses between domains
in ``func`` is an ordinary path in ``capture``, and the domains must be clocked together.
``scan_clk`` enters on the south edge and reaches the three muxes through a buffered
branch of strong buffers (about 250 ps at SS to the core mux). The core domain, lanes
included, has the deepest tree; the ring and TAP domains get a chain of buffers on their
mux's test input, which no functional clock passes, until their registers' mean arrival
meets the core's within a few ps. The longer insertion of the test clock widens the
early-late spread of 5% on every path that its domains do not share, so hold in
``capture`` and ``shift`` is repaired with the functional modes loaded beside them, and
the functional setup is kept.

The core clock's tree
~~~~~~~~~~~~~~~~~~~~~

The tree of ``clk`` at the top is held to an insertion delay of 400 ps at SS, 44% of the
period, because every picosecond of it is derated by 5% early and late on the paths it
clocks, and an integrator balances the core against it; and, with the lanes, to the 45 ps
spread above. Both are taken from the extracted final layouts without derates. The plan,
level by level, with the delays that the tree step gave at SS (R24):

=====================  =========================================  ===========  ==========
Level                  Cells                                      Delay each   Running
=====================  =========================================  ===========  ==========
pin                    ``BUFx24`` beside ``clk`` (north edge,     22 to 30 ps  about 30 ps
                       x = 153.8 um)
clock mux              ``AO22x2`` of ``vpu_clock_mux``            35 to 42 ps  about 72 ps
root                   ``BUFx24``                                 30 to 35 ps  about 107 ps
trunk                  5 to 8 levels of ``BUFx6f`` to             15 to 40 ps  270 to 320 ps
                       ``BUFx16f``, fanout 2 to 5, up to 250 um
                       a wire
leaf                   ``BUFx8`` to ``BUFx16f``, up to 48         30 to 50 ps  315 to 370 ps
                       registers each
=====================  =========================================  ===========  ==========

* **Leaves.** 11,100 registers of ``clk`` at the top (the north port registers on their
  own branch among them) at up to 48 to a leaf give about 290 leaf buffers. The leaf size
  follows its load, so that the slew at a register stays under 40 ps at SS (37.5 ps at the
  tree step); a smaller cluster gave more leaves and a deeper tree (R22, trial C). A
  leaf's registers also lie within 25 um of each other (from commit f112671): with
  wider clusters, leaves at the ends of long branch nets in the band came up to 22 ps
  later on the routes than at the tree step, and the registers spread 54.8 ps at SS;
  with the bound they spread 36.2 ps, for 738 buffers in the tree against 674 and paths
  of 6 to 15 levels (R26, trial D), though the top then read 9 ps less setup at SS.
* **Trunk.** The tree builder joins the leaves level by level under a 30 ps bound on its
  own skew, with buffers of the trunk's flavour on runs that would break the slew aim.
  290 leaves at a fanout of 2 to 5 take 4 to 8 levels; the root stands at the clock pin,
  335 um from the die's east end, and the long runs east take repeaters, so paths have 5
  to 12 levels in all (the builder's report at the tree step). The trunk's nets (every
  net of the tree that reaches no register or SRAM clock pin, about 120) take a
  non-default rule of twice the width and twice the spacing on M4 to M7, where they run;
  that halves their resistance per micron and keeps switching neighbours a track further
  off. The nets at the registers keep the default rule, which their pin access needs.
* **Flavour.** Every cell of the top's tree is SLVT: the three clock muxes, the root, the
  trunk, the leaves, the SRAM leaves, the port branch and the lanes' leaves and delay
  buffers. The lanes' trees stay LVT. An LVT tree with an RVT mux (release 1.0) reached
  430 ps; SLVT muxes alone took 5 ps off (R22, trial D); with an SLVT trunk and LVT leaves
  the registers came 32 ps later than with SLVT leaves at the tree step and 410.8 ps at
  most on the final layout, with the top's setup 8.6 ps short (R24, trial L). The SLVT
  tree costs leakage, given in the power figures of the run record; it also halves the
  cells that timing repair makes SLVT elsewhere in the top, because the faster tree
  leaves more of the cycle to the data paths.
* **Lanes.** Each lane's ``clk`` pin has a ``BUFx16f`` leaf of its own beside it. The lane
  registers must come with the top's, so the pin's target is the top registers' mean
  less the lane's own insertion delay, which the lane's view step times from such a leaf
  (164.7 ps at SS, 103.9 ps at FF) and writes beside the lane's timing views; the tree
  step stops if that figure is missing or was written with another view. The leaf hangs
  on the net one to three levels up the trunk that brings the lane nearest its target
  without leaving it late, as long as the top registers' mean moves by 3 ps at most, and
  delay buffers ahead of the leaf bring an early lane to time. The east lane, whose pin
  lies 260 um east of the clock pin, still comes some ps late; the clock pin keeps its
  place in the north pin order.


Floorplan
---------

The die is a 2.5:1 rectangle, wide side north, sized so that the standard cells (taps
included, after scan insertion and before timing repair) and the 36 SRAMs fill 63% of it.
This is the starting utilization. The outline was derived at RTL freeze from the
scan-inserted databases of both levels (run R10 in ``runs/``):

===================================  ===================  ======================
Content                              Lane                 Top
===================================  ===================  ======================
standard cells after scan insertion  9,161.8 um2          8,425.5 um2
SRAMs                                8 x 280.9 um2        4 x 1,556.1 um2
total                                11,409.0 um2         14,649.9 um2
===================================  ===================  ======================

Four lanes and the top hold 60,286 um2, so at 63% the die is 95,692 um2. As a 2.5:1
rectangle that is 489.11 um wide, 489.132 um on the 0.054 um site grid, and 195.65 um
tall, 195.75 um (725 rows) on the 0.27 um row grid. The die is thus 95,748 um2, at
2.499:1.
Taps, scan multiplexers and repair buffers added after the scan swap bring the placed
utilization to 65.4% (run R12). Both SRAMs are the kit's stand-in memories, which exist
only as abstracts, so their areas, and the outline, band and lane sizes derived from
them below, are estimates for real memories of the same organization.

The staging buffers (``fakeram7_64x256``, 33.25 x 46.8 um, every pin on one 46.8 um edge)
are placed only in the orientations R0, R180, MX and MY. ASAP7 fixes the direction of
fins and gates, so a real memory could not be turned by 90 degrees. A buffer therefore
stands 46.8 um tall with its pins facing east or west. The buffers stand at the top of
the north band with a 1.35 um halo above and below, and a strip of 21.6 um of logic
under them carries the buses between the west and the east of the band. The band is
therefore 46.8 + 2 x 1.35 + 21.6 = 71.1 um, or 71.01 um (263 rows) on the row grid. The
strip was sized by the top's global routing (run R04), not by the band's cells. The band
and the strip under the lanes cover 36,054 um2, which the top's cells and buffers fill
to 41% at scan insertion and to about 48% in the final layout.

The two buffers of a pair take the same write data, and their read data meet in one
256-bit mux, so they face each other across a channel of 20.16 um that holds that logic
(the west buffer in MY, the east one in R0). The bits then run north and south across the
buffers on M5 and M7, which are nearly free there. Back to back, with the pins facing
outward, every one of those bits crossed the pair on M6, the only free horizontal layer
over a buffer, and the top's first routes left thousands of faults there (run R10). The
restore pair stands at the west end of the load-data pins and the spill pair is centred
under the store-data pins.

The four lanes stand in a row along the south, lane 0 west, 5.4 um (100 sites) apart,
which leaves 6.6 um of the 12 um that a channel may take. The channels between them hold
no rows, so only the top's M7 crosses them. A strip of 2.7 um (10 rows) of top rows under
the lanes takes the buffers of the south pins and the lockup latches ahead of the lanes'
scan inputs. A lane is then 195.75 - 71.01 - 2.7 = 122.04 um tall (452 rows) and
(489.132 - 2 x 2.7 - 3 x 5.4) / 4 = 116.88 um wide, 116.856 um on the site grid, or
14,261 um2. The lanes stand on the 48 nm grid of the M5 tracks, 2.69 um from the die's
west edge and 2.82 um from its east edge. With its banks and its cells at scan insertion
a lane is (9,161.8 + 2,247.2) / 14,261 = 80% full, and 84% (11,936 um2) in the final
layout after the clock tree and repair. It routes at that density (runs R05 and R11).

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
drops of the two levels add. At the 0.7 V of the drop analysis that is 4.2 mV in a lane
and 12.6 mV at the top. The lane's share is measured from its own M6 straps held ideal,
and the top's from the bumps to the lanes' straps and the band's cells. Each bank counts
2.5 mW and each staging buffer 3 mW, so the SRAMs alone are 8 x 4 x 2.5 + 4 x 3 = 92 mW.

On the workload run a lane draws 95.6 mW (run R11) and the whole unit 432 mW at TT (run
R12), so each rail carries 617 mA through its 20 bumps, 30.9 mA a bump on average.

The top's grid is sized from that current. The lanes draw 137 mA each, about 9.6 uA per
um2, and nearly all of the top's drop is the spread of each bump's 31 mA through M8 and
M9 to the 5,000 um2 that it feeds. Both layers have 0.4 ohm a square in the sign-off's
rules. For a point feed of current I on a sheet of R ohm a square, feeding a disc of
radius b evenly from a pad of radius a, the drop is about I R (ln(b/a) - 1/2) / 2 pi.
With b = 40 um (the disc of 5,000 um2), a 2 um feed point and each net at a fifth of the
metal (the grid of run R14), that is 17 mV before any via or lane strap, more than the
top's whole 12.6 mV. So each net takes a third of M8 and of M9: 2 um straps, the widest
that the rules allow, with the 1 um spacing that they then need, VDD and VSS alternating
every 3 um, and each bump lands on a 16 x 16 um pad that reaches the two or three M9
straps of its net below it. The sign-off feeds each bump at points 2 um apart along those
straps under its pad (generated by ``scripts/bump_sources.py``). Over the lanes, M7
carries only the south edge's few wires, so its straps come four times as dense as in
the band, a 0.544 um VDD and VSS pair every 2.7 um, each with vias onto every lane strap
of its net that it crosses, and runs on down over the 2.7 um strip under the lanes,
whose rows the lanes' halo otherwise leaves fed only at the channels. The estimate of the
flow's own drop analysis for that grid,
with the lanes' power alone, is 1.38% on VDD and 1.42% on VSS, against 5.3% for the grid
of R14 in the same analysis. The
lane's drop is 0.219% on VDD and 0.243% on VSS (R11). The top's is 6.07% on VDD and
4.56% on VSS (R14), well over its share, and stays open. These power and drop figures
are estimates, because the SRAMs draw only the power counted for them above and the top
sees each lane through its abstract, with the lane's own power.

Spare cells
-----------

Once the base layers are on masks, a logic fix should change only metal and via
masks. Each level therefore carries groups of unconnected gates spread over its rows,
which a metal-only change wires into the logic. A group holds 19 gates and two tie
cells:

======  ==============  =====  ===========================================================
Kind    Cell            Count  Use
======  ==============  =====  ===========================================================
inv     ``INVx2``       3      inversion, the select's complement for a mux
buf     ``BUFx2``       2      a repeater, or a buffer for a fanout
nand2   ``NAND2x1``     3      gating, with an inverter an AND
nor2    ``NOR2x1``      3      gating of a low-active term, with an inverter an OR
and2    ``AND2x2``      2      gating of an active-high term in one cell
or2     ``OR2x2``       2      forcing a low-active term
aoi22   ``AOI22x1``     1      a two-way select or a complex gate
oai22   ``OAI22x1``     1      the same in the other polarity
ao22    ``AO22x1``      1      a 2:1 mux, with one of the inverters on its select
flop    ``SDFHx1``      1      a register, scan-capable
tie     ``TIELOx1``     2      holds every input of the group low
======  ==============  =====  ===========================================================

Every spare is SLVT. The paths that a fix lands on often have little slack, and the
implant cannot change in a metal-only change, so the fastest flavour is chosen once. At
SS an ``OR2x2`` driving 12 fF takes 59 ps in SLVT and 70 ps in LVT, and the known fix
below needs that margin (run R26). The 756 spares of a level leak little beside its
logic, but they add about a point to each level's SLVT share. The kit has no mux cell, so the 2:1 mux is an ``AO22x1`` with one of the group's inverters on
its select. The flop is the scan flop that the design uses everywhere. Its ``D``,
``SI``, ``SE`` and ``CLK`` are tied low, so it draws no clock power, loads no clock tree
and is not a sink of the tree builder. A fix that uses it connects ``CLK`` to the nearest
leaf net of its clock, ``D`` to its logic, and either leaves ``SE`` and ``SI`` tied (a
register outside scan) or puts it on the nearest chain by rewiring ``SI`` and ``SE``,
which lengthens that chain by one and needs the test description again.

The inputs of a group alternate between its two tie cells, so each tie cell holds 17
or 18 pins within the group's few microns. Outputs stay open. Instances are named
``spare_g<group>_<kind>_<index>`` and the tie nets ``spare_g<group>_low_<index>``, so a
script, the sign-off's frozen-layout exceptions and an integrator can name them all with
``spare*``.

Each level takes 1.25% of its standard cells at detailed placement in spare cells, in
whole groups. The metal-only changes expected for a unit of this kind are corrections of
a few to a few dozen gates each, confined to one unit. The only one known today, the
zero addend for ``vfmul`` (see Open items in the integration notes), takes three gates
in each lane (two ``NOR2x1`` and one ``OR2x2`` on the select nets of the
operand mux ahead of ``in_c``). A lane's 36 groups hold 684 gates, enough for several such changes in
every part of the lane at once, at 74.5 um2 (0.5% of its area).

The groups stand on a grid of square tiles over the level's core. The tile's side starts
from the rows' area divided by the groups wanted and widens by 1% at a time until the
tiles that hold rows are no more than that count. A group stands at its tile's centre,
or at the point of the rows nearest to it where the centre lies over an SRAM, a lane or a
blockage, and a tile whose rows lie wholly outside it takes none. The group's cells are
set down in three rows about that point. Nothing else steers the grid, so no group is
placed for one known change.

============================  ===============  ===============
Figure                        Lane             Top
============================  ===============  ===============
standard cells at placement   64,406           63,346
groups wanted (1.25%)         38               38
tile pitch                    20.44 um         40.90 um
groups placed                 36 (756 cells)   36 (756 cells)
share of cells                1.17%            1.19%
reach limit (1.5 pitches)     30.7 um          61.4 um
============================  ===============  ===============

A group takes 2.07 um2, so the spares of the four lanes and the top take 372.7 um2.
The starting utilization counts the content at scan insertion, before the spares exist,
and stays 63.6%. With the spares it would be 64.0%. The project's own utilization check
counts the first figure, the one that sized the outline.

The groups are created in the detailed placement step, after the scan chains are
stitched and before the first repair. After global placement the density of the rows is
known, and the chains are already stitched without the spares. Coming before any
repair, the spares are there when repair, the clock tree and hold fixing look for room,
so none of them has to move for them later. They are legalized with the other cells
and then fixed (``FIXED`` in the DEF), so that the tree step, the repairs on the routes
and the ECO never move them. Cells and tie nets are marked do-not-touch, which keeps
them out of buffering, resizing, hold fixing and the ECO's moves.

The flow writes a listing of every spare (instance, cell, kind and centre in um) from
the final layout, ``build/<level>/final/<level>_spares.tsv``, and the hand-off ships it
beside the netlist. ``scripts/spare_reach.py`` reads a level's final DEF and listing and
gives, for each kind, the greatest Manhattan distance from any placed standard cell to
the nearest spare of that kind. It fails if that distance exceeds the reach limit in the
table above: a cell in a tile is at most one pitch from the tile's centre, and half a
pitch more where its own tile holds no group.

The fix's gate-level form is derived from the lane's layout by
``scripts/spare_fix_reach.py`` (written to ``flow/vfmul_zero_addend.tsv``). The reach
of each of its cells is the distance at which the path through its cut net still meets
setup at SS with 5 ps to spare, counting the spare's delay into the moved loads and a
detour of twice that distance on M3. The same script takes the nearest free spare of
each kind from the lane's listing and fails if one lies beyond its reach.

The sign-off takes the spares as ordinary cells of the netlist. Their outputs are open,
so the structure check sees no constant output net, and equivalence, the RTL
comparison, gate simulation, power and LVS passed on both levels with no setting for
them (R26).

Decap
-----

Decap cells (``DECAPx10`` down to ``DECAPx1``, RVT) are placed after the clock tree and
the test clocks and before global routing, in the gaps that placement left. Every gap
that comes within 5 um along its row, and two rows up or down, of a driver of a clock
net or of an SRAM's clock pin is filled with the widest decap cells that fit, because
those drivers draw the largest current at each edge. The 4 um beside an SRAM's pin edge
stay free, since the cells there keep a free site on each side so that the router
reaches the SRAM's pins. The other gaps stay free for the repairs on the routes and the
ECO and take plain fillers after routing.

Each cell's capacitance was measured by ``scripts/decap_cap.py`` in a short ngspice run
of the kit's extracted transistor netlist at TT, 0.7 V (``flow/decap_cells.tsv``).
``DECAPx10`` gives 5.36 fF (16.7 fF/um2), ``DECAPx1`` 0.56 fF. ``scripts/decap_budget.py``
sets a level's decap against the charge that it switches in a cycle, Q = P / (V f):

=====================================  ==============  ==============
Figure                                 Lane            Top
=====================================  ==============  ==============
decap cells                            2,678           26,070
decap capacitance                      4.30 pF         87.5 pF
power at the workload (R26)            92.5 mW         420.5 mW
charge of a cycle, P / (V f)           119 pC          541 pC
switched capacitance, P / (V^2 f)      170 pF          773 pF
=====================================  ==============  ==============

As a first-order estimate, if the cycle's charge is drawn at the edge from the local
capacitance (the decap and the non-switching circuit, taken as nine times the switched
capacitance at an activity of 0.1) before the grid replenishes it, the decap lowers the
droop by 0.2 mV in a lane and 1.0 mV at the top, about 1% of it. This is an estimate, not
an analysis: the sign-off's drop figures are static. The decap's leakage, from the same
ngspice runs, is 0.27 uW at the top and 13 nW in a lane, and the sign-off's power
figures do not include it, since the kit gives decap cells no Liberty view.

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
synchroniser's first stage. The one falling-edge flop, ``u_tap.tdo``, heads its segment
behind a latch clocked like the rising flop before it, so that it holds its bit for a
whole cycle and counts one stage like every flop; the latch behind it, where the clock
changes, is clocked like the flop after it. A flop's edge is read from its cell and the
inverters on its clock.

March C- BIST covers all 36 SRAMs at speed: one engine in each lane for its eight banks
and one at the top for the four staging buffers, each selected, run and read per macro
through the TAP.
