Lazy context protocol
=====================

The context engine keeps two bits for each of the eight four-register groups. A group
is *dirty* when the running context has changed it since it was last saved, and
*restored* when the banks hold the running context's copy of it. The sequencer reads
the restored bits before it issues (``grp_need``, ``grp_restored``) and sets dirty bits
one cycle after it issues (``grp_write``). The engine sets restored bits as restores
finish, clears dirty bits as spills read their groups, and clears every restored bit
when it takes a switch. The rules below keep those two writers and the L2 traffic in
order, and were checked in Murphi before the RTL was final. Port behaviour is given in
the interface document (Kilim-VPU interface, Context switch).

Normal operation
----------------

Take context A with groups 0 and 1 dirty, and a switch to context B. The engine raises
``ctx_ready`` once the sequencer is idle and A's previous spill is in L2. In the cycle the
switch is taken every restored bit falls and ``ctx_hold`` stops the sequencer. The
engine stores A's header and, once L2 has accepted it, loads B's header and hands it to
the sequencer, which drops ``ctx_hold``. Groups 0 and 1 are now dirty and not restored,
so they belong to A and the spill reads them out in the background, group by group,
into the spill pair and on to A's save area.

B's first operation touches group 0. It waits at issue because group 0 is not restored.
The spill takes group 0 first, since B waits on it. When the lanes have read its last
word, its dirty bit falls. When its last spill beat has been accepted by L2, the
restore of B's group 0 starts. Its 128 beats come from B's save area through the
restore pair and are written into the banks as raw import words. Once the last of them
is in the banks of all four lanes the restored bit rises, and the operation issues.
Group 1 is spilled meanwhile, and B never restores it unless it touches it.

Rules
-----

The rules below are the ones the models need. Each one is a constant in a model,
true in the checked model, and turning it off gives the counterexample in the last
column. Each counterexample is also a directed case for the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 55 40

   * -
     - Rule
     - Without it
   * - P1
     - A switch is taken only when the sequencer is idle, no spill is in progress
       (``ctx_spill_busy`` low), no restore is in progress, and the previous switch has
       loaded its header.
     - A then B then A again: the second switch is taken before A's dirty group was
       spilled, which is then saved into B's area and lost to A
       (``SWITCH_WAITS_FOR_SPILL``).
   * - P2
     - ``seq_idle`` is a flop and ``ctx_ready`` is a flop fed by it, so ``seq_idle`` counts
       an operation beat taken in the same cycle, unless ``ctx_valid`` was high in that
       cycle.
     - A beat taken one cycle before ``ctx_valid`` rises still reads its operands after
       the switch is taken (``IDLE_COUNTS_TAKEN_BEAT``).
   * - P3
     - A beat taken in a cycle where ``ctx_valid`` is high belongs to the incoming
       context. It is marked, and it is not counted in ``seq_idle`` and not issued before
       the switch has been taken and has loaded the incoming header.
     - A beat and a switch offered together: the beat issues first, in the outgoing
       context (``MARK_OPS_AFTER_SWITCH``).
   * - P4
     - Each micro-operation issues only when every group that it reads, writes or
       reshuffles is restored. A reshuffle marks its group dirty when it issues.
     - A reshuffle of a clean group changes the tag in the next header but not the
       saved data, so the context later reads its group in the wrong layout
       (``RESHUFFLE_MARKS_DIRTY``).
   * - P5
     - A restore of a group starts only when the group is not dirty and no spill is
       reading it.
     - A switch of a context to itself restores a dirty group over data that was never
       saved (``RESTORE_WAITS_FOR_SPILL_READ``).
   * - P6
     - L2 is asked for a beat of the restore area only after every spill store to that
       address has been accepted, and for the incoming header only after the outgoing
       header store has been accepted. The engine meets this by waiting for the group's
       last spill beat and for the header store.
     - A switch of a context to itself, where save area and restore area coincide, reads
       back the old header or old data (``HEADER_LOAD_WAITS_FOR_STORE``,
       ``RESTORE_WAITS_FOR_SPILL_STORE``).
   * - P7
     - A restored bit rises only when the last restore word has been written into the
       banks of every lane, not when the lanes took it.
     - The lanes queue import words and write them only into banks that write-back has
       left free. A word held for three cycles is still unwritten when the waiting
       operation reads its operands (``RESTORED_WAITS_FOR_LANE_WRITES``).
   * - P8
     - When a group of a fresh context becomes restored, it is also marked dirty. After
       ``rst_n`` every group is restored and dirty, which gives the same result for the
       first context at the price of a full spill at its first switch.
     - A fresh context reads a register it never wrote, is switched out and back in,
       and then reads another value, because the group was never saved
       (``FRESH_RESTORE_MARKS_DIRTY``).
   * - P9
     - The engine requests an L2 load only when the staging half for its response is
       free, because the context port takes every response.
     - Checked in every model run as an unexpected response, and never seen.
   * - P10
     - The mark of rule P3 ends in the cycle in which the switch loads the incoming
       header (for a fresh context the cycle after the switch is taken), and not when
       ``ctx_hold`` falls, which it does not do while the next request is up. From that
       cycle on, that cycle included, the operation counts in ``seq_idle``.
     - A switch to a fresh context with a beat held behind it, and the way back requested
       in the next cycle: ``ctx_hold`` never falls, the way back is taken past the held
       operation, and it runs in the old context (``MARK_ENDS_AT_HEADER``). Counted only
       from the next cycle, the operation lets ``ctx_ready`` rise two cycles after the
       header load, and the way back is taken while it issues
       (``IDLE_COUNTS_HEADER_CYCLE``).

