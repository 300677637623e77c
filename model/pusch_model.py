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


# Geometry

PARTITIONS = 4
BANKS = 8
BANK_WORDS = 256
PRBS = 273
RES = 3276
WORDS_PER_CARRIER = 2 * PRBS
CHUNK_RES = 252
CHUNK_SLOTS = 256
CHUNKS = 13
KIND_SAMPLE_A = 0
KIND_SAMPLE_B = 1
KIND_HEADER_0 = 2
KIND_HEADER_1 = 3


class Config:
    def __init__(self, carriers=1, qam=1, sym1=2, sym2=11, scale=1):
        self.carriers = carriers
        self.qam = qam
        self.sym1 = sym1
        self.sym2 = sym2
        self.scale = scale

    @property
    def carrier_count(self):
        return self.carriers if self.carriers else 1

    @property
    def estimate_words(self):
        return 2 * self.carrier_count * WORDS_PER_CARRIER


# Word fields

def field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def unpack_pairs(data, count):
    return [(signed(field(data, 24 * k, 12), 12), signed(field(data, 24 * k + 12, 12), 12))
            for k in range(count)]


def pack_pairs(pairs):
    data = 0
    for k, (i, q) in enumerate(pairs):
        data |= ((i & 0xFFF) | ((q & 0xFFF) << 12)) << (24 * k)
    return data


def unpack_estimate(word):
    return unpack_pairs(word, 4), [field(word, 96 + 8 * k, 8) for k in range(4)]


def pack_estimate(estimates, weights):
    word = pack_pairs(estimates)
    for k, w in enumerate(weights):
        word |= (w & 0xFF) << (96 + 8 * k)
    return word


def sample_tuser(symbol, carrier, re, beat, start=0, slot=0):
    return symbol | (carrier << 4) | (re << 6) | (beat << 18) | (start << 19) | (slot << 20)


def output_word(soft, rel, symbol, carrier, re):
    return ((soft[0] & 0xFFFF) | ((soft[1] & 0xFFFF) << 16) | (rel << 32)
            | (symbol << 44) | (carrier << 48) | (re << 50))


def unpack_output(word):
    return {"soft": (signed(field(word, 0, 16), 16), signed(field(word, 16, 16), 16)),
            "rel": field(word, 32, 12), "symbol": field(word, 44, 4),
            "carrier": field(word, 48, 2), "re": field(word, 50, 12)}


def header_word0(partition, symbol, carrier, chunk, phasors):
    word = partition | (symbol << 2) | (carrier << 6) | (chunk << 8)
    word |= (chunk > 0) << 12
    word |= (chunk < CHUNKS - 1) << 13
    for k, value in enumerate((phasors[0][0], phasors[0][1], phasors[1][0], phasors[1][1])):
        word |= (value & 0xFFFF) << (16 + 16 * k)
    return word


def header_word1(taps):
    word = 0
    for k, c in enumerate(taps):
        word |= (c & 0xFFF) << (12 * k)
    return word


def unpack_header(word0, word1):
    values = [signed(field(word0, 16 + 16 * k, 16), 16) for k in range(4)]
    return {"partition": field(word0, 0, 2), "symbol": field(word0, 2, 4),
            "carrier": field(word0, 6, 2), "chunk": field(word0, 8, 4),
            "lead": field(word0, 12, 1), "trail": field(word0, 13, 1),
            "phasors": [(values[0], values[1]), (values[2], values[3])],
            "taps": [signed(field(word1, 12 * k, 12), 12) for k in range(8)]}


# Estimate banks

