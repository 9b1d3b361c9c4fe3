"""Bit-exact BF16 and FP32 arithmetic of the datapath, on integer bit patterns."""

from gen_tables import silu_tables

ZERO, NUMBER, INFINITY, NAN = range(4)

NAN32 = 0x7FC00000
NAN16 = 0x7FC0
ONE32 = 0x3F800000
MIN_EXPONENT = -126
MAX_EXPONENT = 127

SIG_BASE, SIG_SLOPE, DSL_BASE, DSL_SLOPE = silu_tables()


def decode(bits, fraction_bits):
    """Return (kind, sign, significand, exponent), value = significand * 2^exponent."""
    sign = bits >> (fraction_bits + 8) & 1
    biased = bits >> fraction_bits & 0xFF
    fraction = bits & ((1 << fraction_bits) - 1)
    if biased == 0xFF:
        return (NAN if fraction else INFINITY), sign, 0, 0
    if biased == 0:
        return ZERO, sign, 0, 0
    return NUMBER, sign, fraction | (1 << fraction_bits), biased - 127 - fraction_bits


def encode(sign, significand, exponent, fraction_bits):
    """Round sign * significand * 2^exponent (significand > 0) into the format."""
    sign_bit = sign << (fraction_bits + 8)
    length = significand.bit_length()
    top = length - 1 + exponent
    if top < MIN_EXPONENT:
        return sign_bit

    shift = length - fraction_bits - 1
    if shift > 0:
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept >> (fraction_bits + 1):
                kept >>= 1
                top += 1
    else:
        kept = significand << -shift

    if top > MAX_EXPONENT:
        return sign_bit | (0xFF << fraction_bits)
    return sign_bit | ((top + 127) << fraction_bits) | (kept & ((1 << fraction_bits) - 1))


def _infinity(sign, fraction_bits):
    return (sign << (fraction_bits + 8)) | (0xFF << fraction_bits)


def _multiply(a, a_bits, b, b_bits, out_bits):
    kind_a, sign_a, man_a, exp_a = decode(a, a_bits)
    kind_b, sign_b, man_b, exp_b = decode(b, b_bits)
    sign = sign_a ^ sign_b
    if kind_a == NAN or kind_b == NAN:
        return NAN32 if out_bits == 23 else NAN16
    if kind_a == INFINITY or kind_b == INFINITY:
        if kind_a == ZERO or kind_b == ZERO:
            return NAN32 if out_bits == 23 else NAN16
        return _infinity(sign, out_bits)
    if kind_a == ZERO or kind_b == ZERO:
        return sign << (out_bits + 8)
    return encode(sign, man_a * man_b, exp_a + exp_b, out_bits)


def bf16_mul(a, b):
    """BF16 x BF16 -> FP32, exact inside the normal range."""
    exp_a = a >> 7 & 0xFF
    exp_b = b >> 7 & 0xFF
    if not (0 < exp_a < 0xFF and 0 < exp_b < 0xFF):
        return _multiply(a, 7, b, 7, 23)

    sign = ((a ^ b) & 0x8000) << 16
    product = ((a & 0x7F) | 0x80) * ((b & 0x7F) | 0x80)
    biased = exp_a + exp_b - 127
    if product >> 15:
        biased += 1
        fraction = (product << 8) & 0x7FFFFF
    else:
        fraction = (product << 9) & 0x7FFFFF
    if biased <= 0:
        return sign
    if biased >= 0xFF:
        return sign | 0x7F800000
    return sign | (biased << 23) | fraction


def mul_round_bf16(a, b):
    """FP32 x FP32 -> BF16, exact product rounded once."""
    return _multiply(a, 23, b, 23, 7)


