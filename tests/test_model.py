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


import walk  # noqa: E402


# Walk examples of the interface chapter's read tracking
def test_heavy_step_then_failures():
    tracker = walk.Tracker(retry_limit=4)
    read = tracker.read(["H10", "F", "F", "G10"])
    assert read.offsets == [0, -1, 1, -2]
    assert read.kinds == [walk.KEEP, walk.RETRY, walk.RETRY, walk.FINAL]
    assert [decision.walk for decision in read.decisions] == [0, 2, 3, 3]
    assert [decision.skipped for decision in read.decisions] == [False, True, False, False]


def test_release_one_one_senses_the_offset_twice():
    assert walk.sensing_offsets(["H10", "F", "F", "G10"], skip=False) == [0, -1, -1, 1]


def test_first_failure_takes_the_first_entry():
    assert walk.sensing_offsets(["F", "G10"], direction=-1) == [0, -1]
    assert walk.sensing_offsets(["F", "F", "G01"]) == [0, 1, -1]


def test_edge_at_plus_31():
    tracker = walk.Tracker(retry_limit=5)
    tracker.history[(0, False)] = 31
    read = tracker.read(["F"] * 6)
    assert read.offsets == [31, 30, 31, 29, 31, 28]
    assert read.kind == walk.UNCORR
    assert read.rereads == 5
    assert [decision.walk for decision in read.decisions] == [2, 3, 4, 5, 6, 6]


def test_edge_at_minus_32_with_direction_down():
    assert walk.sensing_offsets(["F"] * 5, first=-32, direction=-1) == [-32, -31, -32, -30, -32]


def test_direction_is_kept_for_each_page_type():
    tracker = walk.Tracker()
    tracker.read(["G10"], block=8)
    assert tracker.read(["F", "F", "G01"], block=9, upper=True).offsets == [0, 1, -1]
    assert tracker.read(["F", "G10"], block=10).offsets == [0, -1]
    tracker.reset()
    assert tracker.direction == {False: None, True: None}


def test_skip_costs_no_reread():
    read = walk.Tracker(retry_limit=3).read(["H10", "F", "F", "F"])
    assert read.offsets == [0, -1, 1, -2]
    assert read.kind == walk.KEPT
    assert read.rereads == 3
    tracker = walk.Tracker(retry_limit=2)
    tracker.history[(0, True)] = 31
    read = tracker.read(["F"] * 3, upper=True)
    assert read.offsets == [31, 30, 31]
    assert read.kind == walk.UNCORR
    read = walk.Tracker(retry_limit=1).read(["H10", "H10"])
    assert read.offsets == [0, -1]
    assert read.kind == walk.FINAL


def test_walk_position_wraps_after_sixteen_entries():
    tracker = walk.Tracker(retry_limit=15)
    tracker.history[(0, False)] = 31
    read = tracker.read(["F"] * 16)
    assert read.offsets == [31, 30, 31, 29, 31, 28, 31, 27, 31, 26, 31, 25, 31, 24, 31, 23]
    assert read.decisions[-2].walk == 0
    assert read.kind == walk.UNCORR


def test_heavy_step_outward_at_the_edge():
    tracker = walk.Tracker()
    tracker.history[(0, False)] = 31
    read = tracker.read(["H01", "F", "G01"])
    assert read.offsets == [31, 31, 30]
    assert [decision.walk for decision in read.decisions] == [0, 2, 2]


def test_stored_offset_replaces_the_first_reread():
    assert walk.sensing_offsets(["F", "F", "G10"], record=3) == [0, 3, -1]
    assert walk.sensing_offsets(["F", "F", "G10"], record=0) == [0, 1, -1]


# Sequences of the chip testbench's walk run
def test_chip_walk_run():
    tracker = walk.Tracker(retry_limit=4)
    assert tracker.read(["H10", "F", "F", walk.Decode()], block=600).offsets == [0, -1, 1, -2]
    assert tracker.read(["F", walk.Decode()], block=601, upper=True).offsets == [0, 1]
    assert tracker.read(["F", walk.Decode()], block=602).offsets == [0, -1]
    tracker.retry_limit = 15
    assert tracker.read(["H01"] * 14 + ["G01"], block=603).offsets == list(range(15))
    assert tracker.read(["H01"] * 14 + ["G01"], block=603).offsets == list(range(14, 29))
    assert tracker.read(["H01"] * 4 + ["G01"], block=603).offsets == [28, 29, 30, 31, 31]
    assert tracker.read(["F"] * 3 + ["G01"], block=603).offsets == [31, 30, 31, 29]


