#!/usr/bin/env python3
"""Test vectors for the element slice, with expected results from an exact model.

Every FP result is rounded from the exact rational value, so the model shares no
shortcut with the RTL. Each output line is one hex word of the fields listed in
FIELDS, in that order from the most significant end, and a line of all ones ends
the list.
"""

import argparse
import random
from fractions import Fraction

FIELDS = [
    ("funct6", 8), ("funct3", 4), ("vs1", 8), ("sew", 4), ("frm", 4),
    ("opa", 32), ("opb", 32), ("opc", 32), ("mask", 4), ("active", 4),
    ("result", 32), ("cmp", 4), ("flags", 8), ("check", 4),
]

OPIVV, OPFVV, OPMVV, OPIVI, OPIVX, OPFVF, OPMVX = 0, 1, 2, 3, 4, 5, 6
RNE, RTZ, RDN, RUP, RMM = 0, 1, 2, 3, 4
NV, DZ, OF, UF, NX = 16, 8, 4, 2, 1
CANONICAL_NAN = 0x7FC00000

CHECK_RESULT = 1
CHECK_CMP = 2


# ---------------------------------------------------------------- FP model

class Format:
    def __init__(self, exp_bits, frac_bits):
        self.exp_bits = exp_bits
        self.frac_bits = frac_bits
        self.bias = (1 << (exp_bits - 1)) - 1
        self.emin = 1 - self.bias
        self.emax = self.bias
        self.precision = frac_bits + 1
        self.width = 1 + exp_bits + frac_bits


F32 = Format(8, 23)
BF16 = Format(8, 7)


def fields(bits, fmt=F32):
    sign = bits >> (fmt.width - 1)
    exp = (bits >> fmt.frac_bits) & ((1 << fmt.exp_bits) - 1)
    frac = bits & ((1 << fmt.frac_bits) - 1)
    return sign, exp, frac


def is_nan(bits, fmt=F32):
    _, exp, frac = fields(bits, fmt)
    return exp == (1 << fmt.exp_bits) - 1 and frac != 0


def is_snan(bits, fmt=F32):
    return is_nan(bits, fmt) and not (bits >> (fmt.frac_bits - 1)) & 1


def is_inf(bits, fmt=F32):
    _, exp, frac = fields(bits, fmt)
    return exp == (1 << fmt.exp_bits) - 1 and frac == 0


def is_zero(bits, fmt=F32):
    return bits & ((1 << (fmt.width - 1)) - 1) == 0


def value(bits, fmt=F32):
    """Exact value of a finite number."""
    sign, exp, frac = fields(bits, fmt)
    if exp == 0:
        mag = Fraction(frac, 1 << fmt.frac_bits) * Fraction(2) ** fmt.emin
    else:
        mag = Fraction((1 << fmt.frac_bits) + frac, 1 << fmt.frac_bits) * Fraction(2) ** (exp - fmt.bias)
    return -mag if sign else mag


def floor_log2(x):
    """Largest e with 2^e <= x, for a positive Fraction."""
    e = x.numerator.bit_length() - x.denominator.bit_length()
    if Fraction(2) ** e > x:
        e -= 1
    if Fraction(2) ** (e + 1) <= x:
        e += 1
    return e


def round_integer(q, negative, mode):
    """Round the non-negative Fraction q to an integer, for a value of the given sign."""
    n = q.numerator // q.denominator
    rest = q - n
    if rest == 0:
        return n
    if mode == RTZ:
        return n
    if mode == RDN:
        return n + 1 if negative else n
    if mode == RUP:
        return n if negative else n + 1
    if mode == RMM:
        return n + 1 if rest >= Fraction(1, 2) else n
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and n & 1):
        return n + 1
    return n


