"""Instruction encodings and operation beats for the Kilim-VPU testbench programs."""

OP_V = 0x57
LOAD_FP = 0x07
STORE_FP = 0x27

OPIVV, OPFVV, OPMVV, OPIVI, OPIVX, OPFVF, OPMVX, OPCFG = range(8)

RNE, RTZ, RDN, RUP, RMM = range(5)

WIDTH = {8: 0b000, 16: 0b101, 32: 0b110}
LMUL_CODE = {1: 0, 2: 1, 4: 2, 8: 3, 0.25: 6, 0.5: 7}
SEW_CODE = {8: 0, 16: 1, 32: 2}


def vtype(sew, lmul=1, ta=0, ma=0):
    return LMUL_CODE[lmul] | (SEW_CODE[sew] << 3) | (ta << 6) | (ma << 7)


def opv(funct6, funct3, vd, vs2, vs1, masked=False):
    return ((funct6 << 26) | ((0 if masked else 1) << 25) | (vs2 << 20) | (vs1 << 15)
            | (funct3 << 12) | (vd << 7) | OP_V)


def vsetvli(rd, rs1, vtypei):
    return (vtypei << 20) | (rs1 << 15) | (OPCFG << 12) | (rd << 7) | OP_V


def vsetivli(rd, avl, vtypei):
    return (3 << 30) | (vtypei << 20) | (avl << 15) | (OPCFG << 12) | (rd << 7) | OP_V


def vsetvl(rd, rs1, rs2):
    return (1 << 31) | (rs2 << 20) | (rs1 << 15) | (OPCFG << 12) | (rd << 7) | OP_V


def memory(store, vd, rs1, eew, mop=0, umop=0, masked=False, nf=0, width=None):
    width = WIDTH[eew] if width is None else width
    return ((nf << 29) | (mop << 26) | ((0 if masked else 1) << 25) | (umop << 20) | (rs1 << 15)
            | (width << 12) | (vd << 7) | (STORE_FP if store else LOAD_FP))


def vle(eew, vd, masked=False):
    return memory(False, vd, 10, eew, masked=masked)


def vse(eew, vs3, masked=False):
    return memory(True, vs3, 10, eew, masked=masked)


def vlse(eew, vd, masked=False):
    return memory(False, vd, 10, eew, mop=2, umop=11, masked=masked)


def vsse(eew, vs3, masked=False):
    return memory(True, vs3, 10, eew, mop=2, umop=11, masked=masked)


def vlm(vd):
    return memory(False, vd, 10, 8, umop=0b01011)


def vsm(vs3):
    return memory(True, vs3, 10, 8, umop=0b01011)


def vlre(count, eew, vd):
    return memory(False, vd, 10, eew, umop=0b01000, nf=count - 1)


def vsr(count, vs3):
    return memory(True, vs3, 10, 8, umop=0b01000, nf=count - 1)


def first_beat(instruction, rs1=0, rs2=0, second=False):
    return ((instruction & 0xFFFFFFFC) | 1 | (2 if second else 0)
            | ((rs1 & ((1 << 64) - 1)) << 32) | ((rs2 & 0xFFFFFFFF) << 96))


def second_beat(rs2, frm, vstart=0):
    return ((rs2 >> 32) & 0xFFFFFFFF) | ((frm & 7) << 32) | ((vstart & 0x1FFF) << 35)


def needs_second_rs2(rs2):
    rs2 &= (1 << 64) - 1
    low = rs2 & 0xFFFFFFFF
    extended = low | (0xFFFFFFFF00000000 if low >> 31 else 0)
    return extended != rs2


# funct6 values used by the programs
INT = {
    "vadd": 0b000000, "vsub": 0b000010, "vrsub": 0b000011, "vminu": 0b000100, "vmin": 0b000101,
    "vmaxu": 0b000110, "vmax": 0b000111, "vand": 0b001001, "vor": 0b001010, "vxor": 0b001011,
    "vmerge": 0b010111, "vmseq": 0b011000, "vmsne": 0b011001, "vmsltu": 0b011010, "vmslt": 0b011011,
    "vmsleu": 0b011100, "vmsle": 0b011101, "vmsgtu": 0b011110, "vmsgt": 0b011111,
    "vsll": 0b100101, "vsrl": 0b101000, "vsra": 0b101001,
}
MUL = {
    "vmulhu": 0b100100, "vmul": 0b100101, "vmulhsu": 0b100110, "vmulh": 0b100111,
    "vmadd": 0b101001, "vnmsub": 0b101011, "vmacc": 0b101101, "vnmsac": 0b101111,
    "vwaddu": 0b110000, "vwadd": 0b110001, "vwsubu": 0b110010, "vwsub": 0b110011,
    "vwaddu.w": 0b110100, "vwadd.w": 0b110101, "vwsubu.w": 0b110110, "vwsub.w": 0b110111,
    "vwmulu": 0b111000, "vwmulsu": 0b111010, "vwmul": 0b111011,
    "vwmaccu": 0b111100, "vwmacc": 0b111101, "vwmaccus": 0b111110, "vwmaccsu": 0b111111,
    "vmandn": 0b011000, "vmand": 0b011001, "vmor": 0b011010, "vmxor": 0b011011,
    "vmorn": 0b011100, "vmnand": 0b011101, "vmnor": 0b011110, "vmxnor": 0b011111,
    "unary": 0b010000,
}
FLOAT = {
    "vfadd": 0b000000, "vfsub": 0b000010, "vfmin": 0b000100, "vfmax": 0b000110,
    "vfsgnj": 0b001000, "vfsgnjn": 0b001001, "vfsgnjx": 0b001010, "unary": 0b010000,
    "vfunary0": 0b010010, "vfmerge": 0b010111, "vmfeq": 0b011000, "vmfle": 0b011001,
    "vmflt": 0b011011, "vmfne": 0b011100, "vmfgt": 0b011101, "vmfge": 0b011111,
    "vfmul": 0b100100, "vfrsub": 0b100111, "vfmadd": 0b101000, "vfnmadd": 0b101001,
    "vfmsub": 0b101010, "vfnmsub": 0b101011, "vfmacc": 0b101100, "vfnmacc": 0b101101,
    "vfmsac": 0b101110, "vfnmsac": 0b101111, "vfwmaccbf16": 0b111011,
    "vfdiv": 0b100000, "vfredusum": 0b000001,
}
CVT = {"xu.f": 0b00000, "x.f": 0b00001, "f.xu": 0b00010, "f.x": 0b00011,
       "rtz.xu.f": 0b00110, "rtz.x.f": 0b00111, "wcvtbf16": 0b01101, "ncvtbf16": 0b11101}
