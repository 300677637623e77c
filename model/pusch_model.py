#!/usr/bin/env python3
"""Semporna-PUSCH reference model"""
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tables  # noqa: E402

TAP_OFFSETS = tables.TAP_OFFSETS
CORRELATION_BITS = 40


# Integer helpers

def rnd(x, k):
    return (x + (1 << (k - 1))) >> k


def sat16(x):
    return max(-32768, min(32767, x))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# Interpolated reciprocal

def recip(v):
    assert v >= 1
    n = v.bit_length() - 1
    x = v << (15 - n) if n <= 15 else v >> (n - 15)
    j = (x >> 11) & 15
    f = x & 2047
    table = tables.RECIP
    r = table[j] - (((table[j] - table[j + 1]) * f) >> 11)
    return r, n


# Derotation

def derotate(y, phasor):
    y_i, y_q = y
    pc, ps = phasor
    z_i = sat16(rnd(y_i * pc + y_q * ps, 12))
    z_q = sat16(rnd(y_q * pc - y_i * ps, 12))
    return z_i, z_q


# Pass 1

def matched_product(h, z):
    h_i, h_q = h
    z_i, z_q = z
    return rnd(h_i * z_i + h_q * z_q, 8), rnd(h_i * z_q - h_q * z_i, 8)


def channel_energy(h):
    h_i, h_q = h
    return rnd(h_i * h_i + h_q * h_q, 8)


def combine_numerator(estimates, weights, samples):
    num_i = 0
    num_q = 0
    for h, w, z in zip(estimates, weights, samples):
        p_i, p_q = matched_product(h, z)
        num_i += w * p_i
        num_q += w * p_q
    return num_i, num_q


def combine_denominator(estimates, weights):
    return sum(w * channel_energy(h) for h, w in zip(estimates, weights))


def normalizer(den):
    return recip(den + 4096)


def normalize(num, r, n, scale):
    return tuple(sat16(rnd(value * r, n + 7 - scale)) for value in num)


def reliability(den):
    return min(4095, den >> 8)


# Slicer

def slice_dimension(soft, qam):
    bits = qam + 1
    t = soft >> 9
    t = max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, t))
    return t + (1 << (bits - 1))


def decision(soft, qam):
    return slice_dimension(soft[0], qam), slice_dimension(soft[1], qam)


def decision_word(u):
    return ((u[1] & 15) << 4) | (u[0] & 15)


def level(u, qam):
    return 2 * u - ((1 << (qam + 1)) - 1)


# Pass 2 ICI sum

def ici_sum_direct(taps, mask, levels):
    return sum(m * c * d for c, m, d in zip(taps, mask, levels))


def obc_pattern_sum(taps, mask, address):
    # Bit p of the address is the sign bit of neighbour p (k = -2, -1, +1, +2).
    return sum(m * c * (2 * ((address >> p) & 1) - 1)
               for p, (c, m) in enumerate(zip(taps, mask)))


def obc_table(taps, mask):
    return [obc_pattern_sum(taps, mask, address) for address in range(8)]


def obc_lookup(table, address):
    # Patterns with the top sign bit set are the negated complement.
    if address & 8:
        return -table[address ^ 15]
    return table[address]


def ici_sum_obc(table, codes, qam):
    total = 0
    for b in range(qam + 1):
        address = 0
        for p, u in enumerate(codes):
            address |= ((u >> b) & 1) << p
        total += (1 << b) * obc_lookup(table, address)
    return total


def ici_sum(taps, mask, codes, qam):
    """Return the masked ICI sum of one dimension, by table and directly."""
    levels = [level(u, qam) for u in codes]
    direct = ici_sum_direct(taps, mask, levels)
    table = obc_table(taps, mask)
    by_table = ici_sum_obc(table, codes, qam)
    assert by_table == direct, (taps, mask, codes, by_table, direct)
    return by_table


def head_ici(taps, mask, neighbours, qam):
    """Return (S_i, S_q) from the neighbour decisions (u_i, u_q)."""
    codes_i = [u[0] if u is not None else 0 for u in neighbours]
    codes_q = [u[1] if u is not None else 0 for u in neighbours]
    return ici_sum(taps, mask, codes_i, qam), ici_sum(taps, mask, codes_q, qam)


