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
