#!/usr/bin/python3
"""Writes the lane testbench's runs into tests/cases/lane/<run>/ (python3 model/gen_lane_cases.py [RUN...])."""

import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vpu_asm as asm
from gen_cases import int_forms, widening_forms, SPECIAL, TINY, HUGE, EXACT, f32
from vpu_asm import INT, MUL, FLOAT, CVT
from vpu_model import Memory, Vpu, Illegal, Reserved, PERMUTATION, EEW8, EEW16, EEW32, EEWMASK
import lane_uops as lu
from lane_uops import (UopLayout, Plan, reshuffle_uop, UOP_ARITH, UOP_IMPORT, UOP_EXPORT,
                       UOP_RESHUFFLE, UOP_MASK, UOP_SCALAR, UOP_MERGE_OUT, UOP_MERGE_IN, OPIVV, OPFVV,
                       OPMVV, OPIVI, OPIVX, OPFVF, OPMVX)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "lane")

# Script records, as tb/vpu_lane_bench.sv reads them: a head word (command, flags and two
# 24-bit arguments), then the command's own payload words.
FORMAT = 2
CMD_UOP = 0x01
CMD_IMPORT = 0x02
CMD_EXPECT_WORD = 0x03
CMD_SPILL = 0x04
CMD_EXPECT_HASH = 0x05
CMD_EXPECT_SCALAR = 0x06
CMD_WAIT_IDLE = 0x07
CMD_EXPECT_FLAGS = 0x08
CMD_WAIT_PENDING = 0x09
CMD_KNOB = 0x0A
CMD_RESET = 0x0B
CMD_BIST = 0x0C
CMD_CHECK_GAP = 0x0D
CMD_EXPECT_FMAS = 0x0F
CMD_HEADER = 0x10
CMD_NOTE = 0x11
CMD_END = 0xFF

KNOB_PATIENCE = 1
KNOB_EXP_READY = 2

IMPORT_RAW = 1
IMPORT_SEEDED = 2
EXPECT_ENTRY = 1
MARKS = 4096
NOTE_WORDS = 3

LAYOUT = UopLayout()
if (lu.EEW8, lu.EEW16, lu.EEW32, lu.EEWMASK) != (EEW8, EEW16, EEW32, EEWMASK):
    raise SystemExit("vpu_pkg::eew_e no longer codes the widths as the header beat's tags do")
UOP_WORDS = (LAYOUT.bits + 63) // 64

# KILIM_LANE_STEP=1 lets the lane go idle after every operation, so that a failure follows
# its note, and KILIM_LANE_SWEEP=1 then checks every register; KILIM_LANE_WORDS=1 checks
# every exported word on its own instead of by hash.
STEP = os.environ.get("KILIM_LANE_STEP") == "1"
SWEEP = os.environ.get("KILIM_LANE_SWEEP") == "1"
WORDS = os.environ.get("KILIM_LANE_WORDS") == "1"

WIDTH = {EEW8: 8, EEW16: 16, EEW32: 32, EEWMASK: 1}
MASK64 = (1 << 64) - 1


def bank_of(register, word):
    return (word + 2 * register + (register >> 2)) & 7


