"""Testbench programs: operation beats, switches, waits and resets, with the model's expectations."""

import os
import random

import numpy as np

import vpu_asm as asm
from vpu_model import Memory, Vpu, Reserved, PERMUTATION, VLEN

CMD_BEAT = 1
CMD_SWITCH = 2
CMD_WAIT_RESULTS = 3
CMD_WAIT_CYCLES = 4
CMD_WAIT_SPILL = 5
CMD_RESET = 6
CMD_KNOB = 7
CMD_MARK = 8
CMD_SCRIPT = 9
CMD_JOIN = 10
CMD_MODE = 11
CMD_END = 15

BEAT_FMA = 1
BEAT_TIMED = 2

SWITCH_MEASURE = 1
SWITCH_WITH_BEAT = 2

RESET_CORE = 1
RESET_RING = 2
RESET_TAP = 3

KNOB_RES_READY = 1
KNOB_LD_READY = 2
KNOB_LD_LATENCY_MIN = 3
KNOB_LD_LATENCY_MAX = 4
KNOB_ST_READY = 5
KNOB_RING_OUT_READY = 6
KNOB_LD_RSP_GAP = 7

MARK_WINDOW_START = 1
MARK_STREAM_END = 2
MARK_CROSS_START = 3
MARK_CROSS_END = 4
MARK_REFERENCE_START = 5
MARK_REFERENCE_END = 6
MARK_GROUP_START = 7
MARK_GROUP_END = 8
MARK_SHORT_START = 9
MARK_SHORT_END = 10

RECORD_LINE = 0x01
RECORD_AREA = 0x02
RECORD_REGISTER = 0x03
RECORD_ALLOW = 0x04
RECORD_RUN = 0x05
RECORD_END = 0xFF

AREA_BYTES = 32 + 8 * 4096

# save-area registers are checked by hash; KILIM_FULL_IMAGES=1 writes their bits for debugging
FULL_IMAGES = os.environ.get("KILIM_FULL_IMAGES") == "1"


def fnv1a(data):
    value = 0xCBF29CE484222325
    for byte in data:
        value = ((value ^ byte) * 0x100000001B3) & ((1 << 64) - 1)
    return value


