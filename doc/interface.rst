Kilim-VPU interface
===================

Kilim-VPU executes RISC-V Vector 1.0 operations that its scalar core has already
decoded. VLEN is 8192 and ELEN is 32. This document gives everything that is seen at
the ports of ``vpu_top``: the operation, context, result and L2 channels, the
configuration ring with its registers, the TAP, the test ports and the resets.

All channels are valid/ready. A transfer happens in a cycle where both valid and ready
are high. Once valid is raised it stays high, with its payload unchanged, until the
transfer. Ready may rise and fall freely. Every output is driven from a flop.

Ports
-----

North edge, west to east, in this order. Buses are in ascending bit order.

=========================  ===  =====  ===========================================================
Port                       Dir  Width  Meaning
=========================  ===  =====  ===========================================================
``op_valid``               in   1      an operation beat is offered
``op_ready``               out  1      the unit takes the beat
``op_data``                in   128    operation beat (see below)
``ctx_valid``              in   1      a context switch is requested
``ctx_ready``              out  1      the switch is accepted
``ctx_save_base``          in   40     byte address of the outgoing context's save area
``ctx_restore_base``       in   40     byte address of the incoming context's save area
``ctx_fresh``              in   1      the incoming context has no saved image
``ctx_spill_busy``         out  1      a spill is in progress
``ctx_spill_done``         out  1      one-cycle pulse: the last spill beat was accepted by L2
``res_valid``              out  1      a result beat is offered
``res_ready``              in   1      the core takes the result
``res_data``               out  64     result value
``res_status``             out  6      bit 5: illegal operation; bits 4:0: accrued FP flags (NV DZ OF UF NX)
``clk``                    in   1      core clock, 1.11 GHz
``rst_n``                  in   1      core-domain reset, active low, asynchronous assertion
``l2_ld_req_valid``        out  1      a 256-bit load is requested
``l2_ld_req_ready``        in   1      L2 takes the request
``l2_ld_req_addr``         out  40     byte address, 32-byte aligned
``l2_ld_rsp_valid``        in   1      a load response is offered
``l2_ld_rsp_ready``        out  1      the unit takes the response
``l2_ld_rsp_data``         in   256    load data, byte k of the line in bits 8k+7:8k
``l2_st_req_valid``        out  1      a 256-bit store is requested
``l2_st_req_ready``        in   1      L2 takes the store
``l2_st_req_addr``         out  40     byte address, 32-byte aligned
``l2_st_data``             out  256    store data, byte k in bits 8k+7:8k
``l2_st_mask``             out  32     byte enables
=========================  ===  =====  ===========================================================

South edge.

=========================  ===  =====  ===========================================================
Port                       Dir  Width  Meaning
=========================  ===  =====  ===========================================================
``ring_clk``               in   1      configuration ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``             in   1      ring-domain reset, active low
``ring_in_valid``          in   1      a ring message arrives
``ring_in_ready``          out  1      the node takes it; low while the ring node is in reset
``ring_in_data``           in   48     ring message
``ring_out_valid``         out  1      a message leaves for the next node
``ring_out_ready``         in   1      the next node takes it
``ring_out_data``          out  48     ring message
``tck``                    in   1      JTAG test clock, 50 MHz
``tms``                    in   1      JTAG mode select
``tdi``                    in   1      JTAG data in
``tdo``                    out  1      JTAG data out, changes on the falling edge of ``tck``
``trst_n``                 in   1      JTAG reset, active low
``scan_clk``               in   1      test clock, 100 MHz
``test_mode``              in   1      1 in scan shift and capture
``scan_en``                in   1      1 while shifting
``scan_in``                in   40     chain inputs
``scan_out``               out  40     chain outputs
=========================  ===  =====  ===========================================================

Operation channel
-----------------

An operation is one or two beats. The first beat carries the instruction word and the
scalar operands. The two lowest instruction bits are always ``11`` in a 32-bit RISC-V
instruction, so the unit uses them for framing and restores them before decoding.