The spill clears a group's dirty bit in the cycle its last word is read, and the
sequencer's ``grp_write`` for a group always comes while the group is restored. A group
being spilled is never restored, so the two never meet in one cycle. The pipeline model
checks this in every cycle, together with the absence of any write still in the
pipeline for a group that a spill is reading.

Configuration handshake
-----------------------

The ring half sends a request to the core half by turning ``req_toggle`` and holding its
payload, and the core half answers by turning ``ack_toggle``. Each side also tells the
other that it is up. The core half raises ``core_up`` when it has realigned, and the
ring half raises ``link_up`` while it sees ``core_up``. A reset of either side alone must
neither make the core execute a request that the ring did not send, nor leave a sent
request unanswered, nor answer it as done when it was not executed. The rules are:

.. list-table::
   :header-rows: 1
   :widths: 5 55 40

   * -
     - Rule
     - Without it
   * - H1
     - After its own reset, or when it sees ``link_up`` fall, the core half is down.
       While down it copies the synchronised ``req_toggle`` into ``ack_toggle`` in every
       cycle, and it raises ``core_up`` after four cycles of ``link_up`` low.
     - ``rst_n`` alone after a completed request leaves the toggles unequal, and the core
       executes the old request again (``CORE_REALIGNS``).
   * - H2
     - The core half goes on copying the toggle after raising ``core_up`` and stops only
       when it sees ``link_up`` again.
     - ``rst_n`` while the ring half issues a request, then ``ring_rst_n`` within about
       four core cycles of the core's release: the cleared toggle arrives after the
       copying has stopped, and the core later executes a request that no one sent
       (``CORE_REALIGNS_UNTIL_LINKED``).
   * - H3
     - The ring half sends a request only when ``link_up`` has been high for three ring
       cycles and the two toggles are equal.
     - A request sent before the core half is up is answered with the error bit
       although no reset happened (``RING_WAITS_FOR_LINK``).
   * - H4
     - The ring half's synchroniser for ``core_alive`` resets to 1, so that a request in
       the first ring cycles after ``ring_rst_n`` waits for the link and is not refused.
     - A ring write in the first cycle after ``ring_rst_n`` is answered with the error bit
       while the core half is running (``RING_ALIVE_RESETS_HIGH``).
   * - H5
     - ``ack_toggle`` crosses through one flop more than ``core_up``, and ``req_toggle``
       through one flop more than ``link_up``.
     - Part of the model, not turned off. A reset is then always seen no later than the
       toggle that it clears.

A request cut off by ``rst_n`` is answered with the error bit. A request cut off by
``ring_rst_n`` is dropped by the ring half, and the core half may still execute it once if
it had already seen the toggle.

Decisions
---------

These points were open in the plan and were settled while writing the models.

