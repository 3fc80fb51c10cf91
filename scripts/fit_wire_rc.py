#!/usr/bin/env python3
"""Fit the wire estimates of the flow (set_layer_rc, set_wire_rc) to sign-off's extraction of a routed layout.

Each net's routed length by layer and its vias come from the DEF, its total capacitance and resistance from a
SPEF of the same layout at nominal RC. Capacitance per length is fitted by layer, resistance per length by layer
after the vias' share at the cut resistances of the technology LEF, and one value per length for signal and for
clock wires over the long nets' whole length, which is what placement estimates use. Nets with a non-default rule
(the clock trunks) are left out of the fits.
"""

import argparse
import re
import sys

import numpy

sys.path.insert(0, __import__('os').path.dirname(__file__))
from spef_compare import read_spef, quantile  # noqa: E402

ROUTING_LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']
CUT_LAYERS = ['Via1', 'Via2', 'Via3', 'Via4', 'TopVia1', 'TopVia2']
LONG_PF = 0.05


def cut_resistances(lef):
    """Cut layer -> resistance of one cut in ohm, from the technology LEF."""
    values = {}
    layer = None
    with open(lef) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == 'LAYER' and not line.startswith(' '):
                layer = fields[1]
            elif fields[:1] == ['END']:
                layer = None
            elif layer in CUT_LAYERS and fields[:1] == ['RESISTANCE']:
                values[layer] = float(fields[1])
    missing = [layer for layer in CUT_LAYERS if layer not in values]
    if missing:
        sys.exit(f'{lef}: no RESISTANCE for {" ".join(missing)}')
    return values