==============  ===========================================================================
First beat      Contents
==============  ===========================================================================
``[0]``         always 1
``[1]``         1: a second beat follows
``[31:2]``      instruction bits 31:2
``[95:32]``     value of rs1; for an FP scalar, the value that RVV takes from fs1 after its
                NaN-boxing check, which the core makes: FP32 in ``[63:32]``, or for
                ``vfwmaccbf16.vf`` BF16 in ``[47:32]`` with ``[63:48]`` ignored
``[127:96]``    bits 31:0 of the value of rs2
==============  ===========================================================================

==============  ===========================================================================
Second beat     Contents
==============  ===========================================================================
``[31:0]``      bits 63:32 of the value of rs2
``[34:32]``     ``frm``, the dynamic rounding mode
``[47:35]``     ``vstart``
``[127:48]``    zero
==============  ===========================================================================

The core sends a second beat whenever rs2 is not the sign extension of its low half,
whenever ``frm`` has changed since the last second beat, or whenever ``vstart`` is not
zero. It may also send one when none is needed. Without a second beat, rs2 is taken as
the sign extension of ``op_data[127:96]``, ``vstart`` as zero, and ``frm`` keeps the
value of the last second beat (round to nearest, ties to even, after reset). For
example, ``vsetvl`` with rs2 = ``0x8000_0000_0000_0000`` is sent with ``op_data[1]`` = 1
and a second beat holding ``0x8000_0000`` in bits 31:0, so the unit sets ``vill``.

Operations are executed in the order received.

Supported operations
~~~~~~~~~~~~~~~~~~~~

SEW is 8, 16 or 32. LMUL is 1/4, 1/2, 1, 2, 4 or 8; a setting outside that, or SEW of 64,
sets ``vill``. Agnostic tails and masked-off elements are always left undisturbed.

* Configuration: ``vsetvli``, ``vsetivli``, ``vsetvl``.
* Loads and stores: unit-stride (``vle8/16/32``, ``vse8/16/32``), strided
  (``vlse*``, ``vsse*``), mask (``vlm.v``, ``vsm.v``) and whole-register
  (``vl1re*`` to ``vl8re*``, ``vs1r`` to ``vs8r``).
* Integer, at SEW 8, 16 and 32: ``vadd``, ``vsub``, ``vrsub``, ``vand``, ``vor``,
  ``vxor``, ``vsll``, ``vsrl``, ``vsra``, ``vmin(u)``, ``vmax(u)``, ``vmerge``,
  ``vmv.v.*``, the compares ``vmseq`` to ``vmsgt(u)``, ``vmul``, ``vmulh(u,su)``,
  ``vmacc``, ``vnmsac``, ``vmadd``, ``vnmsub``, and the widening ``vwadd(u)``,
  ``vwsub(u)`` (``.vv``, ``.vx``, ``.wv``, ``.wx``), ``vwmul(u,su)`` and
  ``vwmacc(u,su,us)``.
* FP32: ``vfadd``, ``vfsub``, ``vfrsub``, ``vfmul``, the eight fused multiply-adds
  (``vfmacc``, ``vfnmacc``, ``vfmsac``, ``vfnmsac``, ``vfmadd``, ``vfnmadd``,
  ``vfmsub``, ``vfnmsub``), ``vfmin``, ``vfmax``, ``vfsgnj(n,x)``, the compares
  ``vmfeq``, ``vmfne``, ``vmflt``, ``vmfle``, ``vmfgt``, ``vmfge``, ``vfmerge``,
  ``vfmv.v.f``, and ``vfcvt.xu.f``, ``vfcvt.x.f``, ``vfcvt.f.xu``, ``vfcvt.f.x``,
  ``vfcvt.rtz.xu.f``, ``vfcvt.rtz.x.f``.
* BF16: ``vfwmaccbf16`` (Zvfbfwma), ``vfwcvtbf16.f.f.v`` and ``vfncvtbf16.f.f.w``
  (Zvfbfmin).
* Mask: ``vmand``, ``vmnand``, ``vmandn``, ``vmxor``, ``vmor``, ``vmnor``,
  ``vmorn``, ``vmxnor``, ``vcpop.m``, ``vfirst.m``.
