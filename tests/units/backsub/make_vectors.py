#!/usr/bin/env python3
"""Back-substitution unit vectors from the bit-exact model."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fpe_model as model  # noqa: E402

TAPS = 16
POISON = 0x5A5A5A5A


def hex_line(*fields):
    return "".join(f"{field & 0xFFFFFFFF:08x}" for field in fields)


def random_float(generator, exponents=(1, 127)):
    sign = generator.getrandbits(1)
    exponent = generator.randint(*exponents)
    return (sign << 23) | (exponent << 16) | generator.getrandbits(16)


def sparse_fraction(generator):
    """Fractions with few ones, so that products and sums often tie."""
    fraction = 0
    for _ in range(generator.randint(0, 3)):
        fraction |= 1 << generator.randint(0, 15)
    return fraction


# Operation vectors

def operand_pairs(generator, count, near_exponent):
    """Random pairs, with a share aimed at ties, zeros and the range limits."""
    pairs = []
    for index in range(count):
        choice = index % 8
        a = random_float(generator)
        b = random_float(generator)
        if choice == 1:
            a = 0 if generator.random() < 0.5 else a
            b = 0 if a != 0 else b
        elif choice == 2:
            a = (a & ~0xFFFF) | sparse_fraction(generator)
            b = (b & ~0xFFFF) | sparse_fraction(generator)
        elif choice == 3:
            exponent = generator.randint(1, 127)
            a = (a & ~(0x7F << 16)) | (exponent << 16)
            b = (b & ~(0x7F << 16)) | (near_exponent(generator, exponent) << 16)
        elif choice == 4:
            b = (a & 0x7FFFFF) | (generator.getrandbits(1) << 23)
            b ^= generator.getrandbits(2)
        pairs.append((a, b))
    return pairs


def convert_vectors(generator, count):
    words = [0, 1, -1, (1 << 31) - 1, -(1 << 31), 1 << 24, -(1 << 24)]
    for shift in range(31):
        words += [1 << shift, -(1 << shift), (3 << shift) >> 1]
    # Ties on the round bit for every position of the highest one
    for top in range(17, 31):
        for low in (1 << (top - 17), 3 << (top - 17), (1 << (top - 17)) + 1):
            words += [(1 << top) | low, -((1 << top) | low)]
    while len(words) < count:
        bits = generator.randint(1, 32)
        word = generator.getrandbits(bits)
        words.append(model.to_signed(word, 32) if bits == 32 else word * generator.choice((1, -1)))
    lines = []
    for word in words[:count]:
        result, flags = model.word_to_float(word)
        lines.append(hex_line(word, 0, result, flags))
    return lines


def multiply_vectors(generator, count):
    def near(gen, exponent):
        # Sums around 63 + 1 and 63 + 127 reach both range limits
        target = gen.choice((64, 190, gen.randint(1, 127) + 63))
        return max(1, min(127, target - exponent + gen.randint(-2, 2)))

    lines = []
    for a, b in operand_pairs(generator, count, near):
        result, flags = model.fmul(a, b)
        lines.append(hex_line(a, b, result, flags))
    return lines


def subtract_vectors(generator, count):
    def near(gen, exponent):
        return max(1, min(127, exponent + gen.randint(-22, 22) if gen.random() < 0.5 else exponent + gen.randint(-2, 2)))

    pairs = operand_pairs(generator, count, near)
    # Cancellation near the bottom of the range gives underflow
    for index in range(0, count, 16):
        exponent = generator.randint(1, 20)
        a = (exponent << 16) | generator.getrandbits(16)
        b = (a & ~0xFF) | generator.getrandbits(8)
        pairs[index] = (a, b)
    # Sums at the top of the range give overflow
    for index in range(8, count, 32):
        a = (127 << 16) | generator.getrandbits(16)
        b = (1 << 23) | (generator.randint(120, 127) << 16) | generator.getrandbits(16)
        pairs[index] = (a, b)
    lines = []
    for a, b in pairs:
        result, flags = model.fsub(a, b)
        lines.append(hex_line(a, b, result, flags))
    return lines


def reciprocal_vectors(generator, count):
    operands = [0, 1 << 23]
    for exponent in (1, 2, 62, 63, 64, 123, 124, 125, 126, 127):
        for fraction in (0, 1, 0x8000, 0xFFFE, 0xFFFF):
            operands += [(exponent << 16) | fraction, (1 << 23) | (exponent << 16) | fraction]
    while len(operands) < count:
        operands.append(random_float(generator))
    lines = []
    for operand in operands[:count]:
        result, flags = model.frecip(operand)
        lines.append(hex_line(operand, 0, result, flags))
    return lines


# Back-substitution sets

def make_set(generator, kind):
    factor = [[0] * TAPS for _ in range(TAPS)]
    rhs = [0] * TAPS
    for i in range(TAPS):
        for j in range(i, TAPS):
            if kind == "conditioned":
                factor[i][j] = generator.randint(1 << 24, 1 << 29) if i == j else generator.randint(-(1 << 25), 1 << 25)
            elif kind == "ill":
                factor[i][j] = generator.randint(1, 1 << 12) if i == j else generator.randint(-(1 << 30), 1 << 30)
            elif kind == "singular":
                factor[i][j] = (generator.randint(1 << 20, 1 << 28) if generator.random() < 0.7 else 0) if i == j \
                    else generator.randint(-(1 << 27), 1 << 27)
            elif kind == "huge":
                factor[i][j] = generator.choice((model.WORD_MIN, model.WORD_MAX, 1, -1, generator.randint(model.WORD_MIN, model.WORD_MAX)))
            elif kind == "tiny":
                factor[i][j] = model.WORD_MAX - generator.randint(0, 1 << 20) if i == j else generator.choice((1, -1, 2, 0))
        if kind == "tiny":
            rhs[i] = generator.choice((0, 0, 0, 1, -1))
        elif kind == "huge":
            rhs[i] = generator.choice((model.WORD_MIN, model.WORD_MAX, generator.randint(model.WORD_MIN, model.WORD_MAX)))
        else:
            rhs[i] = generator.randint(-(1 << 30), 1 << 30)
    return factor, rhs


def solved_factor(generator, rows_count):
    """Factor after a few rows of the model's own QR update."""
    factor, rhs = model.initial_factor(0x00010000)
    for _ in range(rows_count):
        x = [model.sample_to_word(generator.randint(-16384, 16383)) for _ in range(TAPS + 1)]
        factor, rhs, _ = model.qr_update(factor, rhs, x, 10)
    return factor, rhs