def encode(negative, mag, fmt):
    """Bits of a representable magnitude."""
    sign = int(negative) << (fmt.width - 1)
    if mag == 0:
        return sign
    min_normal = Fraction(2) ** fmt.emin
    if mag < min_normal:
        frac = mag / (Fraction(2) ** (fmt.emin - fmt.frac_bits))
        assert frac.denominator == 1
        return sign | int(frac)
    e = floor_log2(mag)
    frac = mag / Fraction(2) ** (e - fmt.frac_bits) - (1 << fmt.frac_bits)
    assert frac.denominator == 1
    return sign | ((e + fmt.bias) << fmt.frac_bits) | int(frac)


def round_value(x, mode, fmt=F32):
    """Round a nonzero exact value. Returns (bits, flags)."""
    negative = x < 0
    mag = -x if negative else x
    e = floor_log2(mag)
    quantum_exp = max(e, fmt.emin) - fmt.frac_bits
    quantum = Fraction(2) ** quantum_exp
    m = round_integer(mag / quantum, negative, mode)
    flags = 0
    inexact = m * quantum != mag
    if inexact:
        flags |= NX
    rounded = m * quantum
    max_finite = (Fraction(2) - Fraction(2) ** -fmt.frac_bits) * Fraction(2) ** fmt.emax
    if rounded > max_finite:
        flags |= OF | NX
        to_inf = {RNE: True, RMM: True, RTZ: False, RDN: negative, RUP: not negative}[mode]
        if to_inf:
            return (int(negative) << (fmt.width - 1)) | (((1 << fmt.exp_bits) - 1) << fmt.frac_bits), flags
        return encode(negative, max_finite, fmt), flags
    # tininess after rounding, with an unbounded exponent
    unbounded = round_integer(mag / Fraction(2) ** (e - fmt.frac_bits), negative, mode) * Fraction(2) ** (e - fmt.frac_bits)
    if unbounded < Fraction(2) ** fmt.emin and inexact:
        flags |= UF
    return encode(negative, rounded, fmt), flags


def fma_model(a, b, c, negate_product, negate_addend, product_only, mode):
    """RISC-V fused multiply-add on FP32 bit patterns. Returns (bits, flags)."""
    nan_in = is_nan(a) or is_nan(b) or (not product_only and is_nan(c))
    snan = is_snan(a) or is_snan(b) or (not product_only and is_snan(c))
    invalid_product = (is_inf(a) and is_zero(b)) or (is_zero(a) and is_inf(b))
    sign_p = (a >> 31) ^ (b >> 31) ^ int(negate_product)
    sign_c = sign_p if product_only else (c >> 31) ^ int(negate_addend)
    product_inf = (is_inf(a) or is_inf(b)) and not invalid_product and not nan_in
    addend_inf = not product_only and is_inf(c)
    if nan_in or invalid_product:
        return CANONICAL_NAN, NV if (snan or invalid_product) else 0
    if product_inf and addend_inf and sign_p != sign_c:
        return CANONICAL_NAN, NV
    if product_inf:
        return (sign_p << 31) | 0x7F800000, 0
    if addend_inf:
        return (sign_c << 31) | 0x7F800000, 0
    product = abs(value(a)) * abs(value(b))
    if sign_p:
        product = -product
    addend = Fraction(0) if product_only else abs(value(c))
    if sign_c:
        addend = -addend
    total = product + addend
    if total == 0:
        product_zero = product == 0
        addend_zero = product_only or is_zero(c)
        if product_zero and addend_zero and sign_p == sign_c:
            return sign_p << 31, 0
        if product_only:
            return sign_p << 31, 0
        return (int(mode == RDN) << 31), 0
    return round_value(total, mode)


def f2i_model(bits, signed, mode):
    if is_nan(bits):
        return (0x7FFFFFFF if signed else 0xFFFFFFFF), NV
    negative = bool(bits >> 31)
    if is_inf(bits):
        if negative:
            return (0x80000000 if signed else 0), NV
        return (0x7FFFFFFF if signed else 0xFFFFFFFF), NV
    x = value(bits)
    mag = -x if negative else x
    n = round_integer(mag, negative, mode)
    inexact = n != mag
    v = -n if negative else n
    lo, hi = (-(1 << 31), (1 << 31) - 1) if signed else (0, (1 << 32) - 1)
    if v > hi:
        return hi & 0xFFFFFFFF, NV
    if v < lo:
        return lo & 0xFFFFFFFF, NV
    return v & 0xFFFFFFFF, NX if inexact else 0