* Scalar moves: ``vmv.x.s``, ``vmv.s.x``, ``vfmv.f.s``, ``vfmv.s.f``.

Every other OP-V, LOAD-FP or STORE-FP encoding (divide, square root, reductions, slides,
gathers, indexed and segment accesses, SEW 64) is an illegal operation.

Overlapping register groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A destination group may overlap a source group of the same element width in any way.
Where the widths differ, the unit follows the overlap rule of RVV 1.0 (The RISC-V "V"
Vector Extension 1.0, section Vector Operands) and executes the three shapes that it
allows, masked or not, at every LMUL the operation supports:

=======================================  ==============================================  ===================================
Shape                                    Operations                                      Example
=======================================  ==============================================  ===================================
mask destination in the lowest register  integer and FP compares                         ``vmseq.vv v8, v8, v9`` at e32, m1
of a source group
narrow destination in the lowest part    ``vfncvtbf16.f.f.w``                            ``vfncvtbf16.f.f.w v8, v8`` at e16,
of its source group                                                                      m2 (source v8 to v11)
narrow source group (EMUL of 1 or more)  ``vwadd(u)`` and ``vwsub(u)`` (``.vv``,         ``vwadd.vv v4, v5, v6`` at e16, m1
in the highest part of a wide            ``.vx``, and the narrow vs1 of ``.wv``),
destination group                        ``vwmul(u,su)``, ``vfwcvtbf16.f.f.v``, and
                                         also ``vwmacc(u,su,us)`` and ``vfwmaccbf16``
                                         while the shared register holds no
                                         destination element below vl (see below)
=======================================  ==============================================  ===================================

The result is that of RVV: every source element is read as it was before the operation,
and tail, prestart and masked-off destination elements keep their old values, as they
do everywhere else. The tail of a mask destination (bits vl to 8191) keeps its old bits
too, which RVV allows.

The operation returns the illegal status (``res_data`` = 0, ``res_status[5]`` = 1) and
changes no register and no tag in these cases:

* Any other overlap of a destination group with a source group of another width,
  whatever vl and vstart are. RVV reserves these, for example a widening overlap at
  fractional LMUL, or ``vfncvtbf16.f.f.w v9, v8`` at e16, m1.
* An operation that reads one register at two element widths, provided it has an
  element to execute (vl above zero and vstart below vl), and counting only registers
  that hold an element below vl. Without an element to execute it does nothing, like
  any other operation at vl = 0. The cases are two sources of different widths in one
  register, a data source in v0 under a mask, a widening multiply-add (``vwmacc*``,
  ``vfwmaccbf16``) whose narrow source lies in its destination group, and a ``.wv``
  form whose narrow vs1 lies in its wide vs2 group. RVV allows these, for example
  ``vwmacc.vv v4, v5, v6`` at e16, m1 and vl above 256, so this is a known deviation.
  The unit refuses them because the shared register would be needed in two layouts
  within one step.

Results
~~~~~~~

=======================================  =============================================
Operation                                Result beat
=======================================  =============================================
``vsetvli``, ``vsetivli``, ``vsetvl``    ``res_data`` = new vl, min(AVL, VLMAX), or 0 where ``vill`` is set
``vmv.x.s``                              element 0 of vs2, sign-extended to 64 bits
``vfmv.f.s``                             element 0 of vs2 in bits 31:0, bits 63:32 all ones
``vcpop.m``                              count of set active mask bits
``vfirst.m``                             index of the first set active bit, or -1
an illegal operation                     ``res_data`` = 0, ``res_status[5]`` = 1
=======================================  =============================================

Other operations return no beat. Result beats come in operation order. ``res_status[4:0]``
holds the FP exception flags raised since the previous result beat, and is then
cleared. Flags go with the next result beat in time, not in operation order, so a beat
need not carry the flags of every earlier operation. A switch waits for every earlier
operation, so by the first result beat offered after it, the flags of all of them have
been reported. A vector-length setting is answered with ``res_valid`` at most 4 cycles
after its beat was taken, when no earlier operation is still waiting to issue or for the
result channel. Behind operations that wait to issue, it waits for them.

