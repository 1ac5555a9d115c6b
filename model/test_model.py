import gmpy2
import pytest

from fma_model import (
    BINARY64,
    BINARY128,
    FADD,
    FMADD,
    FMSUB,
    FMUL,
    FNMADD,
    FNMSUB,
    INEXACT,
    INVALID,
    OVERFLOW,
    RDN,
    RNE,
    RTZ,
    RUP,
    UNDERFLOW,
    fma,
    fma64,
    fma128,
    pipe,
)
from operands import OperandSource

FORMATS = {"fp64": BINARY64, "fp128": BINARY128}
ROUNDING = {RNE: gmpy2.RoundToNearest, RTZ: gmpy2.RoundToZero, RUP: gmpy2.RoundUp, RDN: gmpy2.RoundDown}
ROUNDING_MODES = (RNE, RTZ, RUP, RDN)


# MPFR writes a number as 0.1xxx * 2**e, so the format's smallest subnormal
# 2**(emin - p + 1) has MPFR exponent emin - p + 2 and the largest finite
# value has MPFR exponent emax + 1.
def mpfr_context(fmt, rm):
    return gmpy2.context(
        precision=fmt.precision,
        emin=fmt.emin - fmt.precision + 2,
        emax=fmt.emax + 1,
        subnormalize=True,
        round=ROUNDING[rm],
    )


def unbounded_context(fmt, rm):
    return gmpy2.context(precision=fmt.precision, round=ROUNDING[rm])


def fields(fmt, bits):
    sign = bits >> (fmt.width - 1)
    exponent = (bits >> fmt.fraction_bits) & fmt.exponent_mask
    fraction = bits & fmt.fraction_mask
    return sign, exponent, fraction


def to_mpfr(fmt, bits):
    sign, exponent, fraction = fields(fmt, bits)
    if exponent == fmt.exponent_mask:
        if fraction:
            return gmpy2.mpfr("nan")
        return gmpy2.mpfr("-inf" if sign else "inf")
    if exponent == 0:
        magnitude = fraction
        scale = fmt.emin - fmt.fraction_bits
    else:
        magnitude = fraction | (1 << fmt.fraction_bits)
        scale = exponent - fmt.bias - fmt.fraction_bits
    if magnitude == 0:
        return gmpy2.mpfr("-0" if sign else "0")
    value = gmpy2.mpq(magnitude) * gmpy2.mpq(2) ** scale
    if sign:
        value = -value
    converted = gmpy2.mpfr(value, fmt.precision)
    assert converted == value
    return converted


def from_mpfr(fmt, value):
    if value.is_nan():
        return fmt.quiet_nan
    sign = 1 if gmpy2.is_signed(value) else 0
    if value.is_infinite():
        return (sign << (fmt.width - 1)) | (fmt.exponent_mask << fmt.fraction_bits)
    if value.is_zero():
        return sign << (fmt.width - 1)
    mantissa, exponent = value.as_mantissa_exp()
    mantissa = abs(int(mantissa))
    exponent = int(exponent)
    top = exponent + mantissa.bit_length() - 1
    if top >= fmt.emin:
        shift = fmt.fraction_bits - (mantissa.bit_length() - 1)
        assert shift >= 0 or mantissa % (1 << -shift) == 0
        significand = mantissa << shift if shift >= 0 else mantissa >> -shift
        biased = top + fmt.bias
        assert 0 < biased < fmt.exponent_mask
        bits = (biased << fmt.fraction_bits) | (significand & fmt.fraction_mask)
    else:
        shift = exponent - (fmt.emin - fmt.fraction_bits)
        assert shift >= 0 or mantissa % (1 << -shift) == 0
        bits = mantissa << shift if shift >= 0 else mantissa >> -shift
    return (sign << (fmt.width - 1)) | bits


def mpfr_operation(context, op, x, y, z):
    # negate before clearing the flags, because gmpy2 flags an exact subnormal
    if op in (FNMADD, FNMSUB):
        x = context.minus(x)
    context.clear_flags()

    if op == FMUL:
        return context.mul(x, y)
    if op == FADD:
        return context.add(x, z)
    if op == FMSUB:
        return context.fms(x, y, z)
    if op == FNMSUB:
        return context.fms(x, y, z)
    return context.fma(x, y, z)


def is_nan(fmt, bits):
    _, exponent, fraction = fields(fmt, bits)
    return exponent == fmt.exponent_mask and fraction != 0


def is_signaling(fmt, bits):
    return is_nan(fmt, bits) and not (bits >> (fmt.fraction_bits - 1)) & 1


def used_operands(op, a, b, c):
    if op == FMUL:
        return [a, b]
    if op == FADD:
        return [a, c]
    return [a, b, c]