def i2f_model(bits, signed, mode):
    v = bits - (1 << 32) if signed and bits >> 31 else bits
    if v == 0:
        return 0, 0
    return round_value(Fraction(v), mode)


def narrow_model(bits, mode):
    if is_nan(bits):
        return 0x7FC0, NV if is_snan(bits) else 0
    if is_inf(bits):
        return (bits >> 16) & 0xFF80, 0
    if is_zero(bits):
        return bits >> 16, 0
    return round_value(value(bits), mode, BF16)


def widen_model(half):
    if is_nan(half, BF16):
        return CANONICAL_NAN, NV if is_snan(half, BF16) else 0
    return half << 16, 0


def fp_less(b, a):
    return value(b) < value(a)


def fp_compare(f6, a, b):
    nan = is_nan(a) or is_nan(b)
    snan = is_snan(a) or is_snan(b)
    if f6 in (0b011000, 0b011100):
        flags = NV if snan else 0
        if nan:
            return int(f6 == 0b011100), flags
        eq = value(a) == value(b)
        return int(eq) if f6 == 0b011000 else int(not eq), flags
    if nan:
        return 0, NV
    va, vb = value(a), value(b)
    return {0b011011: vb < va, 0b011001: vb <= va, 0b011101: vb > va, 0b011111: vb >= va}[f6], 0


def fp_minmax(is_max, a, b):
    flags = NV if (is_snan(a) or is_snan(b)) else 0
    if is_nan(a) and is_nan(b):
        return CANONICAL_NAN, flags
    if is_nan(a):
        return b, flags
    if is_nan(b):
        return a, flags
    va, vb = value(a), value(b)
    if va == vb:
        # -0 is below +0
        neg_a, neg_b = a >> 31, b >> 31
        if is_max:
            return (a if not neg_a else b), flags
        return (a if neg_a else b), flags
    if is_max:
        return (a if va > vb else b), flags
    return (a if va < vb else b), flags


# ---------------------------------------------------------------- integer model

def elems(word, width, count):
    return [(word >> (width * k)) & ((1 << width) - 1) for k in range(count)]


def pack(values, width):
    out = 0
    for k, v in enumerate(values):
        out |= (v & ((1 << width) - 1)) << (width * k)
    return out


def sext(v, width):
    return v - (1 << width) if v >> (width - 1) else v


