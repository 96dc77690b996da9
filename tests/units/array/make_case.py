#!/usr/bin/env python3
"""Array co-simulation cases."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fpe_model  # noqa: E402

TAPS = 16


def sample_rows(rng, count, amplitude):
    fwd = [rng.randint(-amplitude, amplitude - 1) for _ in range(count + 15)]
    obs = [rng.randint(-amplitude, amplitude - 1) for _ in range(count + 15)]
    return fpe_model.rows(fwd, obs, 0, rng.randint(0, 15), count)


def raw_rows(rng, count):
    # Words far outside the sample range, to reach the clamps
    edges = [-(1 << 31), (1 << 31) - 1, 1 << 30, -(1 << 30)]
    return [[rng.choice(edges) if rng.random() < 0.3 else rng.randint(-(1 << 31), (1 << 31) - 1)
             for _ in range(TAPS + 1)] for _ in range(count)]


CASES = {
    "few": dict(rows=lambda rng: sample_rows(rng, 3, 1 << 14), forget=10, delta=0x00010000),
    "mixed": dict(rows=lambda rng: sample_rows(rng, 40, 1 << 15), forget=1, delta=0x00C00000),
    "clamp": dict(rows=lambda rng: raw_rows(rng, 12), forget=12, delta=0x7F000000),
    "solve512": dict(rows=lambda rng: sample_rows(rng, 512, 1 << 14), forget=10, delta=0x00010000),
}


def word(value):
    return f"{value & 0xFFFFFFFF:08x}"


def write_case(name, out_dir):
    case = CASES[name]
    rng = random.Random(sum(map(ord, name)))
    rows = case["rows"](rng)
    factor, rhs = fpe_model.initial_factor(case["delta"])
    saturated = False
    for x in rows:
        factor, rhs, clamped = fpe_model.qr_update(factor, rhs, x, case["forget"])
        saturated |= clamped

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "rows.hex"), "w") as handle:
        for x in rows:
            handle.write("".join(word(v) + "\n" for v in x))
    with open(os.path.join(out_dir, "expected.hex"), "w") as handle:
        for i in range(TAPS):
            for j in range(i, TAPS + 1):
                handle.write(word(factor[i][j] if j < TAPS else rhs[i]) + "\n")
    with open(os.path.join(out_dir, "config.hex"), "w") as handle:
        handle.write(f"{len(rows):08x}\n{case['forget']:08x}\n{case['delta']:08x}\n{int(saturated):08x}\n")
    print(f"make_case: {name}: {len(rows)} rows, forget {case['forget']}, saturated {int(saturated)}", flush=True)


def main():
    out_root = sys.argv[1]
    for name in sys.argv[2:]:
        write_case(name, os.path.join(out_root, name))


if __name__ == "__main__":
    main()
