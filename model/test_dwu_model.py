import math
import random
import struct
from fractions import Fraction

import pytest

import dwu_model as model
from dwu_model import (
    FP32_NAN,
    bf16_to_fp32,
    derivative,
    derivative_trace,
    fp32_add,
    fp32_madd,
    fp32_mul,
    fp32_to_bf16,
    lane_mac,
)


# EXACT REFERENCE
TWO = Fraction(2)
FLOAT_MAX_FRACTION = (2 - TWO ** -23) * TWO ** 127


def floor_log2(value):
    k = value.numerator.bit_length() - value.denominator.bit_length()
    while TWO ** k > value:
        k -= 1
    while TWO ** (k + 1) <= value:
        k += 1
    return k


def reference_round(value, negative_zero=False, bits=24):
    """Round an exact rational the way the specification states."""
    width = 32 if bits == 24 else 16
    sign_bit = 1 << (width - 1)
    if value == 0:
        return sign_bit if negative_zero else 0
    sign = sign_bit if value < 0 else 0
    magnitude = abs(value)
    ulp = TWO ** (floor_log2(magnitude) - bits + 1)
    steps = magnitude / ulp
    whole = steps.numerator // steps.denominator
    rest = steps - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    rounded = whole * ulp
    if rounded >= TWO ** 128:
        return sign | (0xFF << (bits - 1))
    if rounded < TWO ** -126:
        return sign
    exponent = floor_log2(rounded)
    fraction = (rounded / TWO ** exponent - 1) * TWO ** (bits - 1)
    assert fraction.denominator == 1
    return sign | ((exponent + 127) << (bits - 1)) | fraction.numerator


def reference_decode(x):
    """('nan', sign), ('inf', sign) or (value, sign) with subnormals flushed."""
    sign = x >> 31
    biased = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    if biased == 0xFF:
        return ("nan" if fraction else "inf", sign)
    if biased == 0:
        return (Fraction(0), sign)
    value = (1 + Fraction(fraction, 1 << 23)) * TWO ** (biased - 127)
    return (-value if sign else value, sign)


def reference_special(kind, sign):
    if kind == "nan":
        return FP32_NAN
    return (sign << 31) | 0x7F800000


def reference_product(a, b):
    (value_a, sign_a), (value_b, sign_b) = a, b
    sign = sign_a ^ sign_b
    if value_a == "nan" or value_b == "nan":
        return ("nan", 0)
    if value_a == "inf" or value_b == "inf":
        if value_a == 0 or value_b == 0:
            return ("nan", 0)
        return ("inf", sign)
    return (value_a * value_b, sign)


def reference_sum(a, b):
    (value_a, sign_a), (value_b, sign_b) = a, b
    if value_a == "nan" or value_b == "nan":
        return FP32_NAN
    if value_a == "inf" and value_b == "inf":
        return FP32_NAN if sign_a != sign_b else reference_special("inf", sign_a)
    if value_a == "inf":
        return reference_special("inf", sign_a)
    if value_b == "inf":
        return reference_special("inf", sign_b)
    if value_a == 0 and value_b == 0:
        return 0x80000000 if sign_a and sign_b else 0
    return reference_round(value_a + value_b)


def reference_mul(a, b):
    value, sign = reference_product(reference_decode(a), reference_decode(b))
    if value in ("nan", "inf"):
        return reference_special(value, sign)
    return reference_round(value, negative_zero=bool(sign))


def reference_add(a, b):
    return reference_sum(reference_decode(a), reference_decode(b))


def reference_lane_mac(acc, x, c):
    product = reference_product(reference_decode(x << 16), reference_decode(c << 16))
    return reference_sum(product, reference_decode(acc))


def reference_to_bf16(x):
    value, sign = reference_decode(x)
    if value == "nan":
        return 0x7FC0
    if value == "inf":
        return (sign << 15) | 0x7F80
    return reference_round(value, negative_zero=bool(sign), bits=8)


def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bf16(value):
    return fp32(value) >> 16


def as_float(x):
    return struct.unpack("<f", struct.pack("<I", x))[0]


# INPUTS
EDGE_FP32 = [
    0x00000000, 0x80000000,                      # zeros
    0x00000001, 0x807FFFFF, 0x00400000,          # subnormals
    0x00800000, 0x80800000, 0x00800001,          # smallest normals
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000,          # largest
    0x7F800000, 0xFF800000,                      # infinities
    0x7FC00000, 0x7F800001, 0xFFFFFFFF,          # NaNs
    0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF,
    0x33800000, 0x34000000, 0xB3800000,          # half and whole ulp of 1.0
    0x1F800000, 0x20000000, 0x5F800000, 0x60000000,
    0x3EAAAAAB, 0x40490FDB,
]

EDGE_BF16 = [
    0x0000, 0x8000, 0x0001, 0x807F, 0x0080, 0x8080, 0x0081,
    0x7F7F, 0xFF7F, 0x7F80, 0xFF80, 0x7FC0, 0x7F81, 0xFFFF,
    0x3F80, 0xBF80, 0x3F81, 0x3FFF, 0x5F80, 0x1F80, 0x2000, 0x0D80,
]


