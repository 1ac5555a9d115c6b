FMADD = 0
FMSUB = 1
FNMADD = 2
FNMSUB = 3
FMUL = 4
FADD = 5

RNE = 0
RTZ = 1
RUP = 2
RDN = 3

INVALID = 1
OVERFLOW = 2
UNDERFLOW = 4
INEXACT = 8

LANES = 8


class Format:
    def __init__(self, name, exponent_bits, precision):
        self.name = name
        self.exponent_bits = exponent_bits
        self.precision = precision
        self.fraction_bits = precision - 1
        self.width = 1 + exponent_bits + self.fraction_bits
        self.bias = (1 << (exponent_bits - 1)) - 1
        self.emax = self.bias
        self.emin = 1 - self.bias
        self.exponent_mask = (1 << exponent_bits) - 1
        self.fraction_mask = (1 << self.fraction_bits) - 1
        self.sign_bit = 1 << (self.width - 1)
        self.mask = (1 << self.width) - 1
        self.hidden = 1 << self.fraction_bits
        self.one = self.bias << self.fraction_bits
        self.infinity = self.exponent_mask << self.fraction_bits
        self.quiet_nan = self.infinity | (1 << (self.fraction_bits - 1))
        self.max_finite = ((self.exponent_mask - 1) << self.fraction_bits) | self.fraction_mask

    def fields(self, bits):
        sign = (bits >> (self.width - 1)) & 1
        exponent = (bits >> self.fraction_bits) & self.exponent_mask
        fraction = bits & self.fraction_mask
        return sign, exponent, fraction

    def is_nan(self, bits):
        _, exponent, fraction = self.fields(bits)
        return exponent == self.exponent_mask and fraction != 0

    def is_snan(self, bits):
        return self.is_nan(bits) and not (bits >> (self.fraction_bits - 1)) & 1

    def is_inf(self, bits):
        _, exponent, fraction = self.fields(bits)
        return exponent == self.exponent_mask and fraction == 0

    def is_zero(self, bits):
        return bits & (self.mask >> 1) == 0

    def significand(self, bits):
        # finite operand as an integer significand and the exponent of its last bit
        _, exponent, fraction = self.fields(bits)
        if exponent == 0:
            return fraction, self.emin - self.fraction_bits
        return self.hidden | fraction, exponent - self.bias - self.fraction_bits

    def zero(self, sign):
        return sign << (self.width - 1)

    def inf(self, sign):
        return (sign << (self.width - 1)) | self.infinity


BINARY64 = Format("binary64", 11, 53)
BINARY128 = Format("binary128", 15, 113)


def _round_to_quantum(magnitude, exponent, quantum, rm, sign):
    # round magnitude * 2**exponent to a multiple of 2**quantum
    if exponent >= quantum:
        return magnitude << (exponent - quantum), False
    shift = quantum - exponent
    kept = magnitude >> shift
    rest = magnitude - (kept << shift)
    if rest == 0:
        return kept, False
    half = 1 << (shift - 1)
    if rm == RNE:
        if rest > half or (rest == half and kept & 1):
            kept += 1
    elif rm == RUP:
        if not sign:
            kept += 1
    elif rm == RDN:
        if sign:
            kept += 1
    return kept, True


def _overflow_result(fmt, rm, sign):
    to_infinity = rm == RNE or (rm == RUP and not sign) or (rm == RDN and sign)
    if to_infinity:
        return fmt.inf(sign)
    return fmt.zero(sign) | fmt.max_finite


def round_pack(fmt, rm, sign, magnitude, exponent):
    """Round the nonzero value (-1)**sign * magnitude * 2**exponent once.

    Returns the bit pattern and the flag nibble.
    """
    p = fmt.precision
    top = exponent + magnitude.bit_length() - 1

    # tininess after rounding, unbounded exponent
    unbounded_quantum = top - (p - 1)
    unbounded, _ = _round_to_quantum(magnitude, exponent, unbounded_quantum, rm, sign)
    rounded_top = unbounded_quantum + unbounded.bit_length() - 1
    if rounded_top > fmt.emax:
        return _overflow_result(fmt, rm, sign), OVERFLOW | INEXACT
    tiny = rounded_top < fmt.emin

    quantum = max(top, fmt.emin) - (p - 1)
    kept, inexact = _round_to_quantum(magnitude, exponent, quantum, rm, sign)
    if kept >> p:
        kept >>= 1
        quantum += 1

    flags = 0
    if inexact:
        flags |= INEXACT
        if tiny:
            flags |= UNDERFLOW

    if kept >> (p - 1):
        biased = quantum + (p - 1) + fmt.bias
        bits = (biased << fmt.fraction_bits) | (kept & fmt.fraction_mask)
    else:
        bits = kept
    return fmt.zero(sign) | bits, flags