def reference(fmt, op, rm, a, b, c):
    """Expected result and flags from MPFR, with the NaN rules added.

    MPFR has no signaling NaN, so a NaN operand only fixes the result. Its
    invalid flag then comes from the signaling bits and from 0 x inf, which
    MPFR reports as its NaN flag only when no NaN operand is present.

    Underflow needs a mapping. With subnormalize, gmpy2 raises MPFR's
    underflow flag for any result that is tiny after rounding to the target
    precision with unbounded exponent, also when that result is exact (an
    exact subnormal sets it). IEEE 754's default underflow is tininess after
    rounding and inexact, so the expected flag is MPFR's underflow and
    inexact. Tininess is also found a second way, by rounding in an unbounded
    context and comparing with 2**emin, and the two must agree.
    """
    op &= 7
    if op > FADD:
        op = FMADD
    x, y, z = (to_mpfr(fmt, value) for value in (a, b, c))

    context = mpfr_context(fmt, rm)
    result = mpfr_operation(context, op, x, y, z)
    bits = from_mpfr(fmt, result)

    operands = used_operands(op, a, b, c)
    if any(is_nan(fmt, value) for value in operands):
        assert result.is_nan()
        zero_times_inf = op != FADD and (
            (x.is_zero() and y.is_infinite()) or (x.is_infinite() and y.is_zero())
        )
        signaling = any(is_signaling(fmt, value) for value in operands)
        return fmt.quiet_nan, INVALID if signaling or zero_times_inf else 0

    flags = 0
    if context.invalid:
        flags |= INVALID
    if context.overflow:
        flags |= OVERFLOW
    if context.inexact:
        flags |= INEXACT
    if context.underflow and context.inexact:
        flags |= UNDERFLOW

    wide = unbounded_context(fmt, rm)
    unbounded = mpfr_operation(wide, op, x, y, z)
    # compare without abs(), which rounds to the global context's precision
    limit = gmpy2.mpfr(2) ** fmt.emin
    tiny = unbounded.is_regular() and -limit < unbounded < limit
    assert bool(flags & UNDERFLOW) == (tiny and bool(context.inexact)), "MPFR and unbounded tininess disagree"
    return bits, flags


def mismatch(fmt, op, rm, a, b, c, result, flags):
    expected, expected_flags = reference(fmt, op, rm, a, b, c)
    if result == expected and flags == expected_flags:
        return None
    digits = fmt.width // 4
    return (
        f"{fmt.name} op {op} rm {rm} a {a:0{digits}x} b {b:0{digits}x} c {c:0{digits}x}: "
        f"model {result:0{digits}x}/{flags:x} mpfr {expected:0{digits}x}/{expected_flags:x}"
    )


def check_random(fmt, seed, count):
    source = OperandSource(fmt, seed)
    failures = []
    for index in range(count):
        op = source.random.randrange(8)
        rm = source.random.randrange(4)
        a, b, c = source.triple(op)
        result, flags = fma(fmt, op, rm, a, b, c)
        problem = mismatch(fmt, op, rm, a, b, c, result, flags)
        if problem:
            failures.append(problem)
    assert not failures, f"{len(failures)} of {count} differ, first: " + "\n".join(failures[:10])


def test_random_binary64():
    check_random(BINARY64, 0x64F00D, 80000)


def test_random_binary128():
    check_random(BINARY128, 0x128F00D, 24000)


@pytest.mark.parametrize("rm", ROUNDING_MODES)
def test_uniform_bits_binary64(rm):
    source = OperandSource(BINARY64, 0x5EED + rm)
    failures = []
    for _ in range(2000):
        op = source.random.randrange(8)
        a, b, c = (source.random.getrandbits(64) for _ in range(3))
        result, flags = fma64(op, rm, a, b, c)
        problem = mismatch(BINARY64, op, rm, a, b, c, result, flags)
        if problem:
            failures.append(problem)
    assert not failures, "\n".join(failures[:10])


def test_checker_rejects_wrong_answers():
    a, b, c = 0x3FF0000000000001, 0x4008000000000000, 0x3C90000000000000
    result, flags = fma64(FMADD, RNE, a, b, c)
    assert mismatch(BINARY64, FMADD, RNE, a, b, c, result, flags) is None
    assert mismatch(BINARY64, FMADD, RNE, a, b, c, result ^ 1, flags) is not None
    assert mismatch(BINARY64, FMADD, RNE, a, b, c, result, flags ^ INEXACT) is not None
    assert mismatch(BINARY64, FMADD, RTZ, a, b, c, result, flags) is not None


