# FP32 arithmetic of the datapath

CANONICAL_NAN = 0x7FC00000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
POSITIVE_INFINITY = 0x7F800000

MANTISSA_BITS = 23
EXPONENT_BIAS = 127


def is_nan(word):
    return (word >> 23) & 0xFF == 0xFF and word & 0x7FFFFF != 0


def is_infinity(word):
    return word & 0x7FFFFFFF == POSITIVE_INFINITY


def is_zero(word):
    # Subnormal inputs count as zero because they are flushed on entry.
    return (word >> 23) & 0xFF == 0


def _signed_zero(sign):
    return sign << 31


def _signed_infinity(sign):
    return (sign << 31) | POSITIVE_INFINITY


def _unpack(word):
    # Returns sign, integer significand and exponent of a normal number
    sign = word >> 31
    biased = (word >> 23) & 0xFF
    significand = (word & 0x7FFFFF) | (1 << MANTISSA_BITS)
    return sign, significand, biased - EXPONENT_BIAS - MANTISSA_BITS


def _round_pack(sign, magnitude, exponent):
    # Round magnitude * 2^exponent to 24 bits with an unbounded exponent,
    # then flush below 2^-126 and saturate at 2^128.
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        quotient = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
            if quotient == 1 << 24:
                quotient >>= 1
                shift += 1
        exponent += shift
    else:
        quotient = magnitude << (24 - length)
        exponent -= 24 - length

    biased = exponent + MANTISSA_BITS + EXPONENT_BIAS
    if biased >= 0xFF:
        return _signed_infinity(sign)
    if biased <= 0:
        return _signed_zero(sign)
    return (sign << 31) | (biased << 23) | (quotient & 0x7FFFFF)


def multiply(a, b):
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    sign = (a ^ b) >> 31

    # Handle NaN, infinity and zero operands
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_infinity(a) or is_infinity(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        return _signed_infinity(sign)
    if is_zero(a) or is_zero(b):
        return _signed_zero(sign)

    # Round the exact product
    _, significand_a, exponent_a = _unpack(a)
    _, significand_b, exponent_b = _unpack(b)
    return _round_pack(sign, significand_a * significand_b, exponent_a + exponent_b)


def add(a, b):
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF

    # Handle NaN and infinity operands
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_infinity(a) and is_infinity(b):
        return a if a == b else CANONICAL_NAN
    if is_infinity(a):
        return a
    if is_infinity(b):
        return b

    # Handle zero operands
    if is_zero(a) and is_zero(b):
        return NEGATIVE_ZERO if a >> 31 and b >> 31 else POSITIVE_ZERO
    if is_zero(a):
        return b
    if is_zero(b):
        return a

    # Add exactly on a common exponent
    sign_a, significand_a, exponent_a = _unpack(a)
    sign_b, significand_b, exponent_b = _unpack(b)
    exponent = min(exponent_a, exponent_b)
    value_a = significand_a << (exponent_a - exponent)
    value_b = significand_b << (exponent_b - exponent)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return POSITIVE_ZERO
    sign = 1 if total < 0 else 0
    return _round_pack(sign, abs(total), exponent)


def flushed_value(word):
    # Real value of a word as the datapath sees it, for float64 reference sums
    word &= 0xFFFFFFFF
    if is_nan(word):
        return float("nan")
    if is_infinity(word):
        return float("-inf") if word >> 31 else float("inf")
    if is_zero(word):
        return -0.0 if word >> 31 else 0.0
    sign, significand, exponent = _unpack(word)
    value = float(significand) * 2.0 ** exponent
    return -value if sign else value
