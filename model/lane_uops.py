"""Micro-operations of the lane interface, and how an operation is cut into them.

The layout of vpu_pkg::uop_t is read from rtl/vpu_pkg.sv, so a field added there only needs
a value where a case sets it. The cutting follows the lane interface of the specification
(one micro-operation per destination register, one per destination half for narrowing
forms and one per source register for mask destinations, reshuffles first, and the
reshuffles and the merge of registers shared with a source of another width among the steps).
"""

import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, "rtl", "vpu_pkg.sv")

OPIVV, OPFVV, OPMVV, OPIVI, OPIVX, OPFVF, OPMVX, OPCFG = range(8)

OP_V = 0x57
LOAD_FP = 0x07
STORE_FP = 0x27
VLEN = 8192


def enum_values(text, name):
    """The codes of a typedef enum of the package, by name."""
    body = re.search(r"typedef enum logic \[\d+:0\] \{([^}]*)\} %s;" % name, text)
    if not body:
        raise SystemExit("%s not found in %s" % (name, PACKAGE))
    return {item: int(value, 0 if not base else {"d": 10, "b": 2, "h": 16}[base[-1]])
            for item, base, value in re.findall(r"(\w+)\s*=\s*\d*('[dbh])?([0-9a-fA-F_]+)", body.group(1))}


PACKAGE_TEXT = open(PACKAGE).read()
KINDS = enum_values(PACKAGE_TEXT, "uop_kind_e")
TAGS = enum_values(PACKAGE_TEXT, "eew_e")
UOP_ARITH = KINDS["UOP_ARITH"]
UOP_IMPORT = KINDS["UOP_IMPORT"]
UOP_EXPORT = KINDS["UOP_EXPORT"]
UOP_RESHUFFLE = KINDS["UOP_RESHUFFLE"]
UOP_MASK = KINDS["UOP_MASK"]
UOP_SCALAR = KINDS["UOP_SCALAR"]
UOP_MERGE_OUT = KINDS["UOP_MERGE_OUT"]
UOP_MERGE_IN = KINDS["UOP_MERGE_IN"]
EEW8 = TAGS["EEW_8"]
EEW16 = TAGS["EEW_16"]
EEW32 = TAGS["EEW_32"]
EEWMASK = TAGS["EEW_MASK"]


class UopLayout:
    """Field order and widths of uop_t, most significant first."""

    def __init__(self, path=PACKAGE):
        text = open(path).read()
        params = {name: int(value) for name, value in re.findall(r"localparam int (\w+) = (\d+);", text)}
        enums = {name: int(high) + 1 for high, name in
                 re.findall(r"typedef enum logic \[(\d+):0\] \{[^}]*\} (\w+);", text)}
        body = re.search(r"typedef struct packed \{(.*?)\} uop_t;", text, re.S)
        if not body:
            raise SystemExit("uop_t not found in " + path)
        self.fields = []
        for line in body.group(1).splitlines():
            line = line.split("//")[0].strip()
            if not line:
                continue
            match = re.match(r"(\w+)\s*(?:\[([^:\]]+):([^\]]+)\])?\s+(\w+)\s*;", line)
            if not match:
                raise SystemExit("cannot read uop_t field: " + line)
            kind, high, low, name = match.groups()
            if kind in enums:
                width = enums[kind]
            elif kind == "logic" and high is None:
                width = 1
            elif kind == "logic":
                width = eval(high, {}, dict(params)) - eval(low, {}, dict(params)) + 1
            else:
                raise SystemExit("unknown type in uop_t: " + kind)
            self.fields.append((name, width))
        self.bits = sum(width for _, width in self.fields)
        self.names = {name for name, _ in self.fields}

    def pack(self, values):
        unknown = set(values) - self.names
        if unknown:
            raise SystemExit("uop_t has no field " + ", ".join(sorted(unknown)))
        word = 0
        for name, width in self.fields:
            value = values.get(name, 0)
            if value < 0 or value >= (1 << width):
                raise SystemExit("uop_t.%s = %d does not fit %d bits" % (name, value, width))
            word = (word << width) | value
        return word


def elements_log2(eew):
    return {EEW8: 10, EEW16: 9, EEW32: 8, EEWMASK: 13}[eew]


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


class Operand:
    def __init__(self, base, eew, count_log2, used):
        self.base = base
        self.eew = eew
        self.count_log2 = count_log2
        self.used = used
        self.active = 0