def cancel_branch(z, h, ici, scale):
    z_i, z_q = z
    h_i, h_q = h
    s_i, s_q = ici
    q_i = h_i * s_i - h_q * s_q
    q_q = h_i * s_q + h_q * s_i
    return sat16(z_i - rnd(q_i, 11 + scale)), sat16(z_q - rnd(q_q, 11 + scale))


# Offset estimation

def wrap_correlation(value):
    return signed(value, CORRELATION_BITS)


def correlate(correlation, h1, h2):
    x, y = correlation
    x += h1[0] * h2[0] + h1[1] * h2[1]
    y += h1[0] * h2[1] - h1[1] * h2[0]
    return wrap_correlation(x), wrap_correlation(y)


def atan_ratio(q):
    table = tables.ATAN
    j = q >> 12
    return table[j] + (((table[j + 1] - table[j]) * (q & 4095)) >> 12)


def angle(correlation):
    """Return theta in 1/65536 turn, 0 to 65535."""
    x, y = correlation
    ax = abs(x)
    ay = abs(y)
    if ax == 0 and ay == 0:
        return 0
    swap = ay > ax
    big, small = (ay, ax) if swap else (ax, ay)

    # Scale to at most 24 bits
    shift = max(0, big.bit_length() - 1 - 23)
    big >>= shift
    small >>= shift

    r, n = recip(big)
    q = min(65535, (small * r * 2) >> n)
    a = atan_ratio(q)

    # Unfold the octant
    if swap:
        a = 16384 - a
    if x < 0:
        a = 32768 - a
    if y < 0:
        a = -a
    return a & 0xFFFF


def dmrs_distance(sym1, sym2):
    distance = (sym2 - sym1) % 16
    return distance if distance else 1


def phase_step(theta, sym1, sym2):
    """Return the signed phase step per symbol in 1/65536 turn."""
    return (signed(theta, 16) * tables.STEP_RECIP[dmrs_distance(sym1, sym2)]) >> 16


def symbol_phase(step, sym, sym1):
    return (step * (sym - sym1)) & 0xFFFF


# Interpolated sine

def sine(phi):
    phi &= 0xFFFF
    quadrant = phi >> 14
    p = phi & 0x3FFF
    pp = 16384 - p if quadrant in (1, 3) else p
    k = pp >> 8
    f = pp & 255
    table = tables.SINE
    if k == 64:
        v = table[64]
    else:
        v = table[k] + (((table[k + 1] - table[k]) * f) >> 8)
    return -v if quadrant >= 2 else v


def phasor(phi):
    return sine(phi + 16384), sine(phi)


# ICI taps

def ici_tap(table, step):
    v = step + 32768
    e = v >> 10
    f = v & 1023
    return table[e] + (((table[e + 1] - table[e]) * f) >> 10)


def ici_taps(step):
    """Return the taps for k = -2, -1, +1, +2, Q11."""
    return [ici_tap(table, step) for table in tables.TAPS]


# Self-test

def float_sinc(x):
    return math.sin(math.pi * x) / (math.pi * x)


def check(label, worst, limit):
    print(f"  {label:34s} worst {worst:10.4g}  limit {limit:g}")
    assert worst <= limit, label


def selftest_recip():
    values = list(range(1, 70000)) + [random.randrange(1, 1 << 40) for _ in range(20000)]
    worst = 0.0
    for v in values:
        r, n = recip(v)
        worst = max(worst, abs(r / 2 ** (15 + n) * v - 1))
    check("RECIP relative error", worst, 1e-3)


def turn_error(theta, reference):
    return abs((theta - reference + 32768) % 65536 - 32768)


def selftest_angle():
    worst = 0.0
    for _ in range(50000):
        magnitude = 1 << random.randrange(1, 39)
        x = random.randrange(-magnitude, magnitude)
        y = random.randrange(-magnitude, magnitude)
        if x == 0 and y == 0:
            continue
        reference = math.atan2(y, x) / (2 * math.pi) * 65536
        worst = max(worst, turn_error(angle((x, y)), reference))
    check("angle error, 1/65536 turn", worst, 8)
    assert angle((0, 0)) == 0
    assert angle((5, 0)) == 0 and angle((0, 5)) == 16384
    assert angle((-5, 0)) == 32768 and angle((0, -5)) == 49152


