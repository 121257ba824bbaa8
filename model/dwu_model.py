from fractions import Fraction
import math


# FORMATS
FP32_NAN = 0x7FC00000
FP32_INF = 0x7F800000
FP32_SIGN = 0x80000000
FP32_ZERO = 0x00000000
FP32_NEG_ZERO = 0x80000000
FP32_ONE = 0x3F800000
FP32_NEG_ONE = 0xBF800000
FP32_TWO = 0x40000000
FP32_MAX = 0x7F7FFFFF
BF16_NAN = 0x7FC0
BF16_INF = 0x7F80

SINGLE_BITS = 24
HALF_BITS = 8
MIN_EXPONENT = -126
MAX_EXPONENT = 127

MODE_SWIGLU = 0
MODE_GELU = 1

GATE_SET = 0
UP_SET = 1


# ROUNDING
def _round(negative, magnitude, exponent, bits):
    """Round negative/magnitude * 2**exponent to ``bits`` significand bits."""
    shift = magnitude.bit_length() - bits
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> bits:
            kept >>= 1
            shift += 1
        magnitude = kept
    else:
        magnitude <<= -shift
    exponent += shift
    unbiased = exponent + bits - 1

    sign = 1 if negative else 0
    width = 32 if bits == SINGLE_BITS else 16
    fraction_bits = bits - 1
    if unbiased > MAX_EXPONENT:
        return (sign << (width - 1)) | (0xFF << fraction_bits)
    if unbiased < MIN_EXPONENT:
        return sign << (width - 1)
    biased = unbiased + MAX_EXPONENT
    fraction = magnitude - (1 << fraction_bits)
    return (sign << (width - 1)) | (biased << fraction_bits) | fraction


def _round_fraction(value, bits=SINGLE_BITS, negative_zero=False):
    if value == 0:
        return FP32_NEG_ZERO if negative_zero else FP32_ZERO
    negative = value < 0
    value = abs(value)
    numerator = value.numerator
    denominator = value.denominator
    scale = bits + 3 + denominator.bit_length()
    quotient, remainder = divmod(numerator << scale, denominator)
    quotient = (quotient << 1) | (1 if remainder else 0)
    return _round(negative, quotient, -scale - 1, bits)


# DECODE
NAN = "nan"
INF = "inf"
ZERO = "zero"
NUMBER = "number"


def _decode(x):
    """Return (kind, negative, significand, exponent) of an FP32 pattern."""
    x &= 0xFFFFFFFF
    negative = bool(x >> 31)
    biased = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    if biased == 0xFF:
        return (NAN if fraction else INF, negative, 0, 0)
    if biased == 0:
        return (ZERO, negative, 0, 0)
    return (NUMBER, negative, fraction | 0x800000, biased - MAX_EXPONENT - 23)


def _encode_special(kind, negative):
    if kind == NAN:
        return FP32_NAN
    sign = FP32_SIGN if negative else 0
    if kind == INF:
        return sign | FP32_INF
    return sign


def fp32_to_fraction(x):
    kind, negative, significand, exponent = _decode(x)
    if kind in (NAN, INF):
        raise ValueError("no rational value for NaN or infinity")
    value = Fraction(significand) * Fraction(2) ** exponent
    return -value if negative else value


def fp32_to_float(x):
    kind, negative, _, _ = _decode(x)
    if kind == NAN:
        return math.nan
    if kind == INF:
        return -math.inf if negative else math.inf
    if kind == ZERO:
        return -0.0 if negative else 0.0
    return float(fp32_to_fraction(x))


def float_to_fp32(value):
    """FP32 pattern of a Python float or Fraction, rounded to nearest even."""
    if isinstance(value, float):
        if math.isnan(value):
            return FP32_NAN
        if math.isinf(value):
            return FP32_INF | (FP32_SIGN if value < 0 else 0)
        negative_zero = math.copysign(1.0, value) < 0
        return _round_fraction(Fraction(value), negative_zero=negative_zero)
    return _round_fraction(Fraction(value))


