#!/usr/bin/env python3
import argparse
import pathlib
import random

from fma_model import (
    BINARY64,
    BINARY128,
    FADD,
    FMADD,
    FMSUB,
    FMUL,
    FNMADD,
    FNMSUB,
    RNE,
    fma,
    round_pack,
)
from operands import OperandSource

ROUNDING_MODES = range(4)
ALL_OPS = range(8)
SETS = {
    "fp64": (BINARY64, 3000, 0x64A1, 0x64C0),
    "fp128": (BINARY128, 800, 0x128A1, 0x128C0),
}


def vector_line(fmt, op, rm, a, b, c):
    result, flags = fma(fmt, op, rm, a, b, c)
    value = (op << 12) | (rm << 8) | (flags << 4)
    for word in (a, b, c, result):
        value = (value << fmt.width) | word
    return f"{value:0{4 + fmt.width}x}"


def random_vectors(fmt, count, seed):
    source = OperandSource(fmt, seed)
    vectors = []
    for index in range(count):
        op = index % 8
        rm = (index // 8) % 4
        a, b, c = source.triple(op)
        vectors.append((op, rm, a, b, c))
    return vectors


class Corners:
    def __init__(self, fmt, seed):
        self.fmt = fmt
        self.random = random.Random(seed)
        self.vectors = []

        p = fmt.precision
        self.sign = fmt.sign_bit
        self.one = fmt.one
        self.two = self.exact(1, 1)
        self.half = self.exact(1, -1)
        self.three = self.exact(3, 0)
        self.one_and_ulp = fmt.one | 1
        self.below_one = fmt.one - 1
        self.half_ulp = self.exact(1, -p)
        self.minimum_subnormal = 1
        self.maximum_subnormal = fmt.fraction_mask
        self.minimum_normal = fmt.hidden
        self.maximum = fmt.max_finite
        self.infinity = fmt.infinity
        self.quiet_nan = fmt.quiet_nan
        self.signaling_nan = fmt.infinity | 1

    def exact(self, magnitude, exponent, sign=0):
        if magnitude == 0:
            return self.fmt.zero(sign)
        bits, flags = round_pack(self.fmt, RNE, sign, magnitude, exponent)
        assert flags == 0, (magnitude, exponent)
        return bits

    def add(self, a, b, c, ops=(FMADD,), modes=ROUNDING_MODES):
        for op in ops:
            for rm in modes:
                self.vectors.append((op, rm, a, b, c))

    def signed(self, a, b, c, ops=(FMADD,)):
        for flips in range(8):
            self.add(
                a ^ (self.sign if flips & 1 else 0),
                b ^ (self.sign if flips & 2 else 0),
                c ^ (self.sign if flips & 4 else 0),
                ops,
            )

    def random_normal(self, exponent):
        fraction = self.random.getrandbits(self.fmt.fraction_bits)
        return ((exponent + self.fmt.bias) << self.fmt.fraction_bits) | fraction

    def overflow(self):
        fmt = self.fmt
        p = fmt.precision
        ulp_of_maximum = self.exact(1, fmt.emax - p + 1)
        self.signed(self.maximum, self.one, self.exact(1, fmt.emax - p))
        self.signed(self.maximum, self.one, self.exact(3, fmt.emax - p - 2))
        self.signed(self.maximum, self.one, self.exact(1, fmt.emax - p - 1))
        self.signed(self.maximum, self.one, ulp_of_maximum)
        self.signed(self.maximum, self.one, self.maximum)
        self.signed(self.maximum, self.two, self.maximum)
        self.signed(self.maximum, self.one_and_ulp, 0)
        self.signed(self.maximum, self.below_one, self.exact(1, fmt.emax - p))
        self.signed(self.exact(1, fmt.emax // 2 + 1), self.exact(1, fmt.emax // 2 + 1), self.one)
        self.add(self.maximum, self.two, self.maximum | self.sign, ops=ALL_OPS[:4])
        self.add(self.maximum, self.exact(3, -1), self.maximum | self.sign)
        self.add(self.maximum, self.maximum, self.infinity | self.sign)
        self.add(self.maximum, self.maximum, self.maximum, ops=(FMUL,))

    def subnormals(self):
        fmt = self.fmt
        minimum = self.minimum_subnormal
        for factor in (self.one, self.half, self.exact(3, -2), self.exact(3, -1), self.exact(5, -1), self.exact(1, -10), self.below_one):
            self.signed(minimum, factor, 0)
        self.signed(self.exact(3, fmt.emin - fmt.fraction_bits), self.half, 0)
        self.signed(minimum, self.one, minimum)
        self.add(minimum, self.one, minimum | self.sign)
        self.add(minimum, self.one | self.sign, minimum)
        self.signed(self.maximum_subnormal, self.one, minimum)
        self.signed(self.minimum_normal, self.one, minimum | self.sign)
        self.signed(self.minimum_normal, self.half, 0)
        self.signed(self.minimum_normal, self.below_one, 0)
        self.signed(self.maximum_subnormal, self.two, 0)
        self.signed(minimum, self.maximum, 0)
        self.signed(self.maximum_subnormal, self.exact(1, fmt.fraction_bits + 3), 0)

        # products of subnormals
        self.signed(minimum, minimum, 0)
        self.signed(self.maximum_subnormal, self.maximum_subnormal, 0)
        self.signed(self.maximum_subnormal, self.maximum_subnormal, minimum)
        self.signed(minimum, minimum, self.minimum_normal)
        for _ in range(4):
            a = self.random.getrandbits(fmt.fraction_bits) | 1
            b = self.random.getrandbits(fmt.fraction_bits) | 1
            self.add(a, b, 0, ops=(FMADD, FMUL))
            self.add(a, b | self.sign, self.random.getrandbits(fmt.fraction_bits))

        # tininess after rounding
        p = fmt.precision
        factor = ((1 << (p + 1)) - 1) // 3
        self.signed(self.exact(3, fmt.emin - 2), self.exact(factor, -(p - 1)), 0)
        self.signed(self.minimum_normal, self.below_one, 0)
        self.signed(self.minimum_normal, self.one, self.exact(1, fmt.emin - p + 1))

    def zeros(self):
        one = self.one
        for op in range(6):
            for flips in range(8):
                a = self.sign if flips & 1 else 0
                b = one | (self.sign if flips & 2 else 0)
                c = self.sign if flips & 4 else 0
                self.add(a, b, c, ops=(op,))
        self.add(self.sign, 0, self.sign, ops=(FMADD, FADD))
        self.add(0, self.sign, 0, ops=(FMADD, FMUL))
        fifteen = self.exact(15, 0)
        five = self.exact(5, 0)
        self.signed(self.three, five, fifteen, ops=(FMADD, FMSUB, FNMADD, FNMSUB))
        self.signed(self.one, self.one, self.one, ops=(FADD,))
        self.signed(self.minimum_subnormal, self.minimum_subnormal, 0, ops=(FMUL,))

    def specials(self):
        one = self.one
        quiet = self.quiet_nan
        signaling = self.signaling_nan
        payload_quiet = quiet | self.sign | 0x2A5
        payload_signaling = self.infinity | self.sign | (1 << (self.fmt.fraction_bits - 2))
        for nan in (quiet, payload_quiet, signaling, payload_signaling):
            self.add(nan, one, one, ops=ALL_OPS)
            self.add(one, nan, one, ops=ALL_OPS)
            self.add(one, one, nan, ops=ALL_OPS)
        self.add(signaling, quiet, one, ops=ALL_OPS, modes=(RNE,))
        self.add(quiet, one, signaling, ops=ALL_OPS, modes=(RNE,))

        infinity = self.infinity
        negative_infinity = infinity | self.sign
        cases = [
            (infinity, one, one),
            (one, negative_infinity, one),
            (one, one, infinity),
            (infinity, one, infinity),
            (infinity, one, negative_infinity),
            (negative_infinity, negative_infinity, infinity),
            (infinity, 0, one),
            (0, negative_infinity, one),
            (0, infinity, quiet),
            (self.sign, infinity, payload_quiet),
            (infinity, 0, signaling),
            (infinity, 0, infinity),
            (0, infinity, negative_infinity),
            (infinity, self.maximum, self.maximum | self.sign),
            (self.minimum_subnormal, infinity, negative_infinity),
            (quiet, 0, infinity),
            (infinity, quiet, negative_infinity),
            (one, infinity, 0),
            (infinity, signaling, one),
            (infinity, 0, quiet),
        ]
        for a, b, c in cases:
            self.add(a, b, c, ops=ALL_OPS)

    def ties(self):
        fmt = self.fmt
        p = fmt.precision
        ulp_one = self.exact(1, -(p - 1))
        self.signed(self.one, self.one, self.half_ulp)
        self.signed(self.one_and_ulp, self.one, self.half_ulp)
        self.signed(self.exact(2 ** p - 1, -(p - 1)), self.one, self.half_ulp)
        self.signed(self.three, self.one_and_ulp, 0)
        self.signed(self.half_ulp, self.one, self.one)
        self.signed(self.half_ulp, self.one, self.one_and_ulp)
        self.signed(self.one_and_ulp, self.one_and_ulp, ulp_one)
        self.signed(self.exact(3, fmt.emin - fmt.fraction_bits), self.half, self.minimum_subnormal)
        self.signed(self.exact(5, -1), self.minimum_subnormal, 0)
        self.signed(self.exact(2 ** (p - 1) + 1, -(p - 1)), self.exact(2 ** (p - 1) + 1, -(p - 1)), 0)

    def cancellation(self):
        fmt = self.fmt
        for exponent in (0, 1, -1, fmt.emin + fmt.precision, fmt.emin + 2, fmt.emax // 2):
            for _ in range(2):
                a = self.random_normal(exponent // 2)
                b = self.random_normal(exponent - exponent // 2)
                product, _ = fma(fmt, FMUL, RNE, a, b, 0)
                for neighbour in (product, product + 1, product - 1):
                    self.add(a, b, neighbour ^ self.sign)
                    self.add(a, b, neighbour, ops=(FMSUB, FNMADD))
        self.signed(self.one_and_ulp, self.one_and_ulp, self.one)
        self.signed(self.below_one, self.below_one, self.below_one)

    def alignment(self):
        fmt = self.fmt
        p = fmt.precision
        tiny_product = (self.exact(1, -3 * p), self.random_normal(-4 * p), self.minimum_subnormal)
        for small in tiny_product:
            self.signed(small, self.one, self.one)
            self.signed(self.one, self.one, small)
            self.signed(small, self.one, self.below_one)
        self.signed(self.maximum, self.one, self.minimum_subnormal)
        self.signed(self.minimum_subnormal, self.one, self.maximum)
        product = self.random_normal(0)
        for distance in (p - 1, p, p + 1, p + 2, p + 3, 2 * p, 2 * p + 1, 2 * p + 2, 2 * p + 3):
            near = self.random_normal(distance)
            far = self.random_normal(-distance)
            self.add(product, self.one, near)
            self.add(product, self.one, near | self.sign)
            self.add(product, self.one, far)
            self.add(product, self.one | self.sign, far)
            self.add(near, self.one, product ^ self.sign, ops=(FADD,))

    def reserved_and_ignored(self):
        a = self.random_normal(3)
        b = self.random_normal(-2)
        c = self.random_normal(1)
        self.add(a, b, c, ops=ALL_OPS)
        self.add(a, self.signaling_nan, c, ops=(FADD,))
        self.add(a, self.infinity, c | self.sign, ops=(FADD,))
        self.add(a, b, self.signaling_nan, ops=(FMUL,))
        self.add(a, b, self.infinity | self.sign, ops=(FMUL,))

    def random_bits(self, length, single=False):
        if single:
            return 1 << (length - 1)
        choice = self.random.randrange(4)
        if choice == 0:
            value = (1 << length) - 1
        elif choice == 1:
            value = 1 << (length - 1) | 1
        else:
            value = self.random.getrandbits(length)
        return value | 1 << (length - 1)

    def subtracting(self, op, a, b):
        # sign of c that makes the op subtract c from the product, after its sign flips
        product_sign = ((a ^ b) >> (self.fmt.width - 1)) ^ (op in (FNMADD, FNMSUB))
        return product_sign ^ (op in (FMSUB, FNMSUB)) ^ 1

    def split_cancellation(self, length, negative, scale, single=False):
        # (T + u) * (T +- v) = H +- u*v, where T = 2**(p-1) and H is exact in the format, so
        # a * b - H leaves +-u*v with a leading digit at any depth below the product's top;
        # single-bit u and v leave a power of two
        fmt = self.fmt
        p = fmt.precision
        top = 1 << (p - 1)
        while True:
            first = self.random.randint(1, min(p - 2, length))
            second = length + (1 if single else self.random.randrange(2)) - first
            if second < 1 or second > p - 2:
                continue
            u = self.random_bits(first, single)
            v = self.random_bits(second, single)
            if (u * v).bit_length() == length:
                break
        big_a = top + u
        big_b = top - v if negative else top + v
        high = big_a * big_b + (u * v if negative else -u * v)
        half = self.random.randint(-2, 2)
        exponent_a = scale // 2 + half - (p - 1)
        exponent_b = scale - scale // 2 - half - (p - 1)
        op = self.random.choice((FMADD, FMSUB, FNMADD, FNMSUB))
        a = self.exact(big_a, exponent_a, self.random.randrange(2))
        b = self.exact(big_b, exponent_b, self.random.randrange(2))
        c = self.exact(high, exponent_a + exponent_b, self.subtracting(op, a, b))
        return op, a, b, c

    def deep_cancellation(self):
        # every depth of cancellation, for either sign of the remainder, in every mode
        fmt = self.fmt
        p = fmt.precision
        for length in range(1, 2 * p - 3):
            # a power of two needs two bits fewer than the longest remainder
            kinds = (False, True) if length <= 2 * p - 5 else (False,)
            for negative in (False, True):
                for single in kinds:
                    for rm in ROUNDING_MODES:
                        op, a, b, c = self.split_cancellation(length, negative, 0, single)
                        self.vectors.append((op, rm, a, b, c))

    def subnormal_limit(self):
        # results below the smallest normal number with the product at every distance from it
        fmt = self.fmt
        p = fmt.precision
        for distance in range(-p - 2, 2 * p - 3):
            for rm in ROUNDING_MODES:
                if distance < 0:
                    exponent = fmt.emin + distance
                    a = self.random_normal(exponent // 2)
                    b = self.random_normal(exponent - exponent // 2)
                    op = self.random.choice((FMUL, FMADD, FMSUB))
                    c = 0
                    if op != FMUL and self.random.randrange(2):
                        c = self.random.getrandbits(fmt.fraction_bits) | self.sign * self.random.randrange(2)
                    self.vectors.append((op, rm, a ^ self.sign * self.random.randrange(2), b, c))
                else:
                    length = self.random.randint(1, min(2 * p - 4, 2 * p - 2 - distance))
                    op, a, b, c = self.split_cancellation(length, self.random.randrange(2) == 1, fmt.emin + distance)
                    self.vectors.append((op, rm, a, b, c))

    def alignment_sweep(self):
        # the addend at every distance from the product's leading digit, added and subtracted
        fmt = self.fmt
        p = fmt.precision
        for distance in range(-(2 * p + 12), p + 9):
            for subtract in (False, True):
                a = self.random_normal(self.random.randint(-2, 2))
                b = self.random_normal(self.random.randint(-2, 2))
                product_exponent = fmt.fields(a)[1] + fmt.fields(b)[1] - 2 * fmt.bias
                c = self.random_normal(product_exponent + distance)
                op = self.random.choice((FMADD, FMSUB, FNMADD, FNMSUB))
                sign = self.subtracting(op, a, b) ^ (0 if subtract else 1)
                self.vectors.append((op, self.random.randrange(4), a, b, c | self.sign * sign))

    def extreme_exponents(self):
        # products far above the largest and far below the smallest number, and zero or
        # extreme operands beside a small addend
        fmt = self.fmt
        p = fmt.precision
        huge = self.random_normal(fmt.emax - 1)
        tiny = self.random_normal(fmt.emin + 1)
        smallest = self.minimum_subnormal
        for a, b in ((self.maximum, self.maximum), (huge, huge), (huge, self.two),
                     (self.exact(1, fmt.emax // 2 + 3), self.exact(3, fmt.emax // 2)),
                     (tiny, tiny), (smallest, smallest), (smallest, tiny), (self.maximum_subnormal, self.half),
                     (huge, tiny), (self.maximum, smallest), (0, huge), (0, smallest), (self.sign, self.maximum)):
            for c in (0, self.sign, self.one, smallest, self.maximum_subnormal, self.minimum_normal,
                      self.maximum, self.random_normal(fmt.emin + 3), self.random_normal(fmt.emax - 3)):
                self.add(a, b, c, ops=(FMADD, FMSUB, FNMADD, FNMSUB, FMUL))
        for exponent in range(fmt.emin - p - 4, fmt.emax + 4, max(1, (fmt.emax - fmt.emin) // 61)):
            for rm in ROUNDING_MODES:
                a = self.random_normal(self.random.randint(fmt.emin, fmt.emax))
                b = self.random_normal(min(fmt.emax, max(fmt.emin, exponent - (fmt.fields(a)[1] - fmt.bias))))
                c = self.random_normal(self.random.randint(fmt.emin, fmt.emax))
                self.vectors.append((self.random.choice((FMADD, FMSUB, FMUL)), rm, a, b, c))

    def small_addend(self):
        # a zero or negligible product beside an addend at the bottom of the exponent range
        fmt = self.fmt
        for exponent in range(6):
            for _ in range(2):
                c = (exponent << fmt.fraction_bits) | self.random.getrandbits(fmt.fraction_bits)
                for a, b in ((0, self.random_normal(fmt.emax - 2)), (self.sign, self.one),
                             (self.minimum_subnormal, self.minimum_subnormal),
                             (self.minimum_subnormal, self.random_normal(-3))):
                    sign_a = self.sign * self.random.randrange(2)
                    sign_c = self.sign * self.random.randrange(2)
                    self.add(a ^ sign_a, b, c ^ sign_c, ops=(FMADD, FNMSUB))

    def carry_out(self):
        # an all-ones significand that rounds up into the next binade, up to the largest exponent
        fmt = self.fmt
        p = fmt.precision
        ones = (1 << p) - 1
        for exponent in (fmt.emin, fmt.emin + 1, -1, 0, fmt.emax - 1, fmt.emax):
            value = self.exact(ones, exponent - (p - 1))
            for magnitude, below in ((1, p), (3, p + 2), (1, 2 * p)):
                if exponent - below >= fmt.emin - (p - 1):
                    self.signed(value, self.one, self.exact(magnitude, exponent - below))
            self.signed(value, self.exact(ones, -(p - 1)), 0, ops=(FMUL,))

    def subnormal_factor(self):
        # the smallest subnormal times a power of two, so that the product's last bit is the
        # result's last place, beside an addend that lies wholly below that place
        fmt = self.fmt
        p = fmt.precision
        fractions = ((1, 4), (3, 4), (1, 2), (1, 8), (3, 8), (5, 8), (7, 8), (9, 16), (1, 1 << 59), (129, 512))
        for k in (p, p + 7, p + 30, p + 90):
            factor = self.exact(1, k)
            place = k - p + 1
            for numerator, denominator in fractions:
                # addends finer than the smallest subnormal do not exist
                if (numerator << place) % denominator:
                    continue
                c = self.exact((numerator << place) // denominator, fmt.emin - (p - 1))
                self.add(self.minimum_subnormal, factor, c, ops=(FMADD, FMSUB, FNMADD, FNMSUB))
                self.add(factor, self.minimum_subnormal, c, ops=(FMADD, FMSUB, FNMADD, FNMSUB))

    def build(self):
        self.overflow()
        self.subnormals()
        self.zeros()
        self.specials()
        self.ties()
        self.cancellation()
        self.alignment()
        self.reserved_and_ignored()
        self.deep_cancellation()
        self.subnormal_limit()
        self.alignment_sweep()
        self.extreme_exponents()
        self.small_addend()
        self.carry_out()
        self.subnormal_factor()
        return self.vectors


def write(path, fmt, vectors, seed):
    lines = [f"// generated by model/gen_vectors.py with seed 0x{seed:X}"]
    lines += [vector_line(fmt, *vector) for vector in vectors]
    path.write_text("\n".join(lines) + "\n")
    return len(vectors)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    for name, (fmt, count, random_seed, corner_seed) in SETS.items():
        written = write(out / f"{name}_random.hex", fmt, random_vectors(fmt, count, random_seed), random_seed)
        print(f"{name}_random.hex {written}")
        written = write(out / f"{name}_corners.hex", fmt, Corners(fmt, corner_seed).build(), corner_seed)
        print(f"{name}_corners.hex {written}")


if __name__ == "__main__":
    main()