def random_fp32(generator, exponent_range=(1, 254)):
    sign = generator.getrandbits(1) << 31
    biased = generator.randint(*exponent_range)
    return sign | (biased << 23) | generator.getrandbits(23)


def random_near(generator, other, spread=30):
    biased = (other >> 23) & 0xFF
    biased = min(254, max(1, biased + generator.randint(-spread, spread)))
    return random_fp32(generator, (biased, biased))


def random_pairs(count, seed):
    generator = random.Random(seed)
    pairs = []
    for _ in range(count):
        choice = generator.random()
        a = random_fp32(generator)
        if choice < 0.4:
            b = random_near(generator, a, 3)
        elif choice < 0.6:
            b = random_near(generator, a, 30)
        elif choice < 0.8:
            a = random_fp32(generator, (1, 70))
            b = random_fp32(generator, (1, 70))
        elif choice < 0.9:
            a = random_fp32(generator, (190, 254))
            b = random_fp32(generator, (60, 254))
        else:
            a = generator.getrandbits(32)
            b = generator.getrandbits(32)
        pairs.append((a, b))
    return pairs


def random_bf16(generator):
    choice = generator.random()
    if choice < 0.8:
        biased = generator.randint(90, 165)
    elif choice < 0.95:
        biased = generator.randint(1, 254)
    else:
        return generator.getrandbits(16)
    return (generator.getrandbits(1) << 15) | (biased << 7) | generator.getrandbits(7)


# CONSTANTS
def test_constants_match_their_definitions():
    assert model.A == fp32(2 * math.sqrt(2 / math.pi))
    assert model.B == fp32(1.5957691216057308 * 0.044715)
    assert model.B3 == fp32(3 * 1.5957691216057308 * 0.044715)
    assert model.B3 == fp32_mul(model.B, fp32(3.0))
    assert model.NLOG2E == fp32(-1 / math.log(2))
    assert model.C0 == fp32(1.0)
    assert model.C1 == fp32(math.log(2))
    for i, seed in enumerate(model.T):
        assert seed == reference_round(Fraction(1) / (1 + Fraction(2 * i + 1, 64)))
        assert seed == fp32(1 / (1 + (i + 0.5) / 32))


def test_constants_pinned():
    assert model.A == 0x3FCC422A
    assert model.B == 0x3D922279
    assert model.B3 == 0x3E5B33B6
    assert model.NLOG2E == 0xBFB8AA3B
    assert model.C == [
        0x3F800000, 0x3F317218, 0x3E75FDF0, 0x3D635847,
        0x3C1D955B, 0x3AAEC3FF, 0x39218489,
    ]
    assert model.T[0] == 0x3F7C0FC1
    assert model.T[31] == 0x3F010204


# CONVERSIONS
def test_bf16_to_fp32_exhaustive():
    for h in range(1 << 16):
        value, sign = reference_decode(h << 16)
        if value == "nan":
            expected = FP32_NAN
        elif value == 0:
            expected = sign << 31
        else:
            expected = h << 16
        assert bf16_to_fp32(h) == expected, hex(h)


def bit_rounded_bf16(x):
    if (x & 0x7F800000) == 0x7F800000 and x & 0x7FFFFF:
        return 0x7FC0
    if (x & 0x7F800000) == 0:
        return (x >> 16) & 0x8000
    return (x + 0x7FFF + ((x >> 16) & 1)) >> 16


def test_fp32_to_bf16_dense():
    generator = random.Random(7)
    low_parts = [0x0000, 0x0001, 0x7FFF, 0x8000, 0x8001, 0xFFFF]
    for high in range(1 << 16):
        for low in low_parts:
            x = (high << 16) | low
            assert fp32_to_bf16(x) == bit_rounded_bf16(x), hex(x)
    for _ in range(20000):
        x = generator.getrandbits(32)
        if generator.random() < 0.5:
            x = (x & 0xFFFF0000) | generator.choice(low_parts)
        assert fp32_to_bf16(x) == reference_to_bf16(x), hex(x)


def test_bf16_ties_and_carry():
    assert fp32_to_bf16(0x3F808000) == 0x3F80
    assert fp32_to_bf16(0x3F818000) == 0x3F82
    assert fp32_to_bf16(0x3F808001) == 0x3F81
    assert fp32_to_bf16(0x3FFF8000) == 0x4000
    assert fp32_to_bf16(0xBFFF8000) == 0xC000
    assert fp32_to_bf16(0x7F7F7FFF) == 0x7F7F
    assert fp32_to_bf16(0x7F7F8000) == 0x7F80
    assert fp32_to_bf16(0xFF7F8000) == 0xFF80
    assert fp32_to_bf16(0x7F7FFFFF) == 0x7F80
    assert fp32_to_bf16(0x7F800001) == 0x7FC0
    assert fp32_to_bf16(0x80000000) == 0x8000
    assert fp32_to_bf16(0x00400000) == 0x0000
    assert fp32_to_bf16(0x80400000) == 0x8000
    assert fp32_to_bf16(0x007FFFFF) == 0x0000