def fp32_negate(x):
    return (x ^ FP32_SIGN) & 0xFFFFFFFF


# PRIMITIVES
def bf16_to_fp32(h):
    """Widen a BF16 pattern, flushing a subnormal to a zero of the same sign.

    Every NaN comes out as the quiet NaN 0x7FC00000, so a BF16 NaN payload
    never shows in an intermediate (``z`` in SwiGLU is the widened ``g``).
    """
    h &= 0xFFFF
    biased = (h >> 7) & 0xFF
    if biased == 0xFF and h & 0x7F:
        return FP32_NAN
    if biased == 0:
        return (h & 0x8000) << 16
    return h << 16


def fp32_to_bf16(x):
    kind, negative, significand, exponent = _decode(x)
    if kind == NAN:
        return BF16_NAN
    if kind == INF:
        return BF16_INF | (0x8000 if negative else 0)
    if kind == ZERO:
        return 0x8000 if negative else 0
    return _round(negative, significand, exponent, HALF_BITS)


def _multiply_parts(a, b):
    kind_a, negative_a, significand_a, exponent_a = a
    kind_b, negative_b, significand_b, exponent_b = b
    negative = negative_a != negative_b
    if kind_a == NAN or kind_b == NAN:
        return (NAN, False, 0, 0)
    if kind_a == INF or kind_b == INF:
        if kind_a == ZERO or kind_b == ZERO:
            return (NAN, False, 0, 0)
        return (INF, negative, 0, 0)
    if kind_a == ZERO or kind_b == ZERO:
        return (ZERO, negative, 0, 0)
    return (NUMBER, negative, significand_a * significand_b, exponent_a + exponent_b)


def _add_parts(a, b):
    """Sum of two decoded values with one rounding to FP32."""
    kind_a, negative_a, significand_a, exponent_a = a
    kind_b, negative_b, significand_b, exponent_b = b
    if kind_a == NAN or kind_b == NAN:
        return FP32_NAN
    if kind_a == INF and kind_b == INF:
        if negative_a != negative_b:
            return FP32_NAN
        return _encode_special(INF, negative_a)
    if kind_a == INF:
        return _encode_special(INF, negative_a)
    if kind_b == INF:
        return _encode_special(INF, negative_b)
    if kind_a == ZERO and kind_b == ZERO:
        return _encode_special(ZERO, negative_a and negative_b)
    if kind_b == ZERO:
        return _round(negative_a, significand_a, exponent_a, SINGLE_BITS)
    if kind_a == ZERO:
        return _round(negative_b, significand_b, exponent_b, SINGLE_BITS)

    exponent = min(exponent_a, exponent_b)
    value_a = significand_a << (exponent_a - exponent)
    value_b = significand_b << (exponent_b - exponent)
    total = (-value_a if negative_a else value_a) + (-value_b if negative_b else value_b)
    if total == 0:
        return FP32_ZERO
    return _round(total < 0, abs(total), exponent, SINGLE_BITS)


def _finish_product(parts):
    kind, negative, significand, exponent = parts
    if kind != NUMBER:
        return _encode_special(kind, negative)
    return _round(negative, significand, exponent, SINGLE_BITS)


def fp32_mul(a, b):
    return _finish_product(_multiply_parts(_decode(a), _decode(b)))


def fp32_add(a, b):
    return _add_parts(_decode(a), _decode(b))


def fp32_madd(a, b, c):
    return fp32_add(fp32_mul(a, b), c)


def lane_mac(acc, x, c):
    """acc + x * c with an exact product and one rounding of the sum.

    The result is the quiet NaN when any of ``acc``, ``x`` or ``c`` is NaN.
    A subnormal ``acc`` is flushed on input.
    """
    product = _multiply_parts(_decode(bf16_to_fp32(x)), _decode(bf16_to_fp32(c)))
    return _add_parts(product, _decode(acc))


