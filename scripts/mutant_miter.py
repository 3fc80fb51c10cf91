#!/usr/bin/env python3
"""Sequential proof with Yosys and ABC that a mutant of the RTL changes no output.

The core clock toggles at every step and every other input is free, from a start of zeros. SRAM macros
and the modules given by --cut are cut out: both designs share their outputs, and their inputs must agree.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
SRAM_LIBS = ['sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib',
             'sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib']


def run(command, log, what):
    with open(log, 'w') as out:
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT)
    if status != 0:
        tail = open(log).read().splitlines()[-15:]
        sys.exit('mutant_miter: %s failed (exit %d), see %s\n%s' % (what, status, log, '\n'.join(tail)))


def side_script(work, side, top, kit, cut):
    rtl = os.path.join(work, side, 'rtl')
    files = sorted(os.path.join(rtl, name) for name in os.listdir(rtl) if name.endswith('.v'))
    if top == 'proof_top':
        files.append(os.path.join(work, side, 'proof_top.v'))
    lines = ['read_verilog -sv %s' % ' '.join(files),
             'read_verilog -sv %s' % os.path.join(HERE, 'proof_cells.v')]
    lines += ['read_liberty -lib %s' % os.path.join(kit, lib) for lib in SRAM_LIBS]
    lines += ['hierarchy -check -top %s' % top, 'proc']
    if cut:
        lines.append('blackbox %s' % ' '.join('*%s*' % module for module in cut))
    lines += ['flatten', 'memory -nomap', 'memory_map', 'opt_clean',
              'expose -evert t:RM_IHPSG13_* %s' % ' '.join('t:*%s*' % module for module in cut),
              'setundef -undriven -zero', 'setundef -zero',
              'rename %s %s' % (top, side), 'write_rtlil %s' % os.path.join(work, side + '.il')]
    return '\n'.join(lines) + '\n'


def formal_top(miter_verilog, output):
    text = open(miter_verilog).read()
    start = text.index('module miter')
    body = text[start:text.index('endmodule', start)]
    ports = [(m.group(1) or '', m.group(2))
             for m in re.finditer(r'^  input\s*(\[[^\]]+\])?\s*(\\\S+|\w+)\s*;', body, re.M)]
    if not any(name == 'in_clk' for _, name in ports):
        sys.exit('mutant_miter: the miter has no input in_clk')
    lines = ['module proof_formal (']
    lines.append(',\n'.join(['    input wire %s %s ' % port for port in ports if port[1] != 'in_clk'] +
                            ['    output wire trigger']))
    lines += [');', "    reg clk = 1'b0;", '    always @($global_clock) clk <= !clk;', '    miter u_miter (']
    lines.append(',\n'.join(['        .%s (%s )' % (name, 'clk' if name == 'in_clk' else name)
                             for _, name in ports] + ['        .trigger(trigger)']))
    lines += ['    );', 'endmodule']
    with open(output, 'w') as out:
        out.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--name', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--patch', required=True)
    parser.add_argument('--unit', action='append', default=[], help='unit of a cut, as scripts/proof_top.py')
    parser.add_argument('--cut', action='append', default=[], help='module to cut out')
    parser.add_argument('--seconds', type=int, default=3600)
    args = parser.parse_args()
    kit = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
    if not os.path.exists(args.patch):
        sys.exit('mutant_miter: no patch %s' % args.patch)
    for lib in SRAM_LIBS:
        if not os.path.exists(os.path.join(kit, lib)):
            sys.exit('mutant_miter: no %s in %s' % (lib, kit))

    # the RTL and its mutated copy
    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    for side in ('golden', 'mutant'):
        shutil.copytree(os.path.join(ROOT, 'rtl'), os.path.join(work, side, 'rtl'))
    with open(args.patch) as patch:
        if subprocess.call(['patch', '-s', '-p1', '-d', os.path.join(work, 'mutant')], stdin=patch) != 0:
            sys.exit('mutant_miter: %s does not apply' % args.patch)

    # both sides read alike
    top = 'proof_top' if args.unit else 'rdo_top'
    for side in ('golden', 'mutant'):
        if args.unit:
            units = sum((['--unit', unit] for unit in args.unit), [])
            run(['python3', os.path.join(HERE, 'proof_top.py'), '--name', 'proof_top',
                 '--rtl', os.path.join(work, side, 'rtl'), '-o', os.path.join(work, side, 'proof_top.v')] + units,
                os.path.join(work, side + '.top.log'), 'the cut of ' + side)
        script = os.path.join(work, side + '.ys')
        with open(script, 'w') as out:
            out.write(side_script(work, side, top, kit, args.cut))
        run(['yosys', '-q', '-l', os.path.join(work, side + '.log'), script], os.path.join(work, side + '.out'),
            'reading ' + side)

    # miter, clock and AIG
    miter = os.path.join(work, 'miter.ys')
    with open(miter, 'w') as out:
        out.write('read_rtlil %s\nread_rtlil %s\n' % (os.path.join(work, 'golden.il'), os.path.join(work, 'mutant.il')))
        out.write('miter -equiv -flatten golden mutant miter\nhierarchy -top miter\n')
        out.write('write_rtlil %s\nwrite_verilog -noattr %s\n' %
                  (os.path.join(work, 'miter.il'), os.path.join(work, 'miter.v')))
    run(['yosys', '-q', miter], os.path.join(work, 'miter.log'), 'the miter')
    formal_top(os.path.join(work, 'miter.v'), os.path.join(work, 'formal.v'))
    aig = os.path.join(work, 'aig.ys')
    with open(aig, 'w') as out:
        out.write('read_rtlil %s\nread_verilog -formal %s\n' % (os.path.join(work, 'miter.il'), os.path.join(work, 'formal.v')))
        out.write('hierarchy -top proof_formal\nproc\nflatten\nclk2fflogic\nopt -fast\n')
        out.write('setundef -undriven -anyseq\nsetundef -zero -init\nopt_clean\ntechmap\nopt -fast\n')
        out.write('abc -g AND\nopt_clean\nwrite_aiger -zinit %s\n' % os.path.join(work, 'miter.aig'))
    run(['yosys', '-q', '-l', os.path.join(work, 'aig.log'), aig], os.path.join(work, 'aig.out'), 'the AIG')
    header = open(os.path.join(work, 'miter.aig'), 'rb').readline().decode().split()
    print('mutant_miter: %s, %s inputs, %s flip-flops, %s gates' % (args.name, header[2], header[3], header[5]))

    # the proof; phase abstraction folds the two steps of each clock cycle
    log = os.path.join(work, 'dprove.log')
    with open(log, 'w') as out:
        subprocess.call(['yosys-abc', '-c', 'read_aiger %s; strash; dprove -v -a -T %d' %
                         (os.path.join(work, 'miter.aig'), args.seconds)], stdout=out, stderr=subprocess.STDOUT,
                        cwd=work)
    verdicts = [line.strip() for line in open(log) if line.startswith('Networks are') or 'UNDECIDED' in line]
    for line in verdicts:
        print(line)
    if any(line.startswith('Networks are equivalent') for line in verdicts):
        print('MUTANT PROOF %s PASS' % args.name)
        return 0
    found = any(line.startswith('Networks are NOT EQUIVALENT') for line in verdicts)
    print('MUTANT PROOF %s FAIL: %s, see %s' % (args.name, 'a difference' if found else 'no answer', log))
    return 1


if __name__ == '__main__':
    sys.exit(main())