# FP32 MULTIPLY AND ADD
def test_mul_and_add_on_edge_pairs():
    for a in EDGE_FP32:
        for b in EDGE_FP32:
            assert fp32_mul(a, b) == reference_mul(a, b), (hex(a), hex(b))
            assert fp32_add(a, b) == reference_add(a, b), (hex(a), hex(b))


def test_mul_and_add_random():
    for a, b in random_pairs(30000, seed=1):
        assert fp32_mul(a, b) == reference_mul(a, b), (hex(a), hex(b))
        assert fp32_add(a, b) == reference_add(a, b), (hex(a), hex(b))
        assert fp32_add(a, model.fp32_negate(b)) == reference_add(a, b ^ 0x80000000)


def test_madd_rounds_twice():
    generator = random.Random(3)
    for a, b in random_pairs(5000, seed=2):
        c = random_near(generator, fp32_mul(a, b) or a, 2)
        assert fp32_madd(a, b, c) == reference_add(reference_mul(a, b), c)

    # fused rounding would give 2^-46, two roundings give zero
    a = fp32(1 + 2 ** -23)
    c = fp32(-(1 + 2 ** -22))
    assert fp32_madd(a, a, c) == 0


def test_add_rounding_cases():
    one = fp32(1.0)
    assert fp32_add(one, fp32(2 ** -24)) == one
    assert fp32_add(fp32(1 + 2 ** -23), fp32(2 ** -24)) == fp32(1 + 2 ** -22)
    assert fp32_add(one, fp32(2 ** -24 + 2 ** -47)) == fp32(1 + 2 ** -23)
    assert fp32_add(model.FP32_MAX, model.FP32_MAX) == 0x7F800000
    assert fp32_add(model.FP32_MAX, fp32(2.0 ** 103)) == 0x7F800000
    assert fp32_add(model.FP32_MAX, fp32(2.0 ** 102)) == model.FP32_MAX
    assert fp32_add(fp32(3.0), fp32(-3.0)) == 0
    assert fp32_add(fp32(-3.0), fp32(3.0)) == 0
    assert fp32_add(0x80000000, 0x80000000) == 0x80000000
    assert fp32_add(0x80000000, 0x00000000) == 0
    assert fp32_add(0x807FFFFF, 0x80000000) == 0x80000000
    assert fp32_add(0x7F800000, 0xFF800000) == FP32_NAN
    assert fp32_add(0xFF800000, model.FP32_MAX) == 0xFF800000

    # difference of normals below the normal range
    assert fp32_add(0x00800001, 0x80800000) == 0
    assert fp32_add(0x80800001, 0x00800000) == 0x80000000


def test_mul_special_cases():
    assert fp32_mul(0x7F800000, 0x00000000) == FP32_NAN
    assert fp32_mul(0x7F800000, 0x00400000) == FP32_NAN
    assert fp32_mul(0xFF800000, fp32(-2.0)) == 0x7F800000
    assert fp32_mul(0x80000000, fp32(5.0)) == 0x80000000
    assert fp32_mul(0x00400000, fp32(-5.0)) == 0x80000000
    assert fp32_mul(fp32(2.0 ** 64), fp32(2.0 ** 64)) == 0x7F800000
    assert fp32_mul(fp32(2.0 ** -64), fp32(-(2.0 ** -64))) == 0x80000000
    assert fp32_mul(0x7FC00000, 0x00000000) == FP32_NAN
    assert fp32_mul(0xFFFFFFFF, fp32(1.0)) == FP32_NAN


def test_result_rounds_up_into_normal_range():
    # (2^25 - 1) * 2^-151 lies halfway between 2^-126 and the step below it,
    # and the even neighbour is 2^-126
    a = fp32(18631.0 * 2 ** -80)
    b = fp32(1801.0 * 2 ** -71)
    assert fp32_mul(a, b) == 0x00800000
    assert fp32_mul(a, model.fp32_negate(b)) == 0x80800000

    # one step smaller stays below and flushes to a signed zero
    a = fp32(18631.0 * 2 ** -81)
    assert fp32_mul(a, b) == 0x00000000
    assert fp32_mul(model.fp32_negate(a), b) == 0x80000000


# LANE MULTIPLY-ACCUMULATE
def test_lane_mac_edges():
    accumulators = EDGE_FP32[::2]
    for acc in accumulators:
        for x in EDGE_BF16:
            for c in EDGE_BF16:
                assert lane_mac(acc, x, c) == reference_lane_mac(acc, x, c), (hex(acc), hex(x), hex(c))


