"""Reference model checks"""

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import bch  # noqa: E402

VECTORS = ROOT / "tests" / "cases" / "bch_vectors.hex"


def random_message(rng):
    return bytes(rng.randrange(256) for _ in range(bch.MESSAGE_BYTES))


def test_field_is_primitive():
    values = set(int(v) for v in bch.EXP[: bch.FIELD_ORDER])
    assert len(values) == bch.FIELD_ORDER
    assert 0 not in values


def test_generator_has_the_code_roots():
    assert bch.GENERATOR.bit_length() - 1 == 224
    for power in range(1, 2 * bch.T + 1):
        value = 0
        for degree in range(bch.GENERATOR.bit_length()):
            if (bch.GENERATOR >> degree) & 1:
                value ^= bch.gf_pow(power * degree)
        assert value == 0, power


def test_codewords_have_zero_syndromes():
    rng = random.Random(11)
    for _ in range(5):
        codeword = bch.encode(random_message(rng))
        assert len(codeword) == bch.CODEWORD_BYTES
        assert not any(bch.syndromes(codeword)[1:])


@pytest.mark.parametrize("count", [0, 1, 2, 7, 12, 13, 15, 16])
def test_corrects_up_to_sixteen(count):
    rng = random.Random(100 + count)
    for _ in range(10):
        message = random_message(rng)
        codeword = bch.encode(message)
        positions = rng.sample(range(bch.CODEWORD_BITS), count)
        received = bch.flip_bits(codeword, positions)
        bits = bch.stream_bits(received)
        result = bch.decode(received)
        assert not result.failed
        assert result.data == message
        assert result.degree == count
        assert result.roots == count
        data_positions = [s for s in positions if s < bch.MESSAGE_BITS]
        read_as_one = sum(int(bits[s]) for s in data_positions)
        assert result.errors_10 == read_as_one
        assert result.errors_01 == len(data_positions) - read_as_one
        assert result.errors_parity == count - len(data_positions)


def test_more_than_sixteen_is_flagged():
    rng = random.Random(17)
    message = random_message(rng)
    codeword = bch.encode(message)
    trials = 300
    silent = 0
    for _ in range(trials):
        count = rng.randrange(17, 41)
        received = bch.flip_bits(codeword, rng.sample(range(bch.CODEWORD_BITS), count))
        result = bch.decode(received)
        if not result.failed and result.data != message:
            silent += 1
    print(f"silent miscorrections: {silent} of {trials}")
    assert silent <= trials // 100


def test_vectors_match_the_model():
    lines = [line.split() for line in VECTORS.read_text().splitlines() if line and not line.startswith("#")]
    assert lines
    for fields in lines:
        name = fields[0]
        message = bytes.fromhex(fields[7])
        parity = bytes.fromhex(fields[8])
        mask = bytes.fromhex(fields[9])
        assert bch.parity(message) == parity, name
        received = bytes(a ^ b for a, b in zip(message + parity, mask))
        result = bch.decode(received)
        expected = [result.degree, result.errors_10, result.errors_01, result.errors_parity, int(result.failed)]
        assert [int(v) for v in fields[1:6]] == expected, name
        syndrome = bch.syndromes(received)
        packed = sum(syndrome[2 * i + 1] << (14 * i) for i in range(bch.T))
        assert int(fields[6], 16) == packed, name
        assert bytes.fromhex(fields[10]) == result.data, name
