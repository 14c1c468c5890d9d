"""Reference model of Kilim-VPU as seen at its ports.

We keep each register as its physical lane image (8192 bits, lane L's slice in bits
2048L to 2048L+2047) with a tag that names its layout, because a fresh context and a
core reset reinterpret the banks without moving data. Everything that the interface
leaves open is tracked as unknown (register bits, memory lines) or unsure (tags and
dirty bits), and the testbench checks only what is sure.
"""

import numpy as np

import fp32

VLEN = 8192
VLENB = VLEN // 8
LANES = 4
GROUPS = 8
LINE_BYTES = 32
ADDRESS_MASK = (1 << 40) - 1
MASK64 = (1 << 64) - 1
MASK32 = 0xFFFFFFFF

EEW8, EEW16, EEW32, EEWMASK = 0, 1, 2, 3
EEW_BITS = {EEW8: 8, EEW16: 16, EEW32: 32}
TAG_OF_BITS = {8: EEW8, 16: EEW16, 32: EEW32}

OP_V = 0b1010111
LOAD_FP = 0b0000111
STORE_FP = 0b0100111
OPIVV, OPFVV, OPMVV, OPIVI, OPIVX, OPFVF, OPMVX, OPCFG = range(8)


def _permutation(tag):
    """arch bit a -> physical bit, for a layout tag."""
    arch = np.arange(VLEN)
    if tag == EEWMASK:
        element = arch
        offset = np.zeros(VLEN, dtype=np.int64)
        width = 1
    else:
        width = EEW_BITS[tag]
        element = arch // width
        offset = arch % width
    lane = element % LANES
    local = element // LANES
    return lane * (VLEN // LANES) + local * width + offset


PERMUTATION = {tag: _permutation(tag) for tag in (EEW8, EEW16, EEW32, EEWMASK)}


def mix32(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def default_line(line):
    """Contents of an L2 line that nobody wrote (the testbench computes the same)."""
    high = ((line >> 29) * 0x9E3779B9) & MASK32
    data = bytearray()
    for k in range(8):
        data += mix32((((line & 0x1FFFFFFF) << 3) | k) ^ high).to_bytes(4, "little")
    return data


class Memory:
    """L2 as lines of 32 bytes, with a known flag per byte."""

    def __init__(self):
        self.lines = {}
        self.known = {}
        self.written = set()
        self.initial = {}

    def line(self, line):
        if line not in self.lines:
            self.lines[line] = default_line(line)
            self.known[line] = bytearray(b"\x01" * LINE_BYTES)
        return self.lines[line]

    def preload(self, address, data):
        """Initial contents written by the testbench before reset."""
        for offset in range(0, len(data), LINE_BYTES):
            line = (address + offset) >> 5
            self.line(line)[:] = data[offset:offset + LINE_BYTES]
            self.initial[line] = bytes(data[offset:offset + LINE_BYTES])

    def read_byte(self, address):
        address &= ADDRESS_MASK
        line = self.line(address >> 5)
        return line[address & 31], bool(self.known[address >> 5][address & 31])

    def write_byte(self, address, value, known=True):
        address &= ADDRESS_MASK
        self.line(address >> 5)[address & 31] = value & 0xFF
        self.known[address >> 5][address & 31] = 1 if known else 0
        self.written.add(address >> 5)

    def read(self, address, size):
        value = 0
        known = True
        for k in range(size):
            byte, byte_known = self.read_byte(address + k)
            value |= byte << (8 * k)
            known = known and byte_known
        return value, known

    def write(self, address, size, value, known=True):
        for k in range(size):
            self.write_byte(address + k, value >> (8 * k), known)

    def forget(self, line):
        self.line(line)
        self.known[line] = bytearray(LINE_BYTES)
        self.written.add(line)


class Illegal(Exception):
    pass


class Reserved(Exception):
    """An encoding that the interface leaves undefined; the generator must not emit it."""


def _bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Vpu:
    def __init__(self, memory):
        self.memory = memory
        self.phys = [np.zeros(VLEN, dtype=np.uint8) for _ in range(32)]
        self.known = [np.zeros(VLEN, dtype=bool) for _ in range(32)]
        self.tag = [EEW8] * 32
        self.tag_sure = [True] * 32
        self.dirty = [True] * GROUPS
        self.dirty_sure = [True] * GROUPS
        self.restored = [True] * GROUPS
        self.restore_base = None
        self.vill = 1
        self.vtype = 0
        self.vl = 0
        self.frm = 0
        self.flags = 0
        self.flags_unsure = False
        self.float_op = False
        self.vstart = 0
        self.spilled_areas = {}
        self.spill_beats = 0
        self.spill_beats_sure = True
        self.restore_beats = 0
        self.restore_beats_sure = True
        self.switches = 0
        self.last_spill_groups = (0, 0)

    # reset and context

    def core_reset(self):
        """Every group is left restored and dirty, so the next switch spills all eight."""
        for r in range(32):
            self.known[r][:] = False
            self.tag[r] = EEW8
            self.tag_sure[r] = True
        self.dirty = [True] * GROUPS
        self.dirty_sure = [True] * GROUPS
        self.restored = [True] * GROUPS
        self.restore_base = None
        self.vill = 1
        self.vtype = 0
        self.vl = 0
        self.frm = 0
        self.flags = 0
        self.flags_unsure = False
        self.spill_beats = 0
        self.spill_beats_sure = True
        self.restore_beats = 0
        self.restore_beats_sure = True
        self.switches = 0

    def forget_registers(self):
        for r in range(32):
            self.known[r][:] = False

    def header(self):
        tags = 0
        for r in range(32):
            tags |= self.tag[r] << (2 * r)
        return tags | ((self.vtype & 0xFF) << 64) | (self.vill << 72) | (self.vl << 73)

    def header_care(self):
        care = 0
        for r in range(32):
            if self.tag_sure[r]:
                care |= 3 << (2 * r)
        return care | (0x7FFFFF << 64)

    def switch(self, save_base, restore_base, fresh):
        """A taken context switch: header, spill, then the incoming state."""
        header = self.header()
        self.memory.write(save_base, LINE_BYTES, header)
        area = self.spilled_areas.setdefault(save_base, {"groups": set(), "unsure": set()})
        sure_groups = sum(1 for g in range(GROUPS) if self.dirty[g] and self.dirty_sure[g])
        possible_groups = sum(1 for g in range(GROUPS) if self.dirty[g])
        self.last_spill_groups = (sure_groups, possible_groups)
        self.switches += 1
        self.spill_beats += 128 * sure_groups
        if possible_groups != sure_groups:
            self.spill_beats_sure = False
        for g in range(GROUPS):
            if not self.dirty[g]:
                continue
            for k in range(4):
                self._spill_register(save_base, g, 4 * g + k, unsure=not self.dirty_sure[g])
            area["groups"].add(g)
            if not self.dirty_sure[g]:
                area["unsure"].add(g)
            self.dirty[g] = False
            self.dirty_sure[g] = True
        area["header"] = header
        area["header_care"] = self.header_care()

        self.restored = [False] * GROUPS
        if fresh:
            self.restore_base = None
            for r in range(32):
                if not self.tag_sure[r]:
                    self.known[r][:] = False
                self.tag[r] = EEW8
                self.tag_sure[r] = True
            self.vill = 1
            self.vtype = 0
            self.vl = 0
        else:
            self.restore_base = restore_base
            value, known = self.memory.read(restore_base, LINE_BYTES)
            if not known:
                raise Reserved("restore header unknown")
            for r in range(32):
                self.tag[r] = (value >> (2 * r)) & 3
                self.tag_sure[r] = True
            self.vtype = (value >> 64) & 0xFF
            self.vill = (value >> 72) & 1
            self.vl = (value >> 73) & 0x3FFF

    def _spill_register(self, base, g, r, unsure):
        k = r - 4 * g
        for w in range(32):
            address = base + 32 + 4096 * g + 1024 * k + 32 * w
            for lane in range(LANES):
                start = lane * 2048 + 64 * w
                bits = self.phys[r][start:start + 64]
                known = bool(self.known[r][start:start + 64].all()) and not unsure
                value = int.from_bytes(np.packbits(bits, bitorder="little").tobytes(), "little")
                self.memory.write(address + 8 * lane, 8, value, known)

    def _restore_group(self, g):
        if self.restored[g]:
            return
        self.restored[g] = True
        if self.restore_base is None:
            return
        self.restore_beats += 128
        for k in range(4):
            r = 4 * g + k
            for w in range(32):
                address = self.restore_base + 32 + 4096 * g + 1024 * k + 32 * w
                for lane in range(LANES):
                    value, known = self.memory.read(address + 8 * lane, 8)
                    start = lane * 2048 + 64 * w
                    self.phys[r][start:start + 64] = np.unpackbits(
                        np.frombuffer(value.to_bytes(8, "little"), dtype=np.uint8), bitorder="little")
                    self.known[r][start:start + 64] = known

    def touch(self, registers, sure=True):
        """Groups that an operation touches are restored first. Where the interface does not say
        whether a register counts as touched (no element in [vstart, vl)), sure is False."""
        for r in registers:
            g = r // 4
            if self.restore_base is None:
                self._restore_group(g)
                self._mark_dirty(g, sure)
            elif sure:
                self._restore_group(g)
            elif not self.restored[g]:
                self.restore_beats_sure = False

    # register access

    def reshuffle(self, r, tag):
        if self.tag[r] == tag:
            return
        arch = self.phys[r][PERMUTATION[self.tag[r]]]
        arch_known = self.known[r][PERMUTATION[self.tag[r]]]
        self.phys[r] = np.zeros(VLEN, dtype=np.uint8)
        self.known[r] = np.zeros(VLEN, dtype=bool)
        self.phys[r][PERMUTATION[tag]] = arch
        self.known[r][PERMUTATION[tag]] = arch_known
        self.tag[r] = tag
        self.tag_sure[r] = True
        self._mark_dirty(r // 4, True)

    def _mark_dirty(self, g, sure):
        if sure:
            self.dirty[g] = True
            self.dirty_sure[g] = True
        elif not self.dirty[g]:
            self.dirty[g] = True
            self.dirty_sure[g] = False

    def arch_bits(self, r):
        return self.phys[r][PERMUTATION[self.tag[r]]], self.known[r][PERMUTATION[self.tag[r]]]

    def arch_bytes(self, r):
        bits, known = self.arch_bits(r)
        data = np.packbits(bits, bitorder="little").tobytes()
        known_bits = np.packbits(known.astype(np.uint8), bitorder="little").tobytes()
        return data, known_bits

    def read_elements(self, r, eew_bits, count):
        """Elements 0..count-1 of the group starting at r, in the layout of eew_bits."""
        per = VLEN // eew_bits
        values = []
        knowns = []
        for k in range((count + per - 1) // per):
            bits, known = self.arch_bits(r + k)
            data = np.packbits(bits, bitorder="little")
            known_elements = known.reshape(-1, eew_bits).all(axis=1)
            if eew_bits == 1:
                elements = bits.astype(np.int64)
            else:
                dtype = {8: "<u1", 16: "<u2", 32: "<u4"}[eew_bits]
                elements = np.frombuffer(data.tobytes(), dtype=dtype).astype(np.int64)
            values.extend(int(v) for v in elements)
            knowns.extend(bool(v) for v in known_elements)
        return values[:count], knowns[:count]

    def write_element(self, r, eew_bits, index, value, known=True):
        per = VLEN // eew_bits
        reg = r + index // per
        local = index % per
        permutation = PERMUTATION[self.tag[reg]]
        for b in range(eew_bits):
            p = permutation[local * eew_bits + b]
            self.phys[reg][p] = (value >> b) & 1
            self.known[reg][p] = known

    # operation interface

    def execute(self, beat, second=None):
        """One operation. Returns the result beat (data, status) or None."""
        instruction = (beat & 0xFFFFFFFC) | 3
        rs1 = (beat >> 32) & MASK64
        rs2 = _signed(beat >> 96, 32) & MASK64
        vstart = 0
        if second is not None:
            rs2 = ((second & MASK32) << 32) | ((beat >> 96) & MASK32)
            self.frm = (second >> 32) & 7
            vstart = (second >> 35) & 0x1FFF
        self.vstart = vstart
        self.float_op = False
        try:
            result = self._dispatch(instruction, rs1, rs2)
        except Illegal:
            return self._result(0, illegal=True)
        if result is None:
            return None
        return self._result(result)

    def _result(self, data, illegal=False):
        """(data, status, status care): flags raised after unknown operands are not checked."""
        status = (0x20 if illegal else 0) | self.flags
        care = 0x20 if self.flags_unsure else 0x3F
        self.flags = 0
        self.flags_unsure = False
        return data & MASK64, status, care

    def _dispatch(self, instruction, rs1, rs2):
        opcode = instruction & 0x7F
        if opcode == OP_V and _bits(instruction, 14, 12) == OPCFG:
            return self._vsetvl(instruction, rs1, rs2)
        if self.vill:
            raise Illegal("vill")
        if opcode == LOAD_FP or opcode == STORE_FP:
            return self._memory_op(instruction, rs1, rs2, opcode == STORE_FP)
        if opcode == OP_V:
            return self._arith(instruction, rs1)
        raise Illegal("opcode")

    # configuration

    @property
    def sew(self):
        return 8 << ((self.vtype >> 3) & 7)

    @property
    def lmul(self):
        code = self.vtype & 7
        return {0: 1, 1: 2, 2: 4, 3: 8, 5: 0.125, 6: 0.25, 7: 0.5}[code]

    def vlmax(self, sew=None, lmul=None):
        sew = sew or self.sew
        lmul = lmul or self.lmul
        return int(VLEN * lmul) // sew

    def _vsetvl(self, instruction, rs1_value, rs2_value):
        rd = _bits(instruction, 11, 7)
        rs1 = _bits(instruction, 19, 15)
        if _bits(instruction, 31, 30) == 0b11:
            vtype = _bits(instruction, 29, 20)
            avl = rs1
            use_avl = True
        elif _bits(instruction, 31, 31) == 0:
            vtype = _bits(instruction, 30, 20)
            avl = rs1_value
            use_avl = rs1 != 0
        elif _bits(instruction, 31, 25) == 0b1000000:
            vtype = rs2_value
            avl = rs1_value
            use_avl = rs1 != 0
        else:
            raise Illegal("vsetvl form")

        vlmul = vtype & 7
        vsew = (vtype >> 3) & 7
        bad = (vtype >> 8) != 0 or vsew > 2 or vlmul in (4, 5)
        if bad:
            self.vill = 1
            self.vtype = 0
            self.vl = 0
            return 0

        lmul = {0: 1, 1: 2, 2: 4, 3: 8, 6: 0.25, 7: 0.5}[vlmul]
        sew = 8 << vsew
        if lmul < 1 and sew > 32 * lmul:
            raise Reserved("SEW above LMUL*ELEN")
        vlmax = int(VLEN * lmul) // sew
        if use_avl:
            if vlmax < avl < 2 * vlmax:
                raise Reserved("AVL between VLMAX and 2*VLMAX")
            vl = min(avl, vlmax)
        elif rd != 0:
            vl = vlmax
        else:
            if self.vill or self.vlmax() != vlmax:
                raise Reserved("keep vl with another VLMAX")
            vl = self.vl
        self.vill = 0
        self.vtype = vtype & 0xFF
        self.vl = vl
        return vl

    # element activity

    def _mask_bits(self, count):
        if self.vl <= self.vstart:
            self.touch([0], sure=False)
            if self.tag[0] != EEWMASK and self.vl > 0:
                self.tag_sure[0] = False
                self._mark_dirty(0, False)
            return [0] * count, [True] * count
        self.touch([0])
        if self.tag[0] != EEWMASK:
            self.reshuffle(0, EEWMASK)
        return self.read_elements(0, 1, count)

    def _active(self, masked, count):
        if masked:
            mask, mask_known = self._mask_bits(count)
        else:
            mask, mask_known = [1] * count, [True] * count
        active = []
        for i in range(count):
            if i < self.vstart or i >= self.vl:
                active.append((False, True))
            else:
                active.append((bool(mask[i]), mask_known[i]))
        return active

    # group bookkeeping

    def _group(self, base, eew_bits, emul):
        count = max(1, int(emul))
        if base % count:
            raise Reserved("misaligned group")
        if base + count > 32:
            raise Reserved("group past v31")
        return list(range(base, base + count))

    def _in_use(self, k, per, count_used):
        """Register k of a group holds an element in [vstart, count_used)."""
        return max(k * per, self.vstart) < min((k + 1) * per, count_used)

    def _prepare_source(self, registers, tag, count_used):
        """Reshuffle source registers that hold elements below vl."""
        per = VLEN // (1 if tag == EEWMASK else EEW_BITS[tag])
        for k, r in enumerate(registers):
            self.touch([r], sure=self._in_use(k, per, count_used))
        for k, r in enumerate(registers):
            if self.tag[r] == tag:
                continue
            if k * per < count_used:
                self.reshuffle(r, tag)
            else:
                self.tag_sure[r] = False
                self._mark_dirty(r // 4, False)

    def _prepare_destination(self, registers, tag, masked, keeps_old):
        """Tag and dirty rules for a destination group written up to vl."""
        per = VLEN // (1 if tag == EEWMASK else EEW_BITS[tag])
        for k, r in enumerate(registers):
            self.touch([r], sure=self._in_use(k, per, self.vl))
        for k, r in enumerate(registers):
            low = k * per
            high = low + per
            participates = self.vstart < high and self.vl > low and self.vl > self.vstart
            if not participates:
                if self.vl == 0:
                    self._mark_dirty(r // 4, False)
                    continue
                if self.tag[r] != tag:
                    self.tag_sure[r] = False
                self._mark_dirty(r // 4, False)
                continue
            full = (not masked and not keeps_old and self.vstart <= low and self.vl >= high)
            if self.tag[r] != tag:
                if full:
                    self.tag[r] = tag
                    self.tag_sure[r] = True
                else:
                    self.reshuffle(r, tag)
            self._mark_dirty(r // 4, True)

    # memory operations

    def _memory_op(self, instruction, rs1, rs2, store):
        width = _bits(instruction, 14, 12)
        mop = _bits(instruction, 27, 26)
        mew = _bits(instruction, 28, 28)
        nf = _bits(instruction, 31, 29)
        vm = _bits(instruction, 25, 25)
        umop = _bits(instruction, 24, 20)
        vd = _bits(instruction, 11, 7)
        eew_bits = {0b000: 8, 0b101: 16, 0b110: 32}.get(width)
        if eew_bits is None or mew:
            raise Illegal("width")
        base = rs1 & ADDRESS_MASK
        masked = vm == 0

        if mop == 0 and umop == 0b01000:
            if masked or nf not in (0, 1, 3, 7):
                raise Illegal("whole register form")
            return self._whole_register(vd, nf + 1, eew_bits, base, store)
        if mop == 0 and umop == 0b01011:
            if masked or nf or eew_bits != 8:
                raise Illegal("mask access form")
            return self._mask_access(vd, base, store)
        if nf:
            raise Illegal("segment")
        if mop == 0 and umop == 0:
            stride = eew_bits // 8
        elif mop == 2:
            stride = _signed(rs2, 64)
        else:
            raise Illegal("indexed or fault-only-first")

        emul = eew_bits / self.sew * self.lmul
        if emul > 8 or emul < 0.125:
            raise Reserved("EMUL")
        registers = self._group(vd, eew_bits, emul)
        if masked and 0 in registers:
            if store:
                raise Illegal("v0 read as the mask and as store data")
            raise Reserved("masked with v0 in the group")
        tag = TAG_OF_BITS[eew_bits]
        vlmax = int(VLEN * emul) // eew_bits
        size = eew_bits // 8
        active = self._active(masked, vlmax)
        if store:
            self._prepare_source(registers, tag, self.vl)
            values, knowns = self.read_elements(vd, eew_bits, vlmax)
            for i in range(vlmax):
                on, on_known = active[i]
                address = (base + i * stride) & ADDRESS_MASK
                if not on_known:
                    self.memory.write(address, size, 0, False)
                elif on:
                    self.memory.write(address, size, values[i], knowns[i])
            return None
        self._prepare_destination(registers, tag, masked, False)
        if self.vl == 0:
            return None
        for i in range(vlmax):
            on, on_known = active[i]
            if not on and on_known:
                continue
            address = (base + i * stride) & ADDRESS_MASK
            value, known = self.memory.read(address, size)
            self.write_element(vd, eew_bits, i, value, known and on_known)
        return None

    def _whole_register(self, vd, count, eew_bits, base, store):
        """vstart counts elements of the encoded width, and evl is count * VLEN / eew_bits."""
        if self.vstart >= count * VLEN // eew_bits:
            return None
        first = self.vstart * eew_bits // 8
        registers = self._group(vd, 8, count)
        self.touch(registers)
        for k, r in enumerate(registers):
            skip = min(max(first - k * VLENB, 0), VLENB)
            if store:
                bits, known = self.arch_bits(r)
                data = np.packbits(bits, bitorder="little")
                known_bytes = known.reshape(-1, 8).all(axis=1)
                for b in range(skip, VLENB):
                    self.memory.write_byte(base + k * VLENB + b, int(data[b]), bool(known_bytes[b]))
                if self.tag[r] != EEW8:
                    self.tag_sure[r] = False
                    self._mark_dirty(r // 4, False)
                continue
            tag = TAG_OF_BITS[eew_bits]
            old, old_known = self.arch_bits(r)
            arch = old.copy()
            arch_known = old_known.copy()
            for b in range(skip, VLENB):
                value, known = self.memory.read(base + k * VLENB + b, 1)
                arch[8 * b:8 * b + 8] = np.unpackbits(np.array([value], dtype=np.uint8), bitorder="little")
                arch_known[8 * b:8 * b + 8] = known
            self.tag[r] = tag
            self.tag_sure[r] = False
            self.phys[r] = np.zeros(VLEN, dtype=np.uint8)
            self.known[r] = np.zeros(VLEN, dtype=bool)
            self.phys[r][PERMUTATION[tag]] = arch
            self.known[r][PERMUTATION[tag]] = arch_known
            self._mark_dirty(r // 4, True)
        return None

    def _mask_access(self, vd, base, store):
        """evl is ceil(vl / 8) bytes, and vstart counts bytes."""
        count = (self.vl + 7) // 8
        if self.vstart >= count:
            return None
        if store:
            self._prepare_source([vd], EEWMASK, self.vl)
            bits, known = self.arch_bits(vd)
            for b in range(self.vstart, count):
                value = int(np.packbits(bits[8 * b:8 * b + 8], bitorder="little")[0])
                self.memory.write_byte(base + b, value, bool(known[8 * b:8 * b + 8].all()))
            return None
        saved_vl = self.vl
        self.vl = count
        try:
            self._prepare_destination_mask_load(vd, count)
        finally:
            self.vl = saved_vl
        for b in range(self.vstart, count):
            value, known = self.memory.read(base + b, 1)
            arch_bits = np.unpackbits(np.array([value], dtype=np.uint8), bitorder="little")
            positions = PERMUTATION[EEWMASK][8 * b:8 * b + 8]
            self.phys[vd][positions] = arch_bits
            self.known[vd][positions] = known
        return None

    def _prepare_destination_mask_load(self, vd, count):
        self.touch([vd], sure=count > self.vstart)
        if count == 0:
            self._mark_dirty(vd // 4, False)
            return
        if self.tag[vd] != EEWMASK:
            self.reshuffle(vd, EEWMASK)
        self._mark_dirty(vd // 4, True)

    # arithmetic

    def _arith(self, instruction, rs1_value):
        funct6 = _bits(instruction, 31, 26)
        vm = _bits(instruction, 25, 25)
        vs2 = _bits(instruction, 24, 20)
        vs1 = _bits(instruction, 19, 15)
        funct3 = _bits(instruction, 14, 12)
        vd = _bits(instruction, 11, 7)
        masked = vm == 0
        sew = self.sew
        if funct3 in (OPIVV, OPIVX, OPIVI):
            return self._integer(funct6, funct3, masked, vd, vs1, vs2, rs1_value, sew)
        if funct3 in (OPMVV, OPMVX):
            return self._integer_m(funct6, funct3, masked, vd, vs1, vs2, rs1_value, sew)
        if funct3 in (OPFVV, OPFVF):
            self.float_op = True
            return self._float(funct6, funct3, masked, vd, vs1, vs2, rs1_value, sew)
        raise Illegal("funct3")

    def _scalar_operand(self, funct3, vs1, rs1_value, sew):
        if funct3 == OPIVI:
            return _signed(vs1, 5) & ((1 << sew) - 1)
        return rs1_value & ((1 << sew) - 1)

    def _elementwise(self, vd, dest_bits, sources, masked, function, mask_dest=False,
                     keeps_old=False, needs_old=False, lmul=None):
        """sources: list of (base register or None for a scalar, eew bits, scalar value)."""
        lmul = lmul if lmul is not None else self.lmul
        sew = self.sew
        if mask_dest:
            dest_bits = 1
        dest_emul = dest_bits / sew * lmul if not mask_dest else 1
        if dest_emul > 8:
            raise Illegal("EMUL above 8")
        dest_tag = EEWMASK if mask_dest else TAG_OF_BITS[dest_bits]
        dest_regs = self._group(vd, dest_bits, dest_emul) if not mask_dest else [vd]
        vlmax = int(VLEN * lmul) // sew
        source_groups = []
        for base, bits, _ in sources:
            if base is None:
                continue
            emul = bits / sew * lmul if bits != 1 else 1
            source_groups.append((self._group(base, bits, emul), bits))
        if masked and not mask_dest and 0 in dest_regs:
            raise Reserved("masked with v0 in the destination")

        # An overlap that RVV reserves is illegal at any vl. A register read at two widths
        # is illegal too, but the unit counts a register as read only where it holds an
        # element below vl, and checks that only in an operation with an element to execute.
        for registers, bits in source_groups:
            if not set(registers) & set(dest_regs) or bits == dest_bits:
                continue
            if bits == 1 and not mask_dest:
                raise Reserved("v0 mask overlaps the destination")
            if mask_dest or dest_bits < bits:
                if dest_regs[0] != registers[0]:
                    raise Illegal("destination above the lowest part of a wider source")
            elif registers[-1] != dest_regs[-1] or bits / sew * lmul < 1:
                raise Illegal("widening source outside the highest part of the destination")

        def below_vl(registers, bits):
            per = VLEN // bits
            return {r for k, r in enumerate(registers) if k * per < self.vl}

        reads = [(below_vl(registers, bits), bits) for registers, bits in source_groups]
        if masked:
            reads.append(({0}, 1))
        if needs_old:
            reads.append((below_vl(dest_regs, dest_bits), dest_bits))
        for k, (first, first_bits) in enumerate(reads):
            for second, second_bits in reads[k + 1:]:
                if first_bits != second_bits and first & second:
                    if self.vl > self.vstart:
                        raise Illegal("a register read at two element widths")
                    if self.vl > 0:
                        raise Reserved("a register read at two widths with vstart at or above vl")

        if self.vl == 0:
            for base, bits, _ in sources:
                if base is not None:
                    self.touch(self._group(base, bits, bits / sew * lmul if bits != 1 else 1), sure=False)
            self.touch(dest_regs, sure=False)
            self._mark_dirty(dest_regs[0] // 4, False)
            return None

        # reshuffles, sources first
        for (registers, bits) in source_groups:
            tag = EEWMASK if bits == 1 else TAG_OF_BITS[bits]
            self._prepare_source(registers, tag, self.vl)
        active = self._active(masked, vlmax)
        source_values = []
        for base, bits, scalar in sources:
            if base is None:
                source_values.append(([scalar] * vlmax, [True] * vlmax))
            else:
                source_values.append(self.read_elements(base, bits, vlmax))
        if needs_old:
            self._prepare_source(dest_regs, dest_tag, self.vl)
            old = self.read_elements(vd, dest_bits, vlmax)
        else:
            old = ([0] * vlmax, [True] * vlmax)

        self._prepare_destination(dest_regs, dest_tag, masked, keeps_old or mask_dest)

        width = dest_bits
        for i in range(vlmax):
            on, on_known = active[i]
            if not on and on_known:
                continue
            operands = [values[i] for values, _ in source_values]
            known = all(knowns[i] for _, knowns in source_values) and on_known
            result, flags = function(*operands, old[0][i])
            known = known and (old[1][i] or not needs_old)
            if on_known and known:
                self.flags |= flags
            elif flags or not known:
                self.flags_unsure = self.flags_unsure or self.float_op
            self.write_element(vd, width, i, result & ((1 << width) - 1), known)
        return None

    def _integer(self, funct6, funct3, masked, vd, vs1, vs2, rs1_value, sew):
        mask = (1 << sew) - 1
        scalar = self._scalar_operand(funct3, vs1, rs1_value, sew)
        vector_source = funct3 == OPIVV
        second = (vs1, sew, None) if vector_source else (None, sew, scalar)

        def s(x):
            return _signed(x, sew)

        shift_mask = sew - 1
        simple = {
            0b000000: lambda a, b, _: ((a + b) & mask, 0),
            0b000010: lambda a, b, _: ((a - b) & mask, 0),
            0b000011: lambda a, b, _: ((b - a) & mask, 0),
            0b000100: lambda a, b, _: (min(a, b), 0),
            0b000101: lambda a, b, _: (a if s(a) < s(b) else b, 0),
            0b000110: lambda a, b, _: (max(a, b), 0),
            0b000111: lambda a, b, _: (a if s(a) > s(b) else b, 0),
            0b001001: lambda a, b, _: (a & b, 0),
            0b001010: lambda a, b, _: (a | b, 0),
            0b001011: lambda a, b, _: (a ^ b, 0),
            0b100101: lambda a, b, _: ((a << (b & shift_mask)) & mask, 0),
            0b101000: lambda a, b, _: (a >> (b & shift_mask), 0),
            0b101001: lambda a, b, _: ((s(a) >> (b & shift_mask)) & mask, 0),
        }
        allowed = {
            0b000000: "VXI", 0b000010: "VX", 0b000011: "XI", 0b000100: "VX", 0b000101: "VX",
            0b000110: "VX", 0b000111: "VX", 0b001001: "VXI", 0b001010: "VXI", 0b001011: "VXI",
            0b100101: "VXI", 0b101000: "VXI", 0b101001: "VXI",
            0b011000: "VXI", 0b011001: "VXI", 0b011010: "VX", 0b011011: "VX", 0b011100: "VXI",
            0b011101: "VXI", 0b011110: "XI", 0b011111: "XI", 0b010111: "VXI",
        }
        form = {OPIVV: "V", OPIVX: "X", OPIVI: "I"}[funct3]
        if funct6 not in allowed or form not in allowed[funct6]:
            raise Illegal("integer funct6")
        if funct3 == OPIVI and funct6 in (0b100101, 0b101000, 0b101001):
            scalar = vs1
            second = (None, sew, scalar)

        if funct6 in simple:
            return self._elementwise(vd, sew, [(vs2, sew, None), second], masked, simple[funct6])
        if funct6 == 0b010111:
            if masked:
                def merge(b, a, mask_bit, _):
                    return (a if mask_bit else b), 0
                return self._elementwise(vd, sew, [(vs2, sew, None), second, (0, 1, None)], False, merge)
            if vs2 != 0:
                raise Illegal("vmv.v with vs2")
            return self._elementwise(vd, sew, [second], False, lambda a, _: (a, 0))
        compares = {
            0b011000: lambda a, b: a == b, 0b011001: lambda a, b: a != b,
            0b011010: lambda a, b: a < b, 0b011011: lambda a, b: s(a) < s(b),
            0b011100: lambda a, b: a <= b, 0b011101: lambda a, b: s(a) <= s(b),
            0b011110: lambda a, b: a > b, 0b011111: lambda a, b: s(a) > s(b),
        }
        test = compares[funct6]
        return self._elementwise(vd, sew, [(vs2, sew, None), second], masked,
                                 lambda a, b, _: (1 if test(a, b) else 0, 0), mask_dest=True)

    def _integer_m(self, funct6, funct3, masked, vd, vs1, vs2, rs1_value, sew):
        mask = (1 << sew) - 1
        vector_source = funct3 == OPMVV
        scalar = rs1_value & mask

        def s(x, bits=sew):
            return _signed(x, bits)

        second = (vs1, sew, None) if vector_source else (None, sew, scalar)

        if funct6 == 0b010000:
            return self._unary_m(funct3, masked, vd, vs1, vs2, rs1_value, sew)
        if funct3 == OPMVV and 0b011000 <= funct6 <= 0b011111:
            if masked:
                raise Illegal("masked mask logic")
            logic = {
                0b011000: lambda a, b: a & (1 - b), 0b011001: lambda a, b: a & b,
                0b011010: lambda a, b: a | b, 0b011011: lambda a, b: a ^ b,
                0b011100: lambda a, b: a | (1 - b), 0b011101: lambda a, b: 1 - (a & b),
                0b011110: lambda a, b: 1 - (a | b), 0b011111: lambda a, b: 1 - (a ^ b),
            }[funct6]
            return self._mask_logic(vd, vs2, vs1, logic)

        single = {
            0b100101: lambda a, b, _: ((a * b) & mask, 0),
            0b100111: lambda a, b, _: (((s(a) * s(b)) >> sew) & mask, 0),
            0b100100: lambda a, b, _: (((a * b) >> sew) & mask, 0),
            0b100110: lambda a, b, _: (((s(a) * b) >> sew) & mask, 0),
        }
        if funct6 in single:
            return self._elementwise(vd, sew, [(vs2, sew, None), second], masked, single[funct6])
        multiply_add = {
            0b101001: lambda a, b, d: ((b * d + a) & mask, 0),
            0b101011: lambda a, b, d: ((a - b * d) & mask, 0),
            0b101101: lambda a, b, d: ((b * a + d) & mask, 0),
            0b101111: lambda a, b, d: ((d - b * a) & mask, 0),
        }
        if funct6 in multiply_add:
            return self._elementwise(vd, sew, [(vs2, sew, None), second], masked,
                                     multiply_add[funct6], needs_old=True)

        if funct6 >> 4 == 0b11:
            if sew > 16:
                raise Illegal("widening at SEW 32")
            wide = 2 * sew
            wide_mask = (1 << wide) - 1
            if funct6 in (0b110000, 0b110001, 0b110010, 0b110011):
                signed = funct6 & 1
                subtract = funct6 & 2

                def widen(x):
                    return s(x) if signed else x

                def add(a, b, _):
                    return ((widen(a) - widen(b) if subtract else widen(a) + widen(b)) & wide_mask), 0
                return self._elementwise(vd, wide, [(vs2, sew, None), second], masked, add)
            if funct6 in (0b110100, 0b110101, 0b110110, 0b110111):
                signed = funct6 & 1
                subtract = funct6 & 2

                def widen(x):
                    return s(x) if signed else x

                def add_w(a, b, _):
                    return ((a - widen(b) if subtract else a + widen(b)) & wide_mask), 0
                return self._elementwise(vd, wide, [(vs2, wide, None), second], masked, add_w)
            if funct6 in (0b111000, 0b111010, 0b111011):
                def product(a, b, _):
                    if funct6 == 0b111000:
                        return (a * b) & wide_mask, 0
                    if funct6 == 0b111010:
                        return (s(a) * b) & wide_mask, 0
                    return (s(a) * s(b)) & wide_mask, 0
                return self._elementwise(vd, wide, [(vs2, sew, None), second], masked, product)
            if funct6 in (0b111100, 0b111101, 0b111110, 0b111111):
                if funct6 == 0b111110 and vector_source:
                    raise Illegal("vwmaccus.vv")

                def accumulate(a, b, d):
                    if funct6 == 0b111100:
                        p = a * b
                    elif funct6 == 0b111101:
                        p = s(a) * s(b)
                    elif funct6 == 0b111110:
                        p = s(a) * b
                    else:
                        p = a * s(b)
                    return (d + p) & wide_mask, 0
                return self._elementwise(vd, wide, [(vs2, sew, None), second], masked,
                                         accumulate, needs_old=True)
        raise Illegal("OPM funct6")

    def _mask_logic(self, vd, vs2, vs1, logic):
        if self.vl == 0:
            self.touch([vd, vs1, vs2], sure=False)
            self._mark_dirty(vd // 4, False)
            return None
        count = self.vl
        for r in (vs2, vs1):
            self._prepare_source([r], EEWMASK, count)
        a, a_known = self.read_elements(vs2, 1, count)
        b, b_known = self.read_elements(vs1, 1, count)
        self._prepare_destination([vd], EEWMASK, False, True)
        for i in range(self.vstart, count):
            self.write_element(vd, 1, i, logic(a[i], b[i]), a_known[i] and b_known[i])
        return None

    def _unary_m(self, funct3, masked, vd, vs1, vs2, rs1_value, sew):
        if funct3 == OPMVV:
            if vs1 == 0b00000:
                if masked:
                    raise Illegal("masked vmv.x.s")
                return self._read_scalar(vs2, sew, fp=False)
            if vs1 in (0b10000, 0b10001):
                count = self.vl
                self._prepare_source([vs2], EEWMASK, count)
                bits, known = self.read_elements(vs2, 1, VLEN)
                active = self._active(masked, count) if count else []
                total = 0
                first = -1
                for i in range(count):
                    on, on_known = active[i]
                    if not (on_known and known[i]):
                        raise Reserved("unknown mask bit in vcpop or vfirst")
                    if on and bits[i]:
                        total += 1
                        if first < 0:
                            first = i
                return total if vs1 == 0b10000 else (first & MASK64)
            raise Illegal("VWXUNARY0")
        if vs2 != 0 or masked:
            raise Illegal("VRXUNARY0")
        return self._write_scalar(vd, sew, rs1_value & ((1 << sew) - 1))

    def _read_scalar(self, vs2, sew, fp):
        self.touch([vs2])
        tag = TAG_OF_BITS[sew]
        if self.tag[vs2] != tag:
            if self.vl == 0:
                raise Reserved("scalar read at another width with vl = 0")
            self.reshuffle(vs2, tag)
        values, knowns = self.read_elements(vs2, sew, 1)
        if not knowns[0]:
            raise Reserved("scalar read of an unknown element")
        if fp:
            return values[0] | 0xFFFFFFFF00000000
        return _signed(values[0], sew) & MASK64

    def _write_scalar(self, vd, sew, value):
        self.touch([vd], sure=self.vl > 0 and self.vstart == 0)
        if self.vl == 0 or self.vstart > 0:
            self._mark_dirty(vd // 4, False)
            return None
        tag = TAG_OF_BITS[sew]
        if self.tag[vd] != tag:
            self.reshuffle(vd, tag)
        self._mark_dirty(vd // 4, True)
        self.write_element(vd, sew, 0, value, True)
        return None

    def _float(self, funct6, funct3, masked, vd, vs1, vs2, rs1_value, sew):
        vector_source = funct3 == OPFVV
        scalar = rs1_value & MASK32
        frm = self.frm
        if frm > 4:
            raise Reserved("frm")

        if funct6 == 0b111011:
            if sew != 16:
                raise Illegal("vfwmaccbf16 needs SEW 16")
            second = (vs1, 16, None) if vector_source else (None, 16, scalar & 0xFFFF)
            if not vector_source and scalar >> 16 != 0xFFFF:
                raise Reserved("BF16 scalar without NaN boxing")

            def bf_macc(b, a, d):
                return fp32.fma(a, b, d, frm, fmt_ab=fp32.BF16)
            return self._elementwise(vd, 32, [(vs2, 16, None), second], masked, bf_macc, needs_old=True)

        if funct6 == 0b010010 and vector_source:
            if vs1 == 0b01101:
                if sew != 16:
                    raise Illegal("vfwcvtbf16 needs SEW 16")
                return self._elementwise(vd, 32, [(vs2, 16, None)], masked,
                                         lambda a, _: fp32.bf16_to_fp32(a))
            if vs1 == 0b11101:
                if sew != 16:
                    raise Illegal("vfncvtbf16 needs SEW 16")
                return self._elementwise(vd, 16, [(vs2, 32, None)], masked,
                                         lambda a, _: fp32.fp32_to_bf16(a, frm))
        if sew != 32:
            raise Illegal("FP at SEW other than 32")

        second = (vs1, 32, None) if vector_source else (None, 32, scalar)
        form = "V" if vector_source else "F"
        binary = {
            0b000000: ("VF", lambda a, b, _: fp32.add(a, b, frm)),
            0b000010: ("VF", lambda a, b, _: fp32.sub(a, b, frm)),
            0b100111: ("F", lambda a, b, _: fp32.sub(b, a, frm)),
            0b100100: ("VF", lambda a, b, _: fp32.mul(a, b, frm)),
            0b000100: ("VF", lambda a, b, _: fp32.minmax(a, b, False)),
            0b000110: ("VF", lambda a, b, _: fp32.minmax(a, b, True)),
            0b001000: ("VF", lambda a, b, _: (fp32.sign_inject(a, b, 0), 0)),
            0b001001: ("VF", lambda a, b, _: (fp32.sign_inject(a, b, 1), 0)),
            0b001010: ("VF", lambda a, b, _: (fp32.sign_inject(a, b, 2), 0)),
        }
        if funct6 in binary:
            forms, function = binary[funct6]
            if form not in forms:
                raise Illegal("FP form")
            return self._elementwise(vd, 32, [(vs2, 32, None), second], masked, function)

        fused = {
            0b101100: (False, False, False), 0b101101: (True, True, False),
            0b101110: (False, True, False), 0b101111: (True, False, False),
            0b101000: (False, False, True), 0b101001: (True, True, True),
            0b101010: (False, True, True), 0b101011: (True, False, True),
        }
        if funct6 in fused:
            negate_product, negate_addend, multiply_dest = fused[funct6]

            def fma_op(b, a, d):
                if multiply_dest:
                    return fp32.fma(a, d, b, frm, negate_product, negate_addend)
                return fp32.fma(a, b, d, frm, negate_product, negate_addend)
            return self._elementwise(vd, 32, [(vs2, 32, None), second], masked, fma_op, needs_old=True)

        compares = {
            0b011000: ("VF", "eq"), 0b011001: ("VF", "le"), 0b011011: ("VF", "lt"),
            0b011100: ("VF", "ne"), 0b011101: ("F", "gt"), 0b011111: ("F", "ge"),
        }
        if funct6 in compares:
            forms, kind = compares[funct6]
            if form not in forms:
                raise Illegal("FP compare form")

            def compare(a, b, _):
                result, flags = fp32.compare(a, b, kind)
                return (1 if result else 0), flags
            return self._elementwise(vd, 32, [(vs2, 32, None), second], masked, compare, mask_dest=True)

        if funct6 == 0b010111:
            if vector_source:
                raise Illegal("vfmerge.vv")
            if masked:
                def merge(b, a, mask_bit, _):
                    return (a if mask_bit else b), 0
                return self._elementwise(vd, 32, [(vs2, 32, None), second, (0, 1, None)], False, merge)
            if vs2 != 0:
                raise Illegal("vfmv.v.f with vs2")
            return self._elementwise(vd, 32, [second], False, lambda a, _: (a, 0))

        if funct6 == 0b010010 and vector_source:
            conversions = {
                0b00000: lambda a, _: fp32.to_int(a, frm, False),
                0b00001: lambda a, _: fp32.to_int(a, frm, True),
                0b00010: lambda a, _: fp32.from_int(a, frm, False),
                0b00011: lambda a, _: fp32.from_int(a, frm, True),
                0b00110: lambda a, _: fp32.to_int(a, fp32.RTZ, False),
                0b00111: lambda a, _: fp32.to_int(a, fp32.RTZ, True),
            }
            if vs1 not in conversions:
                raise Illegal("VFUNARY0")
            return self._elementwise(vd, 32, [(vs2, 32, None)], masked, conversions[vs1])

        if funct6 == 0b010000:
            if vector_source:
                if vs1 != 0 or masked:
                    raise Illegal("VWFUNARY0")
                return self._read_scalar(vs2, 32, fp=True)
            if vs2 != 0 or masked:
                raise Illegal("VRFUNARY0")
            return self._write_scalar(vd, 32, scalar)
        raise Illegal("FP funct6")

