#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

PIN = re.compile(r'^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$')
INSTANCE = re.compile(r'^(\s*)\(INSTANCE (\S+)$')
TOTAL = re.compile(r'^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)')
SEQUENTIAL = ('sdfrbpq', 'dfrbp', 'dfrbpq', 'sdfbbp', 'dllr', 'dlhq', 'dlhr', 'dlhrq', 'dllrq')
GATES = ('slgcp', 'lgcp')


def unescape(name):
    return name.replace('\\[', '[').replace('\\]', ']')


# Toggles of each pin, by instance and pin, from the cell scopes one level below the slice.
def read_saif(path):
    pins = {}
    current = None
    with open(path) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if match:
                depth = len(match.group(1))
                current = unescape(match.group(2)) if depth == 1 else None
                continue
            match = PIN.match(line)
            if match and current is not None:
                pins[(current, unescape(match.group(1)))] = int(match.group(4))
    if not pins:
        raise ValueError(f'no cell pins in {path}')
    return pins


def read_power(prefix):
    totals = None
    with open(prefix + '.rpt') as stream:
        for line in stream:
            match = TOTAL.match(line)
            if match:
                totals = [float(value) for value in match.groups()]
    if totals is None:
        raise ValueError(f'no Total line in {prefix}.rpt')
    cells = {}
    with open(prefix + '.tsv') as stream:
        next(stream)
        for line in stream:
            name, cell, internal, switching, leakage, total = line.rstrip('\n').split('\t')
            cells[name] = (cell, float(internal), float(switching), float(leakage))
    return dict(zip(('internal', 'switching', 'leakage', 'total'), totals)), cells


def family(cell):
    name = cell[len('sg13g2_'):] if cell.startswith('sg13g2_') else cell
    return re.sub(r'_\d+$', '', name)