def test_lane_mac_random():
    generator = random.Random(11)
    for _ in range(30000):
        x = random_bf16(generator)
        c = random_bf16(generator)
        product = fp32_mul(bf16_to_fp32(x), bf16_to_fp32(c))
        choice = generator.random()
        if choice < 0.5 and product & 0x7F800000 not in (0, 0x7F800000):
            acc = random_near(generator, product, 10)
        elif choice < 0.6:
            acc = generator.choice(EDGE_FP32)
        else:
            acc = random_fp32(generator, (60, 200))
        assert lane_mac(acc, x, c) == reference_lane_mac(acc, x, c), (hex(acc), hex(x), hex(c))


def test_lane_mac_exact_product_at_range_edges():
    # x = c = 2^64 against -FLT_MAX
    assert lane_mac(0xFF7FFFFF, bf16(2.0 ** 64), bf16(2.0 ** 64)) == fp32(2.0 ** 104)
    assert fp32_madd(bf16_to_fp32(bf16(2.0 ** 64)), bf16_to_fp32(bf16(2.0 ** 64)), 0xFF7FFFFF) == 0x7F800000

    # product below the normal range onto a zero takes the sign of the exact sum
    tiny = bf16(2.0 ** -100)
    negative_tiny = tiny | 0x8000
    assert lane_mac(0x00000000, tiny, tiny) == 0x00000000
    assert lane_mac(0x00000000, tiny, negative_tiny) == 0x80000000
    assert lane_mac(0x80000000, tiny, negative_tiny) == 0x80000000
    assert lane_mac(0x80000000, tiny, tiny) == 0x00000000

    # onto a nonzero accumulator it vanishes in the rounding
    assert lane_mac(fp32(1.0), tiny, tiny) == fp32(1.0)
    assert lane_mac(0x00800000, tiny, negative_tiny) == 0x00800000
    assert lane_mac(0x80800000, tiny, tiny) == 0x80800000

    # but a product that alone is below the range still counts in the sum
    a = bf16(1.25 * 2 ** -75)
    c = bf16(-(2.0 ** -74))
    assert lane_mac(0x00800001, a, c) == 0x00800000
    a = bf16(2.0 ** -75)
    c = bf16(2.0 ** -60)
    assert lane_mac(0x00800000, a, c) == 0x00804000
    assert lane_mac(0x00800000, bf16(3.0 * 2 ** -64), bf16(2.0 ** -85)) == 0x00800003


def test_lane_mac_special_cases():
    one = bf16(1.0)
    assert lane_mac(FP32_NAN, one, one) == FP32_NAN
    assert lane_mac(fp32(1.0), 0x7FC0, one) == FP32_NAN
    assert lane_mac(fp32(1.0), 0x7F80, 0x0000) == FP32_NAN
    assert lane_mac(fp32(1.0), 0x7F80, 0x0001) == FP32_NAN
    assert lane_mac(0xFF800000, 0x7F80, one) == FP32_NAN
    assert lane_mac(model.FP32_MAX, 0xFF80, one) == 0xFF800000
    assert lane_mac(0x7F800000, one, one) == 0x7F800000
    assert lane_mac(0x00400000, 0x0000, one) == 0x00000000
    assert lane_mac(0x80000000, 0x8000, one) == 0x80000000
    assert lane_mac(fp32(-1.0), one, one) == 0x00000000
    assert lane_mac(model.FP32_MAX, 0x7F7F, 0x7F7F) == 0x7F800000


# DERIVATIVE SEQUENCE
def reference_widen(h):
    value, sign = reference_decode(h << 16)
    if value in ("nan", "inf"):
        return reference_special(value, sign)
    return reference_round(value, negative_zero=bool(sign))


def reference_trace(g, u, dy, mode):
    """Second, independent walk through the operation sequence."""
    mul = reference_mul
    add = reference_add

    def madd(a, b, c):
        return add(mul(a, b), c)

    g = reference_widen(g)
    u = reference_widen(u)
    dy = reference_widen(dy)
    if mode:
        g2 = mul(g, g)
        z = mul(g, madd(g2, model.B, model.A))
        zp = madd(g2, model.B3, model.A)
    else:
        z = g
        zp = fp32(1.0)
    t = mul(z, model.NLOG2E)

    if reference_decode(t)[0] == "nan":
        n = 0
        f = FP32_NAN
    else:
        value = as_float(t)
        tc = min(126.0, max(-126.0, value))
        n = round(tc)
        f = fp32(tc - n) if n else fp32(tc)
    p = madd(f, model.C6, model.C5)
    for constant in model.C[4::-1]:
        p = madd(p, f, constant)

    if p == FP32_NAN:
        e = FP32_NAN
    else:
        value = reference_decode(p)[0] * TWO ** n
        e = 0 if value < TWO ** -126 else reference_round(value)
    d = add(e, fp32(1.0))
    if d == FP32_NAN:
        big_e = 0
        m = FP32_NAN
        y = FP32_NAN
    else:
        big_e = floor_log2(reference_decode(d)[0])
        m = reference_round(reference_decode(d)[0] / TWO ** big_e)
        y = model.T[int((reference_decode(m)[0] - 1) * 32)]
    for _ in range(2):
        h = madd(m ^ 0x80000000, y, fp32(2.0))
        y = mul(y, h)
    if y == FP32_NAN:
        s = FP32_NAN
    else:
        value = reference_decode(y)[0] / TWO ** big_e
        s = 0 if value < TWO ** -126 else reference_round(value)

    act = mul(g, s)
    om = mul(add(d, fp32(-1.0)), s)
    v = mul(g, zp)
    if reference_decode(v)[0] == "inf":
        v = (v & 0x80000000) | 0x7F7FFFFF
    da = mul(madd(om, v, fp32(1.0)), s)
    dup = reference_to_bf16(mul(dy, act))
    dgate = reference_to_bf16(mul(mul(dy, u), da))
    return {"t": t, "n": n, "f": f, "p": p, "e": e, "d": d, "E": big_e, "m": m, "s": s, "act": act, "om": om, "v": v, "da": da, "dup": dup, "dgate": dgate}