def int_model(f6, f3, sew, a, b, c, mask):
    """Returns (result, cmp, check)."""
    width = 8 << sew
    count = 4 >> sew
    full = (1 << width) - 1
    ea, eb, ec = elems(a, width, count), elems(b, width, count), elems(c, width, count)
    out = []
    cmp = 0
    if f3 in (OPIVV, OPIVX, OPIVI):
        if 0b011000 <= f6 <= 0b011111:
            for k in range(count):
                x, y = eb[k], ea[k]
                sx, sy = sext(x, width), sext(y, width)
                r = {0b011000: x == y, 0b011001: x != y, 0b011010: x < y, 0b011011: sx < sy,
                     0b011100: x <= y, 0b011101: sx <= sy, 0b011110: x > y, 0b011111: sx > sy}[f6]
                cmp |= int(r) << k
            return 0, cmp, CHECK_CMP
        for k in range(count):
            x, y = eb[k], ea[k]
            sx, sy = sext(x, width), sext(y, width)
            shamt = y & (width - 1)
            r = {
                0b000000: lambda: x + y,
                0b000010: lambda: x - y,
                0b000011: lambda: y - x,
                0b000100: lambda: min(x, y),
                0b000101: lambda: min(sx, sy),
                0b000110: lambda: max(x, y),
                0b000111: lambda: max(sx, sy),
                0b001001: lambda: x & y,
                0b001010: lambda: x | y,
                0b001011: lambda: x ^ y,
                0b010111: lambda: y if (mask >> k) & 1 else x,
                0b100101: lambda: x << shamt,
                0b101000: lambda: x >> shamt,
                0b101001: lambda: sx >> shamt,
            }[f6]()
            out.append(r & full)
        return pack(out, width), 0, CHECK_RESULT
    # OPM forms
    if f6 >> 3 == 0b110:
        wide = 2 * width
        n = 2 >> sew
        na = elems(a & 0xFFFF, width, n)
        nb = elems(b & 0xFFFF, width, n)
        wb = elems(b, wide, n)
        signed = f6 & 1
        ext = (lambda v: sext(v, width)) if signed else (lambda v: v)
        for k in range(n):
            x = wb[k] if f6 & 4 else ext(nb[k])
            y = ext(na[k])
            out.append((x - y if f6 & 2 else x + y) & ((1 << wide) - 1))
        return pack(out, wide), 0, CHECK_RESULT
    if f6 >> 3 == 0b111:
        wide = 2 * width
        n = 2 >> sew
        na = elems(a & 0xFFFF, width, n)
        nb = elems(b & 0xFFFF, width, n)
        wc = elems(c, wide, n)
        sa, sb = {0b111000: (0, 0), 0b111010: (0, 1), 0b111011: (1, 1), 0b111100: (0, 0),
                  0b111101: (1, 1), 0b111110: (0, 1), 0b111111: (1, 0)}[f6]
        for k in range(n):
            x = sext(na[k], width) if sa else na[k]
            y = sext(nb[k], width) if sb else nb[k]
            p = x * y
            if f6 >= 0b111100:
                p += wc[k]
            out.append(p & ((1 << wide) - 1))
        return pack(out, wide), 0, CHECK_RESULT
    for k in range(count):
        x, y, z = ea[k], eb[k], ec[k]
        sx, sy = sext(x, width), sext(y, width)
        r = {
            0b100101: lambda: x * y,
            0b100111: lambda: (sx * sy) >> width,
            0b100100: lambda: (x * y) >> width,
            0b100110: lambda: (x * sy) >> width,
            0b101101: lambda: z + x * y,
            0b101111: lambda: z - x * y,
            0b101001: lambda: x * z + y,
            0b101011: lambda: y - x * z,
        }[f6]()
        out.append(r & full)
    return pack(out, width), 0, CHECK_RESULT


# ---------------------------------------------------------------- FP operation model

def fp_model(f6, vs1, frm, a, b, c, mask):
    """Returns (result, cmp, flags, check)."""
    if f6 in (0b000000, 0b000010, 0b100111, 0b100100) or 0b101000 <= f6 <= 0b101111 or f6 == 0b111011:
        one = 0x3F800000
        if f6 == 0b000000:
            r = fma_model(b, one, a, False, False, False, frm)
        elif f6 == 0b000010:
            r = fma_model(b, one, a, False, True, False, frm)
        elif f6 == 0b100111:
            r = fma_model(b, one, a, True, False, False, frm)
        elif f6 == 0b100100:
            r = fma_model(a, b, 0, False, False, True, frm)
        elif f6 == 0b111011:
            r = fma_model((a & 0xFFFF) << 16, (b & 0xFFFF) << 16, c, False, False, False, frm)
        else:
            neg_p = bool(f6 & 1)
            neg_c = bool(((f6 >> 1) ^ f6) & 1)
            if f6 < 0b101100:
                r = fma_model(a, c, b, neg_p, neg_c, False, frm)
            else:
                r = fma_model(a, b, c, neg_p, neg_c, False, frm)
        return r[0], 0, r[1], CHECK_RESULT
    if f6 in (0b000100, 0b000110):
        r, fl = fp_minmax(f6 == 0b000110, a, b)
        return r, 0, fl, CHECK_RESULT
    if f6 == 0b001000:
        return (a & 0x80000000) | (b & 0x7FFFFFFF), 0, 0, CHECK_RESULT
    if f6 == 0b001001:
        return (~a & 0x80000000) | (b & 0x7FFFFFFF), 0, 0, CHECK_RESULT
    if f6 == 0b001010:
        return ((a ^ b) & 0x80000000) | (b & 0x7FFFFFFF), 0, 0, CHECK_RESULT
    if f6 == 0b010111:
        return (a if mask & 1 else b), 0, 0, CHECK_RESULT
    if 0b011000 <= f6 <= 0b011111:
        r, fl = fp_compare(f6, a, b)
        return 0, r, fl, CHECK_CMP
    if f6 == 0b010010:
        if vs1 in (0b00000, 0b00001, 0b00110, 0b00111):
            r, fl = f2i_model(b, vs1 & 1, RTZ if vs1 & 4 else frm)
        elif vs1 in (0b00010, 0b00011):
            r, fl = i2f_model(b, vs1 & 1, frm)
        elif vs1 == 0b11101:
            r, fl = narrow_model(b, frm)
        else:
            r, fl = widen_model(b & 0xFFFF)
        return r, 0, fl, CHECK_RESULT
    raise ValueError(f6)


