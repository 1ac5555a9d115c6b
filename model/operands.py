import random

from fma_model import FADD, FMSUB, FMUL, FNMADD, FNMSUB, RNE, fma


class OperandSource:
    """Random operands biased towards the hard cases of a fused multiply-add.

    The scenarios aim the product and addend exponents so that cancellation,
    subnormal results, overflow and long alignment shifts come up often.
    """

    SCENARIOS = ("cancel", "subnormal", "overflow", "shift", "wide", "special")
    WEIGHTS = (24, 20, 12, 22, 12, 10)

    def __init__(self, fmt, seed):
        self.fmt = fmt
        self.random = random.Random(seed)

    def fraction(self):
        bits = self.fmt.fraction_bits
        choice = self.random.randrange(8)
        if choice == 0:
            return 0
        if choice == 1:
            return self.fmt.fraction_mask
        if choice == 2:
            return 1 << self.random.randrange(bits)
        if choice == 3:
            return (1 << self.random.randrange(1, bits + 1)) - 1
        if choice == 4:
            run = self.random.randrange(1, bits + 1)
            return self.fmt.fraction_mask ^ ((1 << (bits - run)) - 1)
        if choice == 5:
            value = 0
            for _ in range(self.random.randrange(1, 5)):
                value |= 1 << self.random.randrange(bits)
            return value
        return self.random.getrandbits(bits)

    def finite(self, sign, exponent, fraction=None):
        fmt = self.fmt
        if fraction is None:
            fraction = self.fraction()
        exponent = min(exponent, fmt.emax)
        if exponent >= fmt.emin:
            biased = exponent + fmt.bias
            return fmt.zero(sign) | (biased << fmt.fraction_bits) | fraction
        shift = fmt.emin - exponent
        magnitude = (fmt.hidden | fraction) >> shift
        if magnitude == 0:
            magnitude = 1
        return fmt.zero(sign) | magnitude

    def special(self):
        fmt = self.fmt
        sign = self.random.randrange(2)
        choice = self.random.randrange(9)
        if choice == 0:
            return fmt.zero(sign)
        if choice == 1:
            return fmt.inf(sign)
        if choice == 2:
            return fmt.zero(sign) | fmt.quiet_nan | self.random.getrandbits(fmt.fraction_bits - 1)
        if choice == 3:
            payload = self.random.getrandbits(fmt.fraction_bits - 1) or 1
            return fmt.zero(sign) | fmt.infinity | payload
        if choice == 4:
            return fmt.zero(sign) | fmt.max_finite
        if choice == 5:
            return fmt.zero(sign) | fmt.hidden
        if choice == 6:
            return fmt.zero(sign) | 1
        if choice == 7:
            return fmt.zero(sign) | self.random.getrandbits(fmt.fraction_bits)
        return fmt.zero(sign) | fmt.one

    def any_operand(self):
        if self.random.randrange(4) == 0:
            return self.special()
        return self.random.getrandbits(self.fmt.width)

    def exponent_pair(self, target):
        # split a product exponent between a and b, both within range if possible
        fmt = self.fmt
        low = max(fmt.emin - fmt.fraction_bits, target - fmt.emax)
        high = min(fmt.emax, target - fmt.emin + fmt.fraction_bits)
        if low > high:
            low, high = high, low
        exponent_a = self.random.randint(low, high)
        return exponent_a, target - exponent_a

    def triple(self, op):
        fmt = self.fmt
        scenario = self.random.choices(self.SCENARIOS, self.WEIGHTS)[0]
        sign_a = self.random.randrange(2)
        sign_b = self.random.randrange(2)
        sign_c = self.random.randrange(2)
        p = fmt.precision

        if scenario == "cancel":
            target = self.random.randint(fmt.emin // 2, fmt.emax // 2)
        elif scenario == "subnormal":
            target = self.random.randint(fmt.emin - p - 4, fmt.emin + 3)
        elif scenario == "overflow":
            target = self.random.randint(fmt.emax - 3, fmt.emax + 1)
        else:
            target = self.random.randint(fmt.emin - p, fmt.emax)

        if op == FADD:
            exponent_a, exponent_b = target, 0
        else:
            exponent_a, exponent_b = self.exponent_pair(target)
        a = self.finite(sign_a, exponent_a)
        b = self.finite(sign_b, exponent_b)
        if op == FADD:
            effective_b = fmt.one
            b = self.any_operand()
        else:
            effective_b = b

        # addend sign that opposes the product after the op's sign flips
        product_sign = sign_a ^ (effective_b >> (fmt.width - 1)) ^ (op in (FNMADD, FNMSUB))
        opposing_sign = product_sign ^ (op in (FMSUB, FNMSUB)) ^ 1

        if scenario in ("cancel", "subnormal") and self.random.randrange(3):
            product, _ = fma(fmt, FMUL, RNE, a, effective_b, 0)
            if fmt.is_inf(product):
                product = fmt.max_finite
            magnitude = product & (fmt.mask >> 1)
            low_bits = self.random.choice((0, self.random.randrange(1, p + 1)))
            magnitude ^= self.random.getrandbits(low_bits) if low_bits else 0
            magnitude = min(magnitude, fmt.max_finite)
            c = fmt.zero(opposing_sign) | magnitude
        elif scenario == "cancel":
            offset = self.random.choice((-1, 0, 0, 1, 2))
            c = self.finite(opposing_sign, target + offset)
        elif scenario == "subnormal":
            if self.random.randrange(3) == 0:
                c = fmt.zero(sign_c)
            else:
                c = self.finite(sign_c, self.random.randint(fmt.emin - p, fmt.emin + 1))
        elif scenario == "overflow":
            c = self.finite(sign_c, self.random.randint(fmt.emax - p - 2, fmt.emax))
        elif scenario == "shift":
            if self.random.randrange(4) == 0:
                distance = self.random.randint(-(fmt.emax - fmt.emin), fmt.emax - fmt.emin)
            else:
                distance = self.random.randint(-(3 * p + 8), 3 * p + 8)
            c = self.finite(sign_c, target + distance)
        else:
            c = self.finite(sign_c, self.random.randint(fmt.emin - p, fmt.emax))

        if scenario == "special":
            operands = [a, b, c]
            for _ in range(self.random.randrange(1, 3)):
                operands[self.random.randrange(3)] = self.special()
            a, b, c = operands

        if op == FMUL:
            c = self.any_operand()
        return a, b, c