def fma(fmt, op, rm, a, b, c):
    op &= 7
    rm &= 3
    uses_addend = op != FMUL
    if op == FADD:
        b = fmt.one
    if op in (FMSUB, FNMSUB):
        c ^= fmt.sign_bit
    if op in (FNMADD, FNMSUB):
        a ^= fmt.sign_bit

    used = [a, b, c] if uses_addend else [a, b]
    signaling = any(fmt.is_snan(x) for x in used)
    any_nan = any(fmt.is_nan(x) for x in used)
    zero_times_inf = (fmt.is_zero(a) and fmt.is_inf(b)) or (fmt.is_inf(a) and fmt.is_zero(b))
    if signaling or zero_times_inf:
        return fmt.quiet_nan, INVALID
    if any_nan:
        return fmt.quiet_nan, 0

    sign_a, _, _ = fmt.fields(a)
    sign_b, _, _ = fmt.fields(b)
    sign_c, _, _ = fmt.fields(c)
    product_sign = sign_a ^ sign_b

    # infinities
    product_inf = fmt.is_inf(a) or fmt.is_inf(b)
    addend_inf = uses_addend and fmt.is_inf(c)
    if product_inf and addend_inf and product_sign != sign_c:
        return fmt.quiet_nan, INVALID
    if product_inf:
        return fmt.inf(product_sign), 0
    if addend_inf:
        return fmt.inf(sign_c), 0

    # exact product and sum
    magnitude_a, exponent_a = fmt.significand(a)
    magnitude_b, exponent_b = fmt.significand(b)
    product = magnitude_a * magnitude_b
    product_exponent = exponent_a + exponent_b

    if not uses_addend:
        if product == 0:
            return fmt.zero(product_sign), 0
        return round_pack(fmt, rm, product_sign, product, product_exponent)

    magnitude_c, exponent_c = fmt.significand(c)
    exponent = min(product_exponent, exponent_c)
    signed_product = -product if product_sign else product
    signed_addend = -magnitude_c if sign_c else magnitude_c
    total = (signed_product << (product_exponent - exponent)) + (signed_addend << (exponent_c - exponent))

    # exact zero sum
    if total == 0:
        if product == 0 and magnitude_c == 0 and product_sign == sign_c:
            return fmt.zero(sign_c), 0
        return fmt.zero(1 if rm == RDN else 0), 0

    sign = 1 if total < 0 else 0
    return round_pack(fmt, rm, sign, abs(total), exponent)


def fma64(op, rm, a, b, c):
    return fma(BINARY64, op, rm, a, b, c)


def fma128(op, rm, a, b, c):
    return fma(BINARY128, op, rm, a, b, c)


def pipe(op, fp128, rm, lane_mask, lane_disable, mem_sel, a, b, c, mem_entry=0):
    """One 512-bit op at the result port.

    a, b and c are the 512-bit issue operands and mem_sel (1 A, 2 B, 3 C)
    replaces one of them by the load-buffer entry. Returns res_data,
    res_flags and the status bit that the op sets.
    """
    operands = [a, b, c]
    if mem_sel & 3:
        operands[(mem_sel & 3) - 1] = mem_entry
    a, b, c = operands
    lane_mask &= 0xFF
    lane_disable &= 0xFF

    if fp128:
        disabled = lane_disable & 0xF != 0
        status = 1 if lane_mask & 1 and disabled else 0
        if not lane_mask & 1 or disabled:
            return 0, 0, status
        word = (1 << 128) - 1
        result, flags = fma128(op, rm, a & word, b & word, c & word)
        return result, flags, status

    status = 1 if lane_mask & lane_disable else 0
    res_data = 0
    res_flags = 0
    word = (1 << 64) - 1
    for lane in range(LANES):
        if not (lane_mask >> lane) & 1 or (lane_disable >> lane) & 1:
            continue
        shift = 64 * lane
        result, flags = fma64(op, rm, (a >> shift) & word, (b >> shift) & word, (c >> shift) & word)
        res_data |= result << shift
        res_flags |= flags << (4 * lane)
    return res_data, res_flags, status