* A register that a context has never written has an undefined value, but once the
  context has read it, it keeps that value until written, across any number of switches.
  This is what a software save of all 32 registers would give, and it needs rule P8.
  Its cost is one extra spill of each group that a fresh context reads but never writes.
* Rule P6 is met for a whole group (restore after the group's last spill beat is in
  L2), not beat by beat. The first restore then waits for the last spill half to drain,
  about 64 cycles, which the 1,300-cycle spill budget does not see.
* The restore of a group needs to know when the lanes have written the last word
  (rule P7). Each lane has an ``imp_pending`` output, a flop that is high while a restore
  word is queued or not yet written, and the engine sets the restored bit only once all
  four are low after its last restore word. ``lane_busy`` would not serve, because it
  stays high through the incoming context's own work.
* After ``rst_n`` every group is restored and dirty (rule P8). "All groups restored,
  none dirty" would lose the values that the first context reads without writing. The
  model's variant, a fresh context with no group restored, saves the same values with
  fewer spills; we kept the simpler reset state and pay one full spill at the first
  switch after a reset.
* No response carries a tag. The engine sends the header load before any restore load,
  because the marks of rule P3 keep every operation from issuing, and so every restore
  from starting, until the header is back.
* In the configuration handshake a reset of each side may come at any time relative to
  the other, including both within a few cycles. The handshake needs the core clock to
  be at least as fast as the ring clock (it is 11 times faster). With no bound, a core
  half that misses a short drop of ``link_up`` executes a stale request.

What the models check
---------------------

.. list-table::
   :header-rows: 1
   :widths: 20 56 12 12

   * - Model
     - Contents
     - States
     - Time
   * - ``context_messages``
     - Switch, header store and load, spill reads, spill pair, L2 stores, restore loads
       and responses, restore pair, lane writes, operations, reshuffles and fresh
       contexts. 2 groups of 2 beats, 2 contexts.
     - 2.0 M
     - 27 s
   * - ``context_pipeline``
     - Port ready flops, a one-entry operation queue, issue, the micro-operation
       register, two lane stages, ``lane_busy``, registered ``seq_idle`` and
       ``ctx_ready``, both group tables, spill, and restore with lane import delays of 1
       to 3 cycles. 2 groups.
     - 16 k
     - 5 s
   * - ``config_handshake``
     - Both halves of the ring node with their synchronisers, one request at a time,
       resets of either side at any time, a core clock at least as fast as the ring
       clock.
     - 0.64 M
     - 15 s

Every model checks its assertions in every reachable state, has no state without a
successor, and shows that from every state a waiting operation can issue, a spill can
finish and a ring request can be answered. The times are for four threads, and
``make model`` builds and runs all three. ``make model-mutants`` turns each rule off in turn and checks that its
counterexample is still found.

The message model follows data for one beat of one context at a time, chosen at the
start, with the bit that the banks, the staging halves, L2 and the responses hold for
it. Since the beat may be any of the eight, this covers every beat of every context,
and it keeps the state count small. Each context has its own save area, so a switch of
a context to itself is the case where save and restore areas coincide.

What the models leave out
-------------------------

* Vector loads and stores of the running context. They share the L2 channels with the
  engine (which goes first) and never touch a save area unless software breaks the
  interface rule.
* The content of the header apart from the watched group's tag. vtype and vl travel the
  same way.
* Group and beat counts. Two groups collide on the spill pair and on priority, and two
  beats fill both halves of a staging pair, so larger counts add no new order of events.
* Operations that touch two groups appear in the pipeline model only. In the message
  model an operation touches one group.
* Exact lane latencies. The pipeline model reads operands two cycles after issue and
  writes results one cycle later, and lets an import word wait 1 to 3 cycles. A deeper
  lane pipeline only widens the margins, as long as ``lane_busy`` starts before the
  sequencer lets go of the micro-operation.
* The L2 data path, the spill's bank choice and export priority. The spill of a group is
  a read that ends at some later cycle.
* In the ring node: forwarding of other nodes' messages, local reads of ``ID`` and
  ``CONFIG``, and the payload beyond one bit. Metastability is a first synchroniser flop
  that takes a changed input one edge late. A reset is released on an edge of its own
  clock, with the two-flop release of the reset synchroniser left out.
