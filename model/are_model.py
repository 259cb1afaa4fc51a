#!/usr/bin/env python3
"""Dachstein-ARE reference model: FP32 addition, recursive doubling and flit headers."""

import argparse
import random
import struct
from pathlib import Path

TILES = 64
ROUNDS = 6
LANES = 16
QNAN = 0x7FC00000

KIND_LOAD = 1
KIND_PARTIAL = 2
KIND_RESULT = 3
KIND_BARRIER = 4
KIND_CREDIT = 5

# early-arrival entries lent to each partner
PARTNER_SHARE = (11, 11, 11, 11, 10, 10)


def fp32_add(a, b):
    sign_a = a >> 31
    sign_b = b >> 31
    exp_a = (a >> 23) & 0xFF
    exp_b = (b >> 23) & 0xFF
    frac_a = a & 0x7FFFFF
    frac_b = b & 0x7FFFFF

    # nan and infinity
    if (exp_a == 0xFF and frac_a) or (exp_b == 0xFF and frac_b):
        return QNAN
    if exp_a == 0xFF and exp_b == 0xFF:
        return a if sign_a == sign_b else QNAN
    if exp_a == 0xFF:
        return a
    if exp_b == 0xFF:
        return b

    # exact sum in units of the smallest subnormal (2^-149)
    def scaled(sign, exp, frac):
        mant = frac | (1 << 23) if exp else frac
        value = mant << (max(exp, 1) - 1)
        return -value if sign else value

    total = scaled(sign_a, exp_a, frac_a) + scaled(sign_b, exp_b, frac_b)
    if total == 0:
        # x + (-x) is +0; only -0 + -0 keeps the sign
        return 0x80000000 if (sign_a and sign_b) else 0
    sign = 1 if total < 0 else 0
    magnitude = -total if sign else total

    width = magnitude.bit_length()
    biased = width - 23
    if biased <= 0:
        return (sign << 31) | magnitude

    shift = width - 24
    mant = magnitude
    if shift > 0:
        mant = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (mant & 1)):
            mant += 1
        if mant == 1 << 24:
            mant >>= 1
            biased += 1
    if biased >= 0xFF:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | (biased << 23) | (mant & 0x7FFFFF)


def partner(tile, round_index):
    return tile ^ (1 << round_index)


def link_of_round(round_index):
    return 0 if round_index < 3 else 1


def allreduce(loaded):
    """loaded[t][lane] -> partials[t][k][lane] for k = 0 to 6 (k = 6 is the result)."""
    partials = [[list(loaded[t])] for t in range(TILES)]
    for t in range(TILES):
        partials[t][0] = [fp32_add(0x80000000, x) for x in loaded[t]]
    for k in range(ROUNDS):
        for t in range(TILES):
            mine = partials[t][k]
            theirs = partials[partner(t, k)][k]
            partials[t].append([fp32_add(x, y) for x, y in zip(mine, theirs)])
    return partials


def header(kind, round_index=0, seq=0, line=0, src=0, dst=0, epoch=0, credits=0):
    return ((kind & 7) | (round_index & 7) << 3 | (seq & 1) << 6 | (line & 0xFF) << 7
            | (src & 0x3F) << 15 | (dst & 0x3F) << 21 | (epoch & 3) << 27 | (credits & 7) << 29)


def header_fields(word):
    return {
        "kind": word & 7,
        "round": (word >> 3) & 7,
        "seq": (word >> 6) & 1,
        "line": (word >> 7) & 0xFF,
        "src": (word >> 15) & 0x3F,
        "dst": (word >> 21) & 0x3F,
        "epoch": (word >> 27) & 3,
        "credits": (word >> 29) & 7,
    }


def flit(head, lanes):
    value = head
    for i, lane in enumerate(lanes):
        value |= lane << (32 * i + 32)
    return value


def engine_output(kind, round_index, tile, line, seq, epoch, load_link, partials):
    """Header, egress link and lanes of the flit that the engine sends for an accepted flit.

    partials is the tile's own list P(tile, 0..6) for the line; credits are left at 0.
    """
    if kind == KIND_LOAD:
        nxt = 0
    else:
        nxt = round_index + 1
    if nxt == ROUNDS:
        head = header(KIND_RESULT, 0, seq, line, tile, tile, epoch, 0)
        return head, load_link, partials[ROUNDS]
    head = header(KIND_PARTIAL, nxt, seq, line, tile, partner(tile, nxt), epoch, 0)
    return head, link_of_round(nxt), partials[nxt]


SPECIALS = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
    0x7F800001, 0xFFBFFFFF, 0x7FA5A5A5, 0x00000001, 0x80000001, 0x007FFFFF,
    0x807FFFFF, 0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000,
    0xBF800000, 0x33800000, 0x34000000, 0x00400000, 0x80400001, 0x7F000000,
]