def derivative_inputs(count, seed):
    generator = random.Random(seed)
    inputs = []
    for _ in range(count):
        g = random_bf16(generator)
        if generator.random() < 0.5:
            g = bf16(generator.uniform(-12.0, 12.0))
        inputs.append((g, random_bf16(generator), random_bf16(generator)))
    return inputs


EDGE_COLUMNS = [
    (0x0000, 0x3F80, 0x3F80),
    (0x8000, 0x3F80, 0x3F80),
    (0x0001, 0x3F80, 0x3F80),
    (0x7FC0, 0x3F80, 0x3F80),
    (0x3F80, 0x7FC0, 0x3F80),
    (0x7F80, 0x3F80, 0x3F80),
    (0xFF80, 0x3F80, 0x3F80),
    (0x7F7F, 0x3F80, 0x3F80),
    (0xFF7F, 0x3F80, 0x3F80),
    (bf16(88.0), 0x3F80, 0x3F80),
    (bf16(-88.0), 0x3F80, 0x3F80),
    (bf16(-200.0), 0x3F80, 0x3F80),
    (bf16(200.0), 0x3F80, 0x3F80),
    (bf16(1.0), 0x7F7F, 0x7F7F),
    (bf16(1.0), 0x0080, 0x0080),
    (bf16(-1.28125), bf16(3.0), bf16(-2.0)),
]


@pytest.mark.parametrize("mode", [0, 1])
def test_derivative_matches_independent_sequence(mode):
    for g, u, dy in derivative_inputs(400, seed=20 + mode) + EDGE_COLUMNS:
        trace = derivative_trace(g, u, dy, mode)
        expected = reference_trace(g, u, dy, mode)
        for name, value in expected.items():
            assert trace[name] == value, (name, hex(g), hex(u), hex(dy), mode)


def test_trace_names():
    names = {
        "g2", "q", "z", "zp", "t", "tc", "n", "f", "p", "e", "d", "E", "m", "y",
        "y0", "h1", "y1", "h2", "y2", "s", "act", "ed", "om", "v", "k", "da", "m1",
        "dup", "dgate",
    }
    for mode in (0, 1):
        trace = derivative_trace(bf16(0.75), bf16(2.0), bf16(-0.5), mode)
        assert names <= set(trace)
        assert trace["y"] == trace["y2"]
        assert derivative(bf16(0.75), bf16(2.0), bf16(-0.5), mode) == (trace["dgate"], trace["dup"])
    swiglu = derivative_trace(bf16(0.75), bf16(2.0), bf16(-0.5), 0)
    assert swiglu["g2"] is None and swiglu["q"] is None
    assert swiglu["z"] == fp32(0.75) and swiglu["zp"] == fp32(1.0)


def float_gradients(g, u, dy, mode):
    if mode == 0:
        s = 1 / (1 + math.exp(-g))
        act = g * s
        da = s + g * s * (1 - s)
        scale = 1 + abs(g)
    else:
        k = math.sqrt(2 / math.pi)
        inner = k * (g + 0.044715 * g ** 3)
        tanh = math.tanh(inner)
        act = 0.5 * g * (1 + tanh)
        slope = k * (1 + 3 * 0.044715 * g * g)
        da = 0.5 * (1 + tanh) + 0.5 * g * (1 - tanh * tanh) * slope
        scale = 1 + abs(g * slope)
    return dy * act, dy * u * da, abs(dy * g), abs(dy * u) * scale


# The sequence must hold to 2e-6 of the size of its terms (about 16 FP32 ulps).
SEQUENCE_TOLERANCE = 2e-6