# CONSTANTS
# A, B and B3 are rounded to FP32 from double-precision values: A from the
# literal, B from the double product A * 0.044715 and B3 from the double
# product 3 * (A * 0.044715). Rounding 3 * B in FP32 gives the same bits.
# C0 to C6 come from (ln 2)**k / k! in double precision and equal the
# correctly rounded constants. T[i] is 64 / (65 + 2i) rounded once.
def _from_double(value):
    return float_to_fp32(float(value))


A_DOUBLE = 1.5957691216057308
A = _from_double(A_DOUBLE)
B = _from_double(A_DOUBLE * 0.044715)
B3 = _from_double(3.0 * (A_DOUBLE * 0.044715))
NLOG2E = _from_double(-1.4426950408889634)
C = [_from_double(math.log(2.0) ** k / math.factorial(k)) for k in range(7)]
C0, C1, C2, C3, C4, C5, C6 = C
T = [_round_fraction(Fraction(64, 65 + 2 * i)) for i in range(32)]

CLAMP_HIGH = float_to_fp32(126.0)
CLAMP_LOW = float_to_fp32(-126.0)


# SPECIAL STEPS
def clamp(t):
    kind, negative, _, _ = _decode(t)
    if kind == NAN:
        return FP32_NAN
    value = fp32_to_float(t)
    if value > 126.0:
        return CLAMP_HIGH
    if value < -126.0:
        return CLAMP_LOW
    return t


def saturate(x):
    """x with an infinity replaced by FLT_MAX of the same sign."""
    kind, negative, _, _ = _decode(x)
    if kind == INF:
        return FP32_MAX | (FP32_SIGN if negative else 0)
    return x


def split(tc):
    """Nearest integer n (ties to even) and exact fraction f = tc - n.

    When n is 0, f is tc unchanged, including a negative zero. Otherwise an
    exactly zero difference is +0. The sign of a zero f never reaches a
    result, because f * C6 + C5 is C5 for either sign.
    """
    kind, _, _, _ = _decode(tc)
    if kind == NAN:
        return 0, FP32_NAN
    if kind == ZERO:
        return 0, tc
    value = fp32_to_fraction(tc)
    n = round(value)
    if n == 0:
        return 0, tc
    return n, _round_fraction(value - n)


def ldexp(x, k):
    """x * 2**k, with a result below 2**-126 flushed to +0."""
    kind, negative, significand, exponent = _decode(x)
    if kind != NUMBER:
        return _encode_special(kind, negative)
    biased = ((x >> 23) & 0xFF) + k
    if biased <= 0:
        return FP32_ZERO
    if biased >= 0xFF:
        return _encode_special(INF, negative)
    return (x & 0x807FFFFF) | (biased << 23)


def exponent_split(d):
    """Unbiased exponent E of d and d scaled into [1, 2).

    d is at least 1.0 or NaN, so the infinity case (E = 128, m = 1.0) is
    never reached from the operation sequence.
    """
    kind, _, _, _ = _decode(d)
    if kind == NAN:
        return 0, FP32_NAN
    if kind == INF:
        return 128, FP32_ONE
    biased = (d >> 23) & 0xFF
    return biased - MAX_EXPONENT, (d & 0x807FFFFF) | (MAX_EXPONENT << 23)


def reciprocal_seed(m):
    if _decode(m)[0] == NAN:
        return FP32_NAN
    return T[(m >> 18) & 0x1F]