def constants(fmt):
    sign = fmt.sign_bit
    qnan = fmt.quiet_nan
    snan = fmt.infinity | 1
    one = fmt.one
    two = (fmt.bias + 1) << fmt.fraction_bits
    return sign, qnan, snan, one, two


@pytest.mark.parametrize("name", FORMATS)
def test_nan_rules(name):
    fmt = FORMATS[name]
    sign, qnan, snan, one, two = constants(fmt)
    inf = fmt.infinity
    zero = 0
    payload_qnan = qnan | sign | 0x5A5
    payload_snan = fmt.infinity | 0x5A5
    cases = [
        # quiet NaN in a used operand
        (FMADD, payload_qnan, one, one, qnan, 0),
        (FMADD, one, payload_qnan, one, qnan, 0),
        (FMADD, one, one, payload_qnan, qnan, 0),
        (FNMSUB, one, one, payload_qnan | sign, qnan, 0),
        # signaling NaN in each used operand
        (FMADD, payload_snan, one, one, qnan, INVALID),
        (FMADD, one, snan | sign, one, qnan, INVALID),
        (FMSUB, one, one, snan, qnan, INVALID),
        (FNMADD, snan, one, one, qnan, INVALID),
        (FMUL, snan, one, one, qnan, INVALID),
        (FMUL, one, snan, one, qnan, INVALID),
        (FADD, snan, one, one, qnan, INVALID),
        (FADD, one, one, snan, qnan, INVALID),
        (6, one, one, snan, qnan, INVALID),
        (7, snan, one, one, qnan, INVALID),
        # ignored operands raise nothing
        (FMUL, one, two, snan, two, 0),
        (FMUL, one, two, qnan, two, 0),
        (FADD, one, snan, one, two, 0),
        (FADD, one, qnan, one, two, 0),
        (FADD, one, zero, one, two, 0),
        (FADD, one, inf, one, two, 0),
        # 0 x inf, also with a quiet NaN addend
        (FMADD, zero, inf, one, qnan, INVALID),
        (FMADD, inf | sign, zero, one, qnan, INVALID),
        (FMADD, zero, inf, qnan, qnan, INVALID),
        (FMADD, inf, zero | sign, payload_qnan, qnan, INVALID),
        (FMUL, zero, inf, qnan, qnan, INVALID),
        (FMADD, zero, inf, snan, qnan, INVALID),
        (FMADD, qnan, zero, inf, qnan, 0),
        # inf - inf
        (FMADD, inf, one, inf | sign, qnan, INVALID),
        (FMSUB, inf, one, inf, qnan, INVALID),
        (FNMADD, inf, one, inf, qnan, INVALID),
        (FADD, inf, snan, inf | sign, qnan, INVALID),
        (FMADD, inf, one, inf, inf, 0),
        (FNMSUB, inf, one, inf, inf | sign, 0),
        (FMADD, one, one, inf | sign, inf | sign, 0),
        (FMADD, inf, inf | sign, one, inf | sign, 0),
        (FMADD, inf, one, qnan, qnan, 0),
    ]
    failures = []
    for op, a, b, c, expected, expected_flags in cases:
        for rm in ROUNDING_MODES:
            result, flags = fma(fmt, op, rm, a, b, c)
            if (result, flags) != (expected, expected_flags):
                failures.append(f"op {op} rm {rm} a {a:x} b {b:x} c {c:x}: {result:x}/{flags:x}")
    assert not failures, "\n".join(failures)


@pytest.mark.parametrize("name", FORMATS)
def test_signed_zeros(name):
    fmt = FORMATS[name]
    sign, _, _, one, _ = constants(fmt)
    for rm in ROUNDING_MODES:
        opposite = sign if rm == RDN else 0
        assert fma(fmt, FMADD, rm, 0, one, 0) == (0, 0)
        assert fma(fmt, FMADD, rm, sign, one, sign) == (sign, 0)
        assert fma(fmt, FMADD, rm, sign, one, 0) == (opposite, 0)
        assert fma(fmt, FMADD, rm, one, one, one | sign) == (opposite, 0)
        assert fma(fmt, FMUL, rm, sign, one, 0) == (sign, 0)
        assert fma(fmt, FMUL, rm, sign, sign | one, sign) == (0, 0)
        assert fma(fmt, FMUL, rm, 1, 1, sign)[0] & sign == 0
        assert fma(fmt, FMUL, rm, 1, sign | 1, 0)[0] & sign == sign
        assert fma(fmt, FADD, rm, sign, 0, sign) == (sign, 0)
        assert fma(fmt, FNMADD, rm, 0, one, sign) == (sign, 0)