def kind(instance, cell):
    name = family(cell)
    if instance.startswith('clkbuf_') or name in GATES:
        return 'clock'
    if name in SEQUENTIAL:
        return 'register'
    if cell.startswith('RM_IHPSG13'):
        return 'macro'
    return 'logic'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--zero', required=True, help='folder of the untimed run')
    parser.add_argument('--timed', required=True, help='folder of the timed run')
    parser.add_argument('--signoff', required=True, help="sign-off's report.json of the slice")
    parser.add_argument('--window', nargs=2, type=float, required=True)
    args = parser.parse_args()
    failures = []

    try:
        zero_pins = read_saif(f'{args.zero}/slice.saif')
        timed_pins = read_saif(f'{args.timed}/slice.saif')
        zero_power, zero_cells = read_power(f'{args.zero}/power')
        timed_power, timed_cells = read_power(f'{args.timed}/power')
        with open(args.signoff) as stream:
            signoff = json.load(stream)['figures']
        signoff_mw = float(signoff['power_mw'])
    except (OSError, ValueError, KeyError) as error:
        print(f'glitch: FAIL: {error}')
        return 1
    if set(zero_pins) != set(timed_pins):
        failures.append(f'the runs name different pins ({len(zero_pins)} and {len(timed_pins)})')

    # SANITY
    # Every clock pin must toggle alike in both runs, and register outputs nearly so. The
    # clock gates' enables are data and may glitch. Lower-case names are nets inside the
    # kit's cell models, not pins.
    clock_pins = clock_diff = 0
    q_zero = q_timed = q_diff = 0
    for (instance, pin), zero_count in zero_pins.items():
        if instance not in zero_cells or not pin[:1].isupper():
            continue
        timed_count = timed_pins.get((instance, pin), 0)
        group = kind(instance, zero_cells[instance][0])
        if pin in ('CLK', 'GCLK') or (instance.startswith('clkbuf_') and pin in ('A', 'X')):
            clock_pins += 1
            clock_diff += zero_count != timed_count
        elif group == 'register' and pin == 'Q':
            q_zero += zero_count
            q_timed += timed_count
            q_diff += zero_count != timed_count
    q_change = (q_timed - q_zero) / q_zero * 100 if q_zero else float('nan')
    print(f'clock pins: {clock_pins}, {clock_diff} with different toggles')
    print(f'register outputs: {q_zero} toggles untimed, {q_timed} timed ({q_change:+.3f} %), '
          f'{q_diff} pins differ')
    if clock_pins == 0 or clock_diff:
        failures.append(f'{clock_diff} of {clock_pins} clock pins toggle differently')
    if not q_zero or abs(q_change) > 1.0:
        failures.append(f'register outputs change by {q_change:.3f} % (at most 1 %)')

    # TOGGLES
    zero_total = sum(count for (_, pin), count in zero_pins.items() if pin[:1].isupper())
    timed_total = sum(count for (_, pin), count in timed_pins.items() if pin[:1].isupper())
    print(f'pin toggles: {zero_total} untimed, {timed_total} timed (+{(timed_total / zero_total - 1) * 100:.1f} %)')

    # POWER BY KIND
    sums = defaultdict(lambda: [0.0] * 4)
    families = defaultdict(lambda: [0.0, 0.0])
    for instance, (cell, internal, switching, leakage) in zero_cells.items():
        if instance not in timed_cells:
            failures.append(f'{instance} is missing from the timed power table')
            continue
        _, timed_internal, timed_switching, _ = timed_cells[instance]
        group = kind(instance, cell)
        row = sums[group]
        row[0] += internal
        row[1] += switching
        row[2] += timed_internal
        row[3] += timed_switching
        families[family(cell)][0] += internal + switching
        families[family(cell)][1] += timed_internal + timed_switching

    print()
    print(f'window {args.window[0]:.0f} to {args.window[1]:.0f} ns, typical corner, mW')
    print(f'{"kind":10} {"internal":>9} {"switching":>9} {"timed int":>9} {"timed sw":>9} {"glitch":>8}')
    for group in ('register', 'clock', 'logic', 'macro'):
        row = [value * 1e3 for value in sums[group]]
        print(f'{group:10} {row[0]:9.3f} {row[1]:9.3f} {row[2]:9.3f} {row[3]:9.3f} '
              f'{row[2] + row[3] - row[0] - row[1]:8.3f}')
    print()
    print('cell families with the most glitch power, mW untimed, timed')
    ranked = sorted(families.items(), key=lambda item: item[1][0] - item[1][1])
    for name, (zero_mw, timed_mw) in ranked[:8]:
        print(f'  {name:10} {zero_mw * 1e3:8.3f} {timed_mw * 1e3:8.3f} {(timed_mw - zero_mw) * 1e3:+8.3f}')

    # SHARE
    glitch_total = timed_power['total'] - zero_power['total']
    glitch_switching = timed_power['switching'] - zero_power['switching']
    glitch_internal = timed_power['internal'] - zero_power['internal']
    share_total = glitch_total / timed_power['total'] * 100
    share_switching = glitch_switching / timed_power['switching'] * 100
    factor = timed_power['total'] / zero_power['total']
    print()
    print(f'{"":24} {"untimed":>9} {"timed":>9} {"glitch":>9}')
    for name in ('internal', 'switching', 'leakage', 'total'):
        print(f'{name + " mW":24} {zero_power[name] * 1e3:9.3f} {timed_power[name] * 1e3:9.3f} '
              f'{(timed_power[name] - zero_power[name]) * 1e3:9.3f}')
    print()
    print(f'FIGURE glitch_power_mw {glitch_total * 1e3:.3f}')
    print(f'FIGURE glitch_internal_mw {glitch_internal * 1e3:.3f}')
    print(f'FIGURE glitch_switching_mw {glitch_switching * 1e3:.3f}')
    print(f'FIGURE glitch_share_of_switching_pct {share_switching:.1f}')
    print(f'FIGURE glitch_share_of_total_pct {share_total:.1f}')
    print(f'FIGURE glitch_factor {factor:.3f}')
    print(f'FIGURE signoff_power_mw {signoff_mw:.3f}')
    print(f'FIGURE signoff_power_with_glitches_mw {signoff_mw * factor:.3f}')

    if failures:
        for failure in failures:
            print(f'glitch: FAIL: {failure}')
        return 1
    print('glitch: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
