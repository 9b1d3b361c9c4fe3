#!/usr/bin/env python3
"""Check fparith against numpy float32 and float64 where the rounding rules coincide with IEEE.

The two differ only at subnormals, so random operands stay well inside the
normal range. Directed cases cover the rules that IEEE does not give.
"""

import math
import sys

import numpy as np

import fparith as fp

COUNT = 20000


def float32_bits(values):
    return [int(v) for v in np.asarray(values, dtype=np.float32).view(np.uint32)]


def bits_float32(bits):
    return float(np.array([bits], dtype=np.uint32).view(np.float32)[0])


def random_float32(rng, count, exponent_range):
    mantissa = rng.uniform(1.0, 2.0, count)
    exponent = rng.integers(-exponent_range, exponent_range + 1, count)
    sign = rng.choice([-1.0, 1.0], count)
    return float32_bits(sign * np.ldexp(mantissa, exponent))


def random_bf16(rng, count, exponent_range):
    return [fp.bf16_of(bits) for bits in random_float32(rng, count, exponent_range)]


def reference_bf16(value):
    """Round a float64 to the nearest BF16 (half to even) with Python's round."""
    if value == 0.0:
        return 0x8000 if math.copysign(1.0, value) < 0 else 0
    mantissa, exponent = math.frexp(value)
    rounded = round(mantissa * 256.0) / 256.0
    return float32_bits([math.ldexp(rounded, exponent)])[0] >> 16


def check(name, got, expected, failures):
    bad = [(g, e) for g, e in zip(got, expected) if g != e]
    print(f"{name}: {len(got)} cases, {len(bad)} mismatches")
    for g, e in bad[:3]:
        print(f"  got {g:#010x} expected {e:#010x}")
    if bad:
        failures.append(name)


def random_checks(rng, failures):
    a = random_float32(rng, COUNT, 40)
    b = random_float32(rng, COUNT, 40)
    near = [x ^ int(rng.integers(0, 1 << 8)) ^ 0x80000000 for x in a]
    expected = float32_bits(np.array(a, np.uint32).view(np.float32) + np.array(b, np.uint32).view(np.float32))
    check("fp32_add", [fp.fp32_add(x, y) for x, y in zip(a, b)], expected, failures)
    expected = float32_bits(np.array(a, np.uint32).view(np.float32) + np.array(near, np.uint32).view(np.float32))
    check("fp32_add cancellation", [fp.fp32_add(x, y) for x, y in zip(a, near)], expected, failures)

    p = random_bf16(rng, COUNT, 60)
    q = random_bf16(rng, COUNT, 60)
    expected = float32_bits(np.array([x << 16 for x in p], np.uint32).view(np.float32)
                            * np.array([y << 16 for y in q], np.uint32).view(np.float32))
    check("bf16_mul", [fp.bf16_mul(x, y) for x, y in zip(p, q)], expected, failures)

    expected = [reference_bf16(bits_float32(x)) for x in a]
    check("bf16_of", [fp.bf16_of(x) for x in a], expected, failures)

    expected = [reference_bf16(bits_float32(x) * bits_float32(y)) for x, y in zip(a, b)]
    check("mul_round_bf16", [fp.mul_round_bf16(x, y) for x, y in zip(a, b)], expected, failures)


