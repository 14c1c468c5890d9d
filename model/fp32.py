"""Exact FP32 and BF16 arithmetic with RISC-V rounding, NaN and flag rules."""

from fractions import Fraction

RNE, RTZ, RDN, RUP, RMM = range(5)

NV = 0x10
DZ = 0x08
OF = 0x04
UF = 0x02
NX = 0x01

CANONICAL_NAN = 0x7FC00000
BF16_CANONICAL_NAN = 0x7FC0


class Format:
    def __init__(self, exponent_bits, fraction_bits):
        self.exponent_bits = exponent_bits
        self.fraction_bits = fraction_bits
        self.bias = (1 << (exponent_bits - 1)) - 1
        self.emin = 1 - self.bias
        self.emax = self.bias
        self.width = 1 + exponent_bits + fraction_bits
        self.exponent_mask = (1 << exponent_bits) - 1
        self.fraction_mask = (1 << fraction_bits) - 1


FP32 = Format(8, 23)
BF16 = Format(8, 7)


def fields(bits, fmt=FP32):
    sign = (bits >> (fmt.width - 1)) & 1
    exponent = (bits >> fmt.fraction_bits) & fmt.exponent_mask
    fraction = bits & fmt.fraction_mask
    return sign, exponent, fraction


def is_nan(bits, fmt=FP32):
    _, exponent, fraction = fields(bits, fmt)
    return exponent == fmt.exponent_mask and fraction != 0


def is_snan(bits, fmt=FP32):
    return is_nan(bits, fmt) and not (bits >> (fmt.fraction_bits - 1)) & 1


def is_inf(bits, fmt=FP32):
    _, exponent, fraction = fields(bits, fmt)
    return exponent == fmt.exponent_mask and fraction == 0


def is_zero(bits, fmt=FP32):
    return bits & ((1 << (fmt.width - 1)) - 1) == 0


def sign_of(bits, fmt=FP32):
    return (bits >> (fmt.width - 1)) & 1


def value(bits, fmt=FP32):
    """Exact value of a finite encoding as a Fraction (zero keeps no sign)."""
    sign, exponent, fraction = fields(bits, fmt)
    if exponent == 0:
        magnitude = Fraction(fraction) * Fraction(2) ** (fmt.emin - fmt.fraction_bits)
    else:
        magnitude = Fraction(fraction | (1 << fmt.fraction_bits)) * Fraction(2) ** (exponent - fmt.bias - fmt.fraction_bits)
    return -magnitude if sign else magnitude


def infinity(sign, fmt=FP32):
    return (sign << (fmt.width - 1)) | (fmt.exponent_mask << fmt.fraction_bits)


def largest(sign, fmt=FP32):
    return (sign << (fmt.width - 1)) | ((fmt.exponent_mask - 1) << fmt.fraction_bits) | fmt.fraction_mask


def zero(sign, fmt=FP32):
    return sign << (fmt.width - 1)


def _floor_log2(q):
    exponent = q.numerator.bit_length() - q.denominator.bit_length()
    if Fraction(2) ** exponent > q:
        exponent -= 1
    elif Fraction(2) ** (exponent + 1) <= q:
        exponent += 1
    return exponent


def _round_integer(t, sign, rm):
    """Round a non-negative Fraction t to an integer; returns (integer, inexact)."""
    whole = t.numerator // t.denominator
    rest = t - whole
    if rest == 0:
        return whole, False
    half = Fraction(1, 2)
    if rm == RNE:
        up = rest > half or (rest == half and whole & 1)
    elif rm == RTZ:
        up = False
    elif rm == RDN:
        up = bool(sign)
    elif rm == RUP:
        up = not sign
    elif rm == RMM:
        up = rest >= half
    else:
        raise ValueError("rounding mode %d" % rm)
    return whole + (1 if up else 0), True


def round_value(x, rm, fmt=FP32, zero_sign=0):
    """Round an exact Fraction to fmt; returns (bits, flags). Tininess is after rounding."""
    if x == 0:
        return zero(zero_sign, fmt), 0
    sign = 1 if x < 0 else 0
    q = -x if sign else x
    p = fmt.fraction_bits
    exponent = _floor_log2(q)
    flags = 0

    # tininess on the result rounded with an unbounded exponent
    tiny = False
    if exponent < fmt.emin:
        unbounded, _ = _round_integer(q * Fraction(2) ** (p - exponent), sign, rm)
        tiny = not (unbounded == 1 << (p + 1) and exponent == fmt.emin - 1)

    if exponent < fmt.emin:
        scaled, inexact = _round_integer(q * Fraction(2) ** (p - fmt.emin), sign, rm)
        if inexact:
            flags |= NX
            if tiny:
                flags |= UF
        if scaled >= 1 << p:
            return (sign << (fmt.width - 1)) | (1 << p) | (scaled - (1 << p)), flags
        return (sign << (fmt.width - 1)) | scaled, flags

    scaled, inexact = _round_integer(q * Fraction(2) ** (p - exponent), sign, rm)
    if scaled == 1 << (p + 1):
        scaled >>= 1
        exponent += 1
    if inexact:
        flags |= NX
    if exponent > fmt.emax:
        flags |= OF | NX
        if rm == RTZ or (rm == RDN and not sign) or (rm == RUP and sign):
            return largest(sign, fmt), flags
        return infinity(sign, fmt), flags
    biased = exponent + fmt.bias
    return (sign << (fmt.width - 1)) | (biased << p) | (scaled & fmt.fraction_mask), flags


def _exact_zero_sign(rm):
    return 1 if rm == RDN else 0