@pytest.mark.parametrize("mode", [0, 1])
def test_derivative_against_float64(mode):
    generator = random.Random(40 + mode)
    worst = 0.0
    for _ in range(3000):
        g = as_float(bf16_to_fp32(bf16(generator.uniform(-10.0, 10.0))))
        u = as_float(bf16_to_fp32(bf16(generator.uniform(-4.0, 4.0))))
        dy = as_float(bf16_to_fp32(bf16(generator.uniform(-4.0, 4.0))))
        trace = derivative_trace(bf16(g), bf16(u), bf16(dy), mode)
        dup, dgate, dup_scale, dgate_scale = float_gradients(g, u, dy, mode)
        for got, expected, scale in (
            (trace["dup_fp32"], dup, dup_scale),
            (trace["dgate_fp32"], dgate, dgate_scale),
        ):
            if scale:
                error = abs(as_float(got) - expected) / scale
                worst = max(worst, error)
                assert error <= SEQUENCE_TOLERANCE, (g, u, dy, mode)
        assert abs(as_float(bf16_to_fp32(trace["dup"])) - dup) <= 2 ** -8 * abs(dup) + SEQUENCE_TOLERANCE * dup_scale
    assert worst > 0


# The rounding of t to FP32 costs up to |z| * 2^-23 of the sigmoid in
# relative terms, on top of a few ulps from the polynomial and the reciprocal.
@pytest.mark.parametrize("mode, limit", [(0, 80.0), (1, 9.0)])
def test_sigmoid_accuracy(mode, limit):
    generator = random.Random(60 + mode)
    for _ in range(2000):
        g = bf16(generator.uniform(-limit, limit))
        trace = derivative_trace(g, bf16(1.0), bf16(1.0), mode)
        z = as_float(trace["z"])
        expected = 1 / (1 + math.exp(-z))
        assert abs(as_float(trace["s"]) - expected) <= (4e-7 + abs(z) * 2 ** -23) * expected


def test_derivative_special_inputs():
    nan = model.BF16_NAN
    for mode in (0, 1):
        assert derivative(nan, bf16(1.0), bf16(1.0), mode) == (nan, nan)
        assert derivative(bf16(1.0), nan, bf16(1.0), mode)[0] == nan
        assert derivative(bf16(0.5), bf16(1.0), 0x0000, mode) == (0x0000, 0x0000)
        assert derivative(0x0001, bf16(1.0), bf16(1.0), mode) == (bf16(0.5), 0x0000)
        assert derivative(0x8000, bf16(1.0), bf16(1.0), mode) == (bf16(0.5), 0x8000)

    # far negative g clamps t at 126, and the sigmoid then flushes
    trace = derivative_trace(bf16(-200.0), bf16(1.0), bf16(1.0), 0)
    assert trace["tc"] == fp32(126.0)
    assert trace["n"] == 126
    assert trace["dup"] in (0x0000, 0x8000)

    # far positive g leaves s one ulp below 1.0, because the two Newton steps
    # from T[0] stop at 1 - 2^-24, but om comes from d = 1.0 and is 0
    trace = derivative_trace(bf16(200.0), bf16(1.0), bf16(1.0), 1)
    assert trace["tc"] == fp32(-126.0)
    assert trace["s"] == 0x3F7FFFFF
    assert trace["om"] == 0
    assert trace["dup"] == bf16(200.0)
    assert trace["dgate"] == bf16(1.0)

    # v is held at FLT_MAX, so the slope at the ends of the range is s
    for mode in (0, 1):
        assert derivative(0x7F7F, bf16(1.0), bf16(1.0), mode) == (bf16(1.0), 0x7F7F)
        assert derivative(0xFF7F, bf16(1.0), bf16(1.0), mode) == (0x0000, 0x8000)
        assert derivative(0x7F80, bf16(1.0), bf16(1.0), mode) == (bf16(1.0), 0x7F80)
        assert derivative_trace(0x7F80, bf16(1.0), bf16(1.0), mode)["v"] == model.FP32_MAX

        # act is -inf * 0 at g = -inf, so only the up gradient is NaN
        trace = derivative_trace(0xFF80, bf16(3.0), bf16(-0.75), mode)
        assert trace["v"] == model.FP32_MAX | 0x80000000
        assert (trace["dgate"], trace["dup"]) == (0x8000, model.BF16_NAN)


# GATE SLOPE OVER THE WHOLE RANGE
def exact_slope(g, mode):
    """Derivative of SwiGLU or of GELU (tanh form) in double precision.

    An infinite g takes the limit, 1 for +inf and 0 for -inf.
    """
    if math.isinf(g):
        return 1.0 if g > 0 else 0.0

    def sigmoid(x):
        if x >= 0:
            return 1 / (1 + math.exp(-x))
        return math.exp(x) / (1 + math.exp(x))

    def sigmoid_slope(x):
        tail = math.exp(-abs(x))
        return tail / (1 + tail) ** 2

    if mode == 0:
        return sigmoid(g) + g * sigmoid_slope(g)
    k = math.sqrt(2 / math.pi)
    x = 2 * k * g * (1 + 0.044715 * g * g)
    tail = sigmoid_slope(x)
    if tail == 0:
        return sigmoid(x)
    return sigmoid(x) + g * tail * 2 * k * (1 + 3 * 0.044715 * g * g)


