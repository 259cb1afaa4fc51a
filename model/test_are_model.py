#!/usr/bin/env python3
import random
import sys

import numpy as np

import are_model as m


def numpy_add(a, b):
    with np.errstate(all="ignore"):
        pair = np.array([a, b], dtype=np.uint32).view(np.float32)
        total = np.float32(pair[0] + pair[1])
    if np.isnan(total):
        return m.QNAN
    return int(np.array([total], dtype=np.float32).view(np.uint32)[0])


def check_against_numpy(pairs):
    failures = 0
    for a, b in pairs:
        want = numpy_add(a, b)
        got = m.fp32_add(a, b)
        if got != want:
            failures += 1
            if failures <= 10:
                print("MISMATCH %08x + %08x: model %08x numpy %08x" % (a, b, got, want))
    return failures


def check_fixed_cases():
    cases = [
        (0x00000000, 0x80000000, 0x00000000),
        (0x80000000, 0x00000000, 0x00000000),
        (0x80000000, 0x80000000, 0x80000000),
        (0x3F800000, 0xBF800000, 0x00000000),
        (0x7F800000, 0xFF800000, m.QNAN),
        (0x7F800001, 0x3F800000, m.QNAN),
        (0x3F800000, 0xFFBFFFFF, m.QNAN),
        (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
        (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
        (0x00000001, 0x00000001, 0x00000002),
        (0x007FFFFF, 0x00000001, 0x00800000),
        (0x3F800000, 0x33800000, 0x3F800000),
        (0x3F800001, 0x33800000, 0x3F800002),
        (0x3F800000, 0x33800001, 0x3F800001),
    ]
    failures = 0
    for a, b, want in cases:
        got = m.fp32_add(a, b)
        if got != want:
            failures += 1
            print("MISMATCH %08x + %08x: model %08x expected %08x" % (a, b, got, want))
    return failures


def check_allreduce(rng):
    failures = 0
    loaded = [[m.random_operand(rng) for _ in range(m.LANES)] for _ in range(m.TILES)]
    partials = m.allreduce(loaded)
    for t in range(m.TILES):
        if partials[t][m.ROUNDS] != partials[0][m.ROUNDS]:
            failures += 1
            print("tile %d result differs from tile 0" % t)
        for lane in range(m.LANES):
            if partials[t][0][lane] != m.fp32_add(loaded[t][lane], 0x80000000):
                failures += 1
    # the engine's output for an accepted flit
    head, link, lanes = m.engine_output(m.KIND_PARTIAL, 2, 45, 17, 1, 3, 0, partials[45])
    fields = m.header_fields(head)
    expect = {"kind": 2, "round": 3, "seq": 1, "line": 17, "src": 45, "dst": 45 ^ 8,
              "epoch": 3, "credits": 0}
    if fields != expect or link != 1 or lanes != partials[45][3]:
        failures += 1
        print("engine output of a round-2 partial is wrong: %s" % fields)
    head, link, lanes = m.engine_output(m.KIND_PARTIAL, 5, 45, 17, 0, 0, 0, partials[45])
    if m.header_fields(head)["kind"] != m.KIND_RESULT or link != 0:
        failures += 1
        print("engine output of a round-5 partial is not a result on the load link")
    if sum(m.PARTNER_SHARE) != 64:
        failures += 1
        print("partner shares do not add up to 64 entries")
    return failures


def check_pattern_rows(rng):
    """Each designed line's sums against numpy, and its partners' partials as the loaded values."""
    failures = 0
    for _ in range(64):
        loads, mine = m.pattern_row(rng)
        for lane in range(m.LANES):
            p = numpy_add(0x80000000, loads[0][lane])
            for k in range(m.ROUNDS):
                if p != mine[k][lane]:
                    failures += 1
                    print("designed line: P(45, %d) lane %d is %08x, numpy %08x" % (k, lane, mine[k][lane], p))
                    break
                q = numpy_add(0x80000000, loads[k + 1][lane])
                if q == 0x80000000 and k > 0:
                    q = 0
                p = numpy_add(p, q)
            else:
                if p != mine[m.ROUNDS][lane]:
                    failures += 1
                    print("designed line: result lane %d is %08x, numpy %08x" % (lane, mine[m.ROUNDS][lane], p))
    return failures


def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 7)
    pairs = [(a, b) for a in m.SPECIALS for b in m.SPECIALS]
    pairs += [m.random_pair(rng) for _ in range(200000)]
    pairs += [(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(50000)]
    failures = check_against_numpy(pairs)
    failures += check_fixed_cases()
    failures += check_allreduce(rng)
    failures += check_pattern_rows(rng)
    print("%d pairs against numpy float32, %d failures" % (len(pairs), failures))
    if failures:
        print("MODEL TEST FAIL")
        sys.exit(1)
    print("MODEL TEST PASS")


if __name__ == "__main__":
    main()
