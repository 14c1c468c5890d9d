Design review
=============

The plan was read against the requirements, before any design work, by readers who had
no part in it. They worked concrete cases through it step by step (normal operation,
limits and mode changes, and the budgets) and reported only faults they could show with
a failing case. The plan was changed for each finding R1 to R11. A second reading of the
plan as changed, together with the interface it grew into, gave S1 to S5.

A finding is serious where the unit would give a wrong result, hang, or fail to be
built or signed off, and lesser where a margin, a budget or a claim was wrong. The last
column names the testbench run (``+test=`` workload, spill_stall, integer, float, memory,
context, reset_core, reset_ring, bist, backpressure or random),
the layout run or the protocol model that shows the fix. The protocol models are
described in Lazy context protocol.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * -
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``vfmacc.vv v0, v1, v2`` during a spill of groups 1 to 7 issues 53% of its FMAs,
       because a spill in fixed word order takes the bank that the next operand needs.
     - serious
     - Operand reads first. The export reader takes any word of its staging half that
       lies in a free bank, the same word in every lane, and takes priority after 4
       cycles without a bank.
     - workload (``fma_issue_pct``, ``spill_cycles``), with an assertion that the four
       lanes export the same entry in every cycle
   * - R2
     - A register tagged e8 and written by ``vadd.vv`` at e32, vl = 10, tail undisturbed,
       loses elements 10 and 11. Mask undisturbed, ``vmv.s.x``, a mask into a data
       register and vl = 0 fail alike.
     - serious
     - A destination with surviving elements is reshuffled first. vl = 0 changes no data
       and no tag.
     - integer (tu and mu at mixed EEW, ``vmv.s.x`` into an e8 register, a compare into
       an e32 register, vl = 0)
   * - R3
     - ``vfadd.vv v4, v8, v12`` at vl = 10 followed by ``vfmacc.vv v16, v4, v20`` at
       vl = 256 hangs lane 0 waiting for a fourth element.
     - serious
     - The chaining count passes every element position and becomes the whole register
       when the producer retires.
     - integer (short, vl = 0 and masked producers, each before a full-length consumer,
       under a watchdog)
   * - R4
     - ``ring_rst_n`` during a spill changes the configuration under the running core
       logic at an arbitrary point of a cycle.
     - serious
     - A core-domain copy reset by ``rst_n``, loaded by a toggle handshake and applied
       between operations with ``op_ready`` low. A ring reset clears the ring side only.
     - reset_ring (ring reset alone in mid-traffic, ring access in the first cycle after);
       sign-off crossing check
   * - R5
     - ``vsetvl`` with rs2 = ``0x8000_0000_0000_0000`` gives e8, m1, vl = 100 in place of
       ``vill``, and a stride of 2^32 becomes 0.
     - serious
     - A second beat carries rs2[63:32] when rs2 is not the sign extension of its low
       half (see S3).
     - memory (the ``vill`` value, strides 2^32, -4 and 2^31)
   * - R6
     - After ``rst_n`` alone in mid-restore, the first load takes a response owed to a
       request from before the reset, and every later one is shifted.
     - serious
     - ``rst_n`` also resets the unit's port in L2, which drops owed responses. Every
       valid and ready output is low during reset.
     - reset_core (``rst_n`` alone in mid-restore, a load in the first cycle after release)
   * - R7
     - A staging buffer does not fit a 36 um band, and a 51 um band leaves the lanes
       137 um, less than a column of four banks with halos (138.4 um).
     - serious
     - The band is sized from the staging buffers (orientation as in S5). Banks stand as
       four columns of two, and the lanes start near 70%.
     - runs R10 (the top routed on the 71 um band with no router violation) and R11 (the
       lane signed off at 84% of its area), and the floorplan check in CI
   * - R8
     - With the north port registers balanced to the lane flops, the 450 ps L2 outputs
       have no room left.
     - lesser
     - The north port registers form a clock group of their own, placed early. Paths to
       the lane-balanced logic close with the offset.
     - run R12: the top's sign-off clocks and sdc checks (port registers within the port
       window in func and bist; the test modes are open, see ``signoff/pending``), the
       own clock check (port registers 1.9 ps from the other registers' mean) and flat
       timing in func and bist at SS and FF
   * - R9
     - A single-port staging half cannot drain while it fills, so a full spill takes
       about 1,100 cycles and the margin is 16%, not 21%.
     - lesser
     - The plan states that the 1,300-cycle target holds when L2 accepts every spill
       beat. With L2 taking 85% of stores the spill takes about 1,420 cycles.
     - spill_stall (``spill_cycles`` under L2 store back-pressure)
   * - R10
     - The lanes fill the south edge, so south port flops cannot stand at their pins.
     - lesser
     - The pin rule holds for the north edge. South port flops sit in the north band and
       their wires cross the lanes on M7.
     - run R12: the top's sign-off sdc check (41 of 41, the south ports' budgets in
       every mode) and slack in func and bist; shift and capture slack is open
   * - R11
     - ``vfmacc.vv v0, v11, v18`` puts all three operands in bank 0. Only about a fifth
       of register triples are conflict-free across groups.
     - lesser
     - The conflict-free claim holds for one group. Operand queues are at least eight
       words deep.
     - float (cross-group ``vfmacc.vv v0, v11, v18`` with its issue rate printed)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * -
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The destination overlaps a source held at another EEW: ``vmseq.vv v8, v8, v9`` at
       e32 with v8 and v9 tagged e32, and ``vwadd.vv v4, v5, v6`` at e16, m1, tail
       undisturbed, vl = 300. Reshuffling the destination first would destroy the
       source layout.
     - serious
     - A register in the destination group and in a source group of another width is not
       reshuffled first. If the steps read it before they write it, it is reshuffled just
       before the first step that writes it. The one
       register that a step both reads and writes gets a merge around that step: a
       merge-out exports it through the load/store unit's permutation, and a merge-in
       writes the old values back at the inactive elements only. The step writes a word
       only after the merge-out has exported it, and the merge-in writes a word only after
       the step has passed it or finished. Overlaps that RVV reserves stay illegal at any
       vl, and so do widening multiply-adds and ``.wv`` forms that would need one register
       in two layouts within one step.
     - integer (compares, BF16 narrowings and widenings into their own sources, masked
       and unmasked, at fractional LMUL and LMUL 1 to 8, with vstart and vl = 0, and the
       overlaps that stay illegal, all checked against the reference model, with a switch
       after each part that saves the tags and the registers)
   * - S2
     - A reshuffle of a clean group changes the tag and the layout in the registers but
       not the saved image, so the next header disagrees with the saved data.
     - serious
     - A reshuffle marks its group dirty at issue.
     - context (reshuffle of a clean group, switch away and back); context message
       model
   * - S3
     - The operation beat has no bit to announce a second beat and no room for
       ``frm``.
     - serious
     - Instruction bits [1:0] frame the beat. A second beat carries rs2[63:32], ``frm``
       and ``vstart``.
     - float and memory (the ``vill`` value, a change of ``frm``, a non-zero ``vstart``)
   * - S4
     - A reset of the ring domain or the core domain alone leaves the two toggles of the
       configuration handshake unequal, which creates a request or loses one.
     - serious
     - After a reset of either side the core half stays down and copies the request
       toggle into its acknowledge until it sees the ring half's link drop and rise
       again (the realignment rule in the interface's Resets section).
     - reset_ring and reset_core (each reset alone with a ring write in flight); configuration handshake
       model
   * - S5
     - The floorplan turned the staging buffers by 90 degrees, which a FinFET process
       does not allow.
     - serious
     - Macros use R0, R180, MX or MY only. The north band is sized from the 46.8 um
       buffer height plus halos, with the pin channels to the east or west.
     - floorplan run and the floorplan check (macro orientation); sign-off DRC of the top

Review of the overlap sequence
------------------------------

The sequence that fixed S1 (specification, section Tags, reshuffles and overlapping
operands) was reviewed before its RTL was written, by a reader who had no part in it and
was given the requirements, the plan, the specification and the interface only. The
reader worked the compare into its own source, a narrowing into the lowest part of its
source, widenings at LMUL 1, 2 and 4, a context switch between the steps of each, vl = 0,
vstart > 0 and a reserved overlap through the documents word by word. The findings and
their fixes:

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * -
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A destination register with no element below vl still got its step, reshuffle or
       merge: ``vwadd.vv v4, v5, v6`` at e16, m1, tail undisturbed, vl = 200 rewrote v5
       in e32 layout under its old e16 tag, so a later ``vse16.v v5`` stored the wrong
       bytes and the saved header disagreed with the saved image.
     - serious
     - Only registers holding an element below vl take part. The others keep their bytes
       and tag. The examples were corrected.
     - integer (overlap cases at short vl, with a switch to a fresh context that checks
       the header tags and the saved registers)
   * - V2
     - Read literally, the step waited for the merge-out to export all 32 words of the
       shared register, more than the queues hold, and the unit hung.
     - lesser
     - The condition is per word: a step that writes word w issues once the merge-out has
       passed w.
     - integer (masked widening at full vl)
   * - V3
     - Nothing kept a merge-out behind an older held reshuffle, so returning words of v11
       could be written into v10 (``vwadd.vv v8, v10, v12`` at e16, m2, masked).
     - lesser
     - The lane dispatches in micro-operation order, and the export reader and import
       writer each take their micro-operations in that order.
     - integer (m2 and m4 widening)
   * - V4
     - A shared register was on the reshuffle-first list and had two candidate tags
       (``vmseq.vv v8, v8, v9`` with v8 tagged e16).
     - lesser
     - Shared registers are left off that list, and the destination tag takes precedence.
     - integer (compare into a source held at another width)
   * - V5
     - A switch request between the two beats of one operation deadlocked.
     - lesser
     - An operation belongs to the context of its first beat, and its second beat is
       taken while a switch is pending.
     - context
   * - V6
     - A reserved overlap at vl = 0 did nothing where an unsupported encoding is illegal.
     - lesser
     - Reserved overlap shapes are checked on the encoding and vtype alone, at any vl.
     - integer (vl = 0 case)
   * - V7
     - The interface's widening row left out the ``.vx`` forms.
     - lesser
     - ``.vx`` added.
     - interface
   * - V8
     - "vl below VLMAX" was wrong at fractional LMUL, where the part past VLMAX is kept.
     - lesser
     - The interface lists what a destination register keeps.
     - interface

The reader found the step tables, the word order inside each step, the compare at vl = 256
and vl = 10, the vl = 300 widening, freedom from deadlock under the per-word rule, and the
agreement of saved tags and data across a switch sound.
