#!/usr/bin/env python3
"""Per-net total capacitance and resistance of two SPEF files of one layout, side by side."""

import argparse
import math
import random
import sys


def read_spef(path):
    """Net name -> (total capacitance in pF, sum of resistances in ohm, resistor count)."""
    names = {}
    nets = {}
    c_unit = r_unit = None
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {'PF': 1.0, 'FF': 1e-3}[unit.upper()]
            elif line.startswith('*R_UNIT'):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {'OHM': 1.0, 'KOHM': 1e3}[unit.upper()]
            elif line.startswith('*NAME_MAP'):
                section = 'names'
            elif line.startswith('*D_NET'):
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace('\\', '')
                net = [float(fields[2]) * c_unit, 0.0, 0]
                nets[name] = net
                section = None
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*END') or line.startswith('*CAP') or line.startswith('*CONN'):
                section = None
            elif section == 'names' and line.startswith('*'):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif section == 'res':
                fields = line.split()
                if len(fields) == 4:
                    net[1] += float(fields[3]) * r_unit
                    net[2] += 1
    if c_unit is None or r_unit is None:
        sys.exit(f'{path}: no *C_UNIT or *R_UNIT line')
    if not nets:
        sys.exit(f'{path}: no nets')
    return nets


def quantile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def summary(label, pairs):
    """Median and 90th percentile of |B/A - 1|, and the median ratio, for C and R."""
    if not pairs:
        return f'{label:<28} no nets'
    words = [f'{label:<28} {len(pairs):>6} nets']
    for index, name in ((0, 'C'), (1, 'R')):
        ratios = [b[index] / a[index] for a, b in pairs if a[index] > 0]
        if not ratios:
            words.append(f'{name}: none')
            continue
        errors = [abs(ratio - 1) for ratio in ratios]
        words.append(f'{name} ratio median {quantile(ratios, 0.5):.4f}, |error| median {100 * quantile(errors, 0.5):.2f}%'
                     f' p90 {100 * quantile(errors, 0.9):.2f}% max {100 * max(errors):.2f}%')
    return ', '.join(words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('reference', help='SPEF taken as right (sign-off)')
    parser.add_argument('candidate', help='SPEF compared with it')
    parser.add_argument('--sample', type=int, default=500, help='nets drawn at random for the listing')
    parser.add_argument('--long-pf', type=float, default=0.05, help='nets of at least this capacitance count as long')
    parser.add_argument('--list', type=int, default=0, help='nets listed one by one')
    parser.add_argument('--max-error', type=float, help='fail if the p90 error of C or R over all nets exceeds this share')
    args = parser.parse_args()

    reference = read_spef(args.reference)
    candidate = read_spef(args.candidate)
    common = sorted(set(reference) & set(candidate))
    only_reference = len(reference) - len(common)
    only_candidate = len(candidate) - len(common)
    print(f'{len(common)} nets in both, {only_reference} only in {args.reference}, {only_candidate} only in {args.candidate}')
    if not common:
        sys.exit('no net in common')

    random.seed(1)
    sample = random.sample(common, min(args.sample, len(common)))
    pairs = [(reference[name], candidate[name]) for name in sample]
    long_nets = [name for name in common if reference[name][0] >= args.long_pf]
    print(summary(f'sample of {len(sample)}', pairs))
    print(summary('all', [(reference[name], candidate[name]) for name in common]))
    print(summary(f'long (C >= {args.long_pf} pF)', [(reference[name], candidate[name]) for name in long_nets]))
    for name in sorted(sample, key=lambda net: -reference[net][0])[:args.list]:
        a, b = reference[name], candidate[name]
        print(f'  {name:<60} C {a[0]:.5f} {b[0]:.5f} pF  R {a[1]:9.1f} {b[1]:9.1f} ohm')

    if args.max_error is not None:
        for index, name in ((0, 'C'), (1, 'R')):
            errors = [abs(candidate[net][index] / reference[net][index] - 1) for net in common if reference[net][index] > 0]
            worst = quantile(errors, 0.9)
            if not math.isfinite(worst) or worst > args.max_error:
                print(f'FAIL: p90 error of {name} {100 * worst:.2f}% over {100 * args.max_error:.2f}%')
                sys.exit(1)
        print(f'PASS: p90 errors of C and R within {100 * args.max_error:.2f}%')


if __name__ == '__main__':
    main()
