#!/usr/bin/env python3
# Vectoring cell test vectors

import argparse
import pathlib
import random
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY / "model"))

import fpe_model  # noqa: E402

WORD_MIN = -(1 << 31)
WORD_MAX = (1 << 31) - 1


def random_length_value(generator, signed):
    """A value with a random bit length, so that every shift is exercised."""
    length = generator.randint(0, 31)
    value = generator.getrandbits(length) | (1 << length >> 1) if length else 0
    if signed and generator.random() < 0.5:
        value = -value - generator.randint(0, 1)
    return max(WORD_MIN, min(WORD_MAX, value))


def edge_values():
    """Values at and beside every power of two, plus the word limits."""
    values = {0, 1, 2, 3, WORD_MAX, WORD_MAX - 1}
    for length in range(1, 32):
        for offset in (-1, 0, 1):
            values.add((1 << length) + offset)
    return sorted(v for v in values if 0 <= v <= WORD_MAX)


def edge_pairs(generator):
    """(r, x) pairs for zero inputs, the word limits and normalisation boundaries."""
    positive = edge_values()
    signed_values = positive + [-v for v in positive] + [-v - 1 for v in positive] + [WORD_MIN]
    signed_values = sorted(set(v for v in signed_values if WORD_MIN <= v <= WORD_MAX))
    pairs = [(0, 0), (0, -1), (0, 1), (0, WORD_MIN), (0, WORD_MAX), (WORD_MAX, WORD_MIN),
             (WORD_MAX, 0), (WORD_MAX, WORD_MAX), (WORD_MAX, -1), (1, WORD_MIN)]
    for r in positive:
        pairs.append((r, 0))
        pairs.append((r, -1))
        pairs.append((r, generator.choice(signed_values)))
    for x in signed_values:
        pairs.append((0, x))
        pairs.append((generator.choice(positive), x))

    # Push p across 2^29, 2^31 and 2^33 with r and x of similar size
    for length in range(1, 32):
        for _ in range(4):
            r = generator.randint(1 << (length - 1), min(WORD_MAX, (1 << length) - 1))
            x = generator.randint(1 << (length - 1), min(WORD_MAX, (1 << length) - 1))
            pairs.append((r, x if generator.random() < 0.5 else -x))
    return pairs


def main():
    parser = argparse.ArgumentParser(description="Write vectoring cell test vectors")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--random", type=int, default=20000, help="random vectors per forgetting setting")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit, for checking the checker")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    lines = []
    saturated_count = 0
    zero_count = 0
    for m in range(1, 13):
        delta = generator.randint(1, WORD_MAX)
        pairs = edge_pairs(generator)
        pairs += [(random_length_value(generator, False), random_length_value(generator, True))
                  for _ in range(arguments.random)]
        for r, x in pairs:
            init = generator.random() < 0.05
            if init:
                r = delta
            c, s, c_beta, s_beta, r_new, saturated = fpe_model.vectoring(r, x, m)
            saturated_count += saturated
            zero_count += (r == 0 and x in (0, -1))
            fields = [m, int(init), delta & 0xFFFFFFFF, r & 0xFFFFFFFF, x & 0xFFFFFFFF,
                      c & 0x3FFFF, s & 0x3FFFF, c_beta & 0x3FFFF, s_beta & 0x3FFFF,
                      r_new & 0xFFFFFFFF, int(saturated)]
            lines.append(" ".join(f"{value:x}" for value in fields))
        print(f"make_vectors: m = {m}, {len(pairs)} vectors")

    if arguments.corrupt:
        fields = lines[len(lines) // 2].split()
        fields[9] = f"{int(fields[9], 16) ^ 1:x}"
        lines[len(lines) // 2] = " ".join(fields)
        print("make_vectors: corrupted one expected r_new")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"make_vectors: wrote {len(lines)} vectors ({saturated_count} saturating, "
          f"{zero_count} with q = 0) to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
