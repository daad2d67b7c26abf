"""BCH reference model"""

from dataclasses import dataclass

import numpy as np

M = 14
FIELD_ORDER = (1 << M) - 1
PRIMITIVE = (1 << 14) | (1 << 10) | (1 << 6) | (1 << 1) | 1
T = 16
DATA_BYTES = 1024
META_BYTES = 4
MESSAGE_BYTES = DATA_BYTES + META_BYTES
PARITY_BYTES = 28
CODEWORD_BYTES = MESSAGE_BYTES + PARITY_BYTES
MESSAGE_BITS = 8 * MESSAGE_BYTES
PARITY_BITS = 8 * PARITY_BYTES
CODEWORD_BITS = 8 * CODEWORD_BYTES
TOP = CODEWORD_BITS - 1


# build exponent and logarithm tables
def _tables():
    exp = np.zeros(2 * FIELD_ORDER, dtype=np.int64)
    log = np.zeros(FIELD_ORDER + 1, dtype=np.int64)
    value = 1
    for power in range(FIELD_ORDER):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value >> M:
            value ^= PRIMITIVE
    exp[FIELD_ORDER:] = exp[:FIELD_ORDER]
    return exp, log


EXP, LOG = _tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return int(EXP[LOG[a] + LOG[b]])


def gf_pow(power):
    return int(EXP[power % FIELD_ORDER])


# multiply polynomials over GF(2^14), lowest coefficient first
def _poly_mul(p, q):
    product = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        for j, b in enumerate(q):
            product[i + j] ^= gf_mul(a, b)
    return product


def minimal_polynomial(power):
    conjugates = []
    member = power % FIELD_ORDER
    while member not in conjugates:
        conjugates.append(member)
        member = (2 * member) % FIELD_ORDER
    poly = [1]
    for member in conjugates:
        poly = _poly_mul(poly, [gf_pow(member), 1])
    assert all(c in (0, 1) for c in poly)
    return sum(c << i for i, c in enumerate(poly))


def _clmul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def generator():
    poly = 1
    seen = set()
    for power in range(1, 2 * T, 2):
        minimal = minimal_polynomial(power)
        if minimal not in seen:
            seen.add(minimal)
            poly = _clmul(poly, minimal)
    return poly


GENERATOR = generator()
assert GENERATOR.bit_length() - 1 == PARITY_BITS


# convert between bytes and the codeword polynomial
def stream_bits(data):
    return np.unpackbits(np.frombuffer(bytes(data), dtype=np.uint8), bitorder="little")


def bits_to_int(bits):
    return int("".join("1" if b else "0" for b in bits), 2) if len(bits) else 0


def int_to_bits(value, width):
    return np.array([(value >> (width - 1 - i)) & 1 for i in range(width)], dtype=np.uint8)


def pack_bits(bits):
    return np.packbits(np.asarray(bits, dtype=np.uint8), bitorder="little").tobytes()


def parity(message):
    assert len(message) == MESSAGE_BYTES
    remainder = bits_to_int(stream_bits(message)) << PARITY_BITS
    degree = PARITY_BITS
    for shift in range(remainder.bit_length() - 1 - degree, -1, -1):
        if (remainder >> (shift + degree)) & 1:
            remainder ^= GENERATOR << shift
    return pack_bits(int_to_bits(remainder, PARITY_BITS))


def encode(message):
    return bytes(message) + parity(message)


def syndromes(codeword):
    """Return S[0..2T], with S[0] unused."""
    bits = stream_bits(codeword)
    return error_syndromes(np.nonzero(bits)[0])


def error_syndromes(positions):
    degrees = TOP - np.asarray(positions, dtype=np.int64)
    result = [0] * (2 * T + 1)
    for index in range(1, 2 * T + 1):
        if len(degrees):
            result[index] = int(np.bitwise_xor.reduce(EXP[(index * degrees) % FIELD_ORDER]))
    return result


def berlekamp_massey(syndrome):
    """Binary inversionless Berlekamp-Massey, returning (locator, length)."""
    # keep x times the correction term, which each step shifts by two
    locator = [1]
    shifted = [0, 1]
    gamma = 1
    length = 0
    for step in range(T):
        # find the discrepancy
        index = 2 * step + 1
        delta = 0
        for j, coefficient in enumerate(locator):
            if index - j >= 1:
                delta ^= gf_mul(coefficient, syndrome[index - j])
        # update the locator
        size = max(len(locator), len(shifted))
        update = [0] * size
        for j in range(size):
            a = locator[j] if j < len(locator) else 0
            b = shifted[j] if j < len(shifted) else 0
            update[j] = gf_mul(gamma, a) ^ gf_mul(delta, b)
        # swap in the old locator when it lengthens
        if delta != 0 and length <= step:
            shifted = [0, 0] + locator
            length = index - length
            gamma = delta
        else:
            shifted = [0, 0] + shifted
        locator = update
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def find_roots(locator):
    """Return the stream positions whose locator value is zero."""
    positions = np.arange(CODEWORD_BITS, dtype=np.int64)
    value = np.zeros(CODEWORD_BITS, dtype=np.int64)
    for j, coefficient in enumerate(locator):
        if coefficient:
            value ^= EXP[(LOG[coefficient] + j * (positions - TOP)) % FIELD_ORDER]
    return np.nonzero(value == 0)[0]


@dataclass
class Decoded:
    data: bytes
    degree: int
    roots: int
    errors_10: int
    errors_01: int
    errors_parity: int
    failed: bool
    locator: list


def decode(codeword):
    assert len(codeword) == CODEWORD_BYTES
    syndrome = syndromes(codeword)
    locator, degree = berlekamp_massey(syndrome)
    bits = stream_bits(codeword)
    corrected = bits[:MESSAGE_BITS].copy()

    # search only locators within the correction limit, as the Chien unit does
    roots = find_roots(locator) if degree <= T else np.zeros(0, dtype=np.int64)

    data_roots = roots[roots < MESSAGE_BITS]
    parity_roots = roots[roots >= MESSAGE_BITS]
    ones = int(bits[data_roots].sum())
    corrected[data_roots] ^= 1
    failed = degree > T or len(roots) != degree
    return Decoded(
        data=pack_bits(corrected),
        degree=degree,
        roots=len(roots),
        errors_10=min(ones, 31),
        errors_01=min(len(data_roots) - ones, 31),
        errors_parity=min(len(parity_roots), 31),
        failed=failed,
        locator=locator,
    )


def flip_bits(codeword, positions):
    bits = stream_bits(codeword).copy()
    for position in positions:
        bits[position] ^= 1
    return pack_bits(bits)