# Below 2^-118 a slope may come out as zero. The sigmoid leaves the normal
# range at the clamp of t, while v can still scale it by a few hundred.
SLOPE_FLOOR = 2.0 ** -118


def bf16_units(got, expected):
    size = max(abs(expected), 2.0 ** -126)
    unit = 2.0 ** (math.floor(math.log2(size)) - 7)
    if abs(expected) < SLOPE_FLOOR:
        return abs(got - expected) / max(unit, SLOPE_FLOOR)
    return abs(got - expected) / unit


def gate_slope(g, mode):
    dgate, _ = derivative(g, bf16(1.0), bf16(1.0), mode)
    return as_float(bf16_to_fp32(dgate))


# The released sequence gave 1.0156, 1.10, 1.82, 13.75 and 876 in GELU, and
# 1.0156, 2.0 and 129 in SwiGLU.
@pytest.mark.parametrize("mode, g", [
    (1, 100.0), (1, 200.0), (1, 400.0), (1, 1000.0), (1, 4096.0),
    (0, 2.0 ** 18), (0, 2.0 ** 24), (0, 2.0 ** 31),
])
def test_gate_slope_at_large_g(mode, g):
    got = gate_slope(bf16(g), mode)
    assert bf16_units(got, exact_slope(g, mode)) <= 1, (mode, g, got)


# Every finite g and both infinities. In GELU v = g*zp overflows from
# |g| = 0x552A (about 1.17e13) on, and in both modes at an infinite g.
@pytest.mark.parametrize("mode", [0, 1])
def test_gate_slope_sweep(mode):
    worst = 0.0
    for pattern in range(0x10000):
        if model.is_bf16_nan(pattern):
            continue
        g = as_float(bf16_to_fp32(pattern))
        error = bf16_units(gate_slope(pattern, mode), exact_slope(g, mode))
        worst = max(worst, error)
        assert error <= 1, (mode, hex(pattern), g)
    assert worst > 0


def test_split_ties_to_even():
    assert model.split(fp32(2.5)) == (2, fp32(0.5))
    assert model.split(fp32(3.5)) == (4, fp32(-0.5))
    assert model.split(fp32(-2.5)) == (-2, fp32(-0.5))
    assert model.split(fp32(-0.5)) == (0, fp32(-0.5))
    assert model.split(fp32(-3.0)) == (-3, 0)
    assert model.split(0x80000000) == (0, 0x80000000)
    assert model.split(FP32_NAN) == (0, FP32_NAN)


# UNIT
def make_token(generator, last=False):
    rows = [bf16(generator.uniform(-2.0, 2.0)) for _ in range(model.ROWS)]
    columns = [
        (bf16(generator.uniform(-4.0, 4.0)), bf16(generator.uniform(-2.0, 2.0)), bf16(generator.uniform(-1.0, 1.0)))
        for _ in range(model.COLUMNS)
    ]
    return rows, columns


def expected_tile(tokens, mode, tile):
    gate = [[0] * model.COLUMNS for _ in range(model.ROWS)]
    up = [[0] * model.COLUMNS for _ in range(model.ROWS)]
    for rows, columns in tokens:
        coefficients = [derivative(g, u, dy, mode) for g, u, dy in columns]
        for row in range(model.ROWS):
            for column, (dgate, dup) in enumerate(coefficients):
                gate[row][column] = lane_mac(gate[row][column], rows[row], dgate)
                up[row][column] = lane_mac(up[row][column], rows[row], dup)
    beats = []
    for row in range(model.ROWS):
        for group in range(4):
            for beat_set, values in ((0, gate), (1, up)):
                words = values[row][8 * group:8 * group + 8]
                data = sum(word << (32 * index) for index, word in enumerate(words))
                beats.append(((tile % 64) << 10 | beat_set << 9 | group << 7 | row, data))
    return beats


def run_tile(unit, tokens):
    drained = []
    for index, (rows, columns) in enumerate(tokens):
        drained += unit.token(rows, columns, index == len(tokens) - 1)
    return drained


def test_unit_tile_order_and_layout():
    unit = model.Unit()
    rows = [bf16(1.0)] * model.ROWS
    rows[5] = bf16(2.0)
    columns = [(bf16(0.5), bf16(1.0), bf16(1.0 + column / 64)) for column in range(model.COLUMNS)]
    (tile,) = unit.token(rows, columns, True)
    assert len(tile) == 1024
    assert [tag for tag, _ in tile[:9]] == [0x000, 0x200, 0x080, 0x280, 0x100, 0x300, 0x180, 0x380, 0x001]
    assert tile[-1][0] == 0x3FF
    tag, data = tile[2 * 4 * 5 + 2 * 3 + 1]
    assert tag == (1 << 9) | (3 << 7) | 5
    for local in range(8):
        dgate, dup = derivative(*columns[24 + local], 0)
        assert (data >> (32 * local)) & 0xFFFFFFFF == lane_mac(0, bf16(2.0), dup)
    assert tile == expected_tile([(rows, columns)], 0, 0)