@pytest.mark.parametrize("name", FORMATS)
def test_tininess_after_rounding(name):
    fmt = FORMATS[name]
    p = fmt.precision
    minimum_normal = fmt.hidden
    below_minimum = minimum_normal - 1
    just_below_one = fmt.one - 1

    # 2**emin * (1 - 2**-p) is tiny after rounding with unbounded exponent
    assert fma(fmt, FMADD, RNE, minimum_normal, just_below_one, 0) == (minimum_normal, UNDERFLOW | INEXACT)

    # 2**emin * (1 - 2**-(p+1)) as 3 * 2**(emin-2) times factor * 2**-(p-1)
    factor = ((1 << (p + 1)) - 1) // 3
    assert factor.bit_length() == p
    a = 3 << (p - 3)
    b = (fmt.bias << fmt.fraction_bits) | (factor & fmt.fraction_mask)
    assert fma(fmt, FMADD, RNE, a, b, 0) == (minimum_normal, INEXACT)
    assert fma(fmt, FMADD, RUP, a, b, 0) == (minimum_normal, INEXACT)
    assert fma(fmt, FMADD, RTZ, a, b, 0) == (below_minimum, UNDERFLOW | INEXACT)
    assert fma(fmt, FMADD, RDN, a | fmt.sign_bit, b, 0) == (minimum_normal | fmt.sign_bit, INEXACT)


def lanes(*words):
    value = 0
    for index, word in enumerate(words):
        value |= word << (64 * index)
    return value


def test_pipe_binary64_masks():
    one = BINARY64.one
    two = 0x4000000000000000
    three = 0x4008000000000000
    a = lanes(*[one] * 8)
    b = lanes(*[two] * 8)
    c = lanes(*[one] * 7, 0x0000000000000001)
    data, flags, status = pipe(FMADD, 0, RNE, 0b10110101, 0b00000100, 0, a, b, c)
    expected_lane7 = fma64(FMADD, RNE, one, two, 1)
    assert expected_lane7[1] == INEXACT
    assert data == lanes(three, 0, 0, 0, three, three, 0, expected_lane7[0])
    assert flags == INEXACT << 28
    assert status == 1
    assert pipe(FMADD, 0, RNE, 0b10110101, 0b01000010, 0, a, b, c)[2] == 0
    assert pipe(FMADD, 0, RNE, 0, 0xFF, 0, a, b, c) == (0, 0, 0)


def test_pipe_memory_operand():
    one = BINARY64.one
    two = 0x4000000000000000
    four = 0x4010000000000000
    a = lanes(*[one] * 8)
    b = lanes(*[one] * 8)
    c = lanes(*[one] * 8)
    entry = lanes(*[two] * 8)
    five = 0x4014000000000000
    three = 0x4008000000000000
    assert pipe(FMADD, 0, RNE, 0xFF, 0, 1, a, b, c, entry)[0] == lanes(*[three] * 8)
    assert pipe(FMADD, 0, RNE, 0xFF, 0, 2, a, b, c, entry)[0] == lanes(*[three] * 8)
    assert pipe(FMADD, 0, RNE, 0xFF, 0, 3, a, b, c, entry)[0] == lanes(*[three] * 8)
    assert pipe(FMADD, 0, RNE, 0xFF, 0, 0, a, b, c, entry)[0] == lanes(*[two] * 8)
    assert pipe(FMUL, 0, RNE, 0xFF, 0, 1, entry, b, entry, four | (one << 64))[0] == lanes(four, one, *[0] * 6)
    assert pipe(FADD, 0, RNE, 0x01, 0, 3, a, b, c, four)[0] == five


def test_pipe_binary128():
    fmt = BINARY128
    one = fmt.one
    two = (fmt.bias + 1) << fmt.fraction_bits
    upper = 0x1234 << 200
    a = one | upper
    b = two | upper
    c = fmt.sign_bit | one
    expected = fma128(FMADD, RNE, one, two, c)
    assert pipe(FMADD, 1, RNE, 0x01, 0, 0, a, b, c) == (expected[0], expected[1], 0)
    assert pipe(FMADD, 1, RNE, 0xFF, 0xF0, 0, a, b, c) == (expected[0], expected[1], 0)
    assert pipe(FMADD, 1, RNE, 0xFE, 0x00, 0, a, b, c) == (0, 0, 0)
    assert pipe(FMADD, 1, RNE, 0x01, 0x08, 0, a, b, c) == (0, 0, 1)
    assert pipe(FMADD, 1, RNE, 0xFE, 0x08, 0, a, b, c) == (0, 0, 0)
    inexact = pipe(FMADD, 1, RNE, 0x01, 0, 2, a, b, c, 1 | upper)
    assert inexact == (*fma128(FMADD, RNE, one, 1, c), 0)
    assert inexact[0] >> 128 == 0