def set_lines(factor, rhs, saturated, generator):
    lines = []
    for i in range(TAPS):
        for j in range(TAPS + 1):
            if j == TAPS:
                lines.append(hex_line(rhs[i]))
            elif j >= i:
                lines.append(hex_line(factor[i][j]))
            else:
                lines.append(hex_line(POISON ^ generator.getrandbits(32)))
    lines.append(hex_line(1 if saturated else 0))
    beats = model.backsub(factor, rhs, saturated)
    lines += [hex_line(beat) for beat in beats]
    return lines, beats


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--operations", type=int, default=20000)
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    generator = random.Random(arguments.seed)

    makers = (("convert", convert_vectors), ("multiply", multiply_vectors),
              ("subtract", subtract_vectors), ("reciprocal", reciprocal_vectors))
    for name, maker in makers:
        lines = maker(generator, arguments.operations)
        flags = 0
        for line in lines:
            flags |= int(line[24:32], 16)
        with open(os.path.join(arguments.output, name + ".hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"make_vectors: {name}: {len(lines)} vectors, flags seen {flags:03b}")

    kinds = ["conditioned", "factor", "ill", "singular", "huge", "tiny"] * 3
    lines = []
    flags_seen = 0
    for index, kind in enumerate(kinds):
        if kind == "factor":
            factor, rhs = solved_factor(generator, 24)
        else:
            factor, rhs = make_set(generator, kind)
        saturated = index % 5 == 4
        set_text, beats = set_lines(factor, rhs, saturated, generator)
        lines += set_text
        set_flags = 0
        for beat in beats:
            set_flags |= (beat >> 24) & 0xF
        flags_seen |= set_flags
        print(f"make_vectors: set {index:2d} {kind:11s} saturated {int(saturated)} flags {set_flags:04b}")
    with open(os.path.join(arguments.output, "sets.hex"), "w") as handle:
        handle.write(hex_line(len(kinds)) + "\n" + "\n".join(lines) + "\n")

    if flags_seen != 0xF:
        print(f"make_vectors: FAIL, flags reached {flags_seen:04b}, not all four")
        return 1
    print(f"make_vectors: {len(kinds)} sets, every flag reached")
    return 0


if __name__ == "__main__":
    sys.exit(main())