# ---------------------------------------------------------------- operand choice

def rand_f32(rng, near=None):
    kind = rng.randrange(20)
    sign = rng.randrange(2) << 31
    if near is not None and kind < 8:
        return near ^ rng.choice([0, 0x80000000]) ^ rng.randrange(1 << rng.randrange(1, 24))
    if kind == 0:
        return sign
    if kind == 1:
        return sign | rng.randrange(1, 1 << 23)
    if kind == 2:
        return sign | rng.choice([1, 0x7FFFFF, 0x400000, 0x800000, 0x7F7FFFFF, 0x3F800000, 0x00800001])
    if kind == 3:
        return sign | 0x7F800000
    if kind == 4:
        return sign | 0x7FC00000 | rng.randrange(1 << 22)
    if kind == 5:
        return sign | 0x7F800000 | rng.randrange(1, 1 << 22)
    if kind in (6, 7):
        return sign | (rng.choice([1, 2, 3, 24, 25, 26, 100, 127, 150, 200, 253, 254]) << 23) | rng.randrange(1 << 23)
    if kind in (8, 9):
        return sign | (rng.randrange(1, 255) << 23) | rng.randrange(1 << 23)
    return sign | (rng.randrange(100, 155) << 23) | rng.randrange(1 << 23)


def rand_int(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return rng.choice([0, 0xFFFFFFFF, 0x80000000, 0x7FFFFFFF, 0x80808080, 0x7F7F7F7F, 0x00010001, 0x00FF00FF])
    if kind == 1:
        return rng.randrange(1 << rng.randrange(1, 33))
    return rng.randrange(1 << 32)


def to_f32(x):
    """Nearest FP32 pattern of a Fraction, for building near-cancelling addends."""
    if x == 0:
        return 0
    return round_value(x, RNE)[0]


INT_I_OPS = {
    0b000000: "VXI", 0b000010: "VX", 0b000011: "XI", 0b000100: "VX", 0b000101: "VX",
    0b000110: "VX", 0b000111: "VX", 0b001001: "VXI", 0b001010: "VXI", 0b001011: "VXI",
    0b010111: "VXI", 0b011000: "VXI", 0b011001: "VXI", 0b011010: "VX", 0b011011: "VX",
    0b011100: "VXI", 0b011101: "VXI", 0b011110: "XI", 0b011111: "XI", 0b100101: "VXI",
    0b101000: "VXI", 0b101001: "VXI",
}
INT_M_OPS = [0b100100, 0b100101, 0b100110, 0b100111, 0b101001, 0b101011, 0b101101, 0b101111]
WIDE_ADD_OPS = list(range(0b110000, 0b111000))
WIDE_MUL_OPS = [0b111000, 0b111010, 0b111011, 0b111100, 0b111101, 0b111110, 0b111111]
FMA_OPS = [0b000000, 0b000010, 0b100111, 0b100100] + list(range(0b101000, 0b110000))
FP_MISC_OPS = [0b000100, 0b000110, 0b001000, 0b001001, 0b001010, 0b010111,
               0b011000, 0b011001, 0b011011, 0b011100, 0b011101, 0b011111]
CVT_VS1 = [0b00000, 0b00001, 0b00010, 0b00011, 0b00110, 0b00111, 0b11101, 0b01101]


def replicate(scalar, sew):
    width = 8 << sew
    return pack([scalar] * (4 >> sew), width)


def near(rng, target):
    """An FP32 pattern a few units in the last place from a positive Fraction."""
    bits = to_f32(target)
    return max(1, bits + rng.randrange(-3, 4))


def edge_operands(rng):
    """FP32 operands whose exact result lies near 2^-126, near the largest finite
    number or across the subnormal range, with a subnormal factor in some cases."""
    kind = rng.randrange(4)
    if kind == 0:
        a = rand_f32(rng) & 0x7FFFFFFF
        a = (a & 0x807FFFFF) | (rng.randrange(60, 190) << 23)
        b = near(rng, Fraction(2) ** -126 / value(a))
    elif kind == 1:
        a = (rng.randrange(160, 254) << 23) | rng.randrange(1 << 23)
        b = near(rng, Fraction(2) ** 128 / value(a))
    elif kind == 2:
        a = rng.randrange(1, 1 << 23)
        b = (rng.randrange(100, 254) << 23) | rng.randrange(1 << 23)
    else:
        a = (rng.randrange(1, 40) << 23) | rng.randrange(1 << 23)
        b = (rng.randrange(60, 120) << 23) | rng.randrange(1 << 23)
    if rng.randrange(2):
        a, b = b, a
    a |= rng.randrange(2) << 31
    b |= rng.randrange(2) << 31
    prod = value(a) * value(b)
    pick = rng.randrange(4)
    if pick == 0:
        c = rng.randrange(2) << 31
    elif pick == 1:
        c = to_f32(-prod) if prod != 0 else 0
        c = (c ^ rng.randrange(1 << rng.randrange(1, 8))) if c & 0x7FFFFFFF else c
    elif pick == 2:
        c = (rng.randrange(2) << 31) | rng.randrange(1, 1 << 24)
    else:
        c = to_f32(-prod / 2) if prod != 0 else 0
    return a, b, c


def make_vector(rng):
    group = rng.choices(["int", "intm", "wadd", "wmul", "fma", "edge", "bf16", "fpmisc", "cvt"],
                        weights=[14, 8, 5, 5, 30, 12, 8, 10, 10])[0]
    mask = rng.randrange(16)
    active = rng.randrange(16)
    frm = rng.choice([RNE, RTZ, RDN, RUP, RMM])
    vs1 = rng.randrange(32)
    c = rand_int(rng)
    if group == "int":
        f6 = rng.choice(sorted(INT_I_OPS))
        form = rng.choice(INT_I_OPS[f6])
        f3 = {"V": OPIVV, "X": OPIVX, "I": OPIVI}[form]
        sew = rng.randrange(3)
        a, b = rand_int(rng), rand_int(rng)
        if form == "X":
            a = replicate(a & ((1 << (8 << sew)) - 1), sew)
        if form == "I":
            imm = rng.randrange(32)
            a = replicate(sext(imm, 5) & ((1 << (8 << sew)) - 1), sew)
        if rng.randrange(4) == 0:
            a = b
        result, cmp, check = int_model(f6, f3, sew, a, b, c, mask)
        return dict(funct6=f6, funct3=f3, vs1=vs1, sew=sew, frm=frm, opa=a, opb=b, opc=c,
                    mask=mask, active=active, result=result, cmp=cmp, flags=0, check=check)
    if group in ("intm", "wadd", "wmul"):
        f6 = rng.choice({"intm": INT_M_OPS, "wadd": WIDE_ADD_OPS, "wmul": WIDE_MUL_OPS}[group])
        f3 = rng.choice([OPMVV, OPMVX])
        if f6 == 0b111110:
            f3 = OPMVX
        sew = rng.randrange(3) if group == "intm" else rng.randrange(2)
        a, b = rand_int(rng), rand_int(rng)
        result, cmp, check = int_model(f6, f3, sew, a, b, c, mask)
        return dict(funct6=f6, funct3=f3, vs1=vs1, sew=sew, frm=frm, opa=a, opb=b, opc=c,
                    mask=mask, active=active, result=result, cmp=cmp, flags=0, check=check)
    sew = 2
    if group == "fma":
        f6 = rng.choice(FMA_OPS)
        f3 = OPFVF if f6 == 0b100111 else rng.choice([OPFVV, OPFVF])
        a = rand_f32(rng)
        b = rand_f32(rng)
        c = rand_f32(rng)
        if rng.randrange(3) == 0 and not (is_nan(a) or is_nan(b) or is_inf(a) or is_inf(b)):
            # addend close to minus the product, for cancellation
            prod = value(a) * value(b)
            target = to_f32(-prod) if prod != 0 else rand_f32(rng)
            target ^= rng.randrange(4)
            if f6 in (0b000000, 0b000010, 0b100111):
                a = to_f32(-value(b)) ^ rng.randrange(4) if not (is_nan(b) or is_inf(b)) else a
            elif 0b101000 <= f6 < 0b101100:
                c, b = b, target
            else:
                c = target
        if rng.randrange(6) == 0:
            # tiny products and subnormal sums
            a = (rng.randrange(2) << 31) | (rng.randrange(1, 80) << 23) | rng.randrange(1 << 23)
            b = (rng.randrange(2) << 31) | (rng.randrange(0, 80) << 23) | rng.randrange(1 << 23)
        if rng.randrange(8) == 0:
            # large products for overflow
            a = (rng.randrange(2) << 31) | (rng.randrange(190, 255) << 23) | rng.randrange(1 << 23)
            b = (rng.randrange(2) << 31) | (rng.randrange(190, 255) << 23) | rng.randrange(1 << 23)
    elif group == "edge":
        f6 = rng.choice([0b101100, 0b101101, 0b101110, 0b101111, 0b100100])
        f3 = OPFVV
        a, b, c = edge_operands(rng)
    elif group == "bf16":
        f6 = 0b111011
        f3 = rng.choice([OPFVV, OPFVF])
        sew = 1
        a = rand_f32(rng) >> 16 | (rng.randrange(1 << 16) << 16)
        b = rand_f32(rng) >> 16 | (rng.randrange(1 << 16) << 16)
        c = rand_f32(rng)
        if rng.randrange(3) == 0 and not any(is_nan(x << 16) or is_inf(x << 16) for x in (a & 0xFFFF, b & 0xFFFF)):
            prod = value((a & 0xFFFF) << 16) * value((b & 0xFFFF) << 16)
            if prod != 0:
                c = to_f32(-prod) ^ rng.randrange(1 << rng.randrange(1, 12))
    elif group == "fpmisc":
        f6 = rng.choice(FP_MISC_OPS)
        f3 = OPFVF if f6 in (0b011101, 0b011111, 0b010111) else rng.choice([OPFVV, OPFVF])
        b = rand_f32(rng)
        a = rand_f32(rng, near=b if rng.randrange(2) else None)
        if rng.randrange(6) == 0:
            a = b
    else:
        f6 = 0b010010
        f3 = OPFVV
        vs1 = rng.choice(CVT_VS1)
        if vs1 in (0b00010, 0b00011):
            b = rand_int(rng)
        elif vs1 == 0b01101:
            sew = 1
            b = rand_f32(rng) >> 16 | (rng.randrange(1 << 16) << 16)
        elif vs1 == 0b11101:
            sew = 1
            b = rand_f32(rng)
        else:
            b = rand_f32(rng)
            if rng.randrange(2):
                b = (rng.randrange(2) << 31) | (rng.randrange(120, 162) << 23) | rng.randrange(1 << 23)
            if rng.randrange(3) == 0:
                edge = rng.choice([0x4F000000, 0x4F800000, 0xCF000000, 0x3F000000, 0xBF000000, 0x3FC00000])
                b = edge + rng.randrange(-2, 3)
        if vs1 == 0b11101 and rng.randrange(2):
            b = rng.choice([0x7F7F8000, 0x00800000, 0x00400000, 0x007F8000, 0x80FF8000]) + rng.randrange(-0x100, 0x100)
            b |= rng.randrange(2) << 31
        a = rand_int(rng)
    result, cmp, flags, check = fp_model(f6, vs1, frm, a, b, c, mask)
    return dict(funct6=f6, funct3=f3, vs1=vs1, sew=sew, frm=frm, opa=a, opb=b, opc=c,
                mask=mask, active=active, result=result, cmp=cmp,
                flags=flags if active & 1 else 0, check=check)


def directed():
    """A few fixed cases worked by hand."""
    cases = []
    # 1.0 + 2^-24 in every rounding mode, and a subnormal cancellation
    for frm in range(5):
        cases.append((0b000000, OPFVV, 0, 2, frm, 0x33800000, 0x3F800000, 0))
        cases.append((0b101100, OPFVV, 0, 2, frm, 0x4E800000, 0x00000001, 0x85FFFFFF))
        cases.append((0b100100, OPFVV, 0, 2, frm, 0x7F000000, 0x40000000, 0))
        cases.append((0b100100, OPFVV, 0, 2, frm, 0x00800000, 0x3EFFFFFF, 0))
        cases.append((0b100100, OPFVV, 0, 2, frm, 0x00800000, 0xBF7FFFFF, 0))
        cases.append((0b000010, OPFVV, 0, 2, frm, 0x3F800000, 0x3F800000, 0))
        cases.append((0b010010, OPFVV, 0b11101, 1, frm, 0, 0x007FFFFF, 0))
        cases.append((0b010010, OPFVV, 0b11101, 1, frm, 0, 0x7F7FFFFF, 0))
        cases.append((0b010010, OPFVV, 0b00001, 2, frm, 0, 0xCF000000, 0))
        cases.append((0b010010, OPFVV, 0b00000, 2, frm, 0, 0xBF000000, 0))
        cases.append((0b010010, OPFVV, 0b00011, 2, frm, 0, 0x80000001, 0))
    # products just around 2^-126, where tininess after rounding matters
    rng = random.Random(126)
    for _ in range(80):
        a = (rng.randrange(100, 150) << 23) | rng.randrange(1 << 23)
        base = to_f32(Fraction(2) ** -126 / value(a))
        for step in (-2, -1, 0, 1, 2):
            for frm in range(5):
                sign = rng.randrange(2) << 31
                cases.append((0b100100, OPFVV, 0, 2, frm, a | sign, base + step, 0))
    out = []
    for f6, f3, vs1, sew, frm, a, b, c in cases:
        result, cmp, flags, check = fp_model(f6, vs1, frm, a, b, c, 0)
        out.append(dict(funct6=f6, funct3=f3, vs1=vs1, sew=sew, frm=frm, opa=a, opb=b, opc=c,
                        mask=0, active=1, result=result, cmp=cmp, flags=flags, check=check))
    return out


def line(vector):
    word = 0
    for name, bits in FIELDS:
        word = (word << bits) | (vector[name] & ((1 << bits) - 1))
    width = sum(bits for _, bits in FIELDS)
    return f"{word:0{width // 4}x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("output")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    vectors = directed() + [make_vector(rng) for _ in range(args.count)]
    with open(args.output, "w") as f:
        for v in vectors:
            f.write(line(v) + "\n")
        f.write("f" * (sum(bits for _, bits in FIELDS) // 4) + "\n")


if __name__ == "__main__":
    main()
