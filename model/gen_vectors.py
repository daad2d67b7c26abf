#!/usr/bin/env python3
"""Write decoder test vectors"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bch  # noqa: E402

FIELDS = "name degree errors_10 errors_01 errors_parity failed syndromes message parity error_mask output"


def syndrome_hex(syndrome):
    packed = 0
    for i in range(bch.T):
        packed |= syndrome[2 * i + 1] << (14 * i)
    return f"{packed:056x}"


def case_line(name, message, positions):
    codeword = bch.encode(message)
    received = bch.flip_bits(codeword, positions)
    mask = bytes(a ^ b for a, b in zip(codeword, received))
    result = bch.decode(received)
    syndrome = bch.syndromes(received)
    return " ".join([
        name,
        str(result.degree),
        str(result.errors_10),
        str(result.errors_01),
        str(result.errors_parity),
        str(int(result.failed)),
        syndrome_hex(syndrome),
        message.hex(),
        codeword[bch.MESSAGE_BYTES:].hex(),
        mask.hex(),
        result.data.hex(),
    ])


def positions_with_value(codeword, value, count, rng):
    bits = bch.stream_bits(codeword)
    candidates = [s for s in range(bch.CODEWORD_BITS) if bits[s] == value]
    return rng.sample(candidates, count)


def build_cases(rng, repeat):
    def random_message():
        return bytes(rng.randrange(256) for _ in range(bch.MESSAGE_BYTES))

    cases = []

    # clean codewords
    cases.append(("clean_zero", bytes(bch.MESSAGE_BYTES), []))
    cases.append(("clean_ones", bytes([0xFF] * bch.MESSAGE_BYTES), []))
    for index in range(repeat):
        cases.append((f"clean_{index}", random_message(), []))

    # random errors over the whole codeword
    for count in (1, 12, 13, 16, 17, 20):
        for index in range(2 * repeat if count == 16 else repeat):
            positions = rng.sample(range(bch.CODEWORD_BITS), count)
            cases.append((f"random{count}_{index}", random_message(), positions))

    # errors in the parity bytes only
    parity_range = range(bch.MESSAGE_BITS, bch.CODEWORD_BITS)
    for count in (1, 8, 16, 17):
        cases.append((f"parity{count}", random_message(), rng.sample(parity_range, count)))

    # errors in the metadata bytes only
    metadata_range = range(8 * bch.DATA_BYTES, bch.MESSAGE_BITS)
    for count in (1, 4, 16, 17):
        cases.append((f"metadata{count}", random_message(), rng.sample(metadata_range, count)))

    # one direction only
    for value, label in ((0, "rising"), (1, "falling")):
        message = random_message()
        codeword = bch.encode(message)
        cases.append((f"{label}16", message, positions_with_value(codeword, value, 16, rng)))

    # first and last positions of each region
    edges = [0, bch.MESSAGE_BITS - 1, bch.MESSAGE_BITS, bch.CODEWORD_BITS - 1]
    cases.append(("edges4", random_message(), edges))
    ends = list(range(8)) + list(range(bch.CODEWORD_BITS - 8, bch.CODEWORD_BITS))
    cases.append(("ends16", random_message(), ends))

    # a burst across the message and parity boundary
    cases.append(("burst16", random_message(), list(range(bch.MESSAGE_BITS - 8, bch.MESSAGE_BITS + 8))))
    cases.append(("zero_random16", bytes(bch.MESSAGE_BYTES), rng.sample(range(bch.CODEWORD_BITS), 16)))

    # a locator longer than 16, which is rare
    for _ in range(100000):
        positions = rng.sample(range(bch.CODEWORD_BITS), 30)
        _, degree = bch.berlekamp_massey(bch.error_syndromes(positions))
        if degree > bch.T:
            cases.append((f"long_locator{degree}", random_message(), positions))
            break
    return cases


def main():
    parser = argparse.ArgumentParser(description="Write BCH decoder test vectors.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--repeat", type=int, default=4, help="codewords per random group")
    parser.add_argument("--output", default="tests/cases/bch_vectors.hex")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = build_cases(rng, args.repeat)
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    with output.open("w") as handle:
        handle.write(f"# model/gen_vectors.py --seed {args.seed} --repeat {args.repeat} --output {args.output}\n")
        handle.write(f"# fields: {FIELDS}\n")
        for name, message, positions in cases:
            handle.write(case_line(name, message, positions) + "\n")
            print(f"wrote {name}")
    print(f"{len(cases)} cases in {output}")


if __name__ == "__main__":
    main()