def add(a, b, rm):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN, NV if (is_snan(a) or is_snan(b)) else 0
    if is_inf(a) or is_inf(b):
        if is_inf(a) and is_inf(b) and sign_of(a) != sign_of(b):
            return CANONICAL_NAN, NV
        return (a if is_inf(a) else b), 0
    if is_zero(a) and is_zero(b):
        if sign_of(a) == sign_of(b):
            return a, 0
        return zero(_exact_zero_sign(rm)), 0
    return round_value(value(a) + value(b), rm, zero_sign=_exact_zero_sign(rm))


def negate(a):
    return a ^ 0x80000000


def sub(a, b, rm):
    if is_nan(b):
        return add(a, b, rm)
    return add(a, negate(b), rm)


def mul(a, b, rm):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN, NV if (is_snan(a) or is_snan(b)) else 0
    sign = sign_of(a) ^ sign_of(b)
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN, NV
        return infinity(sign), 0
    if is_zero(a) or is_zero(b):
        return zero(sign), 0
    return round_value(value(a) * value(b), rm)


def fma(a, b, c, rm, negate_product=False, negate_addend=False, fmt_ab=FP32):
    """(+-a*b) + (+-c), one rounding to FP32. a and b may be BF16 encodings (fmt_ab)."""
    invalid = is_snan(a, fmt_ab) or is_snan(b, fmt_ab) or is_snan(c)
    product_inf = is_inf(a, fmt_ab) or is_inf(b, fmt_ab)
    product_zero = is_zero(a, fmt_ab) or is_zero(b, fmt_ab)
    nan_in = is_nan(a, fmt_ab) or is_nan(b, fmt_ab) or is_nan(c)
    if product_inf and product_zero and not (is_nan(a, fmt_ab) or is_nan(b, fmt_ab)):
        return CANONICAL_NAN, NV
    if nan_in:
        return CANONICAL_NAN, NV if invalid else 0
    product_sign = sign_of(a, fmt_ab) ^ sign_of(b, fmt_ab) ^ (1 if negate_product else 0)
    addend_sign = sign_of(c) ^ (1 if negate_addend else 0)
    if product_inf:
        if is_inf(c) and addend_sign != product_sign:
            return CANONICAL_NAN, NV
        return infinity(product_sign), 0
    if is_inf(c):
        return infinity(addend_sign), 0
    if product_zero and is_zero(c):
        if product_sign == addend_sign:
            return zero(product_sign), 0
        return zero(_exact_zero_sign(rm)), 0
    product = value(a, fmt_ab) * value(b, fmt_ab)
    if negate_product:
        product = -product
    addend = value(c)
    if negate_addend:
        addend = -addend
    total = product + addend
    if total == 0 and product_zero:
        return zero(addend_sign), 0
    return round_value(total, rm, zero_sign=_exact_zero_sign(rm))


def _ordered_less(a, b):
    if is_zero(a) and is_zero(b):
        return sign_of(a) and not sign_of(b)
    return value(a) < value(b)


def minmax(a, b, want_max):
    flags = NV if (is_snan(a) or is_snan(b)) else 0
    if is_nan(a) and is_nan(b):
        return CANONICAL_NAN, flags
    if is_nan(a):
        return b, flags
    if is_nan(b):
        return a, flags
    a_less = _ordered_less(a, b)
    if want_max:
        return (b if a_less else a), flags
    return (a if a_less else b), flags


def compare(a, b, kind):
    """kind: eq, ne, lt, le, gt, ge; returns (bool, flags). eq and ne are quiet."""
    if is_nan(a) or is_nan(b):
        if kind in ("eq", "ne"):
            flags = NV if (is_snan(a) or is_snan(b)) else 0
        else:
            flags = NV
        return kind == "ne", flags
    if is_zero(a) and is_zero(b):
        va = vb = Fraction(0)
    else:
        va, vb = value(a), value(b)
    result = {"eq": va == vb, "ne": va != vb, "lt": va < vb, "le": va <= vb,
              "gt": va > vb, "ge": va >= vb}[kind]
    return result, 0


def to_int(a, rm, signed):
    """FP32 to a 32-bit integer with saturation."""
    low, high = (-(1 << 31), (1 << 31) - 1) if signed else (0, (1 << 32) - 1)
    if is_nan(a):
        return high & 0xFFFFFFFF, NV
    if is_inf(a):
        return (low if sign_of(a) else high) & 0xFFFFFFFF, NV
    if is_zero(a):
        return 0, 0
    x = value(a)
    sign = 1 if x < 0 else 0
    magnitude, inexact = _round_integer(-x if sign else x, sign, rm)
    result = -magnitude if sign else magnitude
    if result < low or result > high:
        return (low if sign else high) & 0xFFFFFFFF, NV
    return result & 0xFFFFFFFF, NX if inexact else 0


def from_int(x, rm, signed):
    x &= 0xFFFFFFFF
    if signed and x >> 31:
        x -= 1 << 32
    return round_value(Fraction(x), rm)


def bf16_to_fp32(h):
    if is_nan(h, BF16):
        return CANONICAL_NAN, NV if is_snan(h, BF16) else 0
    return h << 16, 0


def fp32_to_bf16(a, rm):
    if is_nan(a):
        return BF16_CANONICAL_NAN, NV if is_snan(a) else 0
    if is_inf(a):
        return a >> 16, 0
    if is_zero(a):
        return a >> 16, 0
    return round_value(value(a), rm, fmt=BF16)


def sign_inject(a, b, mode):
    if mode == 0:
        sign = b & 0x80000000
    elif mode == 1:
        sign = (b ^ 0x80000000) & 0x80000000
    else:
        sign = (a ^ b) & 0x80000000
    return (a & 0x7FFFFFFF) | sign