@pytest.mark.parametrize("direction", [None, -1, 1])
@pytest.mark.parametrize("limit", [1, 4, 15])
def test_every_failed_decode_senses_a_new_offset_once(direction, limit):
    for first in range(walk.LOWEST, walk.HIGHEST + 1):
        for lead in ([], ["H10"], ["H01"]):
            offsets = walk.sensing_offsets(lead + ["F"] * (limit + 1), first=first, direction=direction,
                                           retry_limit=limit)
            assert len(offsets) == limit + 1
            for index in range(len(lead), limit):
                assert offsets[index + 1] != offsets[index], (first, lead, offsets)


# Saturation edges of release 1.4, with the release 1.2 column of the same table
# Outcomes: F failed, H- heavy stepping down (H10), H+ heavy stepping up (H01), G good
EDGE_TABLE = [
    (31, 1, "F F F F F", [31, 30, 31, 29, 31], [31, 30, 29, 28, 27]),
    (31, -1, "F F F F F", [31, 30, 31, 29, 31], [31, 30, 29, 28, 27]),
    (-32, 1, "F F F F F", [-32, -31, -32, -30, -32], [-32, -31, -30, -29, -28]),
    (-32, -1, "F F F F F", [-32, -31, -32, -30, -32], [-32, -31, -30, -29, -28]),
    (30, 1, "F F F F F", [30, 31, 29, 31, 28], [30, 31, 29, 28, 27]),
    (30, -1, "F F F F F", [30, 29, 31, 28, 31], [30, 29, 31, 28, 27]),
    (31, None, "H- F G", [31, 30, 31], [31, 30, 29]),
    (31, 1, "H- F G", [31, 30, 31], [31, 30, 29]),
    (31, -1, "H- F G", [31, 30, 31], [31, 30, 29]),
    (-32, None, "H+ F G", [-32, -31, -32], [-32, -31, -30]),
    (-32, 1, "H+ F G", [-32, -31, -32], [-32, -31, -30]),
    (-32, -1, "H+ F G", [-32, -31, -32], [-32, -31, -30]),
    (30, 1, "F F H- F G", [30, 31, 29, 28, 31], [30, 31, 29, 28, 27]),
]

SHORT = {"F": "F", "H-": "H10", "H+": "H01", "G": "G10"}


def outcomes(text):
    return [SHORT[name] for name in text.split()]


def edge_read(first, direction, decodes, retry_limit=4, record=None, edge=True):
    tracker = walk.Tracker(retry_limit, skip=True, edge=edge)
    tracker.direction[False] = direction
    tracker.history[(0, False)] = first
    return tracker.read(decodes, record=record)


@pytest.mark.parametrize("first, direction, decodes, release_12, release_14", EDGE_TABLE)
def test_edge_table(first, direction, decodes, release_12, release_14):
    assert edge_read(first, direction, outcomes(decodes), edge=False).offsets == release_12
    read = edge_read(first, direction, outcomes(decodes))
    assert read.offsets == release_14
    expected_kind = walk.FINAL if decodes.endswith("G") else walk.UNCORR
    assert read.kind == expected_kind
    assert read.rereads == len(release_14) - 1


@pytest.mark.parametrize("direction", [None, 1, -1])
def test_heavy_step_outward_at_plus_31_ends_final(direction):
    read = edge_read(31, direction, ["H01", "G01"])
    assert read.offsets == [31]
    assert read.kind == walk.FINAL
    assert read.rereads == 0
    assert edge_read(31, direction, ["H01"] * 5, edge=False).offsets == [31] * 5


@pytest.mark.parametrize("direction", [None, 1, -1])
def test_heavy_step_outward_at_minus_32_ends_final(direction):
    read = edge_read(-32, direction, ["H10", "G10"])
    assert read.offsets == [-32]
    assert read.kind == walk.FINAL
    assert read.rereads == 0


def test_heavy_step_outward_after_a_keep_copy():
    read = edge_read(30, 1, ["H01", "H01"])
    assert read.offsets == [30, 31]
    assert read.kinds == [walk.KEEP, walk.FINAL]
    assert read.rereads == 1
    assert edge_read(30, 1, ["H01"] * 5, edge=False).offsets == [30, 31, 31, 31, 31]


def test_heavy_step_outward_writes_no_record():
    tracker = walk.Tracker(4, skip=True, edge=True)
    tracker.history[(0, False)] = 31
    tracker.read(["H01"])
    assert tracker.history[(0, False)] == 31
    assert tracker.direction[False] == 1
    tracker = walk.Tracker(4, skip=True, edge=True)
    tracker.history[(0, False)] = 30
    tracker.read(["H01", "H01"])
    assert tracker.history[(0, False)] == 30