def directed_checks(failures):
    minimum = 0x00800000
    cases = [
        ("+x + -x", fp.fp32_add(0x3F800000, 0xBF800000), 0x00000000),
        ("-0 + -0", fp.fp32_add(0x80000000, 0x80000000), 0x80000000),
        ("+0 + -0", fp.fp32_add(0x00000000, 0x80000000), 0x00000000),
        ("inf - inf", fp.fp32_add(0x7F800000, 0xFF800000), fp.NAN32),
        ("nan + 1", fp.fp32_add(0x7FA00001, 0x3F800000), fp.NAN32),
        ("subnormal + 0", fp.fp32_add(0x00000001, 0x80000000), 0x00000000),
        ("-subnormal + -0", fp.fp32_add(0x80000001, 0x80000000), 0x80000000),
        ("ftz difference", fp.fp32_add(0x00800001, 0x80800000), 0x00000000),
        ("subnormal operand", fp.fp32_add(minimum, 0x807FFFFF), minimum),
        ("overflow", fp.fp32_add(0x7F7FFFFF, 0x7F7FFFFF), 0x7F800000),
        ("0 x inf", fp.bf16_mul(0x0000, 0xFF80), fp.NAN32),
        ("-0 x 3", fp.bf16_mul(0x8000, 0x4040), 0x80000000),
        ("subnormal x 1", fp.bf16_mul(0x8001, 0x3F80), 0x80000000),
        ("product below range", fp.bf16_mul(0x2000, 0x1F80), 0x00000000),
        ("product above range", fp.bf16_mul(0x7F00, 0x7F00), 0x7F800000),
        ("bf16 of max", fp.bf16_of(0x7F7FFFFF), 0x7F80),
        ("bf16 of nan", fp.bf16_of(0xFFC12345), fp.NAN16),
        ("bf16 tie to even", fp.bf16_of(0x3F808000), 0x3F80),
        ("bf16 tie up", fp.bf16_of(0x3F818000), 0x3F82),
        ("round near minimum", fp.mul_round_bf16(0x00800001, fp.ONE32), 0x0080),
        ("ftz before rounding", fp.mul_round_bf16(minimum, 0x3F7FFFFF), 0x0000),
        ("silu of 0", fp.silu_unit(0x00000000, fp.ONE32, False), (0x0000, 0x3F00)),
        ("silu of -0", fp.silu_unit(0x80000000, fp.ONE32, False), (0x8000, 0x3F00)),
        ("silu masked nan", fp.silu_unit(fp.NAN32, fp.ONE32, True), (0, 0)),
        ("silu nan", fp.silu_unit(fp.NAN32, fp.ONE32, False), (fp.NAN16, fp.NAN16)),
        ("silu of 8", fp.silu_unit(0x41000000, 0x3E800000, False), (0x4000, 0x3E80)),
        ("silu of -8", fp.silu_unit(0xC1000000, fp.ONE32, False)[0] != 0, True),
        ("silu below -8", fp.silu_unit(0xC1010000, fp.ONE32, False), (0, 0)),
        ("silu of +inf", fp.silu_unit(0x7F800000, 0x3C800000, False), (0x7F80, 0x3C80)),
        ("silu of -inf", fp.silu_unit(0xFF800000, fp.ONE32, False), (0, 0)),
        ("ds masked", fp.ds_mul(fp.NAN32, 0x3F80, True), 0),
    ]
    bad = [(name, got, expected) for name, got, expected in cases if got != expected]
    print(f"directed: {len(cases)} cases, {len(bad)} mismatches")
    for name, got, expected in bad:
        print(f"  {name}: got {got} expected {expected}")
    if bad:
        failures.append("directed")


def silu_accuracy(rng, failures):
    worst = 0.0
    for s in random_bf16(rng, 4000, 3):
        value = bits_float32(s << 16)
        if abs(value) >= 8.0:
            continue
        p, d = fp.silu_unit(s << 16, fp.ONE32, False)
        sigmoid = 1.0 / (1.0 + math.exp(-value))
        derivative = sigmoid * (1.0 + value * (1.0 - sigmoid))
        scale = max(1.0, abs(value))
        worst = max(worst, abs(bits_float32(p << 16) - value * sigmoid) / scale, abs(bits_float32(d << 16) - derivative))
    print(f"silu: largest error {worst:.5f} against float64, relative above 1")
    if worst > 0.01:
        failures.append("silu")


def main():
    rng = np.random.default_rng(7)
    failures = []
    random_checks(rng, failures)
    directed_checks(failures)
    silu_accuracy(rng, failures)
    if failures:
        print("FAIL: " + ", ".join(failures))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