def selftest_step():
    worst = 0.0
    for sym1 in range(14):
        for sym2 in range(14):
            distance = dmrs_distance(sym1, sym2)
            for theta in range(-32768, 32768, 97):
                step = phase_step(theta, sym1, sym2)
                worst = max(worst, abs(step - theta / distance))
    check("phase step error, 1/65536 turn", worst, 1.25)


def selftest_sine():
    worst = 0.0
    for phi in range(65536):
        pc, ps = phasor(phi)
        radians = 2 * math.pi * phi / 65536
        worst = max(worst, abs(ps - 16384 * math.sin(radians)), abs(pc - 16384 * math.cos(radians)))
    check("SIN error, Q14", worst, 3.0)


def selftest_taps():
    worst = 0.0
    for step in range(-32768, 32768, 7):
        eps = step / 65536 / tables.SYMBOL_TO_USEFUL
        for k, c in zip(TAP_OFFSETS, ici_taps(step)):
            worst = max(worst, abs(c - 2048 * float_sinc(k + eps)))
    check("ICI tap error, Q11", worst, 2.0)


def selftest_derotation():
    worst = 0.0
    for _ in range(20000):
        y = (random.randrange(-2048, 2048), random.randrange(-2048, 2048))
        phi = random.randrange(65536)
        z = derotate(y, phasor(phi))
        rotated = complex(*y) * 4 * complex(math.cos(2 * math.pi * phi / 65536),
                                            -math.sin(2 * math.pi * phi / 65536))
        worst = max(worst, abs(z[0] - rotated.real), abs(z[1] - rotated.imag))
    check("derotation error, LSB", worst, 4.0)


def selftest_pass1():
    worst = 0.0
    for _ in range(5000):
        estimates = [(random.randrange(-2048, 2048), random.randrange(-2048, 2048)) for _ in range(8)]
        weights = [random.randrange(256) for _ in range(8)]
        samples = [(random.randrange(-8192, 8192), random.randrange(-8192, 8192)) for _ in range(8)]
        scale = random.randrange(4)
        num = combine_numerator(estimates, weights, samples)
        den = combine_denominator(estimates, weights)
        r, n = normalizer(den)
        soft = normalize(num, r, n, scale)
        for value, exact in zip(soft, num):
            reference = exact / (den + 4096) * 2 ** (8 + scale)
            if abs(reference) < 32000:
                worst = max(worst, abs(value - reference) / (abs(reference) + 256))
    check("pass-1 soft error, relative", worst, 3e-3)


def selftest_slicer():
    for qam in range(4):
        top = (1 << (qam + 1)) - 1
        for d in range(-top, top + 1, 2):
            u = slice_dimension(256 * d, qam)
            assert level(u, qam) == d, (qam, d, u)
        assert level(slice_dimension(-32768, qam), qam) == -top
        assert level(slice_dimension(32767, qam), qam) == top
    print("  slicer levels                      exact")


def selftest_obc():
    count = 0
    for qam in range(4):
        for mask_bits in range(16):
            mask = [(mask_bits >> p) & 1 for p in range(4)]
            for _ in range(300):
                taps = [random.randrange(-2048, 2048) for _ in range(4)]
                codes = [random.randrange(1 << (qam + 1)) for _ in range(4)]
                ici_sum(taps, mask, codes, qam)
                count += 1
    print(f"  offset-binary ICI sum              equal to the direct sum in {count} cases")


def selftest_rounding():
    assert rnd(3, 1) == 2 and rnd(-3, 1) == -1 and rnd(-5, 2) == -1 and rnd(6, 2) == 2
    assert sat16(40000) == 32767 and sat16(-40000) == -32768
    assert signed(0xFFF, 12) == -1 and signed(0x7FF, 12) == 2047
    print("  rnd, sat16                         exact")


def selftest():
    random.seed(1)
    print("selftest: arithmetic against float references")
    selftest_rounding()
    selftest_recip()
    selftest_angle()
    selftest_step()
    selftest_sine()
    selftest_taps()
    selftest_derotation()
    selftest_pass1()
    selftest_slicer()
    selftest_obc()
    print("selftest passed")


def main(argv):
    if len(argv) >= 2 and argv[1] == "selftest":
        selftest()
        return 0
    print("usage: pusch_model.py selftest", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