def test_heavy_step_outward_ignores_the_record():
    read = edge_read(31, 1, ["H01"], record=5)
    assert read.offsets == [31]
    assert read.kind == walk.FINAL


def test_heavy_step_inward_at_the_edge_rereads():
    read = edge_read(31, 1, ["H10", "G10"])
    assert read.offsets == [31, 30]
    assert read.kinds == [walk.KEEP, walk.FINAL]


def test_record_replaces_the_first_reread_at_the_edge():
    assert edge_read(31, 1, ["F"] * 5, record=5).offsets == [31, 5, 29, 28, 27]
    assert edge_read(30, 1, ["F"] * 5, record=10).offsets == [30, 10, 29, 28, 27]
    assert edge_read(30, 1, ["F"] * 5, record=10, edge=False).offsets == [30, 10, 29, 31, 28]


def test_walk_position_wraps_within_limit_15_at_the_edge():
    read = edge_read(31, 1, ["F"] * 16, retry_limit=15)
    assert read.offsets == [31, 30, 29, 28, 27, 26, 25, 24, 23, 30, 29, 28, 27, 26, 25, 24]
    assert [decision.walk for decision in read.decisions][:9] == [2, 4, 6, 8, 10, 12, 14, 0, 2]
    assert read.kind == walk.UNCORR
    assert read.rereads == 15


def test_entry_after_a_skip_beyond_the_edge_is_taken_when_it_repeats():
    read = edge_read(31, -1, ["F", "H10", "F", "G10"])
    assert read.offsets == [31, 30, 29, 29]
    assert read.kinds == [walk.RETRY, walk.KEEP, walk.RETRY, walk.FINAL]
    assert edge_read(31, -1, ["F", "H10", "F", "G10"], edge=False).offsets == [31, 30, 29, 31]


def test_edge_reached_by_heavy_steps_is_sensed_again():
    read = edge_read(28, 1, ["H01"] * 3 + ["F"] * 6, retry_limit=8)
    assert read.offsets == [28, 29, 30, 31, 29, 27, 30, 26, 31]
    assert read.kind == walk.KEPT


# Sequences of the chip testbench's walk_edge run from release 1.4
def test_chip_walk_edge_run():
    tracker = walk.Tracker(retry_limit=15, skip=True, edge=True)
    assert tracker.read(["H01"] * 14 + ["G01"], block=603).offsets == list(range(15))
    assert tracker.read(["H01"] * 14 + ["G01"], block=603).offsets == list(range(14, 29))
    assert tracker.read(["H01"] * 3 + ["G01"], block=603).offsets == [28, 29, 30, 31]
    tracker.retry_limit = 2
    read = tracker.read(["H10", "F", "F"], block=603)
    assert (read.offsets, read.kind, read.rereads) == ([31, 30, 29], walk.KEPT, 2)
    tracker.retry_limit = 3
    read = tracker.read(["F", "H10", "F", "F"], block=603)
    assert (read.offsets, read.kind, read.rereads) == ([31, 30, 29, 29], walk.KEPT, 3)
    tracker.retry_limit = 15
    read = tracker.read(["H01"], block=603)
    assert (read.offsets, read.kind, read.rereads) == ([31], walk.FINAL, 0)
    assert tracker.direction[False] == 1
    read = tracker.read(["F"] * 3 + ["G01"], block=603)
    assert (read.offsets, read.kind) == ([31, 30, 29, 28], walk.FINAL)


@pytest.mark.parametrize("direction", [None, -1, 1])
@pytest.mark.parametrize("limit", [1, 4, 15])
def test_edge_rule_stays_in_range_with_no_more_sensings(direction, limit):
    for first in range(walk.LOWEST, walk.HIGHEST + 1):
        for lead in ([], ["H10"], ["H01"]):
            decodes = lead + ["F"] * (limit + 1)
            offsets = edge_read(first, direction, decodes, retry_limit=limit).offsets
            assert all(walk.LOWEST <= offset <= walk.HIGHEST for offset in offsets)
            assert len(offsets) <= len(edge_read(first, direction, decodes, retry_limit=limit, edge=False).offsets)

            # Failures alone with a fixed direction never repeat the offset just sensed
            if not lead:
                assert all(offsets[index] != offsets[index - 1] for index in range(1, len(offsets))), (first, offsets)