def test_unit_accumulates_tokens_in_order():
    generator = random.Random(5)
    tokens = [make_token(generator) for _ in range(3)]
    unit = model.Unit()
    assert unit.token(*tokens[0], False) == []
    assert unit.token(*tokens[1], False) == []
    (tile,) = unit.token(*tokens[2], True)
    assert tile == expected_tile(tokens, 0, 0)
    assert unit.tokens == 3 and unit.tiles == 1


def test_unit_tile_numbers_wrap():
    unit = model.Unit()
    rows = [0] * model.ROWS
    columns = [(0, 0, 0)] * model.COLUMNS
    numbers = [unit.token(rows, columns, True)[0][0][0] >> 10 for _ in range(66)]
    assert numbers == list(range(64)) + [0, 1]
    assert unit.tiles == 66


def test_unit_mode_write_mid_tile_waits_for_next_tile():
    generator = random.Random(6)
    first = [make_token(generator) for _ in range(2)]
    second = [make_token(generator) for _ in range(2)]
    unit = model.Unit()
    unit.token(*first[0], False)
    unit.write_mode(1)
    (tile,) = unit.token(*first[1], True)
    assert tile == expected_tile(first, 0, 0)
    assert tile != expected_tile(first, 1, 0)
    assert run_tile(unit, second) == [expected_tile(second, 1, 1)]


def test_unit_mode_write_before_first_token():
    generator = random.Random(7)
    tokens = [make_token(generator)]
    unit = model.Unit()
    unit.write_mode(1)
    assert run_tile(unit, tokens) == [expected_tile(tokens, 1, 0)]


def test_unit_mode_write_then_clear_restarts_tile():
    generator = random.Random(8)
    tokens = [make_token(generator) for _ in range(3)]
    unit = model.Unit()
    unit.token(*tokens[0], False)
    unit.write_mode(1)
    unit.write_clear()
    assert unit.token(*tokens[1], False) == []
    (tile,) = unit.token(*tokens[2], True)
    assert tile == expected_tile(tokens[1:], 1, 0)


def test_unit_clear_discards_earlier_tokens():
    generator = random.Random(9)
    tokens = [make_token(generator) for _ in range(3)]
    unit = model.Unit()
    unit.token(*tokens[0], False)
    unit.token(*tokens[1], False)
    unit.write_clear()
    (tile,) = unit.token(*tokens[2], True)
    assert tile == expected_tile(tokens[2:], 0, 0)
    assert unit.tiles == 1


def test_unit_clear_after_last_leaves_drained_tile():
    generator = random.Random(10)
    first = [make_token(generator) for _ in range(2)]
    second = [make_token(generator)]
    unit = model.Unit()
    drained = run_tile(unit, first)
    kept = [list(tile) for tile in drained]
    unit.write_mode(1)
    unit.write_clear()
    assert run_tile(unit, second) == [expected_tile(second, 1, 1)]
    assert drained == kept == [expected_tile(first, 0, 0)]


def test_unit_fabric_reset():
    generator = random.Random(12)
    tokens = [make_token(generator) for _ in range(2)]
    later = [make_token(generator)]
    unit = model.Unit()
    unit.write_mode(1)
    unit.token(*tokens[0], False)
    unit.write_clear()
    unit.fabric_reset()
    assert unit.mode == 0 and not unit.clear_pending
    assert unit.token(*tokens[1], True) == [expected_tile(tokens, 1, 0)]
    assert run_tile(unit, later) == [expected_tile(later, 0, 1)]


def test_unit_core_reset():
    generator = random.Random(13)
    tokens = [make_token(generator) for _ in range(3)]
    unit = model.Unit()
    unit.write_mode(1)
    run_tile(unit, tokens[:1])
    unit.token(*tokens[1], False)
    unit.write_clear()
    unit.core_reset()
    assert unit.tiles == 0 and unit.tokens == 0
    assert unit.mode == 1 and unit.clear_pending
    assert unit.token(*tokens[2], True) == [expected_tile(tokens[2:], 1, 0)]
    assert not unit.clear_pending


def test_unit_nan_flag():
    generator = random.Random(14)
    rows, columns = make_token(generator)
    unit = model.Unit()
    unit.token(rows, columns, False)
    assert not unit.nan_seen
    columns[3] = (model.BF16_NAN, bf16(1.0), bf16(1.0))
    (tile,) = unit.token(rows, columns, True)
    assert unit.nan_seen
    assert (tile[0][1] >> 96) & 0xFFFFFFFF == FP32_NAN
    unit.fabric_reset()
    assert not unit.nan_seen


def test_unit_rejects_short_token():
    with pytest.raises(ValueError):
        model.Unit().token([0] * 127, [(0, 0, 0)] * 32, False)
