#!/usr/bin/python3
"""Writes the testbench runs into tests/cases/<run>/ (python3 model/gen_cases.py)."""

import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vpu_asm as asm
from vpu_asm import INT, MUL, FLOAT, CVT, OPIVV, OPIVX, OPIVI, OPMVV, OPMVX, OPFVV, OPFVF
from vpu_program import (Program, BEAT_FMA, RESET_CORE, KNOB_RES_READY, KNOB_LD_READY,
                         KNOB_LD_LATENCY_MIN, KNOB_LD_LATENCY_MAX, KNOB_ST_READY,
                         KNOB_RING_OUT_READY, KNOB_LD_RSP_GAP, MARK_WINDOW_START,
                         MARK_STREAM_END, MARK_REFERENCE_START, MARK_REFERENCE_END,
                         MARK_CROSS_START, MARK_CROSS_END, MARK_GROUP_START, MARK_GROUP_END,
                         MARK_SHORT_START, MARK_SHORT_END,
                         CMD_SCRIPT)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# scripts run by the testbench itself (tb/vpu_tb.sv)
SCRIPT_COUNTERS = 1
SCRIPT_RING_BASIC = 10
SCRIPT_RING_PARITY = 11
SCRIPT_RING_RESET_TRAFFIC = 12
SCRIPT_RING_CORE_COPY = 13
SCRIPT_RING_DURING_CORE_RESET = 14
SCRIPT_RING_TRAFFIC = 15
SCRIPT_COUNTERS_AFTER_CORE_RESET = 16
SCRIPT_CONFIG_DURING_CORE_RESET = 17
SCRIPT_RING_RESET_SWEEP = 18
SCRIPT_COUNTER_READS = 19
SCRIPT_TAP_BIST = 20
SCRIPT_TAP_RESET = 21
SCRIPT_BIST_BANK_RUN = 22
SCRIPT_BIST_QUIET = 23
SCRIPT_BIST_CORE_RESET_DURING_RUN = 24

AREA_A = 0x0010_0000
AREA_B = 0x0020_0000
AREA_C = 0x0030_0000
AREA_D = 0x0038_0000
DATA = 0x0040_0000
OUT = 0x0080_0000