def random_operand(rng):
    pick = rng.random()
    if pick < 0.25:
        return rng.choice(SPECIALS)
    if pick < 0.40:
        return rng.getrandbits(23) | rng.getrandbits(1) << 31
    if pick < 0.60:
        # near the overflow threshold or the normal range's bottom
        exp = rng.choice([1, 2, 3, 252, 253, 254])
        return rng.getrandbits(1) << 31 | exp << 23 | rng.getrandbits(23)
    return rng.getrandbits(32)


def random_pair(rng):
    a = random_operand(rng)
    pick = rng.random()
    if pick < 0.2:
        # cancellation: same magnitude range, opposite sign
        b = (a ^ 0x80000000) ^ rng.getrandbits(rng.choice([0, 1, 4, 12, 23]))
    elif pick < 0.35:
        # exponents within rounding reach
        exp = max(0, min(254, ((a >> 23) & 0xFF) + rng.randint(-26, 26)))
        b = rng.getrandbits(1) << 31 | exp << 23 | rng.getrandbits(23)
    else:
        b = random_operand(rng)
    return a, b & 0xFFFFFFFF


# designed lines: tile 45 and its six partners load, every other tile loads +0, so the
# partner's round-k partial is chosen freely and each sum of the tile is a picked case
PATTERN_TILE = 45
PATTERN_ROWS = 64
STICKY_ROWS = 12


def compose(sign, exp, sig):
    return (sign & 1) << 31 | (exp & 0xFF) << 23 | (sig & 0x7FFFFF)


def regime_value(rng):
    pick = rng.random()
    sign = rng.getrandbits(1)
    if pick < 0.3:
        return compose(sign, rng.randint(0, 30), rng.getrandbits(23))
    if pick < 0.85:
        return compose(sign, rng.randint(100, 150), rng.getrandbits(23))
    return compose(sign, rng.randint(220, 254), rng.getrandbits(23))


def sparse_operand(rng, sign, exp, distance, kind):
    """Significand with the guard bit set and the bits below it chosen for a tie or a sticky case."""
    sig = (1 << 23) | rng.getrandbits(23)
    guard = distance - 1
    if guard <= 23:
        sig &= ~((1 << (guard + 1)) - 1) & 0xFFFFFF
        sig |= 1 << guard
        sig |= 1 << 23
    else:
        sig = 1 << 23
    if kind == "sticky":
        # exactly one of the two lost bits right below the round bit
        lost = distance - rng.choice([3, 4])
        if 0 <= lost < 23 and lost < guard - 1:
            sig |= 1 << lost
    return compose(sign, exp, sig)


def partner_operand(rng, p, last):
    """Partner's partial for a running partial p, drawn so that p + b is a chosen case."""
    exp = (p >> 23) & 0xFF
    mag = p & 0x7FFFFFFF
    sign = p >> 31
    if exp == 0xFF:
        return regime_value(rng)
    if mag == 0:
        return regime_value(rng)
    pick = rng.random()
    if last and pick < 0.04:
        return rng.choice([0x7F800000, 0xFF800000, 0x7FC00001, compose(sign, 254, rng.getrandbits(23))])
    if pick < 0.25:
        # wide exponent difference, either operand larger
        distance = rng.randint(0, 30)
        other = exp - distance if rng.getrandbits(1) else exp + distance
        other = max(0, min(254, other))
        return compose(rng.getrandbits(1), other, rng.getrandbits(23))
    if pick < 0.45:
        # cancellation down to a few units in the last place
        if (mag & 0x7FFFFF) == 0 and rng.getrandbits(1):
            near = mag - 1
        else:
            near = mag + rng.choice([1, 1, 2, 3, -1, -2, 5, 1 << rng.randint(2, 12)])
        near = max(1, min(0x7F7FFFFF, near))
        return (sign ^ 1) << 31 | near
    if pick < 0.50:
        return p ^ 0x80000000
    if pick < 0.75:
        distance = rng.randint(3, 26)
        kind = "sticky"
    else:
        distance = rng.randint(1, 24)
        kind = "tie"
    if exp - distance < 1:
        # below the normal range: a subnormal partner near the running partial
        return compose(rng.getrandbits(1), rng.randint(0, max(0, exp)), rng.getrandbits(23))
    return sparse_operand(rng, rng.getrandbits(1), exp - distance, distance, kind)


def sticky_cases():
    """(distance, lost bit) pairs where one lost bit alone, one or two places below the round bit, sets sticky.

    Above a distance of 24 the hidden bit itself is lost, so sticky is set anyway."""
    cases = []
    for distance in range(3, 25):
        for lost in (distance - 3, distance - 4):
            if 0 <= lost < 23 and (distance & 2):
                cases.append((distance, lost))
    return cases