# ACTIVATION DERIVATIVE
def derivative_trace(g, u, dy, mode):
    """Every intermediate of the operation sequence for one column, by name.

    ``y`` is the final reciprocal (``y2``) and ``y0`` the table seed. In
    SwiGLU ``g2`` and ``q`` are None, because they are not computed. ``n``
    and ``E`` are integers, ``dup`` and ``dgate`` BF16, and every other entry
    FP32. ``dup_fp32`` and ``dgate_fp32`` are the products before the BF16
    rounding.

    The sequence has two numerical traits that the model reproduces and does
    not correct:

    - For m = 1.0 the two Newton steps from T[0] end at 1 - 2**-24, so the
      sigmoid of 0 is 0x3EFFFFFF and s saturates one ulp below 1.0 for large
      positive g. The slope is not affected, because ``om`` comes from d.
    - The rounding of ``t`` costs up to abs(z) * 2**-23 of the sigmoid in
      relative terms (3e-6 at z = -55). The error stays small against the
      terms of the derivative, which is what the gradients need.

    """
    g = bf16_to_fp32(g)
    u = bf16_to_fp32(u)
    dy = bf16_to_fp32(dy)
    trace = {"g": g, "u": u, "dy": dy, "mode": mode}

    if mode == MODE_GELU:
        g2 = fp32_mul(g, g)
        q = fp32_madd(g2, B, A)
        z = fp32_mul(g, q)
        zp = fp32_madd(g2, B3, A)
    else:
        g2 = None
        q = None
        z = g
        zp = FP32_ONE
    trace.update(g2=g2, q=q, z=z, zp=zp)

    # exp(-z) as 2**t
    t = fp32_mul(z, NLOG2E)
    tc = clamp(t)
    n, f = split(tc)
    p = fp32_madd(f, C6, C5)
    for constant in (C4, C3, C2, C1, C0):
        p = fp32_madd(p, f, constant)
    e = ldexp(p, n)
    trace.update(t=t, tc=tc, n=n, f=f, p=p, e=e)

    # sigmoid as 1 / (1 + e)
    d = fp32_add(e, FP32_ONE)
    E, m = exponent_split(d)
    y0 = reciprocal_seed(m)
    h1 = fp32_madd(fp32_negate(m), y0, FP32_TWO)
    y1 = fp32_mul(y0, h1)
    h2 = fp32_madd(fp32_negate(m), y1, FP32_TWO)
    y2 = fp32_mul(y1, h2)
    s = ldexp(y2, -E)
    trace.update(d=d, E=E, m=m, y0=y0, h1=h1, y1=y1, h2=h2, y2=y2, y=y2, s=s)

    # value and slope
    # 1 - s is taken as (d - 1) * s. The difference 1.0 - s would carry the
    # rounding error of s, about 2**-24, and v grows with g.
    # v is held at FLT_MAX where g * zp overflows. om is 0 there, and 0 * inf
    # would make the slope NaN.
    act = fp32_mul(g, s)
    ed = fp32_add(FP32_NEG_ONE, d)
    om = fp32_mul(ed, s)
    v = saturate(fp32_mul(g, zp))
    k = fp32_madd(om, v, FP32_ONE)
    da = fp32_mul(k, s)
    trace.update(act=act, ed=ed, om=om, v=v, k=k, da=da)

    # gradients
    m1 = fp32_mul(dy, u)
    dup_fp32 = fp32_mul(dy, act)
    dgate_fp32 = fp32_mul(m1, da)
    trace.update(m1=m1, dup_fp32=dup_fp32, dgate_fp32=dgate_fp32)
    trace.update(dup=fp32_to_bf16(dup_fp32), dgate=fp32_to_bf16(dgate_fp32))
    return trace


def derivative(g, u, dy, mode):
    """(dgate, dup) in BF16 for one column; mode 0 SwiGLU, 1 GELU."""
    trace = derivative_trace(g, u, dy, mode)
    return trace["dgate"], trace["dup"]


def is_bf16_nan(h):
    return (h & 0x7F80) == 0x7F80 and bool(h & 0x7F)


# UNIT
ROWS = 128
COLUMNS = 32
GROUPS = 4
GROUP_COLUMNS = 8
TILE_NUMBERS = 64


def drain_tag(tile, beat_set, group, row):
    return (tile % TILE_NUMBERS) << 10 | beat_set << 9 | group << 7 | row