def f32(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


def words_to_bytes(words, size=4):
    return b"".join(w.to_bytes(size, "little") for w in words)


class Output:
    """Hands out store addresses, one line apart."""

    def __init__(self, base):
        self.next = base

    def take(self, size):
        address = self.next
        self.next += (size + 31) // 32 * 32 + 32
        return address


def store_group(p, out, eew, vd, elements):
    address = out.take(elements * eew // 8)
    p.op(asm.vse(eew, vd), rs1=address, cycles=30 + elements * eew // 256)


def load_group(p, eew, vd, address, elements):
    p.op(asm.vle(eew, vd), rs1=address, cycles=40 + elements * eew // 256)


# workload and its back-pressure variant

def fill_a(p):
    """Context A writes every group: a load at m8, then three integer results."""
    p.vset(32, 8, None)
    p.op(asm.vle(32, 0), rs1=DATA, cycles=300)
    p.op(asm.opv(INT["vadd"], OPIVX, 8, 0, 0), rs1=0x01234567, cycles=140)
    p.op(asm.opv(INT["vxor"], OPIVX, 16, 0, 0), rs1=0x5A5A5A5A, cycles=140)
    p.op(asm.opv(MUL["vmul"], OPMVX, 24, 0, 0), rs1=0x00010003, cycles=140)


def fp_register(rng, low, high, count=256):
    return [f32(rng.uniform(low, high)) for _ in range(count)]


def lane_image(arch_words):
    """e32 elements of one register in the save-area word order (lane-order words)."""
    lines = []
    for w in range(32):
        line = b""
        for lane in range(4):
            local = 2 * w
            first = arch_words[4 * local + lane]
            second = arch_words[4 * (local + 1) + lane]
            line += first.to_bytes(4, "little") + second.to_bytes(4, "little")
        lines.append(line)
    return b"".join(lines)


def b_image(p, base, registers):
    """A saved context at base: e32 m1 vl 256, group 0 holding the given registers."""
    tags = 0
    for r in range(32):
        tags |= 2 << (2 * r)
    vtype = asm.vtype(32, 1)
    header = tags | (vtype << 64) | (0 << 72) | (256 << 73)
    p.preload(base, header.to_bytes(32, "little"))
    for k, words in enumerate(registers):
        p.preload(base + 32 + 1024 * k, lane_image(words))


def workload(name, stall):
    p = Program(name, seed=11)
    if stall:
        p.knob(KNOB_ST_READY, 85)
        p.knob(KNOB_LD_LATENCY_MIN, 8)
        p.knob(KNOB_LD_LATENCY_MAX, 24)
        p.knob(KNOB_RES_READY, 60)
    p.vset(32, 1, 256, timed=True)
    p.vset(8, 8, None, timed=True)
    p.vset(16, 0.5, 100, timed=True)
    fill_a(p)

    rng = p.rng
    accumulator = fp_register(rng, -1.0, 1.0)
    multiplier = fp_register(rng, 0.25, 0.5)
    multiplicand = fp_register(rng, 0.125, 0.25)
    b_image(p, AREA_B, [accumulator, multiplier, multiplicand, fp_register(rng, -2, 2)])

    p.switch(AREA_A, AREA_B, fresh=False, measure=True)
    p.command(CMD_SCRIPT, SCRIPT_COUNTER_READS | 0x100, 60)
    p.mark(MARK_WINDOW_START)
    p.op(asm.opv(FLOAT["unary"], OPFVV, 0, 0, 0))
    count = 96
    for _ in range(count):
        p.op(asm.opv(FLOAT["vfmacc"], OPFVV, 0, 2, 1), flags=BEAT_FMA, cycles=16)
    p.mark(MARK_STREAM_END)
    p.op(asm.opv(FLOAT["unary"], OPFVV, 0, 0, 0))

    # the same chain with no spill beside it, at two lengths, gives the unhindered rate and the
    # latency at the chain's ends
    p.wait_spill()
    p.wait_results()
    reference = 0
    for length, start, end in ((8, MARK_SHORT_START, MARK_SHORT_END),
                               (40, MARK_REFERENCE_START, MARK_REFERENCE_END)):
        p.mark(start)
        p.op(asm.opv(FLOAT["unary"], OPFVV, 0, 1, 0))
        for _ in range(length):
            p.op(asm.opv(FLOAT["vfmacc"], OPFVV, 0, 2, 1), flags=BEAT_FMA, cycles=16)
        p.mark(end)
        p.op(asm.opv(FLOAT["unary"], OPFVV, 0, 0, 0))
        p.wait_results()
        reference += length
    out = Output(OUT)
    store_group(p, out, 32, 0, 256)
    p.drain()
    p.join()
    p.command(CMD_SCRIPT, SCRIPT_COUNTERS, counter_argument(p, (count + reference) * 256))
    p.vset(32, 1, 256, timed=True)
    return p


def counter_argument(p, fmas):
    """FMAS, SPILLS (without headers), switches since the core reset and RESTORES for a script."""
    spills, switches, restores = p.counters()
    return fmas | (spills << 32) | (switches << 64) | (restores << 80)


# integer operations

def int_sources(p):
    p.vset(32, 8, None)
    p.op(asm.vle(32, 8), rs1=DATA + 0x10000, cycles=300)
    p.op(asm.vle(32, 16), rs1=DATA + 0x20000, cycles=300)
    p.op(asm.vle(32, 24), rs1=DATA + 0x30000, cycles=300)
    p.vset(8, 8, None)
    p.op(asm.vlm(0), rs1=DATA + 0x40000, cycles=60)
    p.op(asm.vlm(1), rs1=DATA + 0x40400, cycles=60)
    p.op(asm.vlm(2), rs1=DATA + 0x40800, cycles=60)


def int_forms(sew):
    forms = []
    for name in ("vadd", "vsub", "vminu", "vmin", "vmaxu", "vmax", "vand", "vor", "vxor",
                 "vsll", "vsrl", "vsra"):
        forms.append((INT[name], OPIVV, False))
        forms.append((INT[name], OPIVX, False))
    for name in ("vrsub",):
        forms.append((INT[name], OPIVX, False))
    for name in ("vadd", "vrsub", "vand", "vor", "vxor", "vsll", "vsrl", "vsra"):
        forms.append((INT[name], OPIVI, False))
    for name in ("vmseq", "vmsne", "vmsltu", "vmslt", "vmsleu", "vmsle"):
        forms.append((INT[name], OPIVV, True))
    for name in ("vmseq", "vmsne", "vmsltu", "vmslt", "vmsleu", "vmsle", "vmsgtu", "vmsgt"):
        forms.append((INT[name], OPIVX, True))
    for name in ("vmseq", "vmsne", "vmsleu", "vmsle", "vmsgtu", "vmsgt"):
        forms.append((INT[name], OPIVI, True))
    for name in ("vmul", "vmulh", "vmulhu", "vmulhsu", "vmacc", "vnmsac", "vmadd", "vnmsub"):
        forms.append((MUL[name], OPMVV, False))
        forms.append((MUL[name], OPMVX, False))
    return forms


def widening_forms():
    forms = []
    for name in ("vwaddu", "vwadd", "vwsubu", "vwsub", "vwmulu", "vwmulsu", "vwmul",
                 "vwmaccu", "vwmacc", "vwmaccsu"):
        forms.append((MUL[name], OPMVV, False))
        forms.append((MUL[name], OPMVX, False))
    forms.append((MUL["vwmaccus"], OPMVX, False))
    for name in ("vwaddu.w", "vwadd.w", "vwsubu.w", "vwsub.w"):
        forms.append((MUL[name], OPMVV, True))
        forms.append((MUL[name], OPMVX, True))
    return forms


def int_run():
    p = Program("integer", seed=21)
    out = Output(OUT)
    rng = p.rng
    int_sources(p)

    for sew in (8, 16, 32):
        vlmax = 8192 // sew
        destination = 16
        for funct6, funct3, compare in int_forms(sew):
            vl = rng.choice([vlmax] + [rng.randint(1, 40)] * 8 + [rng.randint(1, vlmax // 4)])
            masked = rng.random() < 0.4
            p.vset(sew, 1, vl)
            scalar = rng.getrandbits(64)
            vs1 = rng.choice([5, 0x1F, 0x10, 3]) if funct3 == OPIVI else 9
            if compare:
                vd = rng.choice([3, 4, 5, 6, 7])
                p.op(asm.opv(funct6, funct3, vd, 8, vs1, masked), rs1=scalar)
                address = out.take(vl // 8 + 1)
                p.op(asm.vsm(vd), rs1=address)
                if rng.random() < 0.08:
                    p.vset(8, 1, None)
                    p.op(asm.vsr(1, vd), rs1=out.take(1024), cycles=50)
                continue
            vd = destination
            destination = 16 + (destination - 15) % 8
            p.op(asm.opv(funct6, funct3, vd, 8, vs1, masked), rs1=scalar)
            store_group(p, out, sew, vd, vl)

        # widening forms into an even register pair
        if sew < 32:
            for funct6, funct3, wide_source in widening_forms():
                vl = rng.choice([vlmax] + [rng.randint(1, 40)] * 9)
                masked = rng.random() < 0.3
                p.vset(sew, 1, vl)
                vd = rng.choice([20, 22, 26, 28])
                vs2 = 10 if wide_source else 9
                p.op(asm.opv(funct6, funct3, vd, vs2, 12, masked), rs1=rng.getrandbits(64))
                p.vset(2 * sew, 2, vl)
                store_group(p, out, 2 * sew, vd, vl)

        # scalar moves
        p.vset(sew, 1, 17)
        p.op(asm.opv(MUL["unary"], OPMVV, 0, 8, 0))
        p.op(asm.opv(MUL["unary"], OPMVV, 0, 9, 0))
        p.op(asm.opv(MUL["unary"], OPMVX, 12, 0, 0), rs1=rng.getrandbits(64))
        p.op(asm.opv(MUL["unary"], OPMVV, 0, 12, 0))
        store_group(p, out, sew, 12, 17)

        # merges and moves
        p.vset(sew, 1, rng.randint(1, vlmax))
        p.op(asm.opv(INT["vmerge"], OPIVV, 13, 8, 9, masked=True))
        store_group(p, out, sew, 13, p.vpu.vl)
        p.op(asm.opv(INT["vmerge"], OPIVX, 14, 8, 0, masked=True), rs1=rng.getrandbits(64))
        store_group(p, out, sew, 14, p.vpu.vl)
        p.op(asm.opv(INT["vmerge"], OPIVI, 15, 8, 0x1B, masked=True))
        store_group(p, out, sew, 15, p.vpu.vl)
        p.op(asm.opv(INT["vmerge"], OPIVV, 13, 0, 9))
        p.op(asm.opv(INT["vmerge"], OPIVX, 14, 0, 0), rs1=rng.getrandbits(64))
        p.op(asm.opv(INT["vmerge"], OPIVI, 15, 0, 0x0E))
        for vd in (13, 14, 15):
            store_group(p, out, sew, vd, p.vpu.vl)

    mask_section(p, out)
    lane_mask_section(p)
    kept_elements_section(p, out)
    chaining_section(p, out)
    overlap_section(p, out)
    illegal_section(p)
    macc_position_section(p, out)
    count_length_section(p)
    mask_chain_section(p, out)
    decode_edges_section(p, out)
    p.vset(32, 1, 256, timed=True)
    return p


def decode_edges_section(p, out):
    """Encodings that the decoder refuses at its edges, and a widening whose narrow vs1 lies in
    the upper register of the destination, which RVV 1.0 allows when no element is kept."""
    p.vset(32, 1, 256)
    p.op(asm.opv(MUL["unary"], OPMVV, 0, 8, 0b00001))
    p.op(asm.opv(FLOAT["vfunary0"], OPFVV, 24, 8, 0b01011))
    p.op(asm.memory(False, 4, 10, 32, umop=0b10000), rs1=DATA)
    p.vset(8, 8, None)
    p.op(asm.opv(MUL["vwadd"], OPMVV, 16, 8, 24))
    p.vset(16, 1, None)
    p.op(asm.opv(MUL["vwadd"], OPMVV, 4, 8, 5))
    p.op(asm.opv(MUL["vwadd.w"], OPMVV, 6, 10, 7))
    p.vset(32, 2, None)
    store_group(p, out, 32, 4, 512)
    store_group(p, out, 32, 6, 512)
    p.vset(16, 1, 100)
    p.op(asm.opv(MUL["vwaddu"], OPMVV, 12, 8, 13))
    p.vset(32, 1, 256)
    p.op(asm.opv(MUL["unary"], OPMVV, 0, 12, 0))

    # the same with vs2 in the upper part of the destination, at m1 and m2
    p.vset(16, 1, None)
    p.op(asm.opv(MUL["vwadd"], OPMVV, 20, 21, 9))
    p.vset(16, 2, None)
    p.op(asm.opv(MUL["vwmulu"], OPMVV, 24, 26, 8))
    p.vset(32, 2, None)
    store_group(p, out, 32, 20, 512)
    p.vset(32, 4, None)
    store_group(p, out, 32, 24, 1024)


def mask_section(p, out):
    for vl in (8192, 1000, 77, 1):
        p.vset(8, 8, vl)
        for k, name in enumerate(("vmand", "vmnand", "vmandn", "vmxor", "vmor", "vmnor", "vmorn", "vmxnor")):
            vd = 3 + k % 5
            p.op(asm.opv(MUL[name], OPMVV, vd, 1, 2))
            if vl < 8192 or k % 4 == 0:
                p.op(asm.vsm(vd), rs1=out.take(vl // 8 + 1))
            p.op(asm.opv(MUL["unary"], OPMVV, 0, vd, 0b10000))
            p.op(asm.opv(MUL["unary"], OPMVV, 0, vd, 0b10001))
            p.op(asm.opv(MUL["unary"], OPMVV, 0, vd, 0b10000, masked=True))
            p.op(asm.opv(MUL["unary"], OPMVV, 0, vd, 0b10001, masked=True))
    p.vset(32, 1, 256)
    p.op(asm.opv(INT["vmseq"], OPIVX, 3, 8, 0), rs1=0x12345678)
    p.op(asm.opv(MUL["unary"], OPMVV, 0, 3, 0b10001))
    p.op(asm.opv(MUL["unary"], OPMVV, 0, 3, 0b10000))
    p.vset(8, 1, None)
    p.op(asm.vsr(1, 3), rs1=out.take(1024), cycles=50)


def lane_mask_section(p):
    """vcpop.m and vfirst.m on masks whose set bits all lie in one lane, so that each lane's
    count and first index must reach the result on its own."""
    rng = random.Random(22)
    base = DATA + 0x50000
    for lane in range(4):
        spread = [i for i in range(8192) if i % 4 == lane and rng.random() < 0.2]
        single = [4 * rng.randint(1024, 2047) + lane]
        for k, bits in enumerate((spread, single)):
            address = base + 0x800 * lane + 0x400 * k
            image = bytearray(1024)
            for i in bits:
                image[i // 8] |= 1 << (i % 8)
            p.preload(address, bytes(image))
            p.vset(8, 8, 8192)
            p.op(asm.vlm(3), rs1=address)
            for vl in (8192, rng.randint(1, 8191)):
                p.vset(8, 8, vl)
                for masked in (False, True):
                    p.op(asm.opv(MUL["unary"], OPMVV, 0, 3, 0b10000, masked=masked))
                    p.op(asm.opv(MUL["unary"], OPMVV, 0, 3, 0b10001, masked=masked))


def kept_elements_section(p, out):
    """Tail and mask undisturbed across element widths, scalar moves, vl = 0 and vstart."""
    p.vset(8, 1, None)
    p.op(asm.opv(INT["vadd"], OPIVV, 4, 16, 17))
    p.op(asm.opv(INT["vxor"], OPIVV, 5, 16, 18))
    p.op(asm.opv(INT["vor"], OPIVV, 6, 17, 18))
    p.vset(32, 1, 256)
    p.op(asm.opv(INT["vadd"], OPIVV, 7, 16, 17))

    p.vset(32, 1, 10)
    p.op(asm.opv(INT["vadd"], OPIVV, 4, 8, 9))
    p.vset(16, 1, 500, ma=0)
    p.op(asm.opv(INT["vsub"], OPIVV, 5, 8, 9, masked=True))
    p.vset(32, 1, 200)
    p.op(asm.opv(MUL["unary"], OPMVX, 6, 0, 0), rs1=0x1122334455667788)
    p.vset(16, 1, 333)
    p.op(asm.opv(INT["vmsltu"], OPIVV, 7, 8, 9))
    p.vset(8, 1, None)
    for vd in (4, 5, 6, 7):
        p.op(asm.vsr(1, vd), rs1=out.take(1024), cycles=50)

    # vl = 0 changes nothing
    p.vset(32, 1, 0)
    p.op(asm.opv(INT["vadd"], OPIVV, 4, 8, 9))
    p.op(asm.opv(INT["vmseq"], OPIVV, 5, 8, 9))
    p.op(asm.opv(MUL["unary"], OPMVX, 6, 0, 0), rs1=0x55)
    p.op(asm.opv(MUL["vmacc"], OPMVV, 7, 8, 9))
    p.vset(8, 1, None)
    for vd in (4, 5, 6, 7):
        p.op(asm.vsr(1, vd), rs1=out.take(1024), cycles=50)

    # vstart from a second beat, into a register held at another width
    p.vset(8, 1, None)
    p.op(asm.opv(INT["vadd"], OPIVV, 4, 16, 18))
    p.vset(32, 1, 256)
    p.op(asm.opv(INT["vadd"], OPIVX, 4, 8, 0), rs1=7, vstart=37)
    p.vset(8, 1, None)
    p.op(asm.vsr(1, 4), rs1=out.take(1024), cycles=50)


def chaining_section(p, out):
    """Short, vl = 0 and masked producers followed by full-length consumers."""
    p.vset(32, 1, 256)
    p.op(asm.opv(INT["vadd"], OPIVV, 20, 8, 9))
    for vl, masked in ((10, False), (0, False), (256, True), (3, True)):
        p.vset(32, 1, vl)
        p.op(asm.opv(INT["vadd"], OPIVV, 4, 8, 12, masked))
        p.vset(32, 1, 256)
        p.op(asm.opv(MUL["vmacc"], OPMVV, 20, 4, 21))
        p.op(asm.opv(INT["vxor"], OPIVV, 22, 4, 20))
        store_group(p, out, 32, 22, 256)
    p.vset(32, 2, 512)
    p.op(asm.opv(INT["vadd"], OPIVV, 24, 8, 16))
    p.vset(32, 2, 5)
    p.op(asm.opv(INT["vsub"], OPIVV, 24, 8, 16))
    p.vset(32, 2, 512)
    p.op(asm.opv(INT["vand"], OPIVV, 16, 24, 8))
    store_group(p, out, 32, 16, 512)


def macc_position_section(p, out):
    """Multiply-add forms over whole registers at e8 and e16, so that the narrow addend is
    placed in every lane and slice position."""
    rng = random.Random(23)
    int_sources(p)
    for sew in (8, 16):
        vlmax = 8192 // sew
        for name in ("vmacc", "vnmsac", "vmadd", "vnmsub"):
            for funct3 in (OPMVV, OPMVX):
                p.vset(sew, 1, vlmax)
                p.op(asm.opv(INT["vxor"], OPIVV, 20, 16, 17))
                p.op(asm.opv(MUL[name], funct3, 20, 8, 9), rs1=rng.getrandbits(64))
                store_group(p, out, sew, 20, vlmax)
        for name, funct3 in (("vwmaccu", OPMVV), ("vwmacc", OPMVV), ("vwmaccsu", OPMVV),
                             ("vwmacc", OPMVX), ("vwmaccus", OPMVX)):
            p.vset(2 * sew, 2, vlmax)
            p.op(asm.opv(INT["vxor"], OPIVV, 20, 16, 18))
            p.vset(sew, 1, vlmax)
            p.op(asm.opv(MUL[name], funct3, 20, 8, 9), rs1=rng.getrandbits(64))
            p.vset(2 * sew, 2, vlmax)
            store_group(p, out, 2 * sew, 20, vlmax)
        p.drain()


def count_length_section(p):
    """vcpop.m and vfirst.m at vl = 0, at short lengths that leave lanes without a mask bit,
    and at the largest vl of each grouping with only late bits set."""
    rng = random.Random(24)
    base = DATA + 0x60000
    late = bytearray(1024)
    for i in (8191, 8190, 7000, 4097, 2049):
        late[i // 8] |= 1 << (i % 8)
    p.preload(base, bytes(late))
    p.preload(base + 0x400, bytes(rng.getrandbits(8) for _ in range(1024)))
    p.vset(8, 8, 8192)
    p.op(asm.vlm(3), rs1=base)
    p.op(asm.vlm(4), rs1=base + 0x400)
    p.op(asm.vlm(0), rs1=base + 0x400)
    for sew, lmul in ((8, 8), (16, 8), (32, 8), (8, 4), (32, 2), (8, 1), (32, 1)):
        vlmax = 8192 * lmul // 8 // sew
        for vl in (0, 1, 3, 5, vlmax - 1, vlmax):
            p.vset(sew, lmul, vl)
            for vs2 in (3, 4):
                for masked in (False, True):
                    p.op(asm.opv(MUL["unary"], OPMVV, 0, vs2, 0b10000, masked=masked))
                    p.op(asm.opv(MUL["unary"], OPMVV, 0, vs2, 0b10001, masked=masked))
        p.drain()


def mask_chain_section(p, out):
    """Masked operations issued right after the operation that writes v0, so that their
    mask reads wait for the producer."""
    rng = random.Random(25)
    for sew in (8, 16, 32):
        for lmul in (1, 8):
            int_sources(p)
            vl = 8192 * lmul // sew
            p.vset(sew, lmul, vl)
            p.op(asm.opv(INT["vmsltu"], OPIVX, 0, 8, 0), rs1=rng.getrandbits(sew) | 1)
            p.op(asm.vle(sew, 16, masked=True), rs1=DATA + 0x30000, cycles=300)
            store_group(p, out, sew, 16, vl)
            p.op(asm.opv(INT["vmsleu"], OPIVX, 0, 24, 0), rs1=rng.getrandbits(sew))
            p.op(asm.opv(INT["vadd"], OPIVV, 16, 8, 24, masked=True), cycles=140)
            store_group(p, out, sew, 16, vl)
            p.op(asm.opv(MUL["vmxor"], OPMVV, 0, 1, 2))
            p.op(asm.opv(INT["vmerge"], OPIVV, 16, 8, 24, masked=True), cycles=140)
            p.op(asm.opv(MUL["unary"], OPMVV, 0, 0, 0b10000))
            store_group(p, out, sew, 16, vl)
            p.op(asm.opv(INT["vmseq"], OPIVX, 0, 8, 0), rs1=0)
            p.op(asm.opv(MUL["unary"], OPMVV, 0, 2, 0b10000, masked=True))
            p.op(asm.opv(MUL["unary"], OPMVV, 0, 2, 0b10001, masked=True))
            p.op(asm.opv(INT["vmsne"], OPIVI, 0, 24, 0x3))
            p.op(asm.vse(sew, 8, masked=True), rs1=out.take(vl * sew // 8), cycles=300)
            p.op(asm.opv(INT["vmsgtu"], OPIVX, 0, 16, 0), rs1=rng.getrandbits(sew))
            p.op(asm.opv(MUL["vmacc"], OPMVV, 24, 8, 16, masked=True), cycles=140)
            store_group(p, out, sew, 24, vl)
            p.drain()


OVERLAP_AREAS = (0x0060_0000, 0x0061_0000, 0x0062_0000)
OVERLAP_SCRATCH = 0x0063_0000


def overlap_checkpoint(p, area):
    """A switch into a fresh context saves the header, whose tags the testbench compares
    with the model's, and every dirty group in the layout that those tags name."""
    p.switch(area, OVERLAP_SCRATCH, fresh=True)


def overlap_section(p, out):
    """Destinations that overlap a source held at another width, in the three shapes that
    RVV allows, masked and unmasked, at fractional LMUL, LMUL 1 and above, with vstart and
    with vl = 0. Each part ends in a switch that saves the tags. Registers read at two widths
    and the overlaps that RVV reserves stay illegal."""
    rng = random.Random(26)
    ncvt = CVT["ncvtbf16"]
    wcvt = CVT["wcvtbf16"]

    # compares into a data source
    p.drain()
    int_sources(p)
    p.vset(32, 1, 256)
    p.op(asm.opv(INT["vadd"], OPIVX, 9, 8, 0, masked=True), rs1=0)
    p.op(asm.opv(INT["vmseq"], OPIVV, 8, 8, 9))
    p.vset(32, 1, 200, ma=0)
    p.op(asm.opv(INT["vmsltu"], OPIVV, 10, 10, 11, masked=True))
    p.vset(16, 2, 700)
    p.op(asm.opv(INT["vmsne"], OPIVI, 12, 12, 3), vstart=37)
    p.vset(32, 2, 512)
    p.op(asm.opv(INT["vmslt"], OPIVV, 20, 22, 20))
    p.vset(32, 4, 1000)
    p.op(asm.opv(FLOAT["vmfle"], OPFVV, 4, 4, 16, masked=True))
    p.vset(8, 0.25, 200)
    p.op(asm.opv(INT["vmsleu"], OPIVX, 14, 14, 0), rs1=rng.getrandbits(8))
    p.vset(8, 8, 8192)
    p.op(asm.opv(INT["vmsltu"], OPIVV, 24, 24, 16, masked=True), cycles=300)
    p.vset(32, 1, 0)
    p.op(asm.opv(INT["vmseq"], OPIVV, 13, 13, 9))
    p.vset(32, 1, 256)
    p.op(asm.vsm(8), rs1=out.take(32))
    p.op(asm.opv(MUL["unary"], OPMVV, 0, 8, 0b10000))
    p.op(asm.opv(MUL["unary"], OPMVV, 0, 10, 0b10001))
    p.vset(8, 1, None)
    p.op(asm.vsr(1, 12), rs1=out.take(1024), cycles=50)
    overlap_checkpoint(p, OVERLAP_AREAS[0])

    # BF16 narrowing into the lowest part of its source
    int_sources(p)
    p.vset(16, 1, 512)
    p.op(asm.opv(FLOAT["vfunary0"], OPFVV, 8, 8, ncvt))
    p.vset(16, 1, 300)
    p.op(asm.opv(FLOAT["vfunary0"], OPFVV, 10, 10, ncvt))
    p.vset(16, 2, 1024, ma=0)
    p.op(asm.opv(FLOAT["vfunary0"], OPFVV, 16, 16, ncvt, masked=True), cycles=60)
    p.vset(16, 4, 2000)
    p.op(asm.opv(FLOAT["vfunary0"], OPFVV, 24, 24, ncvt), vstart=5, cycles=100)
    p.vset(16, 0.5, 200)
    p.op(asm.opv(FLOAT["vfunary0"], OPFVV, 12, 12, ncvt, masked=True))
    p.vset(16, 1, 300)
    store_group(p, out, 16, 10, 300)
    overlap_checkpoint(p, OVERLAP_AREAS[1])

    # widening with the narrow source in the highest part of the destination
    int_sources(p)
    p.vset(16, 1, 512)
    p.op(asm.opv(INT["vadd"], OPIVV, 5, 8, 9))
    p.op(asm.opv(INT["vadd"], OPIVV, 6, 10, 11))
    p.vset(8, 1, None)
    p.op(asm.opv(INT["vxor"], OPIVV, 4, 12, 13))
    p.vset(16, 1, 300)
    p.op(asm.opv(MUL["vwadd"], OPMVV, 4, 5, 6))
    p.vset(8, 1, 1024, ma=0)
    p.op(asm.opv(MUL["vwmulu"], OPMVV, 14, 15, 16, masked=True))
    p.vset(8, 2, 2000)
    p.op(asm.opv(MUL["vwaddu"], OPMVX, 8, 10, 0, masked=True), rs1=rng.getrandbits(64), cycles=60)
    p.vset(8, 4, 4000)
    p.op(asm.opv(MUL["vwsub"], OPMVV, 16, 20, 24, masked=True), cycles=100)
    p.vset(16, 1, 400)
    p.op(asm.opv(MUL["vwadd.w"], OPMVV, 28, 30, 29))
    p.vset(16, 1, 500)
    p.op(asm.opv(FLOAT["vfunary0"], OPFVV, 26, 27, wcvt, masked=True))
    p.vset(16, 1, 512)
    p.op(asm.opv(MUL["vwadd"], OPMVV, 12, 13, 13))
    p.vset(8, 1, 1024)
    p.op(asm.opv(MUL["vwaddu"], OPMVV, 6, 7, 3), vstart=100)
    p.vset(16, 1, 0)
    p.op(asm.opv(MUL["vwadd"], OPMVV, 2, 3, 3))
    p.vset(32, 2, 300)
    store_group(p, out, 32, 4, 300)

    # still illegal: a register read at two widths, and overlaps that RVV reserves
    p.vset(16, 1, 300)
    p.op(asm.opv(MUL["vwmacc"], OPMVV, 4, 6, 5))
    p.op(asm.opv(MUL["vwadd.w"], OPMVV, 4, 4, 5))
    p.op(asm.opv(FLOAT["vfunary0"], OPFVV, 9, 8, ncvt))
    p.op(asm.opv(MUL["vwadd"], OPMVV, 4, 4, 6))
    p.vset(8, 0.5, 100)
    p.op(asm.opv(MUL["vwadd"], OPMVV, 4, 4, 6))
    p.vset(32, 2, 256)
    p.op(asm.opv(INT["vmseq"], OPIVV, 9, 8, 10))
    p.vset(32, 1, 256)
    p.op(asm.opv(INT["vadd"], OPIVV, 12, 0, 13, masked=True))
    p.op(asm.opv(INT["vmerge"], OPIVV, 12, 0, 13, masked=True))
    p.op(asm.vse(32, 0, masked=True), rs1=out.take(1024))
    p.vset(16, 1, 0)
    p.op(asm.opv(MUL["vwmacc"], OPMVV, 4, 6, 5))
    p.op(asm.opv(MUL["vwadd"], OPMVV, 4, 4, 6))
    overlap_checkpoint(p, OVERLAP_AREAS[2])


def illegal_section(p):
    p.vset(32, 1, 256)
    p.op(asm.opv(0b100000, OPMVV, 4, 8, 9))
    p.op(asm.opv(0b000000, OPMVV, 4, 8, 9))
    p.op(asm.opv(FLOAT["vfdiv"], OPFVV, 4, 8, 9))
    p.op(asm.opv(0b001110, OPIVX, 4, 8, 0), rs1=1)
    p.op(asm.memory(False, 4, 10, 32, mop=1, umop=9), rs1=DATA)
    p.op(asm.memory(False, 4, 10, 32, nf=1), rs1=DATA)
    p.op(asm.memory(False, 4, 10, 32, width=0b111), rs1=DATA)
    p.op(asm.vsetvli(1, 0, asm.vtype(32, 1) | (3 << 3)))
    p.op(asm.opv(INT["vadd"], OPIVV, 4, 8, 9))
    p.vset(32, 1, 256)
    p.vset(16, 1, 64)
    p.op(asm.opv(FLOAT["vfadd"], OPFVV, 4, 8, 9))
    p.vset(32, 1, 64)
    p.op(asm.opv(MUL["vwadd"], OPMVV, 4, 8, 9))


# FP32 and BF16

SPECIAL = [0x7FC00000, 0x7F800001, 0x7F800000, 0xFF800000, 0x00000000, 0x80000000,
           0x3F800000, 0xBF800000]
TINY = [0x00000001, 0x80000001, 0x007FFFFF, 0x00800000, 0x80800000, 0x00400000,
        0x0F800000, 0x8F800001]
HUGE = [0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7E800001, 0xFF000000, 0x7F7FFFFE,
        0x5F800000, 0xDF800001]
EXACT = [f32(x) for x in (1.0, 2.0, -3.0, 0.5, 0.25, 10.0, -6.0, 1.5)]


def fp_vectors(rng):
    normal = [[f32(rng.uniform(-100, 100)) for _ in range(8)] for _ in range(3)]
    return {
        "normal": normal,
        "special": [SPECIAL, list(reversed(SPECIAL)), SPECIAL[2:] + SPECIAL[:2]],
        "tiny": [TINY, [0x0F800001, 0x8F000003, 0x1F800000, 0x00000003, 0x3F000001, 0x20000001,
                        0x00FFFFFF, 0x80000002], TINY[::-1]],
        "huge": [HUGE, [0x7F7FFFFF, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFF, 0x3FC00000, 0x40000000,
                        0x7F000000, 0xC0400000], HUGE[::-1]],
        "exact": [EXACT, EXACT[::-1], [f32(x) for x in (2.0, 4.0, 0.5, -1.0, 8.0, 3.0, 1.0, -2.0)]],
    }


def fp_run():
    p = Program("float", seed=31)
    p.exact_margin = 16
    out = Output(OUT)
    rng = p.rng
    vectors = fp_vectors(rng)
    base = DATA
    loaded = {}
    for kind, triple in vectors.items():
        loaded[kind] = base
        for k, words in enumerate(triple):
            p.preload(base + 32 * k, words_to_bytes(words))
        base += 0x100
    integers = [0, 1, 0xFFFFFFFF, 0x7FFFFFFF, 0x80000000, 12345678, 0x01000001, 0xFEFFFFFF]
    p.preload(base, words_to_bytes(integers))
    loaded["integer"] = base
    base += 0x100
    p.preload(base, bytes([0b10110101, 0, 0, 0] * 8))
    mask_address = base

    p.vset(8, 8, None)
    for vd in (0, 3, 4):
        p.op(asm.vlm(vd), rs1=mask_address)
    p.vset(32, 1, 8)

    rounding_binary = ["vfadd", "vfsub", "vfmul"]
    fused = ["vfmacc", "vfnmacc", "vfmsac", "vfnmsac", "vfmadd", "vfnmadd", "vfmsub", "vfnmsub"]
    plain_binary = ["vfmin", "vfmax", "vfsgnj", "vfsgnjn", "vfsgnjx"]
    compares_vv = ["vmfeq", "vmfne", "vmflt", "vmfle"]
    compares_vf = ["vmfeq", "vmfne", "vmflt", "vmfle", "vmfgt", "vmfge"]

    def check(vd, eew=32, count=8):
        p.op(asm.opv(FLOAT["unary"], OPFVV, 0, vd, 0), exact=True, cycles=10)
        p.op(asm.vse(eew, vd), rs1=out.take(count * eew // 8), cycles=10)

    for kind, address in loaded.items():
        if kind == "integer":
            continue
        for k, vd in enumerate((8, 9, 10)):
            p.op(asm.vle(32, vd), rs1=address + 32 * k, cycles=20)
        scalar = vectors[kind][1][3]
        modes = {"special": (0, 2), "exact": (0,)}.get(kind, range(5))
        for rm in modes:
            p.set_frm(rm)
            scalar_forms = rm in (0, 3)
            for name in rounding_binary:
                p.op(asm.opv(FLOAT[name], OPFVV, 16, 8, 9))
                check(16)
                if scalar_forms:
                    p.op(asm.opv(FLOAT[name], OPFVF, 17, 8, 0), rs1=scalar)
                    check(17)
            p.op(asm.opv(FLOAT["vfrsub"], OPFVF, 18, 8, 0), rs1=scalar)
            check(18)
            for name in fused:
                p.op(asm.vle(32, 20), rs1=address + 64, cycles=20)
                p.op(asm.opv(FLOAT[name], OPFVV, 20, 8, 9))
                check(20)
                if scalar_forms:
                    p.op(asm.vle(32, 21), rs1=address + 64, cycles=20)
                    p.op(asm.opv(FLOAT[name], OPFVF, 21, 8, 0), rs1=scalar)
                    check(21)
        p.set_frm(0)
        for name in plain_binary:
            p.op(asm.opv(FLOAT[name], OPFVV, 22, 8, 9))
            check(22)
            p.op(asm.opv(FLOAT[name], OPFVF, 23, 9, 0, masked=True), rs1=scalar)
            check(23)
        for name in compares_vv:
            p.op(asm.opv(FLOAT[name], OPFVV, 3, 8, 9))
            p.op(asm.opv(MUL["unary"], OPMVV, 0, 3, 0b10000), exact=True)
            p.op(asm.vsm(3), rs1=out.take(1))
        for name in compares_vf:
            p.op(asm.opv(FLOAT[name], OPFVF, 4, 8, 0, masked=True), rs1=scalar)
            p.op(asm.opv(MUL["unary"], OPMVV, 0, 4, 0b10000), exact=True)
            p.op(asm.vsm(4), rs1=out.take(1))
        p.op(asm.opv(FLOAT["vfmerge"], OPFVF, 24, 8, 0, masked=True), rs1=scalar)
        check(24)
        p.op(asm.opv(FLOAT["vfmerge"], OPFVF, 25, 0, 0), rs1=scalar)
        check(25)
        for rm in modes:
            p.set_frm(rm)
            for name in ("xu.f", "x.f", "rtz.xu.f", "rtz.x.f"):
                p.op(asm.opv(FLOAT["vfunary0"], OPFVV, 26, 8, CVT[name]))
                check(26)

    load_group(p, 32, 12, loaded["integer"], 8)
    for rm in range(5):
        p.set_frm(rm)
        for name in ("f.xu", "f.x"):
            p.op(asm.opv(FLOAT["vfunary0"], OPFVV, 27, 12, CVT[name]))
            check(27)

    bf16_section(p, out, loaded)
    frm_section(p, out, loaded)
    cross_group_section(p, out)
    every_position_section(p, out)
    fp_scalar_write_section(p, out)
    p.set_frm(0)
    p.vset(32, 1, 256, timed=True)
    return p


def bf16_section(p, out, loaded):
    """vfwmaccbf16, vfwcvtbf16 and vfncvtbf16 at SEW 16."""
    p.vset(16, 1, 16)
    for kind in ("normal", "special", "tiny", "huge", "exact"):
        load_group(p, 16, 8, loaded[kind], 16)
        load_group(p, 16, 9, loaded[kind] + 32, 16)
        for rm in range(5):
            p.set_frm(rm)
            p.vset(32, 2, 16)
            load_group(p, 32, 20, loaded[kind] + 64, 16)
            p.vset(16, 1, 16)
            p.op(asm.opv(FLOAT["vfwmaccbf16"], OPFVV, 20, 8, 9))
            p.vset(32, 2, 16)
            p.op(asm.opv(FLOAT["unary"], OPFVV, 0, 20, 0), exact=True)
            store_group(p, out, 32, 20, 16)
            p.vset(16, 1, 16)
            p.op(asm.opv(FLOAT["vfwmaccbf16"], OPFVF, 20, 8, 0), rs1=0xFFFF3FC0)
            p.op(asm.opv(FLOAT["vfunary0"], OPFVV, 22, 20, CVT["ncvtbf16"]))
            p.op(asm.opv(MUL["unary"], OPMVV, 0, 22, 0), exact=True)
            store_group(p, out, 16, 22, 16)
        p.op(asm.opv(FLOAT["vfunary0"], OPFVV, 24, 8, CVT["wcvtbf16"]))
        p.vset(32, 2, 16)
        p.op(asm.opv(FLOAT["unary"], OPFVV, 0, 24, 0), exact=True)
        store_group(p, out, 32, 24, 16)
        p.vset(16, 1, 16)
    p.vset(32, 1, 16)
    p.op(asm.opv(FLOAT["vfwmaccbf16"], OPFVV, 20, 8, 9))
    p.vset(8, 1, 16)
    p.op(asm.opv(FLOAT["vfunary0"], OPFVV, 24, 8, CVT["wcvtbf16"]))


def frm_section(p, out, loaded):
    """vsetvl with vill carried in a second beat that also changes frm."""
    p.set_frm(0)
    p.vset(32, 1, 8)
    load_group(p, 32, 8, loaded["normal"], 8)
    load_group(p, 32, 9, loaded["normal"] + 32, 8)
    p.set_frm(asm.RUP)
    p.op(asm.vsetvl(1, 5, 6), rs1=8, rs2=0x8000_0000_0000_0000)
    p.op(asm.opv(FLOAT["vfadd"], OPFVV, 16, 8, 9))
    p.op(asm.vsetvli(1, 5, asm.vtype(32, 1)), rs1=8)
    p.op(asm.opv(FLOAT["vfadd"], OPFVV, 16, 8, 9))
    p.op(asm.opv(FLOAT["unary"], OPFVV, 0, 16, 0), exact=True)
    store_group(p, out, 32, 16, 8)

    p.set_frm(asm.RDN)
    p.op(asm.vsetvl(1, 5, 6), rs1=8, rs2=0x8000_0000_0000_0000)
    p.op(asm.opv(FLOAT["vfadd"], OPFVV, 16, 8, 9))
    p.set_frm(asm.RTZ)
    p.op(asm.opv(FLOAT["vfadd"], OPFVV, 17, 8, 9))
    p.op(asm.vsetvli(1, 5, asm.vtype(32, 1)), rs1=8)
    p.op(asm.opv(FLOAT["vfadd"], OPFVV, 17, 8, 9))
    p.op(asm.opv(FLOAT["unary"], OPFVV, 0, 17, 0), exact=True)
    store_group(p, out, 32, 17, 8)
    p.op(asm.opv(FLOAT["vfadd"], OPFVV, 18, 8, 9), force_second=True)
    p.op(asm.opv(FLOAT["unary"], OPFVV, 0, 18, 0), exact=True)
    store_group(p, out, 32, 18, 8)


def cross_group_section(p, out):
    """vfmacc.vv v0, v11, v18 puts all three operands in bank 0 of every lane."""
    rng = p.rng
    p.set_frm(0)
    p.vset(32, 1, 256)
    base = DATA + 0x8000
    for k, (low, high) in enumerate(((-1, 1), (0.25, 0.5), (0.125, 0.25))):
        p.preload(base + 1024 * k, words_to_bytes(fp_register(rng, low, high)))
    load_group(p, 32, 0, base, 256)
    load_group(p, 32, 11, base + 1024, 256)
    load_group(p, 32, 18, base + 2048, 256)
    load_group(p, 32, 1, base + 1024, 256)
    load_group(p, 32, 2, base + 2048, 256)

    # the same chain inside one group first, for the fill and drain latency
    p.op(asm.opv(FLOAT["unary"], OPFVV, 0, 2, 0), exact=True)
    p.mark(MARK_GROUP_START)
    for _ in range(32):
        p.op(asm.opv(FLOAT["vfmacc"], OPFVV, 0, 2, 1), flags=BEAT_FMA, cycles=16)
    p.mark(MARK_GROUP_END)
    p.op(asm.opv(FLOAT["unary"], OPFVV, 0, 0, 0))
    p.op(asm.opv(FLOAT["unary"], OPFVV, 0, 18, 0), exact=True)
    p.mark(MARK_CROSS_START)
    for _ in range(32):
        p.op(asm.opv(FLOAT["vfmacc"], OPFVV, 0, 18, 11), flags=BEAT_FMA, cycles=16)
    p.mark(MARK_CROSS_END)
    p.op(asm.opv(FLOAT["unary"], OPFVV, 0, 0, 0))
    store_group(p, out, 32, 0, 256)


def every_position_section(p, out):
    """Whole registers, so that every lane and slice sees the case: conversions of wide
    integers and floats, and NaNs placed in one element class at a time, where element i is
    in class i mod 16 (its lane and its slice at up to four slices)."""
    rng = random.Random(33)
    p.set_frm(0)
    p.vset(32, 1, 256)
    base = DATA + 0xC000
    registers = {
        # below -2^30, so bit 30 is clear
        12: [0x80000000 | rng.getrandbits(30) for _ in range(256)],
        13: [rng.getrandbits(32) for _ in range(256)],
        14: [(rng.getrandbits(1) << 31) | (rng.randint(120, 165) << 23) | rng.getrandbits(23)
             for _ in range(256)],
        15: [f32(rng.uniform(-100, 100)) for _ in range(256)],
        16: [(rng.getrandbits(1) << 31) | 0x7FC00000 | rng.getrandbits(22) for _ in range(256)],
    }
    for k, (vd, words) in enumerate(registers.items()):
        p.preload(base + 1024 * k, words_to_bytes(words))
        load_group(p, 32, vd, base + 1024 * k, 256)
    for rm in range(5):
        p.set_frm(rm)
        for vs2, names in ((12, ("f.x", "f.xu")), (13, ("f.x", "f.xu")), (14, ("x.f", "xu.f"))):
            for name in names:
                p.op(asm.opv(FLOAT["vfunary0"], OPFVV, 24, vs2, CVT[name]))
                store_group(p, out, 32, 24, 256)
    p.set_frm(0)

    # quiet NaNs everywhere: equality, minimum and maximum raise no flag
    def segment(instruction, rs1=0):
        p.op(instruction, rs1=rs1)
        p.op(asm.opv(FLOAT["unary"], OPFVV, 0, 15, 0), exact=True, cycles=10)

    quiet, plain = 16, 15
    for name in ("vmfeq", "vmfne"):
        segment(asm.opv(FLOAT[name], OPFVV, 3, quiet, plain))
        segment(asm.opv(FLOAT[name], OPFVV, 3, plain, quiet))
        segment(asm.opv(FLOAT[name], OPFVF, 3, quiet, 0), rs1=f32(1.5))
        segment(asm.opv(FLOAT[name], OPFVF, 3, plain, 0), rs1=0x7FC00001)
        p.op(asm.vsm(3), rs1=out.take(32))
    for name in ("vfmin", "vfmax"):
        segment(asm.opv(FLOAT[name], OPFVV, 24, quiet, plain))
        segment(asm.opv(FLOAT[name], OPFVV, 25, plain, quiet))
        store_group(p, out, 32, 24, 256)
        store_group(p, out, 32, 25, 256)

    # one NaN class at a time among ordinary values
    base += 0x2000
    for c in range(16):
        signaling = [0x7F800000 | (rng.getrandbits(1) << 31) | rng.randint(1, 0x3FFFFF)
                     if i % 16 == c else registers[plain][i] for i in range(256)]
        quiet_class = [0x7FC00000 | (rng.getrandbits(1) << 31) | rng.getrandbits(22)
                       if i % 16 == c else registers[plain][i] for i in range(256)]
        p.preload(base + 2048 * c, words_to_bytes(signaling))
        p.preload(base + 2048 * c + 1024, words_to_bytes(quiet_class))
        load_group(p, 32, 17, base + 2048 * c, 256)
        load_group(p, 32, 18, base + 2048 * c + 1024, 256)
        segment(asm.opv(FLOAT["vmfeq"], OPFVV, 4, 17, plain))
        segment(asm.opv(FLOAT["vmfeq"], OPFVV, 5, plain, 17))
        segment(asm.opv(FLOAT["vfmin"], OPFVV, 24, 17, plain))
        segment(asm.opv(FLOAT["vfmax"], OPFVV, 25, plain, 17))
        segment(asm.opv(FLOAT["vmfeq"], OPFVV, 6, 18, plain))
        segment(asm.opv(FLOAT["vmflt"], OPFVV, 7, 18, plain))
        segment(asm.opv(FLOAT["vmfle"], OPFVV, 8, plain, 18))
        segment(asm.opv(FLOAT["vfmin"], OPFVV, 26, plain, 18))
        for vd in (4, 5, 6, 7, 8):
            p.op(asm.vsm(vd), rs1=out.take(32))
        if c % 4 == 0:
            for vd in (24, 25, 26):
                store_group(p, out, 32, vd, 256)


def fp_scalar_write_section(p, out):
    """vfmv.s.f into a register held at e32 and into one held at e8, at a short vl, with vl = 0,
    with vstart past element 0, and in its illegal forms."""
    p.set_frm(0)
    p.vset(32, 1, 256)
    p.op(asm.opv(FLOAT["unary"], OPFVF, 24, 0, 0), rs1=f32(3.140625))
    p.op(asm.opv(FLOAT["unary"], OPFVV, 0, 24, 0))
    store_group(p, out, 32, 24, 256)
    p.vset(8, 1, None)
    p.op(asm.vle(8, 29), rs1=DATA + 0xB000, cycles=40)
    p.vset(32, 1, 5)
    p.op(asm.opv(FLOAT["unary"], OPFVF, 29, 0, 0), rs1=0xFF800000)
    p.op(asm.opv(FLOAT["unary"], OPFVV, 0, 29, 0))
    p.vset(32, 1, 256)
    store_group(p, out, 32, 29, 256)
    p.op(asm.opv(FLOAT["unary"], OPFVF, 24, 0, 0), rs1=f32(-2.5), vstart=1)
    p.op(asm.opv(FLOAT["unary"], OPFVV, 0, 24, 0), force_second=True)
    p.op(asm.opv(FLOAT["unary"], OPFVF, 25, 0, 0, masked=True), rs1=f32(1.0))
    p.op(asm.opv(FLOAT["unary"], OPFVF, 25, 3, 0), rs1=f32(1.0))
    p.vset(32, 1, 0)
    p.op(asm.opv(FLOAT["unary"], OPFVF, 24, 0, 0), rs1=f32(7.0))
    p.vset(32, 1, 256)
    p.op(asm.opv(FLOAT["unary"], OPFVV, 0, 24, 0))
    store_group(p, out, 32, 24, 256)


# loads and stores

def memory_run():
    p = Program("memory", seed=41)
    out = Output(OUT)
    rng = p.rng
    p.knob(KNOB_LD_READY, 60)
    p.knob(KNOB_LD_LATENCY_MIN, 4)
    p.knob(KNOB_LD_LATENCY_MAX, 30)
    p.knob(KNOB_LD_RSP_GAP, 20)
    p.knob(KNOB_ST_READY, 70)

    # configuration values beyond 32 bits
    p.op(asm.vsetvl(1, 5, 6), rs1=100, rs2=0x8000_0000_0000_0000)
    p.op(asm.opv(INT["vadd"], OPIVV, 4, 8, 9))
    p.op(asm.vsetvl(1, 5, 6), rs1=100, rs2=asm.vtype(8, 1))
    p.op(asm.vsetvl(1, 5, 6), rs1=100, rs2=(1 << 32) | asm.vtype(8, 1))
    p.op(asm.vsetvl(1, 5, 6), rs1=100, rs2=asm.vtype(16, 2))
    p.op(asm.vsetvl(1, 0, 6), rs1=0, rs2=asm.vtype(32, 4))
    p.op(asm.vsetvl(0, 0, 6), rs1=0, rs2=asm.vtype(16, 2))
    p.op(asm.vsetvl(1, 5, 6), rs1=1 << 40, rs2=asm.vtype(32, 1))
    p.op(asm.vsetivli(1, 31, asm.vtype(8, 0.25)))
    p.op(asm.vsetivli(1, 0, asm.vtype(8, 0.5)))
    p.op(asm.vsetvli(1, 0, asm.vtype(8, 1) | (1 << 8)))
    p.op(asm.vsetvli(1, 0, 0b101 | (0 << 3)))

    # registers and mask that the masked accesses keep
    p.vset(32, 8, 2048)
    p.op(asm.vle(32, 8), rs1=DATA + 0x70000, cycles=300)
    p.vset(8, 1, None)
    p.op(asm.vlm(0), rs1=DATA + 0x4000)

    # strided accesses: 2^32, -4, 2^31, a line, zero
    far = 0
    for eew in (8, 16, 32):
        for stride, vl in ((1 << 32, 16), (-4 & ((1 << 64) - 1), 40), (1 << 31, 12),
                           (64, 30), (0, 9), (eew // 8 * 3, 50)):
            p.vset(eew, 1, vl)
            base = DATA + 0x100000 + rng.randrange(0, 0x1000, 4) * 8
            p.op(asm.vlse(eew, 8), rs1=base, rs2=stride, cycles=80)
            store_group(p, out, eew, 8, vl)
            signed = stride - (1 << 64) if stride >> 63 else stride
            if signed != 0:
                if abs(signed) <= 4096:
                    destination = out.take(abs(signed) * vl + 64)
                    if signed < 0:
                        destination += abs(signed) * vl
                else:
                    far += 0x1000
                    destination = OUT + 0x0100_0000 + far
                p.op(asm.vsse(eew, 8, masked=rng.random() < 0.5), rs1=destination, rs2=stride, cycles=80)

    # unit stride, unaligned bases and masks
    for eew in (8, 16, 32):
        for offset, vl, masked in ((0, 8192 // eew, False), (eew // 8, 37, False), (3 * eew // 8, 100, True),
                                   (32 + eew // 8, 8192 // eew - 1, True)):
            p.vset(eew, 1, vl)
            p.op(asm.vle(eew, 9, masked), rs1=DATA + 0x20000 + offset, cycles=80)
            store_group(p, out, eew, 9, vl)
            destination = out.take(vl * eew // 8 + 64) + offset
            p.op(asm.vse(eew, 9, rng.random() < 0.5), rs1=destination, cycles=80)
    for eew, lmul in ((8, 2), (16, 4), (32, 2), (8, 0.5), (16, 0.25)):
        sew = 8
        p.vset(sew, lmul, None)
        vlmax = p.vpu.vl
        register = 16
        p.op(asm.vle(eew, register), rs1=DATA + 0x30000, cycles=300)
        p.op(asm.vse(eew, register), rs1=out.take(vlmax * eew // 8), cycles=300)

    # mask and whole-register accesses
    for vl in (8192, 1001, 64, 1):
        p.vset(8, 8, vl)
        p.op(asm.vlm(3), rs1=DATA + 0x5000 + vl)
        p.op(asm.vsm(3), rs1=out.take(1025) + 5)
    p.vset(32, 1, 256)
    for count, eew, vd in ((1, 8, 4), (2, 16, 6), (4, 32, 8), (8, 8, 16), (1, 32, 5)):
        p.op(asm.vlre(count, eew, vd), rs1=DATA + 0x60000 + 0x100 * count, cycles=40 * count)
        p.op(asm.vsr(count, vd), rs1=out.take(1024 * count), cycles=40 * count)
    p.op(asm.vse(32, 5), rs1=out.take(1024), cycles=40)

    # a store and a load of the same lines, in program order
    p.vset(32, 1, 256)
    shared = out.take(1024)
    p.op(asm.opv(INT["vadd"], OPIVX, 10, 8, 0), rs1=99)
    p.op(asm.vse(32, 10), rs1=shared, cycles=40)
    p.op(asm.vle(32, 11), rs1=shared, cycles=40)
    p.op(asm.vse(32, 11), rs1=out.take(1024), cycles=40)
    p.op(asm.opv(MUL["unary"], OPMVV, 0, 11, 0))

    # forty-bit addresses
    p.op(asm.vle(32, 12), rs1=0xFF_FFFF_FF00, cycles=40)
    p.op(asm.vse(32, 12), rs1=0xF0_0000_0040, cycles=40)

    late_start_stores(p, out)
    masked_group_accesses(p, out)
    misaligned_elements(p, out)
    late_start_whole_and_mask(p, out)
    p.vset(32, 1, 256, timed=True)
    return p


def late_start_stores(p, out):
    """Unit-stride stores that start in the upper half of a line, each right behind another store,
    so that the bytes ahead of the start in the first line keep their old contents."""
    rng = random.Random(42)
    p.vset(32, 8, 2048)
    p.op(asm.vle(32, 24), rs1=DATA + 0x50000, cycles=300)
    for eew, offsets in ((8, (16, 23, 31)), (16, (18, 24, 30)), (32, (16, 20, 28))):
        for offset in offsets:
            vlmax = 8192 // eew
            vl = rng.choice([vlmax, rng.randint(1, 40), rng.randint(41, vlmax)])
            p.vset(eew, 1, vl)
            earlier = out.take(vl * eew // 8 + 64) + rng.randrange(0, 32, eew // 8)
            p.op(asm.vse(eew, 24 + rng.randrange(4)), rs1=earlier, cycles=60)
            destination = out.take(vl * eew // 8 + 64) + offset
            p.op(asm.vse(eew, 28 + rng.randrange(4), rng.random() < 0.3), rs1=destination, cycles=60)


def masked_group_accesses(p, out):
    """Masked loads and stores of eight-register groups, so that v0 is read from every bank."""
    p.vset(8, 8, 8192)
    p.op(asm.vlm(0), rs1=DATA + 0x58000)
    for k, eew in enumerate((8, 16, 32)):
        p.vset(eew, 8, None)
        p.op(asm.vle(eew, 16), rs1=DATA + 0x60000 + 0x2000 * k, cycles=300)
        p.op(asm.vle(eew, 16, masked=True), rs1=DATA + 0x68000 + 0x2000 * k, cycles=300)
        p.op(asm.vse(eew, 16), rs1=out.take(8192), cycles=300)
        p.op(asm.vse(eew, 24, masked=True), rs1=out.take(8192), cycles=300)


def misaligned_elements(p, out):
    """Elements not aligned to their size: a strided element that straddles a line takes two
    requests, and a unit-stride access may start inside an element."""
    rng = random.Random(44)
    p.vset(8, 1, None)
    p.op(asm.vlm(0), rs1=DATA + 0x4800)
    whole = (1 << 64) - 1
    for eew in (16, 32):
        size = eew // 8
        for k, (stride, vl, offset) in enumerate(((4 * size + 1, 48, 1), (33, 40, 31), (-(size + 1), 36, 30),
                                                  (31, 64, size - 1), (size, 70, 29))):
            p.vset(eew, 1, vl)
            base = DATA + 0x110000 + 64 * rng.randrange(0x400) + offset
            p.op(asm.vlse(eew, 8, masked=k % 2 == 1), rs1=base, rs2=stride & whole, cycles=150)
            store_group(p, out, eew, 8, vl)
            destination = out.take(abs(stride) * vl + 64)
            if stride < 0:
                destination += abs(stride) * vl
            p.op(asm.vsse(eew, 8, masked=k % 2 == 0), rs1=destination + offset, rs2=stride & whole, cycles=150)
    for eew, offset in ((16, 1), (16, 31), (32, 1), (32, 2), (32, 3), (32, 30)):
        p.vset(eew, 1, 8192 // eew - 3)
        p.op(asm.vle(eew, 9), rs1=DATA + 0x120000 + 64 * rng.randrange(0x400) + offset, cycles=80)
        store_group(p, out, eew, 9, 8192 // eew - 3)
        p.op(asm.vse(eew, 9, masked=offset == 3), rs1=out.take(8192 // 8 + 64) + offset, cycles=80)
    p.drain()


def late_start_whole_and_mask(p, out):
    """Mask and whole-register accesses with vstart above zero. Mask accesses count vstart in
    bytes of evl = ceil(vl / 8); whole-register accesses count it in elements of the encoded
    width, so vstart 3 of vl1re32.v starts at byte 12. Registers are read back whole, and a
    vstart at or above evl leaves memory and the register as they were."""
    source = DATA + 0x130000
    p.vset(8, 1, None)
    p.op(asm.vlre(8, 8, 0), rs1=source, cycles=320)
    p.op(asm.vlre(4, 32, 12), rs1=source + 0x2000, cycles=160)
    p.op(asm.vle(32, 8), rs1=source + 0x3000, cycles=60)

    # mask forms at vl 71, so evl is 9 bytes
    p.vset(8, 1, 71)
    p.op(asm.vsm(4), rs1=out.take(64) + 8, vstart=5)
    p.op(asm.vsm(4), rs1=out.take(64) + 8, vstart=63)
    p.op(asm.vsm(4), rs1=out.take(64), vstart=9)
    p.op(asm.vsm(4), rs1=out.take(64) + 30, vstart=8)
    p.op(asm.vlm(5), rs1=source + 0x4000 + 3, vstart=5)
    p.op(asm.vlm(6), rs1=source + 0x4040, vstart=9)

    # whole-register forms, vl ignored
    p.op(asm.vsr(1, 7), rs1=out.take(1024), vstart=100, cycles=40)
    p.op(asm.vlre(1, 8, 8), rs1=source + 0x5000, vstart=100, cycles=40)
    p.op(asm.vsr(4, 12), rs1=out.take(4096), vstart=1433, cycles=160)
    p.op(asm.vlre(1, 32, 9), rs1=source + 0x5400, vstart=3, cycles=40)
    p.op(asm.vlre(1, 32, 10), rs1=source + 0x5800, vstart=255, cycles=40)
    p.op(asm.vlre(1, 32, 11), rs1=source + 0x5C00, vstart=256, cycles=40)
    p.op(asm.vlre(2, 16, 2), rs1=source + 0x6000, vstart=700, cycles=80)
    p.op(asm.vsr(2, 2), rs1=out.take(2048) + 17, vstart=2047, cycles=80)
    p.op(asm.vsr(2, 2), rs1=out.take(2048), vstart=2048, cycles=80)

    # read-backs
    for vd in (2, 3, 5, 6, 8, 9, 10, 11):
        p.op(asm.vsr(1, vd), rs1=out.take(1024), cycles=40)
    p.drain()


# context switches

def context_run():
    p = Program("context", seed=51)
    out = Output(OUT)
    rng = p.rng

    # A: groups 0, 2 and 5
    p.vset(32, 1, 256)
    load_group(p, 32, 1, DATA, 256)
    p.op(asm.opv(INT["vadd"], OPIVX, 9, 1, 0), rs1=0x1010101)
    p.vset(8, 1, None)
    p.op(asm.opv(INT["vxor"], OPIVX, 21, 1, 0), rs1=0x3C)

    # B fresh, offered together with its first operation
    p.switch(AREA_A, AREA_B, fresh=True, with_beat=True)
    p.vset(16, 2, 200)
    load_group(p, 16, 4, DATA + 0x2000, 200)
    p.op(asm.opv(INT["vadd"], OPIVV, 12, 4, 4))
    p.op(asm.opv(MUL["unary"], OPMVV, 0, 12, 0))

    # back to A, then straight on to C and back to A with nothing between
    p.switch(AREA_B, AREA_A, fresh=False)
    p.switch(AREA_A, AREA_C, fresh=True)
    p.switch(AREA_C, AREA_A, fresh=False)
    p.vset(32, 1, 256)
    store_group(p, out, 32, 1, 256)
    store_group(p, out, 32, 9, 256)
    p.vset(8, 1, None)
    store_group(p, out, 8, 21, 1024)
    p.op(asm.opv(MUL["unary"], OPMVV, 0, 21, 0))

    # a clean restored group read at another width, then two switches
    p.switch(AREA_A, AREA_B, fresh=False)
    p.vset(32, 1, 256)
    p.op(asm.opv(MUL["unary"], OPMVV, 0, 4, 0))
    p.switch(AREA_B, AREA_C, fresh=True)
    p.vset(8, 1, None)
    p.op(asm.opv(INT["vadd"], OPIVI, 28, 28, 1))
    p.switch(AREA_C, AREA_B, fresh=False)
    p.vset(32, 1, 256)
    p.op(asm.opv(MUL["unary"], OPMVV, 0, 4, 0))
    store_group(p, out, 32, 4, 256)
    p.vset(16, 2, 512)
    store_group(p, out, 16, 4, 512)
    p.op(asm.opv(MUL["unary"], OPMVV, 0, 4, 0))

    # back-to-back switches with every group dirty
    p.vset(32, 8, 2048)
    for vd in (0, 8, 16, 24):
        p.op(asm.opv(INT["vadd"], OPIVX, vd, vd, 0), rs1=rng.getrandbits(32), cycles=140)
    p.switch(AREA_B, AREA_D, fresh=True)
    p.switch(AREA_D, AREA_B, fresh=False)
    p.vset(32, 8, 2048)
    p.op(asm.opv(INT["vxor"], OPIVV, 8, 16, 24), cycles=140)
    store_group(p, out, 32, 8, 2048)
    p.switch(AREA_B, AREA_A, fresh=False)
    p.vset(32, 1, 256)
    p.op(asm.opv(INT["vor"], OPIVV, 2, 1, 9))
    p.switch(AREA_A, AREA_C, fresh=False)

    # beats offered with the request, or while it waits behind a long operation, belong to the
    # incoming context however early they are taken
    p.vset(32, 8, 2048)
    p.op(asm.opv(INT["vadd"], OPIVX, 16, 16, 0), rs1=0x31, cycles=300)
    p.switch(AREA_C, AREA_B, fresh=False, with_beat=True, beat_delay=3)
    incoming_beat(p, 0x1111)
    p.switch(AREA_B, AREA_C, fresh=False, with_beat=True)
    incoming_beat(p, 0x2222)
    p.vset(32, 8, 2048)
    p.op(asm.opv(INT["vxor"], OPIVX, 8, 8, 0), rs1=0x5A5A, cycles=300)
    p.switch(AREA_C, AREA_B, fresh=False, with_beat=True, beat_delay=1)
    incoming_beat(p, 0x3333)
    p.vset(32, 8, 2048)
    for vd in (0, 8):
        store_group(p, out, 32, vd, 2048)

    # a group that a fresh context only reads is saved and reads back the same
    p.vset(32, 1, 256)
    p.op(asm.opv(INT["vadd"], OPIVX, 20, 8, 0), rs1=0x0F0F)
    p.switch(AREA_B, AREA_D, fresh=True)
    p.vset(8, 1, None)
    p.op(asm.opv(MUL["unary"], OPMVV, 0, 20, 0))
    p.switch(AREA_D, AREA_B, fresh=False)
    p.vset(32, 1, 256)
    p.op(asm.opv(INT["vadd"], OPIVX, 20, 20, 0), rs1=0x77)
    p.switch(AREA_B, AREA_D, fresh=False)
    p.vset(8, 1, None)
    p.op(asm.opv(MUL["unary"], OPMVV, 0, 20, 0))
    store_group(p, out, 8, 20, 1024)

    # A context saved to the area it was restored from reads back the header it has just
    # written, which must reach L2 first. vl and vtype differ from the area's older header.
    p.vset(16, 2, 300)
    p.op(asm.opv(INT["vadd"], OPIVX, 12, 4, 0), rs1=0x123)
    p.knob(KNOB_ST_READY, 30)
    p.switch(AREA_D, AREA_D, fresh=False)
    p.op(asm.vsetvli(0, 0, asm.vtype(16, 2)))
    p.op(asm.opv(MUL["unary"], OPMVV, 0, 12, 0))
    store_group(p, out, 16, 12, 300)
    p.vset(32, 1, 77)
    p.op(asm.opv(INT["vxor"], OPIVX, 16, 20, 0), rs1=0x5A5A)
    p.switch(AREA_D, AREA_D, fresh=False)
    p.knob(KNOB_ST_READY, 100)
    p.op(asm.vsetvli(0, 0, asm.vtype(32, 1)))
    p.switch(AREA_D, AREA_D, fresh=False)
    p.op(asm.vsetvli(0, 0, asm.vtype(32, 1)))
    store_group(p, out, 32, 16, 77)

    # a two-beat operation offered with the request belongs to the incoming context too
    p.switch(AREA_D, AREA_B, fresh=False, with_beat=True)
    incoming_beat(p, 0x4444, force_second=True)
    p.switch(AREA_B, AREA_D, fresh=False, with_beat=True)
    incoming_beat(p, 0x5555, force_second=True)
    p.switch(AREA_D, AREA_C, fresh=False)
    held_beat_section(p)
    p.vset(32, 1, 256, timed=True)
    return p


HELD_AREAS = (0x0068_0000, 0x0069_0000, 0x006A_0000, 0x006B_0000, 0x006C_0000)


def vmv_v_x(vd):
    return asm.opv(INT["vmerge"], OPIVX, vd, 0, 0)


def vmv_x_s(vs2):
    return asm.opv(MUL["unary"], OPMVV, 0, vs2, 0)


def held_beat_section(p):
    """A beat taken with a switch request waits for that switch's header, also when the next
    request comes before the switch has let go of the sequencer."""
    area_a, area_b, area_c, area_d, area_e = HELD_AREAS
    p.drain()
    p.knob(KNOB_LD_LATENCY_MIN, 4)
    p.knob(KNOB_LD_LATENCY_MAX, 4)
    p.vset(32, 1, 40)
    p.op(vmv_v_x(4), rs1=0x1111)

    # fresh B with a vector-length setting, and the way back to A requested in the next cycle
    p.switch(area_a, area_b, fresh=True, with_beat=True)
    p.vset(16, 2, 77)
    p.switch(area_b, area_a, fresh=False)
    assert (p.vpu.spilled_areas[area_b]["header"] >> 64) & 0x7FFFFF == 0x009A09
    p.op(vmv_x_s(4))

    # the same with a move that is illegal in B, whose vill is set
    p.switch(area_a, area_c, fresh=True, with_beat=True)
    p.op(vmv_v_x(4), rs1=0x2222)
    p.switch(area_c, area_a, fresh=False)
    p.op(vmv_x_s(4))

    # the way back requested one cycle after the switch to a fresh context was taken
    p.switch(area_a, area_d, fresh=True, with_beat=True)
    p.vset(8, 4, 200)
    p.switch(area_d, area_a, fresh=False, request_delay=1)
    assert (p.vpu.spilled_areas[area_d]["header"] >> 64) & 0x7FFFFF == (200 << 9) | asm.vtype(8, 4)
    p.op(vmv_x_s(4))

    # B restored with a slow L2, and the way back requested before B's header is in; A has
    # nothing to spill, so only the held move keeps the second switch waiting
    p.knob(KNOB_LD_LATENCY_MIN, 60)
    p.knob(KNOB_LD_LATENCY_MAX, 60)
    p.switch(area_a, area_b, fresh=False, with_beat=True)
    p.op(vmv_v_x(8), rs1=0x4444)
    p.switch(area_e, area_a, fresh=False, request_delay=19)
    p.op(vmv_x_s(4))
    p.op(vmv_x_s(8))
    p.switch(area_a, area_e, fresh=False)
    p.op(vmv_x_s(8))
    p.knob(KNOB_LD_LATENCY_MIN, 2)
    p.knob(KNOB_LD_LATENCY_MAX, 2)


def incoming_beat(p, value, force_second=False):
    """An add into v0 in whatever vtype the incoming context holds, then a read of it."""
    if p.vpu.vill or p.vpu.vl == 0:
        p.vset(32, 1, 256)
    p.op(asm.opv(INT["vadd"], OPIVX, 0, 0, 0), rs1=value, force_second=force_second)
    p.op(asm.opv(MUL["unary"], OPMVV, 0, 0, 0))


# resets of the core domain

def reset_core_run():
    p = Program("reset_core", seed=61)
    out = Output(OUT)
    rng = p.rng
    b_image(p, AREA_B, [fp_register(rng, -1, 1) for _ in range(4)])
    p.knob(KNOB_LD_LATENCY_MIN, 30)
    p.knob(KNOB_LD_LATENCY_MAX, 40)

    # mid-traffic: a long load and arithmetic in flight
    p.vset(32, 8, 2048)
    p.op(asm.vle(32, 8), rs1=DATA, cycles=300)
    p.op(asm.opv(INT["vadd"], OPIVV, 16, 8, 8), cycles=140)
    p.op(asm.vse(32, 16), rs1=OUT + 0x10000, cycles=300)
    p.wait_cycles(60)
    p.reset(RESET_CORE)
    p.vset(32, 1, 256)
    load_group(p, 32, 3, DATA + 0x8000, 256)
    p.op(asm.opv(MUL["unary"], OPMVV, 0, 3, 0))
    store_group(p, out, 32, 3, 256)
    p.drain()

    # mid-restore: A dirties group 3, B restores group 0 from L2 with long latency
    p.op(asm.opv(INT["vadd"], OPIVX, 13, 3, 0), rs1=5)
    p.switch(AREA_A, AREA_B, fresh=False)
    p.op(asm.opv(FLOAT["vfadd"], OPFVV, 2, 0, 1))
    p.wait_cycles(70)
    p.reset(RESET_CORE)
    p.op(asm.vle(32, 1), rs1=DATA + 0x9000)
    p.vset(32, 1, 256)
    load_group(p, 32, 1, DATA + 0x9000, 256)
    store_group(p, out, 32, 1, 256)
    p.op(asm.opv(MUL["unary"], OPMVV, 0, 1, 0))
    p.drain()

    # a ring request pending while the core is reset
    p.op(asm.opv(INT["vadd"], OPIVX, 4, 1, 0), rs1=9)
    p.command(CMD_SCRIPT, SCRIPT_RING_DURING_CORE_RESET, len(p.results))
    model_core_reset(p)
    p.vset(32, 1, 256)
    load_group(p, 32, 2, DATA + 0xA000, 256)
    store_group(p, out, 32, 2, 256)

    # the unit works on after every reset; the first switch spills all eight groups
    p.switch(AREA_C, AREA_B, fresh=False)
    p.op(asm.opv(FLOAT["unary"], OPFVV, 0, 2, 0))
    p.vset(32, 1, 256, timed=True)
    p.drain()
    p.command(CMD_SCRIPT, SCRIPT_COUNTERS_AFTER_CORE_RESET, counter_argument(p, 0) | (1 << 127))

    # a CONFIG write that the core reset cuts short is never applied
    p.vset(32, 8, 2048)
    p.op(asm.opv(INT["vadd"], OPIVX, 24, 8, 0), rs1=0x99, cycles=300)
    p.command(CMD_SCRIPT, SCRIPT_CONFIG_DURING_CORE_RESET, len(p.results))
    model_core_reset(p)
    p.vset(32, 8, 2048)
    p.op(asm.opv(INT["vadd"], OPIVX, 24, 8, 0), rs1=0x98, cycles=300)
    p.command(CMD_SCRIPT, SCRIPT_COUNTERS_AFTER_CORE_RESET | 0x100, counter_argument(p, 0))
    for k in range(12):
        p.op(asm.opv(INT["vadd"], OPIVX, 16, 24, 0), rs1=k, cycles=300)
    p.join()
    p.vset(32, 1, 256)
    store_group(p, out, 32, 16, 256)
    p.switch(AREA_C, AREA_B, fresh=False)
    p.op(asm.opv(FLOAT["unary"], OPFVV, 0, 1, 0))

    # capture mode: the same unit on the test clock, with the synchronisers bypassed
    p.drain()
    p.mode(test=True)
    p.vset(32, 1, 256)
    load_group(p, 32, 5, DATA + 0xB000, 256)
    p.op(asm.opv(INT["vadd"], OPIVX, 6, 5, 0), rs1=0x77)
    p.op(asm.opv(MUL["unary"], OPMVV, 0, 6, 0))
    store_group(p, out, 32, 6, 256)
    p.switch(AREA_D, AREA_B, fresh=False)
    p.op(asm.opv(FLOAT["unary"], OPFVV, 0, 3, 0))
    p.drain()
    p.mode(test=False)
    p.vset(32, 1, 256)
    load_group(p, 32, 7, DATA + 0xC000, 256)
    p.op(asm.opv(MUL["unary"], OPMVV, 0, 7, 0))
    p.drain()
    reset_mid_operation(p, out)
    p.vset(32, 1, 256, timed=True)
    return p


def reset_mid_operation(p, out):
    """rst_n alone while an m8 operation is reading its operands, then new operations at once,
    so that no operand queue may keep a word from before the reset."""
    forms = ((MUL["vmul"], OPMVV, 4), (INT["vadd"], OPIVV, 9), (MUL["vmacc"], OPMVV, 17),
             (FLOAT["vfmacc"], OPFVV, 30), (INT["vsll"], OPIVV, 55), (FLOAT["vfadd"], OPFVV, 2),
             (MUL["vwmul"], OPMVV, 12), (INT["vmseq"], OPIVV, 6))
    for funct6, funct3, delay in forms:
        p.vset(32, 8, 2048)
        load_group(p, 32, 8, DATA + 0x10000, 2048)
        load_group(p, 32, 16, DATA + 0x20000, 2048)
        p.drain()
        if funct6 == MUL["vwmul"]:
            p.vset(16, 4, 2048)
        p.op(asm.opv(funct6, funct3, 24, 8, 16), cycles=300)
        p.wait_cycles(delay)
        p.reset(RESET_CORE)
        p.vset(32, 1, 256)
        load_group(p, 32, 8, DATA + 0x30000, 256)
        load_group(p, 32, 9, DATA + 0x30400, 256)
        p.op(asm.opv(INT["vadd"], OPIVX, 10, 8, 0), rs1=0x1234567 + delay)
        p.op(asm.opv(MUL["vmul"], OPMVX, 11, 9, 0), rs1=0x89ABCDE - delay)
        p.op(asm.opv(INT["vxor"], OPIVV, 12, 10, 11))
        store_group(p, out, 32, 10, 256)
        store_group(p, out, 32, 11, 256)
        store_group(p, out, 32, 12, 256)
        p.drain()


def model_core_reset(p):
    """The reset that a testbench script drives: the model's side of it."""
    for line in list(p.memory.recent):
        p.memory.forget(line)
        p.allowed.add(line)
    p.vpu.core_reset()
    p.sent_frm = 0
    p.core_frm = 0
    p.pending_cycles = 0
    p.segment += 1


# ring and TAP runs

def ring_run():
    p = Program("reset_ring", seed=71)
    out = Output(OUT)
    p.knob(KNOB_RING_OUT_READY, 50)
    p.script(SCRIPT_RING_BASIC)
    p.script(SCRIPT_RING_PARITY)
    p.script(SCRIPT_RING_RESET_SWEEP)
    p.vset(32, 1, 256)
    load_group(p, 32, 8, DATA, 256)
    p.script(SCRIPT_RING_RESET_TRAFFIC, fork=True)
    for k in range(40):
        p.op(asm.opv(INT["vadd"], OPIVX, 9 + k % 4, 8, 0), rs1=k)
        if k % 8 == 0:
            p.op(asm.opv(MUL["unary"], OPMVV, 0, 9 + k % 4, 0))
    p.vset(32, 8, 2048)
    for k in range(40):
        p.op(asm.opv(INT["vadd"], OPIVX, 16 + 8 * (k % 2), 8, 0), rs1=k, cycles=140)
    p.join()
    p.vset(32, 1, 256)
    for vd in (9, 10, 11, 12, 16, 31):
        store_group(p, out, 32, vd, 256)
    p.drain()
    p.script(SCRIPT_RING_CORE_COPY, fork=True)
    p.vset(32, 8, 2048)
    for k in range(30):
        p.op(asm.opv(INT["vadd"], OPIVX, 16, 16 if k else 8, 0), rs1=k, cycles=140)
    p.join()
    p.vset(32, 1, 256, timed=True)
    return p


def bist_core_reset(p, out):
    """A core reset alone after one run since the power-up trst_n, then all 32 registers loaded
    and stored again while the TAP is watched for a run that nobody asked for; then a core
    reset in the middle of a run, after an odd number of runs again."""
    p.script(SCRIPT_BIST_BANK_RUN)
    p.vpu.forget_registers()
    p.preload(DATA + 0x40000, bytes(p.rng.getrandbits(8) for _ in range(32 * 1024)))
    p.preload(DATA + 0x50000, bytes(p.rng.getrandbits(8) for _ in range(32 * 1024)))
    p.vset(8, 8, 8192)
    for vd in (0, 8, 16, 24):
        load_group(p, 8, vd, DATA + 0x40000 + 1024 * vd, 8192)
    p.op(asm.opv(INT["vadd"], OPIVV, 8, 0, 16), cycles=300)
    p.drain()
    p.reset(RESET_CORE)
    p.command(CMD_SCRIPT, SCRIPT_BIST_QUIET | 0x100, 3000)
    p.vset(8, 8, 8192)
    for vd in (0, 8, 16, 24):
        load_group(p, 8, vd, DATA + 0x50000 + 1024 * vd, 8192)
    for vd in (0, 8, 16, 24):
        p.op(asm.vsr(8, vd), rs1=out.take(8192), cycles=300)
    p.join()
    p.drain()
    p.command(CMD_SCRIPT, SCRIPT_BIST_CORE_RESET_DURING_RUN, len(p.results))
    model_core_reset(p)


def bist_run():
    p = Program("bist", seed=81)
    out = Output(OUT)
    bist_core_reset(p, out)
    p.vset(32, 1, 256)
    load_group(p, 32, 8, DATA, 256)
    p.drain()
    p.script(SCRIPT_TAP_BIST)
    p.script(SCRIPT_TAP_RESET)
    p.vpu.forget_registers()
    p.vset(32, 1, 256)
    for k, vd in enumerate((0, 4, 8, 12, 16, 20, 24, 28)):
        load_group(p, 32, vd + 1, DATA + 0x1000 * k, 256)
        p.op(asm.opv(INT["vadd"], OPIVX, vd + 2, vd + 1, 0), rs1=k)
        store_group(p, out, 32, vd + 2, 256)
    p.op(asm.opv(MUL["unary"], OPMVV, 0, 30, 0))
    p.vset(32, 1, 256, timed=True)
    return p


def backpressure_run():
    """A mixed program with every ready and the ring's output throttled."""
    p = Program("backpressure", seed=91)
    out = Output(OUT)
    rng = p.rng
    p.knob(KNOB_RES_READY, 30)
    p.knob(KNOB_LD_READY, 40)
    p.knob(KNOB_LD_LATENCY_MIN, 2)
    p.knob(KNOB_LD_LATENCY_MAX, 20)
    p.knob(KNOB_LD_RSP_GAP, 40)
    p.knob(KNOB_ST_READY, 40)
    p.knob(KNOB_RING_OUT_READY, 25)
    p.script(SCRIPT_RING_TRAFFIC, fork=True)
    p.vset(32, 1, 256)
    for vd in (1, 2, 3, 9, 17, 25):
        load_group(p, 32, vd, DATA + 0x400 * vd, 256)
    for k in range(60):
        choice = rng.randrange(6)
        sew = rng.choice([8, 16, 32])
        p.vset(sew, 1, rng.randint(1, 8192 // sew))
        vd = rng.choice([4, 5, 6, 7, 10, 11])
        if choice == 0:
            p.op(asm.opv(INT["vadd"], OPIVV, vd, 1, 2, rng.random() < 0.3))
        elif choice == 1:
            p.op(asm.opv(MUL["vmacc"], OPMVX, vd, 2, 0), rs1=rng.getrandbits(32))
        elif choice == 2:
            p.op(asm.opv(MUL["unary"], OPMVV, 0, rng.choice([1, 2, 3]), 0))
        elif choice == 3:
            p.op(asm.vle(sew, vd), rs1=DATA + 0x10000 + 64 * k)
        elif choice == 4:
            store_group(p, out, sew, rng.choice([1, 2, 9]), p.vpu.vl)
        else:
            p.op(asm.opv(INT["vmslt"], OPIVV, 12, 1, 3))
            p.op(asm.opv(MUL["unary"], OPMVV, 0, 12, 0b10000))
        if k == 30:
            p.switch(AREA_A, AREA_B, fresh=True)
        if k == 45:
            p.switch(AREA_B, AREA_A, fresh=False)
    p.vset(32, 1, 256)
    for vd in (4, 5, 6, 7, 10, 11):
        store_group(p, out, 32, vd, 256)
    p.join()
    dependent_pairs(p, out)
    p.vset(32, 1, 256, timed=True)
    return p


def dependent_pairs(p, out):
    """Each access followed at once by an arithmetic operation on the same register: a load and
    its reader, a store and an overwrite, a mask load and a masked operation, a scalar move and
    its reader. A round is seven micro-operations, so that over eight rounds each pair meets
    every slot of the in-flight records."""
    rng = random.Random(92)
    p.vset(32, 1, 256)
    for k in range(24):
        address = DATA + 0x48000 + 0x400 * (k % 8)
        p.op(asm.vle(32, 13), rs1=address)
        p.op(asm.opv(INT["vadd"], OPIVX, 14, 13, 0), rs1=k)
        p.op(asm.vse(32, 14), rs1=out.take(1024))
        p.op(asm.opv(INT["vxor"], OPIVX, 14, 1, 0), rs1=rng.getrandbits(32))
        p.op(asm.vlm(0), rs1=address + 0x2000)
        p.op(asm.opv(INT["vsub"], OPIVV, 15, 14, 2, masked=True))
        p.op(asm.opv(MUL["unary"], OPMVX, 15, 0, 0), rs1=rng.getrandbits(32))
        if k % 6 == 5:
            p.op(asm.opv(INT["vadd"], OPIVV, 3, 15, 13))
            store_group(p, out, 32, 3, 256)
    for vd in (13, 14, 15):
        store_group(p, out, 32, vd, 256)


def masks(p):
    """Every mask register loaded whole, so that any vl reads known bits."""
    p.vset(8, 8, None)
    for vd in range(8):
        p.op(asm.vlm(vd), rs1=DATA + 0x70000 + 0x400 * vd)


def random_run():
    """Random element widths, group sizes, masks and switches, so that tags and reshuffles mix."""
    p = Program("random", seed=101)
    out = Output(OUT)
    rng = p.rng
    p.knob(KNOB_LD_LATENCY_MIN, 2)
    p.knob(KNOB_LD_LATENCY_MAX, 12)
    p.vset(32, 8, None)
    for base in (8, 16, 24):
        p.op(asm.vle(32, base), rs1=DATA + 0x2000 * base, cycles=300)
    masks(p)

    arithmetic = [(INT[name], OPIVV) for name in ("vadd", "vsub", "vand", "vor", "vxor", "vsll", "vsrl",
                                                  "vsra", "vminu", "vmax")]
    arithmetic += [(INT[name], OPIVX) for name in ("vadd", "vrsub", "vxor", "vmaxu")]
    arithmetic += [(INT[name], OPIVI) for name in ("vadd", "vand", "vsrl")]
    arithmetic += [(MUL[name], OPMVV) for name in ("vmul", "vmulh", "vmacc", "vnmsac")]
    arithmetic += [(MUL[name], OPMVX) for name in ("vmulhu", "vmadd")]
    compares = [(INT[name], OPIVV) for name in ("vmseq", "vmsltu", "vmsle")]
    saved = {AREA_A: False, AREA_B: False, AREA_C: False}
    current = AREA_A
    for step in range(160):
        sew = rng.choice([8, 16, 32])
        lmul = rng.choice([1, 1, 2, 4] + ([0.5] if sew < 32 else []))
        vlmax = int(8192 * lmul) // sew
        vl = rng.choice([vlmax, rng.randint(1, vlmax), rng.randint(1, 64)])
        emul = max(1, int(lmul))
        p.vset(sew, lmul, vl, ta=rng.randint(0, 1), ma=rng.randint(0, 1))
        groups = rng.sample([b for b in range(8, 32, emul)], 3)
        vd, vs2, vs1 = groups
        kind = rng.random()
        masked = rng.random() < 0.3
        if kind < 0.55:
            funct6, funct3 = rng.choice(arithmetic)
            field = vs1 if funct3 in (OPIVV, OPMVV) else rng.randrange(32)
            p.op(asm.opv(funct6, funct3, vd, vs2, field, masked), rs1=rng.getrandbits(64))
        elif kind < 0.65:
            funct6, funct3 = rng.choice(compares)
            target = rng.choice([2, 3, 4, 5, 6, 7])
            p.op(asm.opv(funct6, funct3, target, vs2, vs1, masked))
            if p.vpu.known[target].all():
                p.op(asm.opv(MUL["unary"], OPMVV, 0, target, rng.choice([0b10000, 0b10001])))
        elif kind < 0.75:
            source = rng.choice(groups)
            if p.vpu.known[source].all() and p.vpu.restored[source // 4]:
                p.op(asm.opv(MUL["unary"], OPMVV, 0, source, 0))
        elif kind < 0.82:
            p.op(asm.vle(sew, vd, masked), rs1=DATA + 0x40000 + 64 * step, cycles=60)
        elif kind < 0.95:
            if vl * sew // 8 <= 512:
                p.op(asm.vse(sew, rng.choice(groups)), rs1=out.take(vl * sew // 8), cycles=60)
        else:
            incoming = rng.choice([area for area in saved if area != current])
            p.switch(current, incoming, fresh=not saved[incoming])
            saved[current] = True
            current = incoming
            masks(p)
    p.switch(current, AREA_D, fresh=True)
    p.vset(32, 1, 256, timed=True)
    return p


# export reader priority

SCRIPT_CONFIG_WRITE = 40
CONFIG_COUNTERS_ON = 0x100


def config_patience(p, patience):
    """CONFIG through the ring, applied between operations; patience 0 means 1."""
    p.drain()
    p.command(CMD_SCRIPT, SCRIPT_CONFIG_WRITE, CONFIG_COUNTERS_ON | patience)


def spill_beside_fmas(p, out, save, restore, count):
    """A switch to a saved context whose group 0 runs a chained vfmacc, plain and masked, while
    the outgoing context's groups spill."""
    rng = p.rng
    b_image(p, restore, [fp_register(rng, -1.0, 1.0), fp_register(rng, 0.25, 0.5),
                         fp_register(rng, 0.125, 0.25), fp_register(rng, -2.0, 2.0)])
    p.switch(save, restore, fresh=False)
    p.op(asm.opv(FLOAT["unary"], OPFVV, 0, 0, 0))
    for k in range(count):
        if k % 4 == 3:
            p.op(asm.opv(FLOAT["vfmacc"], OPFVV, 3, 2, 1, masked=True), cycles=40)
        else:
            p.op(asm.opv(FLOAT["vfmacc"], OPFVV, 0, 2, 1), cycles=40)
    p.op(asm.opv(FLOAT["unary"], OPFVV, 0, 3, 0))
    for vd in (0, 3):
        store_group(p, out, 32, vd, 256)
    p.drain()


def stores_beside_arithmetic(p, out, rounds):
    """Stores of one source of a long multiply-add, so that the in-order reader asks for the same
    bank as an operand queue in step with it."""
    p.vset(32, 8, None)
    p.op(asm.vle(32, 8), rs1=DATA + 0x10000, cycles=300)
    p.op(asm.vle(32, 16), rs1=DATA + 0x20000, cycles=300)
    for k in range(rounds):
        sew = (32, 16, 8)[k % 3]
        p.vset(sew, 8, None)
        p.op(asm.opv(MUL["vmacc"], OPMVV, 24, 16, 8), cycles=300)
        p.op(asm.vse(sew, 16 if k % 2 == 0 else 8), rs1=out.take(8192), cycles=300)
        p.op(asm.opv(INT["vadd"], OPIVV, 0, 8 + 8 * (k % 2), 16 - 8 * (k % 2)), cycles=300)
        p.op(asm.vse(sew, 24), rs1=out.take(8192), cycles=300)
    p.vset(32, 8, None)
    store_group(p, out, 32, 0, 2048)
    p.drain()


def stores_in_step(p, out, rounds):
    """Stores beside a multiply-add whose three operand queues read consecutive banks (v12, v8
    and v4 at m4), so that a store word that waited is still asked for by the next queue in its
    priority cycle, and the export reader takes the bank from it."""
    p.vset(32, 4, None)
    for vd in range(0, 32, 4):
        p.op(asm.vle(32, vd), rs1=DATA + 0x40000 + 0x1000 * vd, cycles=150)
    for k in range(rounds):
        target = (0, 16, 24, 20, 28)[k % 5]
        p.op(asm.opv(MUL["vmacc"], OPMVV, 12, 8, 4), cycles=150)
        p.op(asm.vse(32, target), rs1=out.take(4096), cycles=150)
        p.op(asm.opv(INT["vxor"], OPIVX, target, target, 0), rs1=p.rng.getrandbits(32), cycles=150)
    store_group(p, out, 32, 12, 1024)
    p.drain()


def spill_beside_steps(p, out, save, restore, count):
    """A switch to a fresh context whose m4 vmacc v12, v8, v4 reads consecutive banks while the
    outgoing context's groups spill, so that the last words of a spill half wait and then take
    their bank from an operand queue."""
    p.switch(save, restore, fresh=True)
    p.vset(32, 4, None)
    for _ in range(count):
        p.op(asm.opv(MUL["vmacc"], OPMVV, 12, 8, 4), cycles=150)
    store_group(p, out, 32, 12, 1024)
    p.drain()


def lane_export_run():
    """The export reader taking its bank ahead of the operand queues, at each patience."""
    p = Program("lane_export", seed=131)
    out = Output(OUT)
    config_patience(p, 0)
    fill_a(p)
    spill_beside_fmas(p, out, AREA_A, AREA_B, 36)
    p.switch(AREA_B, AREA_C, fresh=True)
    stores_in_step(p, out, 10)
    spill_beside_steps(p, out, AREA_C, AREA_D, 12)
    stores_beside_arithmetic(p, out, 3)
    for patience in (2, 3):
        config_patience(p, patience)
        stores_beside_arithmetic(p, out, 2)
    config_patience(p, 4)
    p.vset(32, 1, 256, timed=True)
    return p


RUNS = {
    "workload": lambda: workload("workload", stall=False),
    "spill_stall": lambda: workload("spill_stall", stall=True),
    "integer": int_run,
    "float": fp_run,
    "memory": memory_run,
    "context": context_run,
    "reset_core": reset_core_run,
    "reset_ring": ring_run,
    "bist": bist_run,
    "backpressure": backpressure_run,
    "random": random_run,
    "lane_export": lane_export_run,
}


def main():
    names = sys.argv[1:] or list(RUNS)
    for name in names:
        program = RUNS[name]()
        program.write(os.path.join(ROOT, "tests", "cases", name))
        print("%-14s %6d commands %5d results" % (name, len(program.commands), len(program.results)))


if __name__ == "__main__":
    main()
