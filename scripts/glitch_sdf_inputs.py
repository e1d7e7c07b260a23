#!/usr/bin/env python3
import argparse
import re
import sys

INTERCONNECT = re.compile(r'^(\s*\(INTERCONNECT\s+)(\S+)(\s+\S+\s+)(.*)$')
TRIPLE = re.compile(r'\(([^()]*)\)')


def shifted(values, offset):
    parts = values.split(':')
    return ':'.join(f'{float(part) + offset:.4f}' if part.strip() else part for part in parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--offset', type=float, required=True, help='ns added to each input port wire')
    parser.add_argument('--keep', action='append', default=[], help='port left as it is (the clock)')
    parser.add_argument('sdf_in')
    parser.add_argument('sdf_out')
    args = parser.parse_args()

    # Only the block's own cell holds wires from its ports, and a port name has no unescaped divider.
    shifted_count = 0
    in_block = False
    with open(args.sdf_in) as source, open(args.sdf_out, 'w') as target:
        for line in source:
            if '(CELLTYPE' in line:
                in_block = False
            if '(INSTANCE)' in line:
                in_block = True
            match = INTERCONNECT.match(line) if in_block else None
            if match:
                port = match.group(2)
                bare = re.sub(r'\\.', '', port)
                if '.' not in bare and re.sub(r'\[\d+\]$', '', port) not in args.keep:
                    delays = TRIPLE.sub(lambda triple: '(' + shifted(triple.group(1), args.offset) + ')', match.group(4))
                    line = match.group(1) + port + match.group(3) + delays + '\n'
                    shifted_count += 1
            target.write(line)
    if shifted_count == 0:
        print('glitch_sdf_inputs: FAIL: no input port wire found', file=sys.stderr)
        return 1
    print(f'glitch_sdf_inputs: {shifted_count} input port wires delayed by {args.offset} ns')
    return 0


if __name__ == '__main__':
    sys.exit(main())