def registers_below(vl, eew):
    per = 1 << elements_log2(eew)
    return (vl + per - 1) // per


def registers_full(vl, eew):
    return vl >> elements_log2(eew)


class Plan:
    """The shape of one operation: its operands, its steps and how each step is placed."""

    def __init__(self, instruction, rs1, vtype, vl, vstart, frm):
        opcode = instruction & 0x7F
        funct3 = bits(instruction, 14, 12)
        funct6 = bits(instruction, 31, 26)
        rd = bits(instruction, 11, 7)
        rs1_field = bits(instruction, 19, 15)
        rs2_field = bits(instruction, 24, 20)
        vm = bits(instruction, 25, 25)
        nf = bits(instruction, 31, 29)
        mop = bits(instruction, 27, 26)
        sew = (vtype >> 3) & 3
        fractional = (vtype >> 2) & 1
        count_log2 = 0 if fractional else vtype & 3
        wide_count = 0 if fractional else (vtype & 3) + 1

        self.kind = UOP_ARITH
        self.funct6 = funct6
        self.funct3 = funct3
        self.vs1_field = rs1_field
        self.masked = 1 - vm
        self.sew = sew
        self.vl = vl
        self.vstart = vstart
        self.frm = frm
        self.scalar = rs1 & 0xFFFFFFFF
        if opcode == OP_V and funct3 == OPIVI:
            self.scalar = (rs1_field | (0xFFFFFFE0 if rs1_field & 0x10 else 0)) & 0xFFFFFFFF
        self.vd = Operand(rd, sew, count_log2, True)
        self.vs1 = Operand(rs1_field, sew, count_log2, False)
        self.vs2 = Operand(rs2_field, sew, count_log2, True)
        self.vd_read = False
        self.merge = False
        self.widen = self.narrow = self.wide_vs2 = False
        self.mask_dest = self.mask_logic = False
        self.mv_x_s = self.mv_s_x = self.cpop = self.first = False
        self.is_load = self.is_store = self.whole = self.mask_memory = False

        if opcode == OP_V:
            vector_source = funct3 in (OPIVV, OPMVV, OPFVV)
            self.vs1.used = vector_source
            if funct3 in (OPIVV, OPIVX, OPIVI):
                if funct6 == 0b010111:
                    self.merge = not vm
                    self.vs2.used = not vm
                elif 0b011000 <= funct6 <= 0b011111:
                    self.mask_dest = True
            elif funct3 in (OPMVV, OPMVX):
                if funct6 in (0b101001, 0b101011, 0b101101, 0b101111):
                    self.vd_read = True
                elif funct6 >> 4 == 0b11:
                    self.widen = True
                    self.wide_vs2 = funct6 >> 2 == 0b1101
                    self.vd_read = funct6 >> 2 == 0b1111
                elif 0b011000 <= funct6 <= 0b011111:
                    self.mask_logic = True
                elif funct6 == 0b010000:
                    if vector_source:
                        self.vs1.used = False
                        self.mv_x_s = rs1_field == 0
                        self.cpop = rs1_field == 0b10000
                        self.first = rs1_field == 0b10001
                        self.vd.used = False
                    else:
                        self.mv_s_x = True
                        self.vs2.used = False
            elif funct3 in (OPFVV, OPFVF):
                if 0b011000 <= funct6 <= 0b011111:
                    self.mask_dest = True
                elif funct6 == 0b010111:
                    self.merge = not vm
                    self.vs2.used = not vm
                elif funct6 >> 3 == 0b101:
                    self.vd_read = True
                elif funct6 == 0b010010:
                    self.vs1.used = False
                    self.widen = rs1_field == 0b01101
                    self.narrow = rs1_field == 0b11101
                elif funct6 == 0b111011:
                    self.widen = True
                    self.vd_read = True
                elif funct6 == 0b010000:
                    if vector_source:
                        self.vs1.used = False
                        self.mv_x_s = True
                        self.vd.used = False
                    else:
                        self.mv_s_x = True
                        self.vs2.used = False
        else:
            self.is_load = opcode == LOAD_FP
            self.is_store = opcode == STORE_FP
            self.kind = UOP_IMPORT if self.is_load else UOP_EXPORT
            self.vd.used = self.is_load
            self.vs2.used = self.is_store
            self.vs1.used = False
            mem_eew = {0b000: EEW8, 0b101: EEW16, 0b110: EEW32}[funct3]
            self.whole = mop == 0 and rs2_field == 0b01000
            self.mask_memory = mop == 0 and rs2_field == 0b01011
            emul = mem_eew - sew + ((vtype & 7) - 8 if fractional else vtype & 3)
            mem_count = 0 if emul < 0 else emul
            for operand in (self.vd, self.vs2):
                operand.eew = EEWMASK if self.mask_memory else mem_eew
                operand.count_log2 = mem_count
            self.vs2.base = rd
            if self.whole:
                whole_log2 = {0: 0, 1: 1, 3: 2, 7: 3}[nf]
                self.vd.count_log2 = self.vs2.count_log2 = whole_log2
            if self.mask_memory:
                self.vd.count_log2 = self.vs2.count_log2 = 0
                self.vl = (vl + 7) // 8 * 8

        if self.widen:
            self.vd.eew = sew + 1
            self.vd.count_log2 = wide_count
            if self.wide_vs2:
                self.vs2.eew = sew + 1
                self.vs2.count_log2 = wide_count
        if self.narrow:
            self.vs2.eew = sew + 1
            self.vs2.count_log2 = wide_count
        if self.mask_dest:
            self.vd.eew = EEWMASK
            self.vd.count_log2 = 0
        if self.mask_logic:
            self.kind = UOP_MASK
            for operand in (self.vd, self.vs1, self.vs2):
                operand.eew = EEWMASK
                operand.count_log2 = 0
            self.vs1.used = True
        if self.cpop or self.first:
            self.vs2.eew = EEWMASK
            self.vs2.count_log2 = 0
        if self.mv_x_s or self.mv_s_x or self.cpop or self.first:
            self.kind = UOP_SCALAR
            self.vd.count_log2 = self.vs2.count_log2 = 0

        for operand in (self.vd, self.vs1, self.vs2):
            operand.active = min(registers_below(self.vl, operand.eew), 1 << operand.count_log2)
        if self.mv_x_s or self.mv_s_x:
            self.vd.active = self.vs2.active = 1
        if self.whole:
            self.vd.active = self.vs2.active = 1 << self.vd.count_log2

        self.keep_all = (self.masked and not self.merge) or vstart != 0 or self.mv_s_x or self.mask_dest
        self.full_vd = 0 if self.keep_all else min(registers_full(self.vl, self.vd.eew), 1 << self.vd.count_log2)
        if self.whole:
            self.full_vd = 0 if vstart else self.vd.active

        # mask accesses count vstart in bytes, whole-register accesses in elements of their width
        empty = self.vl == 0 or vstart >= self.vl
        if self.mv_s_x:
            empty = self.vl == 0 or vstart != 0
        if self.mask_memory:
            empty = vstart >= self.vl // 8
            self.vstart = vstart * 8
        if self.whole:
            empty = vstart >= (1 << (self.vd.count_log2 + elements_log2(self.vd.eew)))
        if self.mv_x_s:
            empty = False
        self.issue = not empty

        self.steps = self.vd.active
        self.vd_shift = 0
        self.vs1_shift = self.vs2_shift = False
        self.vd_half = self.vs1_half = self.vs2_half = False
        self.base_log2 = elements_log2(self.vd.eew)
        if self.widen:
            self.vs1_shift = self.vs1_half = True
            self.vs2_shift = self.vs2_half = not self.wide_vs2
        if self.narrow:
            self.steps = self.vs2.active
            self.vd_shift = 1
            self.vd_half = True
            self.base_log2 = elements_log2(self.vs2.eew)
        if self.mask_dest:
            self.steps = self.vs2.active
            self.vd_shift = 2
            self.base_log2 = elements_log2(sew)
        if self.is_store:
            self.steps = self.vs2.active
            self.base_log2 = elements_log2(self.vs2.eew)
        if self.mask_logic or self.mv_x_s or self.mv_s_x or self.cpop or self.first:
            self.steps = 1
        if self.whole:
            self.vl = VLEN
            if self.is_store:
                self.vstart = 0

    def group(self, operand):
        return set(range(operand.base, operand.base + (1 << operand.count_log2)))

    def destination_active(self):
        return set(range(self.vd.base, self.vd.base + self.vd.active)) if self.vd.used else set()

    def destination_kept(self):
        """Destination registers with an element below vl that keep some other element."""
        return self.destination_active() - set(range(self.vd.base, self.vd.base + self.full_vd))

    def shared(self):
        """Destination registers with an element below vl that also lie in a source group of
        another width, each with the width it is read at."""
        result = {}
        for source in (self.vs1, self.vs2):
            if source.used and source.eew != self.vd.eew:
                for r in self.destination_active() & self.group(source):
                    result[r] = source.eew
        return result

    def reshuffles(self, tags):
        """Registers read or kept at another width than they are held in, with their new tags."""
        def span(base, count):
            return set(range(base, base + count))

        vd_active = self.destination_active()
        vd_keep = self.destination_kept() - set(self.shared())
        vs1_active = span(self.vs1.base, self.vs1.active) if self.vs1.used else set()
        vs2_active = span(self.vs2.base, self.vs2.active) if self.vs2.used else set()
        if self.whole and self.is_store:
            vs2_active = set()
        acc_active = vd_active if self.vd_read else set()
        mask_active = {0} if self.masked else set()
        new = {}
        for registers, eew in ((mask_active, EEWMASK), (acc_active | vd_keep, self.vd.eew),
                               (vs1_active, self.vs1.eew), (vs2_active, self.vs2.eew)):
            for r in registers:
                if tags[r] != eew:
                    new[r] = eew
        return dict(sorted(new.items()))

    def uops(self, tags):
        """The operation's micro-operations, in order, as field dictionaries."""
        result = []
        base = 0
        for step in range(self.steps):
            step_vd = {0: step, 1: step >> 1}.get(self.vd_shift, 0)
            step_vs1 = step >> 1 if self.vs1_shift else step
            step_vs2 = step >> 1 if self.vs2_shift else step
            fields = {
                "kind": self.kind, "funct6": self.funct6, "funct3": self.funct3,
                "vs1_field": self.vs1_field,
                "vd": (self.vd.base + step_vd) & 31, "vs1": (self.vs1.base + step_vs1) & 31,
                "vs2": (self.vs2.base + step_vs2) & 31,
                "vs1_half": int(self.vs1_half and step & 1), "vs2_half": int(self.vs2_half and step & 1),
                "vd_half": int(self.vd_half and step & 1),
                "sew": self.sew, "vd_eew": self.vd.eew, "src_eew": self.vs2.eew,
                "masked": self.masked, "vl": self.vl, "vstart": self.vstart, "elem_base": base,
                "scalar": self.scalar, "frm": self.frm, "last": int(step == self.steps - 1),
            }
            if self.whole and self.is_store:
                fields["src_eew"] = tags[(self.vs2.base + step) & 31]
            result.append(fields)
            if not (self.whole and self.is_store):
                base += 1 << self.base_log2
        return result

    def reads(self, fields, register):
        return ((self.vs1.used and fields["vs1"] == register)
                or (self.vs2.used and fields["vs2"] == register))

    def sequence(self, tags):
        """The steps, with the shared registers that keep elements placed among them. One that
        the steps read before they write it is reshuffled just before its first writer, and
        the one that a step both reads and writes is merged around that step. tags are those
        after the reshuffles that go first, which hold every shared register at its source width."""
        steps = self.uops(tags)
        before = {}
        merged = {}
        for r, source in sorted(self.shared().items()):
            if r not in self.destination_kept():
                continue
            if tags[r] != source:
                raise SystemExit("v%d is shared but not held at its source width" % r)
            first = min(k for k, fields in enumerate(steps) if fields["vd"] == r)
            if self.reads(steps[first], r):
                merged[first] = (r, source)
            else:
                before.setdefault(first, []).append(reshuffle_uop(r, source, self.vd.eew))
        result = []
        for k, fields in enumerate(steps):
            result.extend(before.get(k, []))
            if k in merged:
                r, source = merged[k]
                result.append(dict(reshuffle_uop(r, source, self.vd.eew), kind=UOP_MERGE_OUT))
                result.append(fields)
                result.append({"kind": UOP_MERGE_IN, "vd": r, "vs1": r, "vs2": r, "sew": self.sew,
                               "vd_eew": self.vd.eew, "src_eew": source, "masked": self.masked, "vl": self.vl,
                               "vstart": self.vstart,
                               "elem_base": (r - self.vd.base) << elements_log2(self.vd.eew)})
            else:
                result.append(fields)
        return result


def reshuffle_uop(register, old, new):
    return {"kind": UOP_RESHUFFLE, "vd": register, "vs1": register, "vs2": register,
            "src_eew": old, "vd_eew": new, "sew": new, "vl": VLEN}