def read_def(path):
    """Net name -> dict(length by layer in um, cuts by layer as parallel-cut equivalents, use, ndr)."""
    unit = None
    via_cuts = {}
    nets = {}
    section = None
    net = None
    layer = None
    last = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith('UNITS DISTANCE MICRONS'):
                unit = float(text.split()[3])
            elif text.startswith('VIAS '):
                section = 'vias'
            elif text.startswith('NETS '):
                section = 'nets'
            elif text.startswith('END '):
                section = None
            elif section == 'vias' and text.startswith('- '):
                fields = text.split()
                layers = fields[fields.index('LAYERS') + 1:fields.index('LAYERS') + 4]
                rows, columns = (1, 1)
                if 'ROWCOL' in fields:
                    rows, columns = int(fields[fields.index('ROWCOL') + 1]), int(fields[fields.index('ROWCOL') + 2])
                via_cuts[fields[1]] = (layers[1], rows * columns)
            elif section == 'nets':
                if text.startswith('- '):
                    name = text.split()[1].replace('\\', '')
                    net = {'length': dict.fromkeys(ROUTING_LAYERS, 0.0), 'cuts': dict.fromkeys(CUT_LAYERS, 0.0),
                           'use': 'SIGNAL', 'ndr': False}
                    nets[name] = net
                if net is None:
                    continue
                if '+ USE' in text:
                    net['use'] = text.split('+ USE')[1].split()[0]
                if '+ NONDEFAULTRULE' in text:
                    net['ndr'] = True
                if 'ROUTED' in text or text.startswith('NEW'):
                    tokens = text.replace('+ ROUTED', 'NEW').replace('(', ' ( ').replace(')', ' ) ').split()
                    start = tokens.index('NEW')
                    layer = tokens[start + 1]
                    last = None
                    index = start + 2
                    while index < len(tokens):
                        token = tokens[index]
                        if token == '(':
                            close = tokens.index(')', index)
                            x, y = tokens[index + 1], tokens[index + 2]
                            if last is None:
                                point = (float(x), float(y))
                            else:
                                point = (last[0] if x == '*' else float(x), last[1] if y == '*' else float(y))
                                if layer in net['length']:
                                    net['length'][layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / unit
                            last = point
                            index = close + 1
                        elif token == 'RECT':
                            index = tokens.index(')', index) + 1
                        elif token in ('TAPER', 'VIRTUAL', 'TAPERRULE', 'STYLE', 'MASK', ';', '+', 'SHAPE'):
                            index += 1
                        else:
                            match = re.match(r'(Via\d|TopVia\d)', token)
                            if token in via_cuts:
                                cut, count = via_cuts[token]
                                net['cuts'][cut] += 1.0 / count
                            elif match:
                                net['cuts'][match.group(1)] += 1.0
                            index += 1
                if text.endswith(';'):
                    net = None
    if unit is None or not nets:
        sys.exit(f'{path}: no units or no nets')
    return nets


def fit(rows, targets, weights):
    """Least squares with nonnegative coefficients, by dropping the columns that come out negative."""
    rows = numpy.asarray(rows, dtype=float)
    targets = numpy.asarray(targets, dtype=float)
    weights = numpy.asarray(weights, dtype=float)
    active = [column for column in range(rows.shape[1]) if rows[:, column].any()]
    while True:
        solution, *_ = numpy.linalg.lstsq(rows[:, active] * weights[:, None], targets * weights, rcond=None)
        if (solution >= 0).all():
            break
        active = [column for column, value in zip(active, solution) if value >= 0]
    coefficients = numpy.zeros(rows.shape[1])
    coefficients[active] = solution
    return coefficients


def residual_line(label, predicted, actual):
    errors = [abs(p / a - 1) for p, a in zip(predicted, actual) if a > 0]
    signed = [p / a - 1 for p, a in zip(predicted, actual) if a > 0]
    if not errors:
        return f'{label}: no nets'
    return (f'{label}: {len(errors)} nets, median error {100 * quantile(signed, 0.5):+.1f}%, '
            f'|error| median {100 * quantile(errors, 0.5):.1f}% p90 {100 * quantile(errors, 0.9):.1f}%')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True, help='routed DEF')
    parser.add_argument('--spef', required=True, help="sign-off's SPEF of the same layout")
    parser.add_argument('--spef-cap-scale', type=float, default=1.0, help="that SPEF's capacitance over nominal")
    parser.add_argument('--lef', required=True, help='technology LEF, for the cut resistances')
    parser.add_argument('--corners', default='slow 1.12 fast 0.88', help="corners and their capacitance over nominal")
    parser.add_argument('--layout', required=True, help='name of the layout for the header line')
    parser.add_argument('--out', required=True, help='Tcl file to write')
    parser.add_argument('--min-length', type=float, default=5.0, help='shortest routed net in um that is fitted')
    args = parser.parse_args()

    cuts = cut_resistances(args.lef)
    nets = read_def(args.def_file)
    spef = read_spef(args.spef)
    fitted = {}
    for name, net in nets.items():
        if name not in spef or net['ndr'] or net['use'] in ('POWER', 'GROUND'):
            continue
        total = sum(net['length'].values())
        if total < args.min_length:
            continue
        capacitance, resistance, _ = spef[name]
        fitted[name] = (net, total, capacitance / args.spef_cap_scale * 1e3, resistance)
    if len(fitted) < 1000:
        sys.exit(f'only {len(fitted)} nets of the DEF and the SPEF in common')
    names = sorted(fitted)
    print(f'{len(names)} nets fitted of {len(nets)} in the DEF')

    # Per layer: capacitance in fF/um, resistance in ohm/um after the vias
    lengths = [[fitted[name][0]['length'][layer] for layer in ROUTING_LAYERS] for name in names]
    capacitances = [fitted[name][2] for name in names]
    via_ohms = [sum(fitted[name][0]['cuts'][cut] * cuts[cut] for cut in CUT_LAYERS) for name in names]
    resistances = [fitted[name][3] for name in names]
    # Plain least squares, so that long nets, whose wires decide delays, lead the fit
    weights_c = [1.0] * len(names)
    weights_r = [1.0] * len(names)
    layer_c = fit(lengths, capacitances, weights_c)
    layer_r = fit(lengths, [r - v for r, v in zip(resistances, via_ohms)], weights_r)

    long_nets = [index for index, name in enumerate(names) if capacitances[index] >= LONG_PF * 1e3]
    predicted_c = numpy.asarray(lengths) @ layer_c
    predicted_r = numpy.asarray(lengths) @ layer_r + numpy.asarray(via_ohms)
    report = [residual_line('layer C, all', predicted_c, capacitances),
              residual_line(f'layer C, long (>= {LONG_PF} pF)', [predicted_c[i] for i in long_nets],
                            [capacitances[i] for i in long_nets]),
              residual_line('layer R, all', predicted_r, resistances),
              residual_line('layer R, long', [predicted_r[i] for i in long_nets], [resistances[i] for i in long_nets])]

    # Whole length by kind of net, vias included in the resistance per length
    wire = {}
    for kind, uses in (('signal', ('SIGNAL', 'RESET', 'SCAN', 'TIEOFF', 'ANALOG')), ('clock', ('CLOCK',))):
        members = [index for index, name in enumerate(names) if fitted[name][0]['use'] in uses]
        members_long = [index for index in members if capacitances[index] >= LONG_PF * 1e3]
        # The median per length over long nets: on short ones vias and pins outweigh the wire, and delays
        # hardly depend on them.
        c = quantile([capacitances[i] / fitted[names[i]][1] for i in members_long], 0.5)
        r = quantile([resistances[i] / fitted[names[i]][1] for i in members_long], 0.5)
        wire[kind] = (c, r)
        report.append(residual_line(f'{kind} wire C, all', [c * fitted[names[i]][1] for i in members],
                                    [capacitances[i] for i in members]))
        report.append(residual_line(f'{kind} wire C, long', [c * fitted[names[i]][1] for i in members_long],
                                    [capacitances[i] for i in members_long]))
        report.append(residual_line(f'{kind} wire R, all', [r * fitted[names[i]][1] for i in members],
                                    [resistances[i] for i in members]))
        report.append(residual_line(f'{kind} wire R, long', [r * fitted[names[i]][1] for i in members_long],
                                    [resistances[i] for i in members_long]))
    for line in report:
        print(line)

    # Values in the libraries' units: kohm and pF per um, a cut in kohm
    corners = args.corners.split()
    corners = list(zip(corners[0::2], [float(value) for value in corners[1::2]]))
    lines = [f'# Generated by scripts/fit_wire_rc.py from {args.layout}; do not edit',
             '#',
             f'# Fitted on {len(names)} nets. Residuals of the fit (fitted over extracted, per net):']
    lines += [f'#   {line}' for line in report]
    lines += ['', '# Cuts, as the kit gives them']
    for cut in CUT_LAYERS:
        lines.append(f'set_layer_rc -via {cut} -resistance {cuts[cut] / 1e3:.6g}')
    lines += ['', '# Layers and wires at nominal RC, then each corner that the session has']
    scales = [(None, 1.0)] + corners
    for corner, scale in scales:
        if corner is None:
            prefix, option, indent = [], '', ''
        else:
            prefix = ['', f'if {{[sta::find_corner {corner}] ne "NULL"}} {{']
            option, indent = f' -corner {corner}', '    '
        lines += prefix
        for layer, c, r in zip(ROUTING_LAYERS, layer_c, layer_r):
            if c > 0 or r > 0:
                lines.append(f'{indent}set_layer_rc -layer {layer}{option} -resistance {r / 1e3:.6g} '
                             f'-capacitance {c * scale / 1e3:.6g}')
        for kind in ('signal', 'clock'):
            c, r = wire[kind]
            lines.append(f'{indent}set_wire_rc -{kind}{option} -resistance {r / 1e3:.6g} -capacitance {c * scale / 1e3:.6g}')
        if corner is not None:
            lines.append('}')
    with open(args.out, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    print(f'wrote {args.out}')


if __name__ == '__main__':
    main()