Element layout
~~~~~~~~~~~~~~

Element i of any width is held in lane i mod 4 at lane-local index i div 4. The unit
keeps for every register the width it is held in (its tag: 8, 16, 32 or mask). An
operation that reads a register at another width first reshuffles that register, at 32
cycles a register. A destination register that holds an element below vl and must keep
others is reshuffled first in the same way. It keeps the elements at or above vl in the
same register (at fractional LMUL that includes the part past VLMAX), masked-off
elements, elements below vstart, the elements that ``vmv.s.x`` leaves, and every bit of a
mask written into a register held at a data width. A register that is both a source and
a destination at another width, as in the overlaps above, is reshuffled or exported and
imported while the operation runs, so that each of its bytes is read before it is
overwritten. An operation with vl = 0, or with vstart at or above vl, changes no register
and no tag, apart from the source of ``vmv.x.s`` and ``vfmv.f.s``, which is reshuffled to
SEW if it is held at another width. These two read element 0 whatever vl and vstart are.
For whole-register accesses and for ``vlm.v`` and ``vsm.v``, vl in this rule is the
effective length that RVV 1.0 gives them: NFIELDS x VLEN / EEW elements whatever vl is,
or ceil(vl/8) bytes with vstart counted in bytes. A ``vmv.s.x`` or ``vfmv.s.f`` with
vstart above zero writes nothing and keeps its destination's tag. Reshuffles are
invisible at the ports apart from their time.

After an operation, every destination register that holds an element below vl carries
the destination width, every other source register that holds an element below vl the
width it was read at, and v0 read as a mask the mask tag. Other registers keep their
tags. A whole-register store reads its registers in their own layouts and keeps their
tags. ``vsm.v`` reads its register as a mask, which then holds the mask tag. The tags are
seen in the header beat of a switch (below). A switch waits for every earlier operation
to complete, so the header always shows the tags after whole operations.

Context switch
--------------

``ctx_valid`` with ``ctx_save_base``, ``ctx_restore_base`` and ``ctx_fresh`` requests a
switch from the running context (outgoing) to another (incoming). The unit raises
``ctx_ready`` only when every earlier operation has completed and no spill is in
progress (``ctx_spill_busy`` low). An operation beat offered in the same cycle as a
switch request, or later, belongs to the incoming context: it may be taken before the
switch, but it is held and executed only after the switch. This applies to the first
beat of an operation. A second beat belongs to the operation of its first beat, and the
unit takes it even while a switch is pending.

The register file is split into eight groups of four registers (v0 to v3 is group 0). A
group is *dirty* once an operation that writes it, or a reshuffle of one of its
registers, has been issued, and once it has been restored in a fresh context. A group is
*restored* once it holds the incoming context's contents. When the switch is taken:

1. The outgoing context's header beat is written to ``save_base``.
2. Unless ``ctx_fresh`` is set, the incoming context's header is read from
   ``restore_base``, and vtype, vl and the tags take its values. A fresh context starts
   with vtype ``vill`` = 1, vl = 0 and every tag at 8 bits.
3. Every restored bit is cleared, and every dirty group is spilled in the background to
   ``save_base``. Its dirty bit is cleared once it has been read out of the registers.
4. An operation waits at each group that it touches until that group is restored, so an
   operation over two groups may begin, L2 requests included, on the first before the
   second is restored. A group is restored after its spill has read every word (if it
   was dirty), and after all its 128 beats have been read from ``restore_base`` and
   written into the registers (unless the context is fresh, where its contents are left
   as they were).

In a fresh context a group becomes restored when an operation first touches it, without
any load, and it becomes dirty at the same time. Whatever the context reads there is
therefore saved at its next switch, so a register that was read but never written reads
back the same after a switch away and back. For example, a fresh context that only reads
v4 spills group 1 and no other group at its next switch.

