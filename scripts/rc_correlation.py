#!/usr/bin/env python3
"""Compares the estimated wires with the extraction, from the SPEF files that
scripts/rc_correlation.tcl writes: the median ratio of extracted to estimated
capacitance and resistance per net, by the estimate's capacitance.

usage: rc_correlation.py FOLDER [MIN_FF]
Fails when a file is missing, has no nets, or the nets do not match."""
import re
import statistics
import sys
from collections import defaultdict


def load(path):
    names, caps, res = {}, {}, defaultdict(float)
    cap_unit = res_unit = None
    in_map = False
    net = section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * {'PF': 1000.0, 'FF': 1.0}[unit.upper()]
            elif line.startswith('*R_UNIT'):
                value, unit = line.split()[1:3]
                res_unit = float(value) * {'OHM': 1.0, 'KOHM': 1000.0}[unit.upper()]
            elif line.startswith('*NAME_MAP'):
                in_map = True
            elif in_map and re.match(r'^\*\d+ ', line):
                key, name = line.split()[:2]
                names[key] = name.replace('\\', '')
            elif line.startswith('*D_NET'):
                in_map = False
                _, key, cap = line.split()[:3]
                net = names.get(key, key.replace('\\', ''))
                caps[net] = float(cap) * cap_unit
                section = None
            elif line.startswith('*PORTS'):
                in_map = False
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith(('*CAP', '*CONN', '*END')):
                section = None
            elif section == 'res':
                fields = line.split()
                if len(fields) >= 4:
                    res[net] += float(fields[3]) * res_unit
    if not caps or cap_unit is None or res_unit is None:
        sys.exit(f'rc_correlation: no nets or units in {path}')
    return caps, res


def main():
    folder = sys.argv[1]
    least = float(sys.argv[2]) if len(sys.argv) > 2 else 4.0
    ext_c, ext_r = load(f'{folder}/extracted.spef')
    print(f'nets extracted: {len(ext_c)}')
    for estimate in ('placement', 'groute'):
        est_c, est_r = load(f'{folder}/{estimate}_slow.spef')
        common = [n for n in ext_c if n in est_c]
        if len(common) < 0.95 * len(ext_c):
            sys.exit(f'rc_correlation: only {len(common)} of {len(ext_c)} nets in {estimate}')
        large = [n for n in common if est_c[n] > least]
        cap = statistics.median(ext_c[n] / est_c[n] for n in large)
        res = statistics.median(ext_r[n] / est_r[n] for n in large if est_r[n] > 0)
        total = sum(ext_c[n] for n in common) / sum(est_c[n] for n in common)
        print(f'{estimate}: {len(large)} nets over {least:g} fF, extracted over estimated: '
              f'capacitance median {cap:.3f}, resistance median {res:.3f}; all nets\' capacitance {total:.3f}')
        buckets = defaultdict(lambda: [0, 0.0, 0.0])
        for n in common:
            band = min(int(est_c[n] // 4) * 4, 32)
            buckets[band][0] += 1
            buckets[band][1] += ext_c[n]
            buckets[band][2] += est_c[n]
        for band in sorted(buckets):
            count, e, s = buckets[band]
            label = f'{band}+' if band == 32 else f'{band}-{band + 4}'
            print(f'  {estimate} {label:>5} fF: {count:6d} nets, capacitance ratio {e / s:.3f}')


if __name__ == '__main__':
    main()