def sticky_operand(rng, p, distance, lost):
    """Partner partial whose sum with p rounds up only because of the one lost bit."""
    exp = (p >> 23) & 0xFF
    sig_p = (p & 0x7FFFFF) | 1 << 23
    for _ in range(200):
        sig = (1 << 23) | rng.getrandbits(23)
        guard = distance - 1
        if guard <= 23:
            sig &= ~((1 << (guard + 1)) - 1) & 0xFFFFFF
            sig |= 1 << guard | 1 << 23
        sig |= 1 << lost
        b = compose(p >> 31, exp - distance, sig)
        # without the lost bit the sum is a tie that rounds to even downwards
        exact = (sig_p << distance) + sig
        if exact >> (distance + 24) == 0 and (exact >> distance) & 1 == 0:
            return b
    return compose(p >> 31, exp - distance, (1 << 23) | 1 << (distance - 1) | 1 << lost)


def sticky_row(rng, index):
    """Every lane of both pipes steps through the sticky cases, three sums per pipe."""
    cases = sticky_cases()
    loads = [[0] * LANES for _ in range(ROUNDS + 1)]
    for lane in range(LANES):
        loads[0][lane] = compose(rng.getrandbits(1), rng.randint(100, 150), rng.getrandbits(22))
        p = fp32_add(0x80000000, loads[0][lane])
        for k in range(ROUNDS):
            distance, lost = cases[(3 * index + k % 3 + lane) % len(cases)]
            b = sticky_operand(rng, p, distance, lost)
            loads[k + 1][lane] = b
            p = fp32_add(p, b)
    loaded = [[0] * LANES for _ in range(TILES)]
    loaded[PATTERN_TILE] = loads[0]
    for k in range(ROUNDS):
        loaded[partner(PATTERN_TILE, k)] = loads[k + 1]
    return loads, allreduce(loaded)[PATTERN_TILE]


def pattern_row(rng):
    loads = [[0] * LANES for _ in range(ROUNDS + 1)]
    for lane in range(LANES):
        if rng.random() < 0.03:
            loads[0][lane] = rng.choice(SPECIALS)
        else:
            loads[0][lane] = regime_value(rng)
        p = fp32_add(0x80000000, loads[0][lane])
        for k in range(ROUNDS):
            b = partner_operand(rng, p, k == ROUNDS - 1)
            loads[k + 1][lane] = b
            # the partner's group holds +0 besides b
            q = fp32_add(0x80000000, b)
            for _ in range(k):
                q = fp32_add(q, 0)
            p = fp32_add(p, q)
    loaded = [[0] * LANES for _ in range(TILES)]
    loaded[PATTERN_TILE] = loads[0]
    for k in range(ROUNDS):
        loaded[partner(PATTERN_TILE, k)] = loads[k + 1]
    return loads, allreduce(loaded)[PATTERN_TILE]


def write_vectors(folder, seed, count):
    rng = random.Random(seed)
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    pairs = [(x, y) for x in SPECIALS for y in SPECIALS]
    while len(pairs) < count:
        pairs.append(random_pair(rng))
    pairs = pairs[:count]
    lines = ["// generated by model/are_model.py: a b a+b, then the end marker"]
    lines += ["%08x %08x %08x" % (a, b, fp32_add(a, b)) for a, b in pairs]
    lines.append("a5e0f00d")
    (folder / "fp32_add.hex").write_text("\n".join(lines) + "\n")

    tile = 45
    loaded = [[random_operand(rng) if rng.random() < 0.2 else
               rng.getrandbits(1) << 31 | rng.randint(100, 150) << 23 | rng.getrandbits(23)
               for _ in range(LANES)] for _ in range(TILES)]
    partials = allreduce(loaded)
    lines = ["// generated by model/are_model.py: tile %d, loaded lanes of tiles 0 to 63," % tile,
             "// P(tile, 0..6), P(partner k, k) for k = 0..5, then the end marker"]
    for t in range(TILES):
        lines.append(" ".join("%08x" % x for x in loaded[t]))
    for k in range(ROUNDS + 1):
        lines.append(" ".join("%08x" % x for x in partials[tile][k]))
    for k in range(ROUNDS):
        lines.append(" ".join("%08x" % x for x in partials[partner(tile, k)][k]))
    lines.append("// %d designed lines, the last %d of them sticky cases: loaded lanes of tile %d and of"
                 % (PATTERN_ROWS + STICKY_ROWS, STICKY_ROWS, PATTERN_TILE))
    lines.append("// partners 0 to 5, then P(%d, 0..6)" % PATTERN_TILE)
    for index in range(PATTERN_ROWS + STICKY_ROWS):
        if index < PATTERN_ROWS:
            loads, mine = pattern_row(rng)
        else:
            loads, mine = sticky_row(rng, index - PATTERN_ROWS)
        for row in loads + mine:
            lines.append(" ".join("%08x" % x for x in row))
    lines.append("a5e0f00d")
    (folder / "allreduce.hex").write_text("\n".join(lines) + "\n")


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", metavar="FOLDER", help="write the testbench vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=4096)
    args = parser.parse_args()
    if args.write:
        write_vectors(args.write, args.seed, args.count)


if __name__ == "__main__":
    main()