def mix64(x):
    """The bench's generator of restore data (splitmix64's finalizer)."""
    x = (x + 0x9E3779B97F4A7C15) & MASK64
    x = ((x ^ (x >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    x = ((x ^ (x >> 27)) * 0x94D049BB133111EB) & MASK64
    return x ^ (x >> 31)


def seeded_word(seed, r, w, lane):
    return mix64(((seed & 0xFFFFFFFFFFF) << 12) | (r << 7) | (w << 2) | lane)


def relayout(phys, old, new):
    """A register's bits, all four lanes, moved from the layout of one tag to another's."""
    moved = np.zeros_like(phys)
    moved[PERMUTATION[new]] = phys[PERMUTATION[old]]
    return moved


def fnv1a(h, value, count):
    for k in range(count):
        h = ((h ^ ((value >> (8 * k)) & 0xFF)) * 0x100000001B3) & MASK64
    return h


FNV_START = 0xCBF29CE484222325


class LaneVpu(Vpu):
    """The reference model, with the FP flags of each lane kept apart."""

    def __init__(self, memory):
        super().__init__(memory)
        self.lane_flags = [0] * 4
        self.last_flags = None

    def _elementwise(self, vd, dest_bits, sources, masked, function, **options):
        def traced(*operands):
            result, flags = function(*operands)
            self.last_flags = flags
            return result, flags
        return super()._elementwise(vd, dest_bits, sources, masked, traced, **options)

    def write_element(self, r, eew_bits, index, value, known=True):
        if self.last_flags is not None:
            self.lane_flags[index % 4] |= self.last_flags
            self.last_flags = None
        super().write_element(r, eew_bits, index, value, known)


class LaneRun:
    def __init__(self, name, lane, seed):
        self.name = name
        self.lane = lane
        self.rng = random.Random(seed)
        self.vpu = LaneVpu(Memory())
        self.words = []
        self.exports = 0
        self.uops = 0
        self.flags = 0
        self.fmas = 0
        self.next_mark = 1
        self.next_seed = seed << 20
        self.vtype = 0
        self.last_marks = []
        self.refused = 0
        self.record(CMD_HEADER, a=lane, b=FORMAT, payload=[0, LAYOUT.bits])

    # records

    def record(self, command, flags=0, a=0, b=0, payload=()):
        assert 0 <= a < (1 << 24) and 0 <= b < (1 << 24)
        self.words.append((command << 56) | (flags << 48) | (a << 24) | b)
        for word in payload:
            assert 0 <= word <= MASK64
            self.words.append(word)

    def note(self, text):
        data = text.encode()[:8 * NOTE_WORDS].ljust(8 * NOTE_WORDS, b" ")
        self.record(CMD_NOTE, payload=[int.from_bytes(data[8 * k:8 * k + 8], "big") for k in range(NOTE_WORDS)])

    def send(self, fields, gap=1, mark=0):
        bits = LAYOUT.pack(fields)
        self.record(CMD_UOP, a=gap, b=mark, payload=[(bits >> (64 * k)) & MASK64 for k in range(UOP_WORDS)])
        self.uops += 1
        return self.uops

    def mark(self):
        assert self.next_mark < MARKS
        self.next_mark += 1
        return self.next_mark - 1

    def wait_idle(self):
        self.record(CMD_WAIT_IDLE)

    def wait_pending(self):
        self.record(CMD_WAIT_PENDING)

    def knob(self, knob, value):
        self.record(CMD_KNOB, a=knob, b=value)

    def check_flags(self):
        self.wait_idle()
        self.record(CMD_EXPECT_FLAGS, a=self.flags)
        self.flags = 0

    def check_fmas(self, percent=0):
        """FMA element operations issued since the last check, at least percent of the peak of
        SLICES a cycle from the first to the last."""
        self.wait_idle()
        self.record(CMD_EXPECT_FMAS, a=self.fmas, b=percent)
        self.fmas = 0

    def gap_check(self, first, second, reference_first, reference_second, slack):
        """Retire of second after first is no later than in the reference pair, plus slack."""
        self.wait_idle()
        self.record(CMD_CHECK_GAP, a=slack,
                    payload=[(first << 48) | (second << 32) | (reference_first << 16) | reference_second])

    def end(self):
        self.wait_idle()
        self.check_flags()
        self.record(CMD_END)

    def write(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        self.words[1] = len(self.words)
        with open(os.path.join(folder, "script.hex"), "w") as f:
            f.write("// generated by model/gen_lane_cases.py from the reference model; do not edit\n")
            for word in self.words:
                f.write("%016x\n" % word)
        return len(self.words)

    # register slices

    def slice_bits(self, r, lane=None, phys=None):
        lane = self.lane if lane is None else lane
        phys = self.vpu.phys[r] if phys is None else phys
        return phys[2048 * lane:2048 * lane + 2048]

    def word(self, r, w, phys=None):
        bits = self.slice_bits(r, phys=phys)[64 * w:64 * w + 64]
        return int.from_bytes(np.packbits(bits, bitorder="little").tobytes(), "little")

    def care(self, r, w):
        known = self.vpu.known[r][2048 * self.lane + 64 * w:2048 * self.lane + 64 * w + 64]
        return int.from_bytes(np.packbits(known.astype(np.uint8), bitorder="little").tobytes(), "little")

    def set_word(self, r, w, value, lane):
        start = 2048 * lane + 64 * w
        self.vpu.phys[r][start:start + 64] = np.unpackbits(
            np.frombuffer(value.to_bytes(8, "little"), dtype=np.uint8), bitorder="little")
        self.vpu.known[r][start:start + 64] = True

    def mask_bits(self, r=0):
        return self.slice_bits(r).astype(bool)

    def active(self, fields, eew):
        """Which of the lane's elements of a micro-operation's register are active."""
        count = 2048 // WIDTH[eew]
        j = np.arange(count)
        g = fields.get("elem_base", 0) + 4 * j + self.lane
        on = (g >= fields.get("vstart", 0)) & (g < fields.get("vl", 0))
        if fields.get("masked", 0):
            p = fields.get("elem_base", 0) // 4 + j
            v0 = self.mask_bits(0)
            on &= v0[np.minimum(p, 2047)] & (p < 2048)
        return on

    def byte_enables(self, fields, eew):
        """exp_bytes of each word, and which of them are sure (a byte with mask bits of both kinds is not)."""
        on = self.active(fields, eew)
        if eew == EEWMASK:
            per_byte = on.reshape(256, 8)
            enables = per_byte.any(axis=1)
            sure = per_byte.all(axis=1) | ~enables
        else:
            enables = np.repeat(on, WIDTH[eew] // 8)
            sure = np.ones(256, dtype=bool)
        result = []
        for w in range(32):
            value = int(np.packbits(enables[8 * w:8 * w + 8].astype(np.uint8), bitorder="little")[0])
            care = int(np.packbits(sure[8 * w:8 * w + 8].astype(np.uint8), bitorder="little")[0])
            result.append((value, care))
        return result

    def expect_words(self, register, words):
        """The next in-order words: (data, care, bytes, bytes care), with entries 0, 1, ... By hash
        where every bit is sure, else word by word."""
        sure = all(care == MASK64 and bytes_care == 0xFF for _, care, _, bytes_care in words)
        if sure and not WORDS:
            h = FNV_START
            for entry, (data, _, enables, _) in enumerate(words):
                h = fnv1a(h, data, 8)
                h = fnv1a(h, enables, 1)
                h = fnv1a(h, entry, 1)
            self.record(CMD_EXPECT_HASH, a=register, b=len(words), payload=[h])
        else:
            for entry, (data, care, enables, bytes_care) in enumerate(words):
                self.record(CMD_EXPECT_WORD, EXPECT_ENTRY, a=register, b=entry,
                            payload=[data, care, (bytes_care << 8) | enables])
        self.exports += len(words)

    def register_words(self, r, phys=None, enables=None):
        return [(self.word(r, w, phys), MASK64 if phys is not None else self.care(r, w),
                 enables[w][0] if enables else 0xFF, enables[w][1] if enables else 0xFF) for w in range(32)]

    def expect_scalar(self, value, care=0xFFFFFFFF):
        self.record(CMD_EXPECT_SCALAR, payload=[(care << 32) | (value & 0xFFFFFFFF)])

    def import_words(self, data, raw=False, register=0, gap=1, after_exports=0, after_uops=0):
        """Import words in order; restore words (raw) go to register's words 0, 1, ..."""
        assert gap < 256 and len(data) <= 32
        self.record(CMD_IMPORT, IMPORT_RAW if raw else 0, a=(gap << 16) | (register << 8), b=after_uops,
                    payload=[(len(data) << 56) | after_exports] + list(data))

    # restore words and register checks

    def fill(self, registers, tag=EEW8, values=None, gap=1, wait=True, beside=False):
        """Restore words for whole registers, in every lane of the model and at the bench's lane,
        from the bench's own generator unless values are given. Restore words are not ordered with
        micro-operations, so unless the caller knows that no operation in flight touches these
        registers (beside), the lane is left to go idle first."""
        if not beside:
            self.wait_idle()
        for r in registers:
            if values:
                for w in range(32):
                    for lane in range(4):
                        self.set_word(r, w, values(r, w, lane), lane)
                self.import_words([self.word(r, w) for w in range(32)], raw=True, register=r, gap=gap)
            else:
                seed = self.next_seed
                self.next_seed += 1
                for w in range(32):
                    for lane in range(4):
                        self.set_word(r, w, seeded_word(seed, r, w, lane), lane)
                self.record(CMD_IMPORT, IMPORT_RAW | IMPORT_SEEDED, a=(gap << 16) | (r << 8),
                            payload=[32 << 56, seed])
            self.vpu.tag[r] = tag
            self.vpu.tag_sure[r] = True
        if wait:
            self.wait_pending()

    def check(self, r, gap=1, mark=0):
        tag = self.vpu.tag[r]
        fields = {"kind": UOP_EXPORT, "vd": r, "vs2": r, "sew": tag, "vd_eew": tag, "src_eew": tag,
                  "vl": lu.VLEN, "last": 1}
        number = self.send(fields, gap=gap, mark=mark)
        self.expect_words(r, self.register_words(r))
        return number

    def spill(self, group, half, bound=0, gap=0):
        """A spill half, checked by the hash of its 64 words in entry order."""
        h = FNV_START
        for entry in range(64):
            r = 4 * group + 2 * half + entry // 32
            assert self.care(r, entry % 32) == MASK64
            h = fnv1a(h, self.word(r, entry % 32), 8)
        self.record(CMD_SPILL, a=(group << 1) | half, b=bound, payload=[gap, h])

    def reset(self, low_cycles=4, delay=0):
        self.record(CMD_RESET, a=low_cycles, b=delay)
        self.exports = 0
        self.uops = 0
        self.flags = 0
        self.fmas = 0
        for r in range(32):
            self.vpu.known[r][:] = False

    def bist(self, bank, previous):
        self.wait_idle()
        self.record(CMD_BIST, a=bank, b=previous)
        for r in range(32):
            for w in range(32):
                if bank_of(r, w) == bank:
                    start = 2048 * self.lane + 64 * w
                    self.vpu.known[r][start:start + 64] = False

    # operations

    def vset(self, sew, lmul=1, vl=None):
        self.vtype = asm.vtype(sew, lmul)
        vpu = self.vpu
        vpu.vill = 0
        vpu.vtype = self.vtype
        vpu.vl = vpu.vlmax() if vl is None else vl

    def snapshot(self):
        vpu = self.vpu
        return ([p.copy() for p in vpu.phys], [k.copy() for k in vpu.known], list(vpu.tag), list(vpu.tag_sure),
                list(vpu.dirty), list(vpu.dirty_sure), list(vpu.restored))

    def restore(self, state):
        vpu = self.vpu
        phys, known, tag, tag_sure, dirty, dirty_sure, restored = state
        vpu.phys, vpu.known, vpu.tag, vpu.tag_sure = phys, known, tag, tag_sure
        vpu.dirty, vpu.dirty_sure, vpu.restored = dirty, dirty_sure, restored

    def op(self, instruction, rs1=0, rs2=0, vstart=0, frm=0, gap=1, mark=False, import_gap=1,
           check=False, fma=False, merge_gap=None, merge_import_gap=1, early_words=True):
        """One operation: the model executes it, and its reshuffles and micro-operations go to the lane.
        Returns the numbers of its micro-operations, or None where the model refuses it. merge_gap
        holds back a merge-in, and the merge's words may come back before it (early_words) or only
        after it has been sent."""
        vpu = self.vpu
        self.note("%08x %02x %d %d" % (instruction, vpu.vtype, vpu.vl, vstart))
        plan = Plan(instruction, rs1, vpu.vtype, vpu.vl, vstart, frm)
        before = self.snapshot()
        tags = list(vpu.tag)
        vpu.vstart = vstart
        vpu.frm = frm
        vpu.lane_flags = [0] * 4
        vpu.flags = 0
        try:
            result = vpu._dispatch(instruction | 3, rs1, rs2)
        except (Illegal, Reserved):
            self.restore(before)
            self.refused += 1
            return None
        if not plan.issue:
            # Nothing reaches the lane, and nothing changes there: the model's reshuffles of
            # registers that an empty operation reads are undone with the rest.
            self.restore(before)
            if plan.first or plan.cpop:
                return None
            return []
        moves = plan.reshuffles(tags)
        destination = range(plan.vd.base, plan.vd.base + plan.vd.active) if plan.vd.used else range(0)
        for r, new in moves.items():
            if vpu.tag[r] != new and r not in destination:
                raise SystemExit("%s: the model and the cutting disagree on the reshuffle of v%d" % (self.name, r))
        numbers = []
        phys = {}
        for r, new in moves.items():
            numbers.append(self.reshuffle(r, tags[r], new, before[0][r], gap=gap))
            phys[r] = relayout(before[0][r], tags[r], new)
            tags[r] = new
        uops = plan.sequence(tags)
        steps = [fields for fields in uops if fields["kind"] not in (UOP_RESHUFFLE, UOP_MERGE_OUT, UOP_MERGE_IN)]
        self.last_marks = []
        merge_out = 0
        for fields in uops:
            r = fields["vd"]
            if fields["kind"] == UOP_RESHUFFLE:
                numbers.append(self.reshuffle(r, tags[r], fields["vd_eew"], phys.get(r, before[0][r]), gap=gap))
                continue
            if fields["kind"] == UOP_MERGE_OUT:
                merge_out = self.send(fields, gap=gap)
                numbers.append(merge_out)
                old = phys.get(r, before[0][r])
                exported = self.exports
                self.expect_words(r, self.register_words(r, phys=old))
                back = relayout(old, fields["src_eew"], fields["vd_eew"])
                merge_words = [self.word(r, w, phys=back) for w in range(32)]
                continue
            if fields["kind"] == UOP_MERGE_IN:
                number = self.send(fields, gap=gap if merge_gap is None else merge_gap)
                numbers.append(number)
                for w, data in enumerate(merge_words):
                    self.import_words([data], gap=merge_import_gap, after_exports=exported + w + 1,
                                      after_uops=merge_out if early_words else number)
                continue
            if mark:
                self.last_marks.append(self.mark())
            number = self.send(fields, gap=gap, mark=self.last_marks[-1] if mark else 0)
            numbers.append(number)
            if plan.is_load:
                self.load_words(fields, number, import_gap)
            elif plan.is_store:
                r = fields["vs2"]
                self.expect_words(r, self.register_words(r, enables=self.byte_enables(fields, fields["src_eew"])))
        if plan.mv_x_s:
            width = WIDTH[plan.sew] if plan.funct3 == OPMVV else 32
            self.expect_scalar(result & 0xFFFFFFFF, ((1 << width) - 1) if self.lane == 0 else 0)
        if plan.cpop or plan.first:
            self.expect_scalar(*self.mask_scalar(steps[0], plan.first))
        self.flags |= vpu.lane_flags[self.lane]
        if fma:
            self.fmas += sum(int(self.active(fields, EEW32).sum()) for fields in steps)
        if check:
            for r in sorted({fields["vd"] for fields in steps}):
                self.check(r)
        if STEP:
            self.wait_idle()
            if SWEEP:
                for r in range(32):
                    self.check(r)
                self.wait_idle()
        return numbers

    def reshuffle(self, r, old, new, phys_old, gap=1):
        """The lane exports the register in order and takes it back in the new layout, which
        the top's load/store unit builds from all four lanes' words."""
        phys_new = relayout(phys_old, old, new)
        number = self.send(reshuffle_uop(r, old, new), gap=gap)
        self.expect_words(r, self.register_words(r, phys=phys_old))
        self.import_words([self.word(r, w, phys=phys_new) for w in range(32)], after_exports=self.exports,
                          after_uops=number)
        return number

    def load_words(self, fields, number, gap):
        """A load's 32 words: the new value in active elements and noise in the others."""
        r = fields["vd"]
        on = self.active(fields, fields["vd_eew"])
        width = WIDTH[fields["vd_eew"]]
        per_word = 64 // width
        data = []
        for w in range(32):
            keep = 0
            for k in range(per_word):
                if on[w * per_word + k]:
                    keep |= ((1 << width) - 1) << (k * width)
            data.append((self.word(r, w) & keep) | (self.rng.getrandbits(64) & ~keep))
        self.import_words(data, gap=gap, after_uops=number)

    def mask_scalar(self, fields, first):
        bits = self.mask_bits(fields["vs2"])
        on = self.active(fields, EEWMASK)
        hits = np.nonzero(bits & on)[0]
        if first:
            if len(hits) == 0:
                return 1 << 31, 1 << 31
            return int(hits[0]), (1 << 31) | 0x3FFF
        return len(hits), 0xFFFFFFFF


# sections


FP_POOL = SPECIAL + TINY + HUGE + EXACT + [0x7FA00000, 0xFFC00001, 0x80000000, 0x3EAAAAAB, 0x4B800000,
                                           0xCB000001, 0x4F000000, 0xCF000000, 0x4F800000, 0x3F000000]
INTEGER_POOL = [0, 1, 0xFFFFFFFF, 0x7FFFFFFF, 0x80000000, 12345678, 0x01000001, 0xFEFFFFFF,
                0x00FFFFFF, 0xFF000001, 0x7FFFFF80, 0x80000080]


def fp_value(rng):
    choice = rng.random()
    if choice < 0.45:
        return rng.choice(FP_POOL)
    if choice < 0.6:
        return rng.choice(INTEGER_POOL)
    if choice < 0.8:
        return f32(rng.uniform(-1e6, 1e6))
    return rng.getrandbits(32)


def fp_words(rng):
    return lambda r, w, lane: fp_value(rng) | (fp_value(rng) << 32)


def bf16_words(rng):
    def value():
        return fp_value(rng) >> 16
    return lambda r, w, lane: value() | (value() << 16) | (value() << 32) | (value() << 48)


def group_register(rng, count, avoid=()):
    while True:
        r = rng.randrange(0, 32, count)
        if r == 0 and count > 1:
            continue
        group = set(range(r, r + count))
        if r != 0 and not group & set(avoid):
            return r


def length(rng, vlmax):
    return rng.choice([vlmax, vlmax, rng.randint(1, vlmax), rng.randint(1, 40), vlmax - rng.randint(1, 8)])


def integer_section(run):
    run.note("integer")
    run.fill(range(32))
    rng = run.rng
    for sew in (8, 16, 32):
        for funct6, funct3, compare in int_forms(sew):
            lmul = rng.choice([1, 1, 1, 2, 0.5] if sew > 8 else [1, 1, 2, 4])
            count = max(1, int(lmul))
            vlmax = int(8192 * lmul) // sew
            run.vset(sew, lmul, length(rng, vlmax))
            masked = rng.random() < 0.35
            vs2 = group_register(rng, count)
            vs1 = rng.choice([5, 0x1F, 0x10, 3, 0]) if funct3 == OPIVI else group_register(rng, count)
            vd = group_register(rng, 1 if compare else count, avoid=(vs2, vs1) if funct3 == OPIVV else (vs2,))
            vstart = rng.choice([0] * 6 + [rng.randint(1, 50)])
            run.op(asm.opv(funct6, funct3, vd, vs2, vs1, masked), rs1=rng.getrandbits(64), vstart=vstart,
                   check=True)
        if sew < 32:
            for funct6, funct3, wide_source in widening_forms():
                lmul = rng.choice([1, 1, 2, 0.5] if sew > 8 else [1, 2, 0.5, 0.25])
                count = max(1, int(lmul))
                vlmax = int(8192 * lmul) // sew
                run.vset(sew, lmul, length(rng, vlmax))
                vd = group_register(rng, 2 * count)
                vs2 = group_register(rng, 2 * count if wide_source else count, avoid=range(vd, vd + 2 * count))
                vs1 = group_register(rng, count, avoid=range(vd, vd + 2 * count))
                masked = rng.random() < 0.3
                run.op(asm.opv(funct6, funct3, vd, vs2, vs1, masked), rs1=rng.getrandbits(64), check=True)
        for vm in (True, False):
            vl = rng.randint(1, 8192 // sew)
            run.vset(sew, 1, vl)
            for funct3 in (OPIVV, OPIVX, OPIVI):
                vd = group_register(rng, 1, avoid=(8, 9))
                run.op(asm.opv(INT["vmerge"], funct3, vd, 8 if vm else 0, 9 if funct3 == OPIVV else 0x1B, vm),
                       rs1=rng.getrandbits(64), check=True)
        run.vset(sew, 1, rng.choice([1, 17, 8192 // sew]))
        run.op(asm.opv(MUL["unary"], OPMVX, 12, 0, 0), rs1=rng.getrandbits(64), check=True)
        run.op(asm.opv(MUL["unary"], OPMVV, 0, 12, 0))
        run.op(asm.opv(MUL["unary"], OPMVV, 0, 13, 0))
    run.check_flags()


def mask_section(run):
    run.note("mask")
    rng = run.rng
    run.fill([1, 2, 3, 4, 5, 6, 7], tag=EEWMASK)
    for vl in (8192, 1000, 77, 1, 5):
        run.vset(8, 8, vl)
        for k, name in enumerate(("vmand", "vmnand", "vmandn", "vmxor", "vmor", "vmnor", "vmorn", "vmxnor")):
            vd = 3 + k % 5
            run.op(asm.opv(MUL[name], OPMVV, vd, 1 + k % 3, 2), check=True,
                   vstart=rng.choice([0, 0, 0, rng.randint(1, 30)]))
            for masked in (False, True):
                run.op(asm.opv(MUL["unary"], OPMVV, 0, vd, 0b10000, masked=masked))
                run.op(asm.opv(MUL["unary"], OPMVV, 0, vd, 0b10001, masked=masked))
    run.fill([8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23])
    for sew in (8, 16, 32):
        for lmul in (1, 2, 8):
            vlmax = 8192 * lmul // sew
            run.vset(sew, lmul, length(rng, vlmax))
            for funct6, funct3 in ((INT["vmsltu"], OPIVX), (INT["vmseq"], OPIVV), (INT["vmsgt"], OPIVI),
                                   (INT["vmsle"], OPIVV), (INT["vmsne"], OPIVX)):
                vd = rng.choice([3, 4, 5, 6, 7])
                run.op(asm.opv(funct6, funct3, vd, 8, 16, rng.random() < 0.5), rs1=rng.getrandbits(32),
                       check=True)
                run.op(asm.opv(MUL["unary"], OPMVV, 0, vd, 0b10000, masked=rng.random() < 0.5))
                run.op(asm.opv(MUL["unary"], OPMVV, 0, vd, 0b10001, masked=rng.random() < 0.5))
    run.check_flags()


def float_section(run):
    run.note("float")
    rng = run.rng
    run.fill(range(1, 32), tag=EEW32, values=fp_words(rng))
    run.fill([0], tag=EEWMASK)
    binary = ["vfadd", "vfsub", "vfmul", "vfmin", "vfmax", "vfsgnj", "vfsgnjn", "vfsgnjx"]
    fused = ["vfmacc", "vfnmacc", "vfmsac", "vfnmsac", "vfmadd", "vfnmadd", "vfmsub", "vfnmsub"]
    compares = [("vmfeq", "VF"), ("vmfne", "VF"), ("vmflt", "VF"), ("vmfle", "VF"), ("vmfgt", "F"), ("vmfge", "F")]
    for rm in range(5):
        run.vset(32, 1, rng.choice([256, 256, rng.randint(1, 256)]))
        for name in binary + fused + ["vfrsub"]:
            for funct3 in (OPFVV, OPFVF):
                if name == "vfrsub" and funct3 == OPFVV:
                    continue
                vd = rng.randrange(8, 32)
                run.op(asm.opv(FLOAT[name], funct3, vd, rng.randrange(1, 8), rng.randrange(1, 8),
                               masked=rng.random() < 0.25),
                       rs1=fp_value(rng), frm=rm, check=True)
            run.check_flags()
        for name, forms in compares:
            for funct3 in (OPFVV, OPFVF):
                if (funct3 == OPFVV) != ("V" in forms) and funct3 == OPFVV:
                    continue
                vd = rng.randrange(24, 32)
                run.op(asm.opv(FLOAT[name], funct3, vd, rng.randrange(1, 8), rng.randrange(1, 8),
                               masked=rng.random() < 0.3), rs1=fp_value(rng), frm=rm, check=True)
            run.check_flags()
        for name in ("xu.f", "x.f", "f.xu", "f.x", "rtz.xu.f", "rtz.x.f"):
            vd = rng.randrange(8, 24)
            run.op(asm.opv(FLOAT["vfunary0"], OPFVV, vd, rng.randrange(1, 8), CVT[name],
                           masked=rng.random() < 0.25), frm=rm, check=True)
            run.check_flags()
        run.fill(range(1, 8), tag=EEW32, values=fp_words(rng), wait=True)
    run.vset(32, 2, 400)
    run.op(asm.opv(FLOAT["vfmerge"], OPFVF, 10, 2, 0, masked=True), rs1=fp_value(rng), check=True)
    run.op(asm.opv(FLOAT["vfmerge"], OPFVF, 12, 0, 0), rs1=fp_value(rng), check=True)
    run.vset(32, 1, 256)
    run.op(asm.opv(FLOAT["unary"], OPFVV, 0, 9, 0))
    run.op(asm.opv(FLOAT["unary"], OPFVF, 14, 0, 0), rs1=fp_value(rng), check=True)
    run.op(asm.opv(FLOAT["unary"], OPFVV, 0, 14, 0))
    run.check_flags()


def bf16_section(run):
    run.note("bf16")
    rng = run.rng
    run.fill(range(8, 16), tag=EEW16, values=bf16_words(rng))
    run.fill(range(16, 32), tag=EEW32, values=fp_words(rng))
    for rm in range(5):
        for lmul in (1, 2, 0.5):
            count = max(1, int(lmul))
            vlmax = int(8192 * lmul) // 16
            run.vset(16, lmul, length(rng, vlmax))
            vd = rng.randrange(16, 32, 2 * count)
            run.op(asm.opv(FLOAT["vfwmaccbf16"], rng.choice([OPFVV, OPFVF]), vd, 8, 8 + count,
                           masked=rng.random() < 0.25), rs1=0xFFFF0000 | (fp_value(rng) >> 16), frm=rm, check=True)
            vd = rng.randrange(16, 32, 2 * count)
            run.op(asm.opv(FLOAT["vfunary0"], OPFVV, vd, 8 + count * rng.randrange(0, 2), CVT["wcvtbf16"],
                           masked=rng.random() < 0.25), frm=rm, check=True)
            vd = rng.randrange(8, 16, count)
            run.op(asm.opv(FLOAT["vfunary0"], OPFVV, vd, rng.randrange(16, 32, 2 * count), CVT["ncvtbf16"],
                           masked=rng.random() < 0.25), frm=rm, check=True)
            run.check_flags()
        run.fill(range(16, 32), tag=EEW32, values=fp_words(rng))


DATA = 0x40_0000


def memory_section(run):
    run.note("memory")
    rng = run.rng
    run.fill(range(32))
    run.fill([0], tag=EEWMASK)
    address = DATA
    for eew in (8, 16, 32):
        for sew, lmul in ((8, 1), (16, 1), (32, 1), (8, 2), (16, 4), (32, 8), (32, 0.5), (16, 0.25), (8, 8)):
            emul = eew / sew * lmul
            if emul > 8 or emul < 0.125:
                continue
            count = max(1, int(emul))
            vlmax = int(8192 * lmul) // sew
            run.vset(sew, lmul, length(rng, vlmax))
            masked = rng.random() < 0.4
            vd = group_register(rng, count)
            vstart = rng.choice([0, 0, 0, rng.randint(1, 60)])
            strided = rng.random() < 0.3
            load = asm.vlse(eew, vd, masked) if strided else asm.vle(eew, vd, masked)
            run.op(load, rs1=address, rs2=rng.choice([eew // 8, -eew // 8, 3 * eew // 8]), vstart=vstart,
                   import_gap=rng.choice([1, 1, 2, 3]), check=True)
            address += 0x2000
            vs3 = group_register(rng, count)
            store = asm.vsse(eew, vs3, masked) if strided else asm.vse(eew, vs3, masked)
            run.op(store, rs1=address, rs2=eew // 8, vstart=rng.choice([0, 0, rng.randint(1, 60)]))
    run.knob(KNOB_EXP_READY, 3)
    for count in (1, 2, 4, 8):
        for eew in (8, 16, 32):
            vd = group_register(rng, count)
            run.vset(32, 1, 256)
            run.op(asm.vlre(count, eew, vd), rs1=address, check=True)
            address += 0x4000
            run.op(asm.vsr(count, group_register(rng, count)), rs1=address)
    for vl in (8192, 1, 8, 9, 1000, 4095):
        run.vset(8, 8, vl)
        vd = rng.randrange(1, 32)
        run.op(asm.vlm(vd), rs1=address, check=True)
        run.op(asm.vsm(rng.randrange(0, 32)), rs1=address)
        address += 0x800
    run.knob(KNOB_EXP_READY, 0)
    run.check_flags()


def producers(x, rng):
    """Operations that write register x (a group of one at e32 unless named)."""
    return {
        "add": (32, 1, asm.opv(INT["vadd"], OPIVV, x, 8, 9, rng.random() < 0.3)),
        "macc": (32, 1, asm.opv(MUL["vmacc"], OPMVV, x, 9, 8)),
        "fma": (32, 1, asm.opv(FLOAT["vfmacc"], OPFVV, x, 9, 10)),
        "load": (32, 1, asm.vle(32, x, rng.random() < 0.3)),
        "load8": (8, 1, asm.vle(8, x)),
        "mask": (8, 8, asm.opv(MUL["vmand"], OPMVV, x, 1, 2)),
        "compare": (16, 1, asm.opv(INT["vmslt"], OPIVV, x, 8, 9)),
        "scalar": (32, 1, asm.opv(MUL["unary"], OPMVX, x, 0, 0)),
        "merge": (16, 1, asm.opv(INT["vmerge"], OPIVX, x, 8, 0, True)),
        "narrow": (16, 1, asm.opv(FLOAT["vfunary0"], OPFVV, x, 12, CVT["ncvtbf16"])),
    }


def consumers(x, y, rng):
    """Operations that read x, or write it again, with y as another destination."""
    return {
        "add": (32, 1, asm.opv(INT["vadd"], OPIVV, y, x, 9)),
        "add8": (8, 1, asm.opv(INT["vxor"], OPIVX, y, x, 0)),
        "macc": (32, 1, asm.opv(MUL["vmacc"], OPMVV, x, 9, 10)),
        "store": (32, 1, asm.vse(32, x)),
        "store16": (16, 1, asm.vse(16, x, rng.random() < 0.5)),
        "load": (32, 1, asm.vle(32, x)),
        "scalar": (32, 1, asm.opv(MUL["unary"], OPMVV, 0, x, 0)),
        "count": (8, 8, asm.opv(MUL["unary"], OPMVV, 0, x, 0b10000)),
        "first": (8, 8, asm.opv(MUL["unary"], OPMVV, 0, x, 0b10001)),
        "mask": (8, 8, asm.opv(MUL["vmor"], OPMVV, y, x, 1)),
        "write": (32, 1, asm.opv(MUL["unary"], OPMVX, x, 0, 0)),
        "widen": (16, 1, asm.opv(MUL["vwadd"], OPMVV, 20, x, 9)),
    }


def hazard_section(run):
    """Dependent operations sent back to back, which the sequencer would hold apart."""
    run.note("hazards")
    rng = run.rng
    run.fill(range(1, 32))
    run.fill([0], tag=EEWMASK)
    for round in range(240):
        x = rng.choice([4, 5, 6, 7])
        y = rng.choice([16, 17, 18, 19])
        first = rng.choice(list(producers(x, rng).values()))
        second = rng.choice(list(consumers(x, y, rng).values()))
        for sew, lmul, instruction in (first, second):
            vlmax = int(8192 * lmul) // sew
            run.vset(sew, lmul, rng.choice([vlmax, vlmax, rng.randint(1, vlmax)]))
            run.op(instruction, rs1=DATA + 0x1000 * rng.randrange(16) if instruction & 0x7F != 0x57
                   else rng.getrandbits(32), import_gap=rng.choice([1, 1, 1, 4]))
        if round % 8 == 7:
            for r in (4, 5, 6, 7, 16, 17, 18, 19, 20, 21):
                run.check(r)
            run.fill([12, 13], tag=EEW32, values=fp_words(rng), wait=False)
            run.fill([8, 9, 10], tag=EEW32, wait=True)
    run.check_flags()


def restore_read_section(run):
    """Restore words, then a read of the same words in the first cycle that imp_pending allows."""
    run.note("restore then read")
    rng = run.rng
    for round in range(6):
        registers = rng.sample(range(1, 32), 2)
        run.fill(registers, tag=rng.choice([EEW8, EEW32]), gap=rng.choice([1, 1, 2]))
        for r in registers:
            run.check(r)
        run.vset(32, 1, 256)
        run.op(asm.opv(INT["vadd"], OPIVV, rng.randrange(1, 32), registers[0], registers[1]), check=True)
    run.wait_idle()


def empty_uop_section(run):
    """Micro-operations with no active element, which the sequencer never sends, and
    reloads of unchanged values."""
    run.note("empty micro-operations")
    rng = run.rng
    run.fill(range(1, 32))
    run.fill([0], tag=EEWMASK)
    run.vset(32, 2, 300)
    tags = list(run.vpu.tag)

    def arith(**fields):
        base = {"kind": UOP_ARITH, "funct6": INT["vadd"], "funct3": OPIVV, "vd": 4, "vs1": 8, "vs2": 9,
                "vs1_field": 8, "sew": EEW32, "vd_eew": EEW32, "src_eew": EEW32, "vl": 300, "last": 1}
        base.update(fields)
        return base

    for r in (4, 8, 9):
        run.vpu.tag[r] = EEW8
    empty = [
        arith(elem_base=512),
        arith(vl=0),
        arith(vstart=300),
        arith(vstart=77, vl=77),
        arith(funct6=MUL["vmacc"], funct3=OPMVV, elem_base=256, vl=256),
        arith(funct6=INT["vmseq"], vd_eew=EEWMASK, elem_base=256, vl=256),
        arith(funct6=FLOAT["vfmacc"], funct3=OPFVV, vl=0),
        arith(funct6=FLOAT["vfunary0"], funct3=OPFVV, vs1_field=CVT["ncvtbf16"], sew=EEW16, vd_eew=EEW16,
              vd_half=1, elem_base=256, vl=200),
        arith(funct6=MUL["vwadd"], funct3=OPMVV, sew=EEW16, vd_eew=EEW32, src_eew=EEW16, vs1_half=1,
              vs2_half=1, elem_base=256, vl=256),
        arith(masked=1, vl=0),
        {"kind": UOP_MASK, "funct6": MUL["vmand"], "funct3": OPMVV, "vd": 5, "vs1": 1, "vs2": 2, "sew": EEW8,
         "vd_eew": EEWMASK, "src_eew": EEWMASK, "vl": 0, "last": 1},
        {"kind": UOP_MASK, "funct6": MUL["vmxor"], "funct3": OPMVV, "vd": 5, "vs1": 1, "vs2": 2, "sew": EEW8,
         "vd_eew": EEWMASK, "src_eew": EEWMASK, "vl": 40, "vstart": 40, "last": 1},
        {"kind": UOP_SCALAR, "funct6": MUL["unary"], "funct3": OPMVX, "vd": 6, "sew": EEW32, "vd_eew": EEW32,
         "src_eew": EEW32, "vl": 0, "scalar": 0x1234, "last": 1},
        {"kind": UOP_SCALAR, "funct6": MUL["unary"], "funct3": OPMVX, "vd": 6, "sew": EEW32, "vd_eew": EEW32,
         "src_eew": EEW32, "vl": 10, "vstart": 3, "scalar": 0x5678, "last": 1},
    ]
    for fields in empty:
        for r in (fields["vd"], fields.get("vs1", 0), fields.get("vs2", 0)):
            run.vpu.tag[r] = fields["vd_eew"] if r == fields["vd"] else fields["src_eew"]
        run.send(fields)
        run.check(fields["vd"], gap=1)
    # vcpop.m and vfirst.m with nothing active
    for vs1_field, vl, masked in ((0b10000, 0, 0), (0b10001, 0, 0), (0b10000, 0, 1), (0b10001, 0, 1),
                                  (0b10001, 3 - run.lane if run.lane < 3 else 0, 0)):
        fields = {"kind": UOP_SCALAR, "funct6": MUL["unary"], "funct3": OPMVV, "vs1_field": vs1_field, "vs2": 3,
                  "sew": EEW8, "vd_eew": EEW8, "src_eew": EEWMASK, "vl": vl, "masked": masked, "last": 1}
        run.vpu.tag[3] = EEWMASK
        run.send(fields)
        run.expect_scalar(*run.mask_scalar(fields, vs1_field == 0b10001))
    # loads and stores with nothing active still move all 32 words
    fields = {"kind": UOP_IMPORT, "funct3": 0b110, "vd": 7, "vs2": 7, "vs1": 10, "vs1_field": 10, "sew": EEW32,
              "vd_eew": EEW32, "src_eew": EEW32, "vl": 100, "elem_base": 256, "last": 1}
    run.vpu.tag[7] = EEW32
    number = run.send(fields)
    run.import_words([rng.getrandbits(64) for w in range(32)], after_uops=number)
    run.check(7)
    fields = dict(fields, kind=UOP_EXPORT, vl=0, elem_base=0)
    run.send(fields)
    run.expect_words(7, [(run.word(7, w), MASK64, 0, 0xFF) for w in range(32)])
    run.wait_idle()

    # reloads of unchanged values
    run.note("reloads")
    run.vset(32, 1, 256)
    for r in (11, 12):
        run.vpu.tag[r] = EEW32
        run.reshuffle(r, EEW32, EEW32, run.vpu.phys[r])
        run.check(r)
    for k in range(3):
        run.op(asm.opv(INT["vmerge"], OPIVV, 13, 0, 14))
        run.op(asm.opv(INT["vand"], OPIVV, 15, 14, 14))
        run.op(asm.vle(32, 16), rs1=DATA)
    for r in (13, 15, 16):
        run.check(r)
    run.wait_idle()
    for r in range(32):
        run.vpu.tag[r] = tags[r]
    run.fill(range(1, 32))
    run.fill([0], tag=EEWMASK)


def chain_section(run):
    """Masked operations right behind the producer of v0, and consumers right behind a masked
    producer. Chaining counts masked-off and tail positions as passed, so a consumer of a masked
    producer retires no later after it than after the same producer unmasked."""
    run.note("masked chains")
    rng = run.rng
    run.fill(range(1, 32))
    run.fill([0], tag=EEWMASK)
    slack = 2

    def timed(first, second, sew, vl, first_rs1=0):
        run.wait_idle()
        run.vset(sew, 1, vl)
        run.op(first, rs1=first_rs1 if first & 0x7F == 0x57 else DATA, mark=True)
        producer = run.last_marks[-1]
        run.op(second, rs1=DATA + 0x1000, mark=True)
        consumer = run.last_marks[-1]
        return producer, consumer

    for sew in (8, 16, 32):
        vlmax = 8192 // sew
        for vl in (vlmax, rng.randint(vlmax // 2, vlmax), rng.randint(1, 40)):
            run.vset(sew, 1, vl)
            for producer, consumer in (
                    (asm.opv(INT["vmsltu"], OPIVX, 0, 8, 0), asm.opv(INT["vadd"], OPIVV, 16, 9, 10, True)),
                    (asm.opv(MUL["vmxor"], OPMVV, 0, 1, 2), asm.opv(INT["vsub"], OPIVV, 17, 9, 10, True)),
                    (asm.opv(INT["vmseq"], OPIVV, 0, 8, 9), asm.vle(sew, 18, True)),
                    (asm.opv(INT["vmsne"], OPIVI, 0, 8, 3), asm.vse(sew, 19, True)),
                    (asm.opv(INT["vmsgtu"], OPIVX, 0, 8, 0), asm.opv(MUL["unary"], OPMVV, 0, 2, 0b10000, True)),
                    (asm.vlm(0), asm.opv(MUL["unary"], OPMVV, 0, 2, 0b10001, True)),
                    (asm.opv(INT["vmsle"], OPIVV, 0, 8, 9), asm.opv(INT["vmerge"], OPIVV, 20, 9, 10, True))):
                if sew == 8 and rng.random() < 0.5:
                    run.vset(sew, 8, vl * 8)
                run.op(producer, rs1=rng.getrandbits(sew) | 1 if producer & 0x7F == 0x57 else DATA)
                run.op(consumer, rs1=DATA + 0x2000, check=True)
                run.vset(sew, 1, vl)
            run.fill([0], tag=EEWMASK)
            for producer, consumer in (
                    (asm.opv(INT["vadd"], OPIVV, 20, 8, 9), asm.opv(INT["vadd"], OPIVV, 21, 20, 9)),
                    (asm.opv(INT["vadd"], OPIVV, 20, 8, 9), asm.vse(sew, 20)),
                    (asm.opv(MUL["vmacc"], OPMVV, 20, 8, 9), asm.opv(MUL["vmacc"], OPMVV, 22, 20, 9)),
                    (asm.vle(sew, 20), asm.opv(INT["vxor"], OPIVV, 23, 20, 9)),
                    (asm.opv(INT["vmseq"], OPIVV, 24, 8, 9), asm.opv(MUL["vmand"], OPMVV, 25, 24, 1)),
                    (asm.opv(INT["vmsne"], OPIVV, 24, 8, 9), asm.opv(MUL["unary"], OPMVV, 0, 24, 0b10000))):
                reference = timed(producer, consumer, sew, vl)
                chained = timed(producer & ~(1 << 25), consumer, sew, vl)
                run.gap_check(chained[0], chained[1], reference[0], reference[1], slack)
            for r in (16, 17, 18, 20, 21, 22, 23, 24, 25):
                run.check(r)
    run.fill(range(8, 12), tag=EEW32, values=fp_words(rng))
    reference = timed(asm.opv(FLOAT["vfmacc"], OPFVV, 20, 8, 9), asm.opv(FLOAT["vfmacc"], OPFVV, 21, 20, 10), 32, 256)
    chained = timed(asm.opv(FLOAT["vfmacc"], OPFVV, 20, 8, 9, True), asm.opv(FLOAT["vfmacc"], OPFVV, 21, 20, 10),
                    32, 256)
    run.gap_check(chained[0], chained[1], reference[0], reference[1], slack)
    run.check_flags()


def fma_stream(run, vd, vs1, vs2, count, gap=1):
    run.vset(32, 1, 256)
    for k in range(count):
        run.op(asm.opv(FLOAT["vfmacc"], OPFVV, vd, vs2, vs1), gap=gap, fma=True)


SPILL_LATENCY = 16

# A chained vfmacc.vv stream issues without a bubble; beside a spill the unit keeps 75%.
CHAINED_PERCENT = 100
SPILL_PERCENT = 75


def spill_section(run):
    """Spill halves beside chained FMA streams at every patience, restore words beside them,
    and a spill half repeated or taken out of order."""
    run.note("spills")
    rng = run.rng
    run.fill(range(32), tag=EEW32, values=fp_words(rng))
    fma_stream(run, 4, 5, 6, 8)
    run.check_fmas(CHAINED_PERCENT)
    fma_stream(run, 0, 11, 18, 8)
    run.check_fmas(SPILL_PERCENT)
    for patience in (1, 2, 3, 4, 7, 0):
        run.knob(KNOB_PATIENCE, patience)
        bound = 64 * (max(patience, 1) + 1) + SPILL_LATENCY
        for group, half in ((6, 0), (6, 1), (7, 1), (7, 0)):
            run.spill(group, half, bound)
        fma_stream(run, 4, 5, 6, 12)
        run.check_fmas(SPILL_PERCENT)
        # all three operands of vfmacc.vv v0, v11, v18 sit in one bank
        for group, half in ((5, 0), (5, 1)):
            run.spill(group, half, bound)
        fma_stream(run, 0, 11, 18, 8)
        run.check_fmas(SPILL_PERCENT)
        run.fill(range(24, 32), tag=EEW32, values=fp_words(rng))
    run.knob(KNOB_PATIENCE, 4)
    run.check(4)
    run.check(0)

    run.note("restore beside")
    fma_stream(run, 8, 9, 10, 6)
    run.fill(range(24, 28), tag=EEW32, values=fp_words(rng), beside=True)
    fma_stream(run, 8, 9, 10, 4)
    for r in range(24, 28):
        run.check(r)
    run.check(8)

    run.note("spill repeats")
    run.wait_idle()
    for group, half in ((3, 1), (3, 1), (3, 0), (2, 1), (3, 1)):
        run.spill(group, half, 64 + SPILL_LATENCY)
    run.knob(KNOB_EXP_READY, 2)
    for r in (20, 21, 22, 23, 28, 29):
        run.check(r)
    run.wait_idle()
    run.knob(KNOB_EXP_READY, 0)
    run.knob(KNOB_PATIENCE, 4)
    run.knob(KNOB_PATIENCE, 4)
    for group, half in ((1, 0), (0, 1)):
        run.spill(group, half, 64 + SPILL_LATENCY, gap=rng.randint(0, 4))
    run.check_fmas()
    run.check_flags()


def reset_section(run):
    """rst_n in the middle of each kind of traffic, an operation in the first cycle after it,
    and BIST of one bank with the bank select changed in its start cycle."""
    run.note("resets")
    rng = run.rng
    run.fill(range(32), tag=EEW32, values=fp_words(rng))
    scenes = ["fma", "load", "spill", "reshuffle", "restore", "store", "compare"]
    for scene in scenes:
        if scene == "fma":
            fma_stream(run, 4, 5, 6, 6)
        elif scene == "load":
            run.vset(32, 1, 256)
            run.op(asm.vle(32, 12), rs1=DATA, import_gap=3)
        elif scene == "spill":
            run.spill(6, 1)
            run.check(7)
        elif scene == "reshuffle":
            run.vset(8, 1, 1024)
            run.op(asm.opv(INT["vadd"], OPIVV, 13, 14, 15))
        elif scene == "restore":
            run.fill([16, 17], beside=True, wait=False)
        elif scene == "store":
            run.knob(KNOB_EXP_READY, 4)
            run.vset(16, 1, 300)
            run.op(asm.vse(16, 18, True), rs1=DATA)
        elif scene == "compare":
            run.vset(16, 2, 900)
            run.op(asm.opv(INT["vmslt"], OPIVV, 0, 20, 22))
            run.op(asm.opv(INT["vadd"], OPIVV, 24, 20, 22, True))
        run.reset(low_cycles=rng.randint(1, 5), delay=rng.randint(3, 40))
        run.knob(KNOB_EXP_READY, 0)
        # a whole-register load in the first cycle that the lane takes a micro-operation
        run.vset(32, 1, 256)
        run.op(asm.vlre(1, 32, 3), rs1=DATA + 0x800, check=True)
        run.fill(range(32), tag=EEW32, values=fp_words(rng))
        run.op(asm.opv(FLOAT["vfmacc"], OPFVV, 4, 5, 6), check=True)
    run.check_flags()

    run.note("bist")
    for bank, previous in ((5, 2), (0, 7), (3, 3), (6, 1)):
        run.bist(bank, previous)
        for r in rng.sample(range(32), 12):
            run.check(r)
        run.fill(range(32), tag=EEW32, values=fp_words(rng))
    run.reset(low_cycles=2)
    run.bist(4, 0)
    for r in range(0, 32, 3):
        run.check(r)
    run.fill(range(32))
    run.vset(8, 1, 1024)
    run.op(asm.opv(INT["vadd"], OPIVV, 3, 1, 2), check=True)


LMUL_OF = {0: 1, 1: 2, 2: 4, 3: 8, 5: 0.125, 6: 0.25, 7: 0.5}


def overlap_instruction(run, rng):
    """An operation whose destination shares a register with a source of another width, in one of
    the shapes that RVV allows at the current vtype: a compare into the lowest register of its
    source, a BF16 narrowing into the lowest part of its source, or a widening whose narrow source
    is the highest part of its destination."""
    sew = 8 << ((run.vtype >> 3) & 3)
    lmul = LMUL_OF[run.vtype & 7]
    count = max(1, int(lmul))
    masked = rng.random() < 0.4
    shapes = ["compare"]
    if sew == 16 and lmul <= 4:
        shapes.append("narrow")
    if sew < 32 and 1 <= lmul <= 4:
        shapes.append("widen")
    shape = rng.choice(shapes)

    if shape == "compare":
        vd = rng.randrange(count, 32, count)
        other = group_register(rng, count, avoid=range(vd, vd + count))
        if sew == 32 and rng.random() < 0.4:
            name = rng.choice(["vmfeq", "vmfne", "vmflt", "vmfle", "vmfgt", "vmfge"])
            funct3 = OPFVF if name in ("vmfgt", "vmfge") else rng.choice([OPFVV, OPFVF])
            funct6 = FLOAT[name]
        else:
            funct6, funct3, _ = rng.choice([form for form in int_forms(sew) if form[2]])
        if funct3 in (OPIVV, OPFVV) and rng.random() < 0.3:
            return asm.opv(funct6, funct3, vd, other, vd, masked)
        vs1 = rng.randrange(32) if funct3 == OPIVI else other
        return asm.opv(funct6, funct3, vd, vd, vs1, masked)

    if shape == "narrow":
        span = max(1, int(2 * lmul))
        vd = rng.randrange(span, 32, span)
        return asm.opv(FLOAT["vfunary0"], OPFVV, vd, vd, CVT["ncvtbf16"], masked)

    vd = rng.randrange(2 * count, 32, 2 * count)
    narrow = vd + count
    other = group_register(rng, count, avoid=range(vd, vd + 2 * count))
    choice = rng.random()
    if choice < 0.15 and sew == 16:
        return asm.opv(FLOAT["vfunary0"], OPFVV, vd, narrow, CVT["wcvtbf16"], masked)
    if choice < 0.3:
        name = rng.choice(["vwaddu.w", "vwadd.w", "vwsubu.w", "vwsub.w"])
        wide = group_register(rng, 2 * count, avoid=range(vd, vd + 2 * count))
        return asm.opv(MUL[name], OPMVV, vd, wide, narrow, masked)
    name = rng.choice(["vwaddu", "vwadd", "vwsubu", "vwsub", "vwmulu", "vwmulsu", "vwmul"])
    funct3 = rng.choice([OPMVV, OPMVX])
    if funct3 == OPMVX:
        return asm.opv(MUL[name], funct3, vd, narrow, 0, masked)
    vs2, vs1 = rng.choice([(narrow, other), (other, narrow), (narrow, narrow)])
    return asm.opv(MUL[name], funct3, vd, vs2, vs1, masked)


def overlap_section(run):
    """Destinations that share a register with a source of another width, each checked at the
    lane's ports: the shared register's export at the source width and the words that come
    back, and every register of both groups afterwards. A fixed list first, then random shapes
    with the merge-in held back, the words parked or slow, exports stalled, and a reader and a
    writer of the shared register right behind."""
    run.note("overlaps")
    rng = run.rng
    ncvt = CVT["ncvtbf16"]
    wcvt = CVT["wcvtbf16"]

    def sources(tags=()):
        run.fill(range(1, 32), tag=EEW32, values=fp_words(rng))
        run.fill([0], tag=EEWMASK)
        for registers, tag in tags:
            run.fill(registers, tag=tag, values=fp_words(rng))

    def case(instruction, sew, lmul, vl, registers, vstart=0, rs1=0, **timing):
        run.vset(sew, lmul, vl)
        numbers = run.op(instruction, rs1=rs1, vstart=vstart, **timing)
        if numbers is None:
            raise SystemExit("%s: the model refuses overlap case %08x" % (run.name, instruction))
        for r in registers:
            run.check(r)

    # compares into their own source
    sources()
    case(asm.opv(INT["vmseq"], OPIVV, 8, 8, 9), 32, 1, 256, [8, 9])
    case(asm.opv(INT["vmseq"], OPIVV, 9, 9, 8), 32, 1, 10, [8, 9])
    case(asm.opv(INT["vmsltu"], OPIVV, 10, 10, 11, masked=True), 32, 1, 200, [10, 11])
    run.fill([12, 13], tag=EEW32, values=fp_words(rng))
    case(asm.opv(INT["vmsne"], OPIVI, 12, 12, 3), 16, 2, 700, [12, 13], vstart=37)
    case(asm.opv(INT["vmslt"], OPIVV, 20, 22, 20), 32, 2, 512, [20, 21, 22, 23])
    case(asm.opv(FLOAT["vmfle"], OPFVV, 4, 4, 16, masked=True), 32, 4, 1000, [4, 5, 6, 7])
    case(asm.opv(INT["vmsleu"], OPIVX, 14, 14, 0), 8, 0.25, 200, [14], rs1=rng.getrandbits(8))
    case(asm.opv(INT["vmsltu"], OPIVV, 24, 24, 16, masked=True), 8, 8, 8192, range(24, 32))
    case(asm.opv(FLOAT["vmfeq"], OPFVF, 6, 6, 0), 32, 1, 256, [6], rs1=run.word(6, 3) & 0xFFFFFFFF)
    case(asm.opv(INT["vmsgt"], OPIVX, 18, 18, 0, masked=True), 16, 1, 512, [18], vstart=5, rs1=0x1234)
    case(asm.opv(INT["vmseq"], OPIVV, 13, 13, 9), 32, 1, 0, [13])

    # BF16 narrowings into the lowest part of their source
    sources()
    case(asm.opv(FLOAT["vfunary0"], OPFVV, 8, 8, ncvt), 16, 1, 512, [8, 9], frm=1)
    case(asm.opv(FLOAT["vfunary0"], OPFVV, 10, 10, ncvt), 16, 1, 300, [10, 11])
    case(asm.opv(FLOAT["vfunary0"], OPFVV, 16, 16, ncvt, masked=True), 16, 2, 1024, range(16, 20))
    case(asm.opv(FLOAT["vfunary0"], OPFVV, 24, 24, ncvt), 16, 4, 2000, range(24, 32), vstart=5, frm=2)
    case(asm.opv(FLOAT["vfunary0"], OPFVV, 12, 12, ncvt, masked=True), 16, 0.5, 200, [12])
    case(asm.opv(FLOAT["vfunary0"], OPFVV, 20, 20, ncvt), 16, 2, 600, range(20, 24))
    case(asm.opv(FLOAT["vfunary0"], OPFVV, 4, 4, ncvt, masked=True), 16, 2, 300, range(4, 8))
    run.fill([28, 29], tag=EEW8, values=fp_words(rng))
    case(asm.opv(FLOAT["vfunary0"], OPFVV, 28, 28, ncvt), 16, 1, 400, [28, 29], frm=3)
    run.check_flags()

    # widenings from the highest part of their destination
    sources([(range(4, 8), EEW16), (range(12, 14), EEW16), (range(26, 32), EEW16)])
    case(asm.opv(MUL["vwadd"], OPMVV, 4, 5, 6), 16, 1, 300, [4, 5, 6])
    run.fill([4, 5], tag=EEW16, values=fp_words(rng))
    case(asm.opv(MUL["vwadd"], OPMVV, 4, 5, 6), 16, 1, 200, [4, 5, 6])
    run.fill([4, 5], tag=EEW16, values=fp_words(rng))
    case(asm.opv(MUL["vwadd"], OPMVV, 4, 5, 6), 16, 1, 512, [4, 5, 6])
    case(asm.opv(MUL["vwmulu"], OPMVV, 14, 15, 16, masked=True), 8, 1, 1024, [14, 15, 16])
    run.fill([10, 11], tag=EEW16, values=fp_words(rng))
    case(asm.opv(MUL["vwaddu"], OPMVX, 8, 10, 0, masked=True), 8, 2, 2000, range(8, 12), rs1=rng.getrandbits(64))
    case(asm.opv(MUL["vwsub"], OPMVV, 16, 20, 24, masked=True), 8, 4, 4000, range(16, 28))
    case(asm.opv(MUL["vwadd.w"], OPMVV, 28, 30, 29), 16, 1, 400, [28, 29, 30, 31])
    case(asm.opv(FLOAT["vfunary0"], OPFVV, 26, 27, wcvt, masked=True), 16, 1, 500, [26, 27])
    case(asm.opv(MUL["vwadd"], OPMVV, 12, 13, 13), 16, 1, 400, [12, 13])
    case(asm.opv(MUL["vwaddu"], OPMVV, 6, 7, 3), 8, 1, 1024, [3, 6, 7], vstart=100)
    sources([(range(8, 14), EEW16)])
    case(asm.opv(MUL["vwadd"], OPMVV, 8, 10, 12, masked=True), 16, 2, 800, range(8, 14))
    case(asm.opv(MUL["vwmul"], OPMVX, 20, 22, 0), 16, 2, 1024, range(20, 24), rs1=rng.getrandbits(64))
    case(asm.opv(MUL["vwadd"], OPMVV, 2, 3, 3), 16, 1, 0, [2, 3])
    run.check_flags()

    # random shapes and timing
    sources()
    for round in range(60):
        if round % 10 == 0:
            groups = rng.sample(range(8), 3)
            for group in groups:
                run.fill(range(4 * group, 4 * group + 4), tag=rng.choice([EEW8, EEW16, EEW32]), values=fp_words(rng))
        sew = rng.choice([8, 16, 16, 32])
        lmul = rng.choice([1, 1, 2, 2, 4, 0.5] + ([0.25] if sew == 8 else []))
        if lmul < 1 and sew > 32 * lmul:
            lmul = 1
        vlmax = int(8192 * lmul) // sew
        run.vset(sew, lmul, rng.choice([vlmax, rng.randint(1, vlmax), rng.randint(1, vlmax), vlmax - rng.randint(1, 9)]))
        instruction = overlap_instruction(run, rng)
        timing = rng.choice(["plain", "held", "parked", "slow", "stalled"])
        if timing == "stalled":
            run.knob(KNOB_EXP_READY, rng.choice([2, 3, 5]))
        numbers = run.op(instruction, rs1=rng.getrandbits(64), vstart=rng.choice([0] * 5 + [rng.randint(1, 40)]),
                         frm=rng.randrange(5), gap=rng.choice([1, 1, 2]),
                         merge_gap={"held": 30, "parked": 60}.get(timing),
                         early_words=timing != "held",
                         merge_import_gap=7 if timing == "slow" else rng.choice([1, 1, 2]))
        if numbers is None:
            continue
        vd = lu.bits(instruction, 11, 7)
        if rng.random() < 0.5:
            # a reader and a writer of the destination right behind, at the width it now holds
            tag = run.vpu.tag[vd]
            if tag == EEWMASK:
                run.vset(8, 8, 8192)
                run.op(asm.opv(MUL["unary"], OPMVV, 0, vd, 0b10000))
                run.op(asm.opv(MUL["vmxor"], OPMVV, vd, vd, 1))
            else:
                width = WIDTH[tag]
                run.vset(width, 1, 8192 // width - rng.randrange(3))
                run.op(asm.opv(INT["vadd"], OPIVV, vd ^ 1, vd, vd))
                run.op(asm.opv(INT["vxor"], OPIVX, vd, vd, 0, masked=rng.random() < 0.5), rs1=rng.getrandbits(32))
        run.knob(KNOB_EXP_READY, 0)
        for r in range(32):
            if rng.random() < 0.25 or vd <= r < vd + 8:
                run.check(r)
        run.check_flags()


def random_instruction(run, rng):
    """One operation of any supported kind, at the current vtype, on random registers."""
    sew = 8 << ((run.vtype >> 3) & 3)
    vlmul = run.vtype & 7
    lmul = {0: 1, 1: 2, 2: 4, 3: 8, 5: 0.125, 6: 0.25, 7: 0.5}[vlmul]
    count = max(1, int(lmul))
    masked = rng.random() < 0.3
    kind = rng.random()

    def reg(n=count):
        return rng.randrange(0, 32, n)

    if kind < 0.3:
        funct6, funct3, compare = rng.choice(int_forms(sew))
        vd = reg(1 if compare else count)
        return asm.opv(funct6, funct3, vd, reg(), rng.randrange(32) if funct3 == OPIVI else reg(), masked)
    if kind < 0.4 and sew < 32:
        funct6, funct3, wide = rng.choice(widening_forms())
        return asm.opv(funct6, funct3, reg(2 * count), reg(2 * count if wide else count), reg(), masked)
    if kind < 0.55 and sew == 32:
        name = rng.choice(["vfadd", "vfsub", "vfmul", "vfmin", "vfmax", "vfsgnjx", "vfmacc", "vfnmsub", "vfmsac",
                           "vmflt", "vmfeq", "vfmerge"])
        funct3 = OPFVF if name == "vfmerge" else rng.choice([OPFVV, OPFVF])
        return asm.opv(FLOAT[name], funct3, reg(1 if name.startswith("vmf") else count), reg(), reg(), masked)
    if kind < 0.6 and sew == 32:
        return asm.opv(FLOAT["vfunary0"], OPFVV, reg(), reg(), CVT[rng.choice(list(CVT)[:6])], masked)
    if kind < 0.65 and sew == 16:
        choice = rng.random()
        if choice < 0.4:
            return asm.opv(FLOAT["vfwmaccbf16"], rng.choice([OPFVV, OPFVF]), reg(2 * count), reg(), reg(), masked)
        if choice < 0.7:
            return asm.opv(FLOAT["vfunary0"], OPFVV, reg(2 * count), reg(), CVT["wcvtbf16"], masked)
        return asm.opv(FLOAT["vfunary0"], OPFVV, reg(), reg(2 * count), CVT["ncvtbf16"], masked)
    if kind < 0.72:
        name = rng.choice(["vmand", "vmnand", "vmandn", "vmxor", "vmor", "vmnor", "vmorn", "vmxnor"])
        return asm.opv(MUL[name], OPMVV, rng.randrange(32), rng.randrange(32), rng.randrange(32))
    if kind < 0.75:
        return overlap_instruction(run, rng)
    if kind < 0.8:
        field = rng.choice([0, 0b10000, 0b10001])
        if rng.random() < 0.3:
            return asm.opv(MUL["unary"], OPMVX, reg(1), 0, 0)
        return asm.opv(MUL["unary"], OPMVV, 0, rng.randrange(32), field, masked and field != 0)
    eew = rng.choice([8, 16, 32])
    choice = rng.random()
    if choice < 0.35:
        return asm.vle(eew, reg(), masked)
    if choice < 0.7:
        return asm.vse(eew, reg(), masked)
    if choice < 0.8:
        n = rng.choice([1, 2, 4])
        return asm.vlre(n, eew, rng.randrange(0, 32, n))
    if choice < 0.9:
        n = rng.choice([1, 2, 4])
        return asm.vsr(n, rng.randrange(0, 32, n))
    return rng.choice([asm.vlm(rng.randrange(32)), asm.vsm(rng.randrange(32))])


def random_section(run, count=500):
    run.note("random")
    rng = run.rng
    run.fill(range(32), values=lambda r, w, lane: rng.getrandbits(64) if r % 3 else
             fp_value(rng) | (fp_value(rng) << 32))
    run.knob(KNOB_EXP_READY, rng.choice([0, 2, 5]))
    done = 0
    while done < count:
        if rng.random() < 0.1:
            sew = rng.choice([8, 16, 32])
            lmul = rng.choice([1, 1, 1, 2, 4, 8, 0.5, 0.25])
            if lmul < 1 and sew > 32 * lmul:
                lmul = 1
            vlmax = int(8192 * lmul) // sew
            run.vset(sew, lmul, rng.choice([vlmax, rng.randint(0, vlmax), rng.randint(1, 30)]))
        instruction = random_instruction(run, rng)
        numbers = run.op(instruction, rs1=rng.choice([DATA + 32 * rng.randrange(64), rng.getrandbits(64),
                                                      fp_value(rng)]) if instruction & 0x7F == 0x57 else DATA,
                         vstart=rng.choice([0] * 12 + [rng.randint(1, 64)]), frm=rng.randrange(5),
                         gap=rng.choice([1, 1, 1, 1, 2, 5]), import_gap=rng.choice([1, 1, 2]))
        if numbers is None:
            continue
        done += 1
        if done % 50 == 0:
            for r in range(32):
                run.check(r)
            if rng.random() < 0.5:
                run.wait_idle()
                run.spill(rng.randrange(8), rng.randrange(2))
        if done % 100 == 0:
            run.knob(KNOB_EXP_READY, rng.choice([0, 2, 5]))
            run.check_flags()
    for r in range(32):
        run.check(r)
    run.knob(KNOB_EXP_READY, 0)
    run.check_flags()


RUNS = {
    "integer": (0, 11, [integer_section, mask_section, overlap_section]),
    "float": (1, 12, [float_section, bf16_section]),
    "memory": (2, 13, [memory_section]),
    "hazard": (1, 14, [hazard_section, restore_read_section, empty_uop_section]),
    "chain": (3, 15, [chain_section, overlap_section]),
    "spill": (2, 16, [spill_section]),
    "reset": (3, 17, [reset_section]),
    "random": (0, 18, [random_section]),
    "random_b": (2, 19, [random_section]),
}


def main():
    names = sys.argv[1:] or list(RUNS)
    for name in names:
        lane, seed, sections = RUNS[name]
        run = LaneRun(name, lane, seed)
        for section in sections:
            section(run)
        run.end()
        words = run.write()
        print("%s: %d words, %d micro-operations; the model refused %d operations" % (name, words, run.uops,
                                                                                     run.refused))


if __name__ == "__main__":
    main()