def fp32_add(a, b):
    exp_a = a >> 23 & 0xFF
    exp_b = b >> 23 & 0xFF
    if exp_a == 0xFF or exp_b == 0xFF:
        return _add_special(a, b)
    if exp_a == 0:
        return (a & b & 0x80000000) if exp_b == 0 else b
    if exp_b == 0:
        return a

    if exp_a < exp_b:
        a, b, exp_a, exp_b = b, a, exp_b, exp_a
    shift = exp_a - exp_b
    # an addend below a quarter of the larger one's ulp can never change it
    if shift > 25:
        return a
    larger = ((a & 0x7FFFFF) | 0x800000) << shift
    smaller = (b & 0x7FFFFF) | 0x800000
    sign = a >> 31
    total = larger - smaller if (a ^ b) >> 31 else larger + smaller
    if total == 0:
        return 0
    if total < 0:
        return encode(sign ^ 1, -total, exp_b - 150, 23)
    return encode(sign, total, exp_b - 150, 23)


def _add_special(a, b):
    kind_a, sign_a, _, _ = decode(a, 23)
    kind_b, sign_b, _, _ = decode(b, 23)
    if kind_a == NAN or kind_b == NAN:
        return NAN32
    if kind_a == INFINITY and kind_b == INFINITY and sign_a != sign_b:
        return NAN32
    if kind_a == INFINITY:
        return _infinity(sign_a, 23)
    return _infinity(sign_b, 23)


def bf16_of(x):
    """FP32 -> BF16."""
    kind, sign, significand, exponent = decode(x, 23)
    if kind == NAN:
        return NAN16
    if kind == INFINITY:
        return _infinity(sign, 7)
    if kind == ZERO:
        return sign << 15
    return encode(sign, significand, exponent, 7)


def widen(x16):
    """BF16 -> FP32 bit pattern."""
    return x16 << 16


def silu_slope(s16):
    """Table lookup of a finite BF16 s in [-8, 8): (sig_fx, dsl_fx), 16 fraction bits."""
    kind, sign, significand, exponent = decode(s16, 7)
    scaled = 0
    if kind == NUMBER:
        shift = exponent + 12
        if shift >= 0:
            scaled = significand << shift
        elif sign:
            scaled = (significand + (1 << -shift) - 1) >> -shift
        else:
            scaled = significand >> -shift
    fixed = (-scaled if sign else scaled) + 32768
    assert 0 <= fixed < 65536
    index = fixed >> 10
    fraction = fixed & 1023
    sig_fx = SIG_BASE[index] + ((SIG_SLOPE[index] * fraction) >> 10)
    dsl_fx = DSL_BASE[index] + ((DSL_SLOPE[index] * fraction) >> 10)
    return sig_fx, dsl_fx


def _fixed_to_fp32(value):
    if value == 0:
        return 0
    if value < 0:
        return encode(1, -value, -16, 23)
    return encode(0, value, -16, 23)


def silu_unit(s32, inv_n, mask):
    """SiLU unit: FP32 dot product S -> (P, D) as BF16, P = SiLU(S)/N, D = SiLU'(S)/N."""
    if mask:
        return 0, 0
    s16 = bf16_of(s32)
    kind, sign, significand, exponent = decode(s16, 7)
    if kind == NAN:
        return NAN16, NAN16
    large = kind == INFINITY or (kind == NUMBER and _magnitude_above(significand, exponent, 8, strict=sign == 1))
    if large and sign:
        return 0, 0
    if large:
        silu = widen(s16)
        dsl = ONE32
    else:
        sig_fx, dsl_fx = silu_slope(s16)
        if kind == ZERO or sig_fx == 0:
            silu = sign << 31
        else:
            silu = encode(sign, significand * sig_fx, exponent - 16, 23)
        dsl = _fixed_to_fp32(dsl_fx)
    return mul_round_bf16(silu, inv_n), mul_round_bf16(dsl, inv_n)


def _magnitude_above(significand, exponent, bound, strict):
    """Compare significand * 2^exponent with an integer bound, exactly."""
    if exponent >= 0:
        left, right = significand << exponent, bound
    else:
        left, right = significand, bound << -exponent
    return left > right if strict else left >= right


def ds_mul(dp32, d16, mask):
    """dS = dP x D rounded once to BF16; masked pairs give +0."""
    if mask:
        return 0
    return mul_round_bf16(dp32, widen(d16))