class Unit:
    """Token-level model of the whole unit, registers included.

    ``token`` takes one token: ``rows`` holds 128 BF16 activations and
    ``columns`` 32 tuples (gate, up, dy) in BF16. It returns the tiles that
    the token's arrival drains, which is one tile for a token with ``last``
    set and none otherwise. A drained tile is a list of 1,024 (tag, data)
    pairs, with rows rising, then groups rising, then gate before up. Bits
    32j+31:32j of ``data`` hold local column j of the group, so global column
    8 * group + j.

    The order of beats within a group is the order at the east port. The
    partitions can start their drains in different frames, so the beats of
    different groups can interleave in another way there, and a checker
    should match beats by tag.

    A mode write takes effect at the next tile's first token. A clear write
    marks the next token, which discards the tokens of its tile that came
    before it and starts the tile again in the mode that the token samples.
    A tile ended by ``last`` is drained at once, so a later clear never
    touches it. Tile numbers count drained tiles modulo 64, and a tile
    abandoned by a clear keeps its number for the restarted tile.

    A core reset alone keeps the registers, including a clear that is not yet
    attached to a token. A fabric reset alone returns the mode to SwiGLU,
    drops a pending clear and clears the error flags, while the tile in
    progress keeps its mode.
    """

    def __init__(self):
        self.mode = MODE_SWIGLU
        self.clear_pending = False
        self.nan_seen = False
        self.core_reset()

    def core_reset(self):
        self.gate = [[FP32_ZERO] * COLUMNS for _ in range(ROWS)]
        self.up = [[FP32_ZERO] * COLUMNS for _ in range(ROWS)]
        self.tile_start = True
        self.tile_mode = MODE_SWIGLU
        self.tiles = 0
        self.tokens = 0

    def fabric_reset(self):
        self.mode = MODE_SWIGLU
        self.clear_pending = False
        self.nan_seen = False

    def write_mode(self, mode):
        self.mode = mode & 1

    def write_clear(self):
        self.clear_pending = True

    def token(self, rows, columns, last):
        if len(rows) != ROWS or len(columns) != COLUMNS:
            raise ValueError("a token has 128 rows and 32 columns")

        # token tag
        clear = self.clear_pending
        self.clear_pending = False
        if clear:
            self._sweep()
        if clear or self.tile_start:
            self.tile_mode = self.mode
        self.tile_start = False
        self.tokens += 1

        # derivative
        gate_coefficients = []
        up_coefficients = []
        for gate, up, dy in columns:
            dgate, dup = derivative(gate, up, dy, self.tile_mode)
            self.nan_seen |= is_bf16_nan(dgate) or is_bf16_nan(dup)
            gate_coefficients.append(dgate)
            up_coefficients.append(dup)

        # accumulation
        for row in range(ROWS):
            x = rows[row]
            gate_row = self.gate[row]
            up_row = self.up[row]
            for column in range(COLUMNS):
                gate_row[column] = lane_mac(gate_row[column], x, gate_coefficients[column])
                up_row[column] = lane_mac(up_row[column], x, up_coefficients[column])

        if not last:
            return []
        tile = self._drain()
        self.tile_start = True
        return [tile]

    def _sweep(self):
        for row in range(ROWS):
            self.gate[row] = [FP32_ZERO] * COLUMNS
            self.up[row] = [FP32_ZERO] * COLUMNS

    def _drain(self):
        beats = []
        for row in range(ROWS):
            for group in range(GROUPS):
                for beat_set, values in ((GATE_SET, self.gate[row]), (UP_SET, self.up[row])):
                    data = 0
                    for local in range(GROUP_COLUMNS):
                        data |= values[group * GROUP_COLUMNS + local] << (32 * local)
                    beats.append((drain_tag(self.tiles, beat_set, group, row), data))
        self._sweep()
        self.tiles += 1
        return beats