``ctx_spill_busy`` is high from the taken switch until the last spill beat and the header
have been accepted by L2. It falls, and ``ctx_spill_done`` pulses for one cycle, at most
three cycles after that acceptance (the store path has its own port registers).
``ctx_save_base`` and ``ctx_restore_base`` must be 32-byte aligned. The save area of a
context must be the same area it was restored from, because groups that the context did
not write are not written again.

===========================  ===========================================================
Save area offset (bytes)     Contents
===========================  ===========================================================
0                            header beat
32 + 4096 g + 1024 k + 32 w  group g, register 4g + k, word w: lane L's 64-bit word in bits 64L+63:64L
===========================  ===========================================================

Header beat: bits 63:0 hold the tags, two bits a register (register r in bits 2r+1:2r;
0 = 8 bits, 1 = 16, 2 = 32, 3 = mask), bits 71:64 the low byte of vtype (vlmul in 66:64,
vsew in 69:67, vta in 70, vma in 71), bit 72 ``vill``, bits 86:73 vl. Other bits are zero.

L2 channels
-----------

Load requests are answered in request order, one response a request. The store and load
channels are independent, except that a load of an address returns the data of every
store to that address that L2 accepted before the load request. A reset with ``rst_n``
must also reset this unit's port in L2, which then drops every response still owed:
the load channel has no tag, and a response to a request made before the reset would
otherwise be taken by the first load after it.

Unit-stride and whole-register accesses use one request per 32-byte line of each
register, so a line that holds the end of one register of a group and the start of the
next comes in two requests. Strided accesses use one request per element (two where an
element crosses a line), with ``l2_st_mask`` selecting the element's bytes. A request is
offered on either channel only after every older request on the other channel has been
accepted, so L2 sees the unit's loads and stores in program order. Accesses need not be
aligned to 32 bytes. The unit never issues a store to a line that has only disabled
elements. A load may also request lines that hold only elements below vstart or
masked-off elements.

Configuration ring
------------------

The unit is one node of a daisy-chained ring clocked by ``ring_clk``. A message is 48
bits:

======  ====================================================================
Bits    Field
======  ====================================================================
47:40   hop count: 0 addresses this node
39      1 = write, 0 = read
38      1 = response
37      1 = error (in a response)
36:32   register index
31:0    write data, or read data in a response
======  ====================================================================

A request with a hop count other than zero leaves, unchanged apart from the hop count
less one, on ``ring_out``. A response passes unchanged. A request with hop count zero is
executed and answered by one response on ``ring_out``, with the read data, or the data
written. A response carries hop count 0 and the request's write bit and index. With the
error bit set its data is 0.

=====  ============  ======  ==============================================================
Index  Name          Access  Contents
=====  ============  ======  ==============================================================
0      ``ID``        R       ``0x4B56_0001``
1      ``CONFIG``    RW      bits 2:0 export patience (cycles without a bank before the
                             export reader takes priority, reset 4, 0 means 1); bit 8
                             counters enabled (reset 1); other bits are ignored and read
                             as 0
2      ``STATUS``    R       bit 0 spill busy, bit 1 restore busy, bit 2 set once a
                             ``CONFIG`` write has been applied to the core copy since
                             ``rst_n``
16     ``CYCLES``    R       core cycles with an operation in flight, counted in the core
17     ``FMAS``      R       active elements of the eight FP32 fused multiply-adds and of
                             ``vfwmaccbf16``, counted in the core
18     ``SPILLS``    R       spill beats accepted by L2, not counting the header, counted
                             in the core as the unit's store port takes them, so up to
                             two beats early while a spill runs
19     ``RESTORES``  R       restore beats, counted in the core as they are sent to the
                             lanes
=====  ============  ======  ==============================================================

A read or write to any other index is answered with the error bit set. A write to
``ID``, ``STATUS`` or a counter is answered with the error bit and changes nothing.
``CONFIG`` lives in the ring domain. A write to it updates the ring copy and then the
core-domain copy, through a request and acknowledge handshake; the core applies it only
between operations, with ``op_ready`` held low for that cycle. The response leaves only
after the core has acknowledged. Reads of core-domain counters use the same handshake.
``STATUS`` is read the same way.

Resets
------

