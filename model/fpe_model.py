#!/usr/bin/env python3
# Bit-exact reference model of the solver

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import fpe_tables  # noqa: E402

TAPS = 16
COLUMNS = TAPS + 1
SAMPLES = 2048
MEMORY_WORDS = 512

WORD_MIN = -(1 << 31)
WORD_MAX = (1 << 31) - 1

# Coefficient flag bits
OVERFLOW = 1
UNDERFLOW = 2
SINGULAR = 4
SATURATED = 8

# Short float fields
FLOAT_BIAS = 63
FLOAT_FRACTION_BITS = 16
FLOAT_EXPONENT_MAX = 127
FLOAT_MAX_MAGNITUDE = (FLOAT_EXPONENT_MAX << 16) | 0xFFFF
FLOAT_SIGN = 1 << 23


# Fixed-point primitives

def rne(value, shift):
    """value / 2^shift rounded to nearest, ties to even (floor-based, any sign)."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat32(value):
    """Clamp to the word range, returning (value, clamped)."""
    if value > WORD_MAX:
        return WORD_MAX, True
    if value < WORD_MIN:
        return WORD_MIN, True
    return value, False


def beta(value, m):
    """Scale by beta = 1 - 2^-m: value - (value >>> m)."""
    return value - (value >> m)


def coefficient_beta(value, m):
    """Forgetting applied to a rotation coefficient: value - RNE(value, m)."""
    return value - rne(value, m)


def sample_to_word(sample):
    return sample << 9


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# Vectoring and rotation

def vectoring(r, x, m):
    """Diagonal update. Returns (c, s, c_beta, s_beta, r_new, saturated)."""
    a = beta(r, m)
    magnitude = x ^ -1 if x < 0 else x
    q = a | magnitude
    if q == 0:
        c = 1 << 16
        s = 0
        return c, s, coefficient_beta(c, m), coefficient_beta(s, m), 0, False

    # Bring q to a bit length of 15 or 16 by an even shift
    length = q.bit_length()
    sh = 2 * -((16 - length) // 2)
    if sh > 0:
        an = rne(a, sh)
        xn = rne(x, sh)
    else:
        an = a << -sh
        xn = x << -sh

    # Sum of squares, normalised by an even shift into [2^32, 2^34)
    p = an * an + xn * xn
    width = p.bit_length()
    if width >= 33:
        sp = 0
    elif width >= 31:
        sp = 2
    else:
        sp = 4
    pn = p << sp
    assert -(1 << 16) <= xn <= (1 << 16) and 0 <= an <= (1 << 16)
    assert (1 << 28) <= p <= (1 << 33) and (1 << 32) <= pn < (1 << 34)

    y = fpe_tables.seed(pn)
    c = rne(an * y, 17 - sp // 2)
    s = rne(xn * y, 17 - sp // 2)
    r_new, saturated = sat32(rne(p * y, 33 - sh - sp // 2))
    assert -(1 << 17) <= c < (1 << 17) and -(1 << 17) <= s < (1 << 17)
    return c, s, coefficient_beta(c, m), coefficient_beta(s, m), r_new, saturated


def rotation(r, x, c, s, c_beta, s_beta):
    """Off-diagonal update. Returns (r_new, x_new, saturated)."""
    r_new, r_clamped = sat32(rne(c_beta * r + s * x, 16))
    x_new, x_clamped = sat32(rne(c * x - s_beta * r, 16))
    return r_new, x_new, r_clamped or x_clamped


# Factor update

def initial_factor(delta):
    """Factor at a solve start: delta on the diagonal, every other word zero."""
    factor = [[0] * TAPS for _ in range(TAPS)]
    for i in range(TAPS):
        factor[i][i] = delta
    return factor, [0] * TAPS


def qr_update(factor, rhs, x, m, trace=None):
    """Rotate one row of 17 words into the factor and right-hand side.

    Returns new (factor, rhs, saturated); the inputs are not changed. Row 0
    of a solve passes the factor of initial_factor(). When trace is a list,
    one tuple per operation is appended: ("vectoring", i, r, x, outputs) and
    ("rotation", i, j, r, x, (r_new, x_new, saturated)).
    """
    factor = [list(line) for line in factor]
    rhs = list(rhs)
    x = list(x)
    saturated = False
    for i in range(TAPS):
        outputs = vectoring(factor[i][i], x[i], m)
        c, s, c_beta, s_beta, r_new, clamped = outputs
        if trace is not None:
            trace.append(("vectoring", i, factor[i][i], x[i], outputs))
        factor[i][i] = r_new
        saturated |= clamped

        for j in range(i + 1, COLUMNS):
            r = factor[i][j] if j < TAPS else rhs[i]
            result = rotation(r, x[j], c, s, c_beta, s_beta)
            if trace is not None:
                trace.append(("rotation", i, j, r, x[j], result))
            if j < TAPS:
                factor[i][j] = result[0]
            else:
                rhs[i] = result[0]
            x[j] = result[1]
            saturated |= result[2]
    return factor, rhs, saturated


# Short float: [23] sign, [22:16] exponent (bias 63), [15:0] fraction

def float_fields(value):
    """Split a short float into (sign, exponent, significand with hidden one)."""
    sign = (value >> 23) & 1
    exponent = (value >> 16) & 0x7F
    significand = (value & 0xFFFF) | (1 << 16) if exponent else 0
    return sign, exponent, significand


def float_to_fraction(value):
    """Exact value as (numerator, denominator), for tests and reports."""
    sign, exponent, significand = float_fields(value)
    if exponent == 0:
        return 0, 1
    power = exponent - FLOAT_BIAS - FLOAT_FRACTION_BITS
    numerator = -significand if sign else significand
    if power >= 0:
        return numerator << power, 1
    return numerator, 1 << -power


def float_to_real(value):
    numerator, denominator = float_to_fraction(value)
    return numerator / denominator


def round_to_float(sign, numerator, denominator, power):
    """Round sign * numerator / denominator * 2^power to a short float, RNE.

    numerator and denominator are positive integers, so this is the correctly
    rounded result of any exact rational value. A hardware unit reaches the
    same result with its own exact intermediate: the significand is scaled so
    that its integer part has 17 bits, the bit below is the round bit, any
    nonzero bit further down (or remainder) is sticky, and ties go to even.
    Returns (f24, flags).
    """
    # Scale so that 2^16 <= numerator / denominator < 2^17
    shift = 16 - (numerator.bit_length() - denominator.bit_length())
    if shift >= 0:
        numerator <<= shift
    else:
        denominator <<= -shift
    if numerator < denominator << 16:
        numerator <<= 1
        shift += 1

    # Round to 17 significant bits
    significand, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and significand & 1):
        significand += 1
    if significand == 1 << 17:
        significand >>= 1
        shift -= 1

    # Range check after rounding
    exponent = power - shift + FLOAT_FRACTION_BITS + FLOAT_BIAS
    if exponent > FLOAT_EXPONENT_MAX:
        return (sign << 23) | FLOAT_MAX_MAGNITUDE, OVERFLOW
    if exponent < 1:
        return 0, UNDERFLOW
    return (sign << 23) | (exponent << 16) | (significand & 0xFFFF), 0


def word_to_float(word):
    """Word (value W / 2^24) to short float. Never overflows or underflows."""
    if word == 0:
        return 0, 0
    return round_to_float(1 if word < 0 else 0, abs(word), 1, -24)


def fmul(a, b):
    """Product, rounded.

    Hardware form: sign xor, exponent add less the bias, 17x17 significand
    product (34 bits), one-bit normalise when bit 33 is set, then RNE on the
    remaining bits (round bit plus sticky OR of the rest). Zero in gives +0
    with no flag.
    """
    sign_a, exponent_a, significand_a = float_fields(a)
    sign_b, exponent_b, significand_b = float_fields(b)
    if exponent_a == 0 or exponent_b == 0:
        return 0, 0
    power = exponent_a + exponent_b - 2 * (FLOAT_BIAS + FLOAT_FRACTION_BITS)
    return round_to_float(sign_a ^ sign_b, significand_a * significand_b, 1, power)


def fsub(a, b):
    """Difference a - b, rounded; an exact zero gives +0 with no flag.

    Hardware form: align the smaller operand right by the exponent difference,
    keeping a guard and a round bit and ORing every bit shifted further into
    a sticky bit, subtract (or add) the significands, normalise by the leading
    one, then RNE with the round and sticky bits. This gives the correctly
    rounded difference (see the self-test, which compares both forms).
    """
    sign_a, exponent_a, significand_a = float_fields(a)
    sign_b, exponent_b, significand_b = float_fields(b)
    value_a = -significand_a if sign_a else significand_a
    value_b = -significand_b if sign_b else significand_b
    if exponent_a == 0:
        value_a, exponent_a = 0, exponent_b
    if exponent_b == 0:
        value_b, exponent_b = 0, exponent_a
    if exponent_a == 0:
        return 0, 0

    # Exact difference on the lower exponent
    low = min(exponent_a, exponent_b)
    difference = (value_a << (exponent_a - low)) - (value_b << (exponent_b - low))
    if difference == 0:
        return 0, 0
    power = low - FLOAT_BIAS - FLOAT_FRACTION_BITS
    return round_to_float(1 if difference < 0 else 0, abs(difference), 1, power)


def frecip(a):
    """Reciprocal 1/a, rounded; zero gives the largest positive value and SINGULAR.

    Hardware form: a restoring divider of 2^k by the 17-bit significand gives
    17 quotient bits plus one round bit, and a nonzero final remainder is the
    sticky bit, then RNE. A significand of exactly 1.0 gives an exact power of
    two.
    """
    sign, exponent, significand = float_fields(a)
    if exponent == 0:
        return FLOAT_MAX_MAGNITUDE, SINGULAR
    power = -(exponent - FLOAT_BIAS - FLOAT_FRACTION_BITS)
    return round_to_float(sign, 1, significand, power)


# Back-substitution

def backsub_detail(factor, rhs, solve_saturated):
    """Solve R w = z in short float. Returns (w, flags), each a list of 16."""
    r_float = [[word_to_float(factor[i][j])[0] if j >= i else 0 for j in range(TAPS)]
               for i in range(TAPS)]
    z_float = [word_to_float(word)[0] for word in rhs]
    z_flags = [0] * TAPS
    w = [0] * TAPS
    flags = [0] * TAPS

    for j in range(TAPS - 1, -1, -1):
        reciprocal, reciprocal_flags = frecip(r_float[j][j])
        w[j], product_flags = fmul(z_float[j], reciprocal)
        status = z_flags[j] | reciprocal_flags | product_flags
        if solve_saturated:
            status |= SATURATED
        flags[j] = status

        for i in range(j - 1, -1, -1):
            product, product_flags = fmul(r_float[i][j], w[j])
            z_float[i], difference_flags = fsub(z_float[i], product)
            z_flags[i] |= product_flags | difference_flags
    return w, flags


def coefficient_beat(tap, flags, value):
    return (tap << 28) | (flags << 24) | value


def backsub(factor, rhs, solve_saturated):
    """The 16 coefficient beats, tap 0 first."""
    w, flags = backsub_detail(factor, rhs, solve_saturated)
    return [coefficient_beat(tap, flags[tap], w[tap]) for tap in range(TAPS)]


# Rows and solve

def config_legal(rows_count, offset, delay, forget, delta):
    return (1 <= rows_count <= 2033 - offset and 0 <= offset <= 2032 and 0 <= delay <= 15
            and 1 <= forget <= 12 and 0 < delta <= WORD_MAX)


def rows(fwd, obs, offset, delay, nrows):
    """Row words for a solve: a list of nrows lists of 17 words."""
    result = []
    for k in range(nrows):
        newest = offset + 15 + k
        x = [sample_to_word(fwd[newest - j]) for j in range(TAPS)]
        x.append(sample_to_word(obs[newest - delay]))
        result.append(x)
    return result


def solve(fwd, obs, cfg):
    """Full solve. cfg holds rows, offset, delay, forget and delta.

    Returns (beats, factor, rhs, saturated).
    """
    rows_count = cfg["rows"]
    offset = cfg["offset"]
    delay = cfg["delay"]
    forget = cfg["forget"]
    delta = cfg["delta"]
    if not config_legal(rows_count, offset, delay, forget, delta):
        raise ValueError(f"illegal configuration {cfg}")

    factor, rhs = initial_factor(delta)
    saturated = False
    for x in rows(fwd, obs, offset, delay, rows_count):
        factor, rhs, clamped = qr_update(factor, rhs, x, forget)
        saturated |= clamped
    return backsub(factor, rhs, saturated), factor, rhs, saturated


def capture_words(fwd, obs):
    """Capture memory contents: [fwd0, fwd1, obs0, obs1], 512 words each."""
    memories = []
    for samples in (fwd, obs):
        for half in range(2):
            base = half * 1024
            memory = []
            for address in range(MEMORY_WORDS):
                low = samples[base + 2 * address] & 0xFFFF
                high = samples[base + 2 * address + 1] & 0xFFFF
                memory.append((high << 16) | low)
            memories.append(memory)
    return memories


def cap_beats(fwd, obs):
    """Capture link beats {obs[15:0], fwd[15:0]}, sample 0 first."""
    return [((obs[n] & 0xFFFF) << 16) | (fwd[n] & 0xFFFF) for n in range(SAMPLES)]


# Self-test

def _fsub_guard_round_sticky(a, b):
    """fsub in the hardware form, as a cross-check of the exact form."""
    sign_a, exponent_a, significand_a = float_fields(a)
    sign_b, exponent_b, significand_b = float_fields(b)
    if exponent_b == 0:
        return (a, 0)
    sign_b ^= 1
    if exponent_a == 0:
        return ((sign_b << 23) | (b & 0x7FFFFF), 0)

    # Order by magnitude, extend by guard, round and sticky positions
    if (exponent_a, significand_a) < (exponent_b, significand_b):
        sign_a, exponent_a, significand_a, sign_b, exponent_b, significand_b = (
            sign_b, exponent_b, significand_b, sign_a, exponent_a, significand_a)
    big = significand_a << 3
    distance = exponent_a - exponent_b
    small = significand_b << 3
    if distance > 0:
        lost = small & ((1 << min(distance, 30)) - 1) if distance < 30 else small
        small = small >> distance if distance < 30 else 0
        if lost:
            small |= 1

    total = big + small if sign_a == sign_b else big - small
    if total == 0:
        return 0, 0

    # Normalise so that the leading one sits at bit 19
    exponent = exponent_a
    while total >= 1 << 20:
        total = (total >> 1) | (total & 1)
        exponent += 1
    while total < 1 << 19:
        total <<= 1
        exponent -= 1

    # Round on the three low bits
    significand = total >> 3
    low_bits = total & 7
    if low_bits > 4 or (low_bits == 4 and significand & 1):
        significand += 1
    if significand == 1 << 17:
        significand >>= 1
        exponent += 1
    if exponent > FLOAT_EXPONENT_MAX:
        return (sign_a << 23) | FLOAT_MAX_MAGNITUDE, OVERFLOW
    if exponent < 1:
        return 0, UNDERFLOW
    return (sign_a << 23) | (exponent << 16) | (significand & 0xFFFF), 0


def _random_float(generator):
    if generator.random() < 0.05:
        return 0
    sign = generator.getrandbits(1)
    exponent = generator.randint(1, 127)
    return (sign << 23) | (exponent << 16) | generator.getrandbits(16)


def _self_test():
    failures = 0

    def check(name, got, expected):
        nonlocal failures
        if got != expected:
            failures += 1
            print(f"  FAIL {name}: got {got!r}, expected {expected!r}")

    print("fpe_model: rounding to nearest even")
    cases = [((5, 1), 2), ((7, 1), 4), ((-5, 1), -2), ((-7, 1), -4), ((-3, 1), -2),
             ((6, 2), 2), ((10, 2), 2), ((-10, 2), -2), ((11, 2), 3), ((9, 2), 2)]
    for (value, shift), expected in cases:
        check(f"rne({value}, {shift})", rne(value, shift), expected)
    check("sat32 high", sat32(1 << 31), (WORD_MAX, True))
    check("sat32 low", sat32(-(1 << 31) - 1), (WORD_MIN, True))
    check("beta(-1, 3)", beta(-1, 3), 0)
    check("beta(100, 1)", beta(100, 1), 50)

    print("fpe_model: seed table against its generator")
    for pn in (1 << 32, (1 << 34) - 1, 3 << 32):
        exact = 2.0 ** 33 / pn ** 0.5
        seed = fpe_tables.seed(pn)
        if abs(seed - exact) / exact > 2.0 ** -13:
            failures += 1
            print(f"  FAIL seed({pn:#x}) = {seed}, exact {exact:.1f}")

    print("fpe_model: known short-float results")
    check("word 1.0", word_to_float(1 << 24), (0x3F0000, 0))
    check("word -1.5", word_to_float(-(3 << 23)), (0xBF8000, 0))
    check("word 0", word_to_float(0), (0, 0))
    check("word tie to even down", word_to_float(((1 << 17) + 1) << 7), (0x3F0000, 0))
    check("word tie to even up", word_to_float(((1 << 17) + 3) << 7), (0x3F0002, 0))
    check("word most negative", word_to_float(WORD_MIN), (0xC60000, 0))
    check("word smallest", word_to_float(1), (0x270000, 0))
    check("mul 1.5 * 1.5", fmul(0x3F8000, 0x3F8000), (0x402000, 0))
    check("mul by zero", fmul(0x3F8000, 0), (0, 0))
    check("mul overflow", fmul(FLOAT_MAX_MAGNITUDE, 0x400000), (FLOAT_MAX_MAGNITUDE, OVERFLOW))
    check("mul underflow", fmul(0x010000, 0x3E0000), (0, UNDERFLOW))
    check("mul negative overflow", fmul(0xFF0000, 0x7F0000),
          (FLOAT_SIGN | FLOAT_MAX_MAGNITUDE, OVERFLOW))
    check("recip 3", frecip(0x400000 | 0x8000), (0x3D5555, 0))
    check("recip -2", frecip(0xC00000), (0xBE0000, 0))
    check("recip 0", frecip(0), (FLOAT_MAX_MAGNITUDE, SINGULAR))
    check("recip underflow", frecip(0x7F8000), (0, UNDERFLOW))
    check("sub 1.5 - 1.5", fsub(0x3F8000, 0x3F8000), (0, 0))
    check("sub 1.0 - 1.5", fsub(0x3F0000, 0x3F8000), (0xBE0000, 0))
    check("sub 0 - 2", fsub(0, 0x400000), (0xC00000, 0))
    check("sub 2 - 0", fsub(0x400000, 0), (0x400000, 0))
    check("sub underflow", fsub(0x010001, 0x010000), (0, UNDERFLOW))
    check("sub overflow", fsub(FLOAT_MAX_MAGNITUDE, FLOAT_SIGN | FLOAT_MAX_MAGNITUDE),
          (FLOAT_MAX_MAGNITUDE, OVERFLOW))

    print("fpe_model: subtraction, exact form against guard/round/sticky form")
    generator = random.Random(7)
    mismatches = 0
    for _ in range(20000):
        a = _random_float(generator)
        b = _random_float(generator)
        if generator.random() < 0.3 and a:
            b = (a & 0xFF0000) | generator.getrandbits(16)
            b ^= FLOAT_SIGN * generator.getrandbits(1)
        if fsub(a, b) != _fsub_guard_round_sticky(a, b):
            mismatches += 1
            if mismatches <= 3:
                print(f"  FAIL fsub({a:#08x}, {b:#08x}) {fsub(a, b)} "
                      f"against {_fsub_guard_round_sticky(a, b)}")
    failures += mismatches

    print("fpe_model: vectoring annihilates the element")
    worst = 0.0
    for _ in range(20000):
        r = generator.choice([generator.getrandbits(generator.randint(1, 31)), 0])
        x = to_signed(generator.getrandbits(32), 32) >> generator.randint(0, 31)
        m = generator.randint(1, 12)
        c, s, _, _, r_new, _ = vectoring(r, x, m)
        a = beta(r, m)
        if a == 0 and x in (0, -1):
            continue
        scale = max(abs(a), abs(x), 1)
        residual = abs(c * x - s * a) / 65536.0
        worst = max(worst, residual / scale)
        if not -(1 << 17) <= c < (1 << 17) or not -(1 << 17) <= s < (1 << 17):
            failures += 1
            print(f"  FAIL c or s out of 18 bits for r={r} x={x} m={m}")
        if r_new < 0:
            failures += 1
            print(f"  FAIL negative diagonal for r={r} x={x} m={m}")
    print(f"  worst annihilation residual {worst:.2e} of max(|beta r|, |x|)")
    if worst > 2.0 ** -13:
        failures += 1
        print("  FAIL residual above 2^-13")

    print("fpe_model: least-squares solve recovers a known path")
    generator = random.Random(11)
    fwd = [int(generator.gauss(0, 0.2) * 32768) for _ in range(SAMPLES)]
    fwd = [max(-32768, min(32767, value)) for value in fwd]
    path = [0.0] * TAPS
    path[5], path[6], path[7] = 0.5, -0.25, 0.125
    obs = []
    for n in range(SAMPLES):
        acc = sum(path[j] * fwd[n - j] for j in range(TAPS) if n - j >= 0)
        obs.append(max(-32768, min(32767, round(acc))))
    cfg = {"rows": 400, "offset": 0, "delay": 0, "forget": 10, "delta": 1 << 16}
    beats, _, _, saturated = solve(fwd, obs, cfg)
    error = max(abs(float_to_real(beat & 0xFFFFFF) - path[tap]) for tap, beat in enumerate(beats))

    # Allow a few parts per thousand, because the truncating shifts of the
    # vectoring normalisation and of beta(c), beta(s) bias the solution

    print(f"  max coefficient error {error:.2e}, saturated {saturated}")
    if error > 5e-3 or saturated:
        failures += 1
        print("  FAIL coefficients do not match the path")
    check("beat tap fields", [beat >> 28 for beat in beats], list(range(TAPS)))

    print("fpe_model: capture memory packing")
    memories = capture_words(list(range(SAMPLES)), [-n for n in range(SAMPLES)])
    check("fwd0[1]", memories[0][1], (3 << 16) | 2)
    check("fwd1[0]", memories[1][0], (1025 << 16) | 1024)
    check("obs0[0]", memories[2][0], (0xFFFF << 16) | 0)

    print("fpe_model: PASS" if failures == 0 else f"fpe_model: FAIL ({failures} failures)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(_self_test())