def bank_location(carrier, prb, head):
    g = PRBS * carrier + prb
    return g % BANKS, 2 * (g // BANKS) + head


def word_position(index):
    """Return (carrier, prb, head) of a word within its DMRS symbol."""
    return index // WORDS_PER_CARRIER, (index % WORDS_PER_CARRIER) // 2, index % 2


def empty_banks():
    return [[None] * BANK_WORDS for _ in range(BANKS)]


def write_back(first, second):
    """Return the stored word with h1 kept and each inverse variance averaged."""
    estimates, weights1 = unpack_estimate(first)
    _, weights2 = unpack_estimate(second)
    return pack_estimate(estimates, [(a + b) >> 1 for a, b in zip(weights1, weights2)])


def correlate_word(correlation, first, second):
    for h1, h2 in zip(unpack_estimate(first)[0], unpack_estimate(second)[0]):
        correlation = correlate(correlation, h1, h2)
    return correlation


def head_offset(correlation, cfg):
    theta = angle(correlation)
    step = phase_step(theta, cfg.sym1, cfg.sym2)
    return theta, step


def estimate_slot(cfg, words):
    """Load one slot's estimate words (the last one has tlast)."""
    expected = cfg.estimate_words
    half = expected // 2
    banks = empty_banks()
    correlations = [(0, 0), (0, 0)]

    # Write the first symbol and read-modify-write the second
    for index, word in enumerate(words[:expected]):
        carrier, prb, head = word_position(index % half)
        bank, address = bank_location(carrier, prb, head)
        if index < half:
            banks[bank][address] = word
            continue
        stored = banks[bank][address]
        correlations[head] = correlate_word(correlations[head], stored, word)
        banks[bank][address] = write_back(stored, word)

    result = {"ok": len(words) == expected, "dropped": len(words) != expected,
              "banks": banks, "correlations": correlations,
              "theta": None, "step_a": None, "step_b": None, "taps": None}
    if result["dropped"]:
        return result

    # Turn each head's correlation into a phase step and taps
    offsets = [head_offset(correlation, cfg) for correlation in correlations]
    result["theta"] = [theta for theta, _ in offsets]
    result["step_a"] = offsets[0][1]
    result["step_b"] = offsets[1][1]
    result["taps"] = ici_taps(offsets[0][1]) + ici_taps(offsets[1][1])
    return result


# Dispatcher

def symbol_phasors(estimate, cfg, symbol):
    return [phasor(symbol_phase(step, symbol, cfg.sym1))
            for step in (estimate["step_a"], estimate["step_b"])]


def carrier_symbols(beats):
    """Split sample beats (tdata, tuser, tlast) into carrier symbols."""
    per_symbol = 2 * RES
    for start in range(0, len(beats), per_symbol):
        group = beats[start:start + per_symbol]
        tuser = group[0][1]
        yield field(tuser, 0, 4), field(tuser, 4, 2), group


def header_before(re):
    """Return the chunk whose header goes out just before RE re, or None."""
    if re == 0:
        return 0

    # Find the chunk whose leading guards start here
    chunk, offset = divmod(re + 2, CHUNK_RES)
    return chunk if offset == 0 and chunk < CHUNKS else None


def dispatch_symbol(cfg, estimate, symbol, carrier, beats, counter):
    """Return the bus beats (kind, data) of one carrier symbol and the counter."""
    bus = []
    phasors = symbol_phasors(estimate, cfg, symbol)
    word1 = header_word1(estimate["taps"])
    for re in range(RES):
        chunk = header_before(re)
        if chunk is not None:
            bus.append((KIND_HEADER_0, header_word0(counter, symbol, carrier, chunk, phasors)))
            bus.append((KIND_HEADER_1, word1))
            counter = (counter + 1) % PARTITIONS
        for beat in (0, 1):
            bus.append((KIND_SAMPLE_A + beat, beats[2 * re + beat][0]))
    return bus, counter


def dispatch_slot(cfg, estimate, beats, counter):
    """Return every bus beat of a slot's samples and the counter after it."""
    bus = []
    if estimate["dropped"]:
        return bus, counter
    for symbol, carrier, group in carrier_symbols(beats):
        symbol_bus, counter = dispatch_symbol(cfg, estimate, symbol, carrier, group, counter)
        bus += symbol_bus
    return bus, counter


def capture(bus, partition):
    """Return the chunks that one partition takes from the bus."""
    chunks = []
    remaining = 0
    expect_header1 = False
    for kind, data in bus:
        if kind == KIND_HEADER_0:
            if field(data, 0, 2) == partition:
                chunk = {"header0": data, "beats": []}
                expect_header1 = True
            continue
        if kind == KIND_HEADER_1:
            if expect_header1:
                chunk["header1"] = data
                header = unpack_header(chunk["header0"], data)
                remaining = 2 * (CHUNK_RES + 2 * header["lead"] + 2 * header["trail"])
                chunks.append(chunk)
                expect_header1 = False
            continue
        if remaining:
            chunk["beats"].append((kind, data))
            remaining -= 1
    return chunks


# Partition

def chunk_estimates(banks, carrier, re):
    """Return the eight estimates and weights of an RE's PRB."""
    estimates = []
    weights = []
    for head in (0, 1):
        bank, address = bank_location(carrier, re // 12, head)
        head_estimates, head_weights = unpack_estimate(banks[bank][address])
        estimates += head_estimates
        weights += head_weights
    return estimates, weights


def derotate_re(beat_pair, phasors):
    samples = []
    for head, data in enumerate(beat_pair):
        samples += [derotate(y, phasors[head]) for y in unpack_pairs(data, 4)]
    return samples


def pass1(estimates, weights, samples, cfg):
    num = combine_numerator(estimates, weights, samples)
    den = combine_denominator(estimates, weights)
    r, n = normalizer(den)
    soft = normalize(num, r, n, cfg.scale)
    return {"num": num, "den": den, "r": r, "n": n, "soft1": soft,
            "decision": decision(soft, cfg.qam)}


def pass2(slot, entries, taps, cfg):
    entry = entries[slot]
    neighbours = [entries[slot + k]["decision"] if entries[slot + k] else None for k in TAP_OFFSETS]
    mask = [int(u is not None) for u in neighbours]
    cancelled = []
    sums = []
    for head in (0, 1):
        ici = head_ici(taps[4 * head:4 * head + 4], mask, neighbours, cfg.qam)
        sums.append(ici)
        for b in range(4 * head, 4 * head + 4):
            cancelled.append(cancel_branch(entry["z"][b], entry["h"][b], ici, cfg.scale))
    num = combine_numerator(entry["h"], entry["w"], cancelled)
    entry["S"] = sums
    entry["z2"] = cancelled
    entry["num2"] = num
    entry["soft2"] = normalize(num, entry["r"], entry["n"], cfg.scale)
    return entry["soft2"]


def detect_chunk(cfg, banks, chunk):
    """Return the pass-1 decisions of slots 0 to 255, the output words of
    slots 2 to 253 and every slot's intermediate values."""
    header = unpack_header(chunk["header0"], chunk["header1"])
    first_slot = 0 if header["lead"] else 2
    entries = [None] * CHUNK_SLOTS

    # Derotate and run pass 1 on every captured RE
    beats = chunk["beats"]
    for index in range(len(beats) // 2):
        slot = first_slot + index
        re = CHUNK_RES * header["chunk"] - 2 + slot
        estimates, weights = chunk_estimates(banks, header["carrier"], re)
        samples = derotate_re((beats[2 * index][1], beats[2 * index + 1][1]), header["phasors"])
        entry = {"re": re, "h": estimates, "w": weights, "z": samples}
        entry.update(pass1(estimates, weights, samples, cfg))
        entries[slot] = entry

    # Cancel ICI and combine again on slots 2 to 253
    words = []
    for slot in range(2, CHUNK_SLOTS - 2):
        soft = pass2(slot, entries, header["taps"], cfg)
        entry = entries[slot]
        words.append(output_word(soft, reliability(entry["den"]), header["symbol"],
                                 header["carrier"], entry["re"]))
    decisions = [entry["decision"] if entry else None for entry in entries]
    return {"header": header, "decisions": decisions, "words": words, "slots": entries}


def position_key(word):
    fields = unpack_output(word)
    return fields["symbol"], fields["carrier"], fields["re"]


def detect_chunks(cfg, estimate, beats, counter=0):
    """Return the detect_chunk results of a slot, partition by partition."""
    bus, counter = dispatch_slot(cfg, estimate, beats, counter)
    results = []
    for partition in range(PARTITIONS):
        results += [detect_chunk(cfg, estimate["banks"], chunk) for chunk in capture(bus, partition)]
    return results, counter


def detect_slot(cfg, estimate, beats, counter=0):
    """Return every output word of a slot, sorted by position, and the counter."""
    results, counter = detect_chunks(cfg, estimate, beats, counter)
    words = [word for result in results for word in result["words"]]
    return sorted(words, key=position_key), counter


# Case files

CONFIG_FIELDS = ("carriers", "qam", "sym1", "sym2", "scale", "n_est", "n_smp", "n_out",
                 "step_a", "step_b", "dropped")


def estimate_line(tdata, tlast, tuser=0):
    return f"{(tlast << 132) | (tuser << 128) | tdata:034x}"


def sample_line(tdata, tuser, tlast):
    return f"{(tlast << 128) | (tuser << 96) | tdata:033x}"


def read_hex(path):
    values = []
    with open(path) as f:
        for line in f:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def load_case(directory):
    values = read_hex(os.path.join(directory, "config.hex"))
    config = dict(zip(CONFIG_FIELDS, values))
    cfg = Config(*(config[name] for name in CONFIG_FIELDS[:5]))
    words = [value & ((1 << 128) - 1) for value in read_hex(os.path.join(directory, "est.hex"))]
    beats = [(value & ((1 << 96) - 1), field(value, 96, 32), value >> 128)
             for value in read_hex(os.path.join(directory, "smp.hex"))]
    expected = read_hex(os.path.join(directory, "out.hex"))
    return cfg, config, words, beats, expected


# Debug dump

def pair_text(pairs):
    return " ".join(f"{i},{q}" for i, q in pairs)


def slot_line(slot, entry):
    if entry is None:
        return f"slot {slot:3d} empty"
    parts = [f"slot {slot:3d} re {entry['re']:4d}",
             f"z {pair_text(entry['z'])}",
             f"num {entry['num'][0]},{entry['num'][1]} den {entry['den']} r {entry['r']} n {entry['n']}",
             f"soft1 {pair_text([entry['soft1']])} u {entry['decision'][0]},{entry['decision'][1]}"
             f" word {decision_word(entry['decision']):08x}"]
    if "soft2" in entry:
        parts += [f"S {pair_text(entry['S'])}", f"soft2 {pair_text([entry['soft2']])}"]
    return " | ".join(parts)


def dump_estimates(out_dir, estimate):
    with open(os.path.join(out_dir, "estimator.txt"), "w") as f:
        f.write(f"dropped {int(estimate['dropped'])}\n")
        for head, correlation in zip("AB", estimate["correlations"]):
            f.write(f"head {head} correlation {correlation[0]} {correlation[1]}\n")
        if not estimate["dropped"]:
            f.write(f"theta {estimate['theta'][0]} {estimate['theta'][1]}\n")
            f.write(f"step {estimate['step_a']} {estimate['step_b']}\n")
            f.write("taps " + " ".join(str(c) for c in estimate["taps"]) + "\n")
    with open(os.path.join(out_dir, "banks.txt"), "w") as f:
        for bank, contents in enumerate(estimate["banks"]):
            for address, word in enumerate(contents):
                data = "x" * 32 if word is None else f"{word:032x}"
                f.write(f"{bank} {address:02x} {data}\n")


def dump_partition(out_dir, cfg, estimate, bus, partition):
    chunks = capture(bus, partition)
    words = []
    with open(os.path.join(out_dir, f"partition{partition}_bus.txt"), "w") as bus_file, \
            open(os.path.join(out_dir, f"partition{partition}_slots.txt"), "w") as slot_file:
        for chunk in chunks:
            bus_file.write(f"{KIND_HEADER_0} {chunk['header0']:032x}\n")
            bus_file.write(f"{KIND_HEADER_1} {chunk['header1']:032x}\n")
            for kind, data in chunk["beats"]:
                bus_file.write(f"{kind} {data:032x}\n")
            result = detect_chunk(cfg, estimate["banks"], chunk)
            header = result["header"]
            slot_file.write(f"chunk symbol {header['symbol']} carrier {header['carrier']} "
                            f"chunk {header['chunk']} phasors {pair_text(header['phasors'])} "
                            f"taps {' '.join(str(c) for c in header['taps'])}\n")
            for slot, entry in enumerate(result["slots"]):
                slot_file.write(slot_line(slot, entry) + "\n")
            words += result["words"]
    print(f"  partition {partition}: {len(chunks)} chunks, {len(words)} words")
    return words


def dump(case_dir, out_dir, counter=0):
    os.makedirs(out_dir, exist_ok=True)
    cfg, _, est_words, beats, expected = load_case(case_dir)
    print(f"dump {case_dir} to {out_dir}")
    estimate = estimate_slot(cfg, est_words)
    dump_estimates(out_dir, estimate)
    bus, _ = dispatch_slot(cfg, estimate, beats, counter)
    words = []
    for partition in range(PARTITIONS):
        words += dump_partition(out_dir, cfg, estimate, bus, partition)
    words.sort(key=position_key)
    status = "matches" if words == expected else "differs from"
    print(f"  {len(words)} output words, {status} out.hex")
    return 0 if words == expected else 1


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
            worst = max(worst, abs(c - 2048 * (-1) ** k * float_sinc(k + eps)))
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
    if len(argv) == 2 and argv[1] == "selftest":
        selftest()
        return 0
    if len(argv) in (4, 5) and argv[1] == "dump":
        return dump(argv[2], argv[3], int(argv[4]) if len(argv) == 5 else 0)
    print("usage: pusch_model.py selftest | dump CASE_DIR OUT_DIR [COUNTER]", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