Each of ``rst_n``, ``ring_rst_n`` and ``trst_n`` is asserted asynchronously and released
through a two-flop synchroniser in its own domain. The core domain leaves reset one cycle
later, since each lane and the top's own logic have one more reset flop behind the
synchroniser, placed next to them, and all of them are released in the same cycle. While
a domain is in reset, no port of that domain accepts a transfer and every valid output of
that domain is low. ``trst_n`` must be asserted at power-up, because the TAP has no
power-on reset of its own.

===============  ==========================================================================
Reset alone      Effect
===============  ==========================================================================
``rst_n``        Clears operations in flight, vtype (``vill`` = 1), vl, tags, the FP flags
                 not yet reported, the core copy of ``CONFIG`` (reset values) and the
                 counters, and leaves all groups restored and dirty, so the first switch
                 after it spills all eight groups. Register contents are kept but
                 undefined. L2 drops its outstanding responses. A ring request in progress
                 is answered with the error bit, and the ring side's copy of ``CONFIG`` is
                 kept; it is not applied to the core until it is written again. A BIST run
                 in progress stops, ``BIST_STATUS`` reads ``000``, and the macro's contents
                 are undefined. The reset itself starts no BIST run.
``ring_rst_n``   Clears the ring node: ``CONFIG``'s ring copy takes its reset value, any
                 message in the node is dropped, ``ring_in_ready`` is low. The core copy of
                 ``CONFIG`` and everything in the core domain are kept.
``trst_n``       Resets the TAP to Test-Logic-Reset with IDCODE selected. A BIST run in
                 progress is not stopped: it completes on its own within 2,600 ``clk``
                 cycles, and ``BIST_STATUS`` then shows its result. Its macro's contents
                 are undefined.
===============  ==========================================================================

After any reset the first transfer may come in the first cycle after the reset's
synchroniser has released. A ring request for a core-domain register that arrives in
the first ring cycles after ``ring_rst_n`` waits until the link to the core domain is up
again, a few ring cycles, and is then served. A ring request for a core-domain register,
a ``CONFIG`` write included, that the node takes while ``rst_n`` is asserted or within
three ring cycles after the core domain leaves reset may be answered with the error bit,
and then changes nothing. A later one is served.

Core-domain accesses cross the ring node through a request toggle and an acknowledge
toggle. After its own reset or a drop of the link, and until it sees the link up again,
the core side copies the request toggle into its acknowledge without executing anything,
and the ring side sends a request only while the link is up and the two toggles are
equal. This needs the core clock to be at least as fast as the ring clock, which it is by
a factor of 11.

TAP
---

IEEE 1149.1 TAP, with a 4-bit instruction register that captures ``0001``.

==========  ===============  =====  ============================================================
IR          Name             DR     Contents
==========  ===============  =====  ============================================================
``0001``    ``IDCODE``       32     ``0x1000_0001``: version 1, part 0, no manufacturer code
``0010``    ``BIST_SELECT``  6      macro index: 8L + b is lane L's bank b, 32 + s staging buffer s
``0011``    ``BIST_RUN``     1      Update-DR with 1 starts March C- on the selected macro
``0100``    ``BIST_STATUS``  3      captured as {fail, done, busy}
``1111``    ``BYPASS``       1
others      ``BYPASS``       1
==========  ===============  =====  ============================================================

Staging buffers 0 and 1 are the spill pair and 2 and 3 the restore pair. A BIST run takes
the macro away from its function, so it is started only while the unit is idle (no
operation, switch, spill or restore in flight); the run destroys the macro's contents.
``done`` stays set, and ``fail`` holds the result of the last run, until the next run
starts or ``rst_n`` is asserted.

Test ports
----------

With ``test_mode`` = 1, every flop is clocked by ``scan_clk`` and every reset synchroniser
is bypassed, so that the reset pins drive the flops directly. ``scan_en`` = 1 shifts the
40 chains from ``scan_in`` to ``scan_out``. Chain c has its top segment first and then
lane c div 10's chain c mod 10. The chains are balanced within 2%; their order and length
are given by the scan description written with the layout.