class Program:
    def __init__(self, name, seed=1):
        self.name = name
        self.memory = Memory()
        self.memory.recent = set()
        original_write = self.memory.write_byte
        original_forget = self.memory.forget

        def write_byte(address, value, known=True):
            original_write(address, value, known)
            self.memory.recent.add((address & ((1 << 40) - 1)) >> 5)

        def forget(line):
            original_forget(line)
            self.memory.recent.add(line)
        self.memory.write_byte = write_byte
        self.memory.forget = forget
        self.vpu = Vpu(self.memory)
        self.rng = random.Random(seed)
        self.commands = []
        self.results = []
        self.segment = 0
        self.core_frm = 0
        self.sent_frm = 0
        self.preloads = {}
        self.areas = set()
        self.allowed = set()
        self.pending_cycles = 0
        self.exact_margin = 40

    # commands

    def command(self, cmd, arg=0, payload=0):
        self.commands.append((cmd, arg, payload))

    def wait_cycles(self, cycles):
        self.command(CMD_WAIT_CYCLES, cycles)

    def wait_results(self):
        self.command(CMD_WAIT_RESULTS, len(self.results))

    def wait_spill(self):
        self.command(CMD_WAIT_SPILL)

    def knob(self, knob, value):
        self.command(CMD_KNOB, knob, value)

    def mark(self, mark):
        self.command(CMD_MARK, mark)

    def script(self, number, fork=False):
        self.command(CMD_SCRIPT, number | (0x100 if fork else 0))

    def join(self):
        self.command(CMD_JOIN)

    def drain(self, extra=40):
        """Wait until everything sent so far has finished, by a generous estimate."""
        self.wait_spill()
        self.wait_results()
        self.wait_cycles(extra + self.pending_cycles)
        self.pending_cycles = 0
        self.memory.recent = set()

    def preload(self, address, data):
        assert address % 32 == 0 and len(data) % 32 == 0
        self.memory.preload(address, data)
        for offset in range(0, len(data), 32):
            self.preloads[(address + offset) >> 5] = bytes(data[offset:offset + 32])

    # operations

    def op(self, instruction, rs1=0, rs2=0, vstart=0, force_second=False, exact=False,
           flags=0, cycles=20):
        """Send one operation and record the model's result beat, if any."""
        if exact:
            self.drain(self.exact_margin)
        second = (force_second or asm.needs_second_rs2(rs2) or self.core_frm != self.sent_frm
                  or vstart != 0)
        beat = asm.first_beat(instruction, rs1, rs2, second)
        beat2 = asm.second_beat(rs2, self.core_frm, vstart) if second else None
        if second:
            self.sent_frm = self.core_frm
        self.command(CMD_BEAT, flags, beat)
        if second:
            self.command(CMD_BEAT, 0, beat2)
        try:
            result = self.vpu.execute(beat, beat2)
        except Reserved as error:
            raise SystemExit("%s: reserved case in the program: %s (%08x)" % (self.name, error, instruction))
        self.pending_cycles += cycles
        if result is not None:
            data, status, care = result
            self.results.append({"data": data, "status": status, "care": care,
                                 "exact": exact, "segment": self.segment})
            if exact:
                self.segment += 1
                self.wait_results()
        return result

    def set_frm(self, frm):
        self.core_frm = frm

    def vset(self, sew, lmul, avl, ta=0, ma=0, timed=False):
        if timed:
            self.drain(20)
        rd = 1
        rs1 = 0 if avl is None else 5
        result = self.op(asm.vsetvli(rd, rs1, asm.vtype(sew, lmul, ta, ma)), rs1=avl or 0,
                         flags=BEAT_TIMED if timed else 0)
        return result[0]

    def switch(self, save_base, restore_base, fresh, measure=False, with_beat=False, beat_delay=0,
               request_delay=0):
        """A switch, requested request_delay cycles after the previous transfer; with_beat offers
        the next operation's first beat beat_delay cycles after the request, so that it belongs
        to the incoming context whenever it is taken."""
        self.areas.add(save_base)
        self.vpu.switch(save_base, restore_base, fresh)
        sure_groups, possible_groups = self.vpu.last_spill_groups
        payload = ((save_base & ((1 << 40) - 1)) | ((restore_base & ((1 << 40) - 1)) << 40)
                   | ((1 if fresh else 0) << 80) | (sure_groups << 84) | (possible_groups << 88))
        assert beat_delay < 256 and request_delay < 256
        arg = ((SWITCH_MEASURE if measure else 0) | (SWITCH_WITH_BEAT if with_beat else 0) | (beat_delay << 8)
               | (request_delay << 16))
        self.command(CMD_SWITCH, arg, payload)
        self.pending_cycles += 1200

    def counters(self):
        """Spill and restore beats since the last core reset, as the counters must read them."""
        assert self.vpu.spill_beats_sure and self.vpu.restore_beats_sure, "counters not known"
        return self.vpu.spill_beats, self.vpu.switches, self.vpu.restore_beats

    def reset(self, kind, low_cycles=8):
        """A reset in mid-traffic: anything not yet drained may or may not have reached L2."""
        if kind == RESET_CORE:
            for line in list(self.memory.recent):
                self.memory.forget(line)
                self.allowed.add(line)
            self.vpu.core_reset()
            self.sent_frm = 0
            self.core_frm = 0
            self.pending_cycles = 0
        self.command(CMD_RESET, kind | (low_cycles << 8), len(self.results))
        if kind == RESET_CORE:
            self.segment += 1

    def mode(self, test):
        """Enter or leave test mode, under all three resets."""
        for line in list(self.memory.recent):
            self.memory.forget(line)
            self.allowed.add(line)
        self.vpu.core_reset()
        self.sent_frm = 0
        self.core_frm = 0
        self.pending_cycles = 0
        self.command(CMD_MODE, 1 if test else 0, len(self.results))
        self.segment += 1

    # files

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        for k, (cmd, arg, _) in enumerate(self.commands):
            if cmd == CMD_SWITCH and arg & SWITCH_WITH_BEAT:
                assert self.commands[k + 1][0] == CMD_BEAT, "a switch offered with a beat needs a beat next"
        self.command(CMD_END)
        header = "// generated by model/gen_cases.py; do not edit\n"
        with open(os.path.join(directory, "prog.hex"), "w") as out:
            out.write(header)
            for cmd, arg, payload in self.commands:
                out.write("%02x%06x%032x\n" % (cmd, arg & 0xFFFFFF, payload & ((1 << 128) - 1)))

        totals = {}
        unsure = {}
        for record in self.results:
            totals[record["segment"]] = totals.get(record["segment"], 0) | (record["status"] & 0x1F)
            if record["care"] & 0x1F != 0x1F:
                unsure[record["segment"]] = True
        with open(os.path.join(directory, "resp.hex"), "w") as out:
            out.write(header)
            for record in self.results:
                segment = record["segment"]
                word = (record["data"] | (record["status"] << 64) | (record["care"] << 70)
                        | ((1 if record["exact"] else 0) << 76) | (totals[segment] << 77)
                        | ((0 if unsure.get(segment) else 1) << 82))
                out.write("%032x\n" % word)
            out.write("%032x\n" % (0xFF << 120))

        with open(os.path.join(directory, "mem.hex"), "w") as out:
            out.write(header)
            for line, data in sorted(self.preloads.items()):
                out.write("%064x\n" % ((RECORD_LINE << 248) | ((line << 5) << 208)))
                out.write("%064x\n" % int.from_bytes(data, "little"))
            out.write("%064x\n" % (RECORD_END << 248))

        with open(os.path.join(directory, "check.hex"), "w") as out:
            out.write(header)
            for word in self.check_words():
                out.write("%064x\n" % word)

    def check_words(self):
        words = []
        area_lines = set()
        for base in sorted(self.areas):
            area = self.vpu.spilled_areas.get(base)
            if area is None:
                continue
            groups = sorted(area["groups"])
            group_mask = sum(1 << g for g in groups)
            words.append((RECORD_AREA << 248) | (base << 208) | group_mask)
            header, header_known = self.memory.read(base, 32)
            care = area["header_care"] if header_known else 0
            words.append(header)
            words.append(care)
            area_lines.add(base >> 5)
            tags = [(header >> (2 * r)) & 3 for r in range(32)]
            for g in groups:
                for k in range(4):
                    r = 4 * g + k
                    phys = np.zeros(VLEN, dtype=np.uint8)
                    known = np.zeros(VLEN, dtype=bool)
                    for w in range(32):
                        address = base + 32 + 4096 * g + 1024 * k + 32 * w
                        area_lines.add(address >> 5)
                        line = self.memory.line(address >> 5)
                        line_known = self.memory.known[address >> 5]
                        for lane in range(4):
                            chunk = np.frombuffer(bytes(line[8 * lane:8 * lane + 8]), dtype=np.uint8)
                            start = 2048 * lane + 64 * w
                            phys[start:start + 64] = np.unpackbits(chunk, bitorder="little")
                            known[start:start + 64] = all(line_known[8 * lane:8 * lane + 8])
                    arch = phys[PERMUTATION[tags[r]]]
                    arch_known = known[PERMUTATION[tags[r]]]
                    all_known = bool(arch_known.all())
                    data = np.packbits(arch & arch_known, bitorder="little").tobytes()
                    mask = np.packbits(arch_known.astype(np.uint8), bitorder="little").tobytes()
                    head = (RECORD_REGISTER << 248) | ((0 if all_known else 1) << 8) | r
                    if not FULL_IMAGES:
                        words.append(head | (1 << 9) | (fnv1a(data) << 64))
                    else:
                        words.append(head)
                        for w in range(32):
                            words.append(int.from_bytes(data[32 * w:32 * w + 32], "little"))
                    if not all_known:
                        for w in range(32):
                            words.append(int.from_bytes(mask[32 * w:32 * w + 32], "little"))
        # runs of consecutive lines: a head, the data, then byte masks if any byte is unknown
        # short gaps between stores join a run with their untouched contents, so an overrun into
        # a gap still shows as a content mismatch
        lines = [line for line in sorted(self.memory.written | self.allowed) if line not in area_lines]
        runs = []
        for line in lines:
            full = all(self.memory.known[line])
            if runs and runs[-1][2] == full and 0 <= line - (runs[-1][0] + len(runs[-1][1])) <= 2:
                gap = range(runs[-1][0] + len(runs[-1][1]), line)
                if not any(g in area_lines for g in gap):
                    for g in gap:
                        self.memory.line(g)
                        runs[-1][1].append(g)
                    runs[-1][1].append(line)
                    continue
            runs.append((line, [line], full))
        for first, members, full in runs:
            words.append((RECORD_RUN << 248) | ((first << 5) << 208) | ((0 if full else 1) << 32) | len(members))
            for line in members:
                words.append(int.from_bytes(bytes(self.memory.lines[line]), "little"))
            if not full:
                for line in members:
                    known = self.memory.known[line]
                    words.append(sum(1 << b for b in range(32) if known[b]))
        runs = []
        for line in sorted(area_lines):
            if runs and runs[-1][0] + runs[-1][1] == line:
                runs[-1][1] += 1
            else:
                runs.append([line, 1])
        for line, count in runs:
            words.append((RECORD_ALLOW << 248) | ((line << 5) << 208) | count)
        words.append(RECORD_END << 248)
        return words
