#!/usr/bin/env python3
import argparse
import sys

# A bit toggles when its settled value at the end of a time step differs from the last known one.
# Steps within one instant make no toggle, as in sign-off's count. X and Z keep the last known
# value, so that 0 -> X -> 1 is one toggle and 0 -> X -> 0 none.


class Scope:
    def __init__(self, name):
        self.name = name
        self.children = []
        self.signals = []  # (name, code, width, lsb, step)


def parse_var(words, scope):
    # $var wire 1 ! name $end, or $var wire 8 " name [7:0] $end
    if words[1] in ('real', 'realtime', 'event', 'string'):
        return None, 0
    width = int(words[2])
    code = words[3]
    name = words[4]
    lsb, step = 0, 1
    rest = words[5:-1]
    if rest and rest[0].startswith('['):
        bounds = rest[0][1:-1].split(':')
        if len(bounds) == 2:
            msb, lsb = int(bounds[0]), int(bounds[1])
            step = 1 if lsb <= msb else -1
        else:
            lsb = int(bounds[0])
    scope.signals.append((name, code, width, lsb, step))
    return code, width


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('vcd')
    parser.add_argument('--saif', required=True)
    parser.add_argument('--from-ns', type=float, required=True)
    parser.add_argument('--to-ns', type=float, required=True)
    parser.add_argument('--scope', required=True, help='dotted path of the scope to write, as in the VCD')
    args = parser.parse_args()

    # HEADER
    root = Scope('')
    stack = [root]
    widths = {}
    units = {'s': 1e9, 'ms': 1e6, 'us': 1e3, 'ns': 1.0, 'ps': 1e-3, 'fs': 1e-6}
    ns_per_tick = None
    stream = open(args.vcd, 'r', buffering=1 << 22)
    pending_timescale = False
    for line in stream:
        words = line.split()
        if not words:
            continue
        if pending_timescale or words[0] == '$timescale':
            text = ' '.join(word for word in words if word not in ('$timescale', '$end'))
            if text:
                number = ''.join(ch for ch in text if ch.isdigit())
                unit = ''.join(ch for ch in text if ch.isalpha())
                ns_per_tick = int(number) * units[unit]
            pending_timescale = '$end' not in words
            continue
        if words[0] == '$scope':
            scope = Scope(words[2])
            stack[-1].children.append(scope)
            stack.append(scope)
        elif words[0] == '$upscope':
            stack.pop()
        elif words[0] == '$var':
            code, width = parse_var(words, stack[-1])
            if code is not None:
                widths[code] = width
        elif words[0] == '$enddefinitions':
            break
    if ns_per_tick is None:
        print('glitch_count: FAIL: no $timescale in the VCD', file=sys.stderr)
        return 1

    # VALUES
    # Per bit: the last known value (x until one is seen), toggles, high time, and for a bit
    # that is high the time that it rose. Scalars are kept apart from vectors for speed.
    start = int(round(args.from_ns / ns_per_tick))
    stop = int(round(args.to_ns / ns_per_tick))
    scalars = [code for code, width in widths.items() if width == 1]
    known = dict.fromkeys(scalars, 'x')
    toggles = dict.fromkeys(scalars, 0)
    high = dict.fromkeys(scalars, 0)
    rose = dict.fromkeys(scalars, start)
    vectors = {code: ['x'] * width for code, width in widths.items() if width > 1}
    vector_toggles = {code: [0] * len(bits) for code, bits in vectors.items()}
    vector_high = {code: [0] * len(bits) for code, bits in vectors.items()}
    vector_rose = {code: [start] * len(bits) for code, bits in vectors.items()}
    latest = {}
    latest_vectors = {}
    now = start
    steps = 0

    def settle(at):
        counted = at > start
        for code, value in latest.items():
            if value != '0' and value != '1':
                continue
            old = known[code]
            if value == old:
                continue
            if old == 'x':
                if value == '1':
                    rose[code] = at
            else:
                if counted:
                    toggles[code] += 1
                if value == '1':
                    rose[code] = at
                else:
                    high[code] += at - rose[code]
            known[code] = value
        latest.clear()

        # Vectors, left-filled as VCD allows
        for code, value in latest_vectors.items():
            bits = vectors[code]
            width = len(bits)
            if len(value) < width:
                fill = value[0] if value[0] in 'xXzZ' else '0'
                value = fill * (width - len(value)) + value
            counts = vector_toggles[code]
            times = vector_high[code]
            rises = vector_rose[code]
            for bit in range(width):
                new_bit = value[bit]
                old_bit = bits[bit]
                if new_bit == old_bit or (new_bit != '0' and new_bit != '1'):
                    continue
                if old_bit != 'x' and counted:
                    counts[bit] += 1
                if new_bit == '1':
                    rises[bit] = at
                elif old_bit == '1':
                    times[bit] += at - rises[bit]
                bits[bit] = new_bit
        latest_vectors.clear()

    for line in stream:
        head = line[0]
        if head == '#':
            time = int(line[1:])
            if time != now:
                settle(min(max(now, start), stop))
                now = time
                steps += 1
            if time > stop:
                break
        elif head == 'b':
            value, code = line[1:].split()
            if code in vectors:
                latest_vectors[code] = value
        elif head in '01xXzZ':
            latest[line[1:].rstrip()] = head
    settle(min(max(now, start), stop))
    stream.close()

    # HIGH TIME UP TO THE END
    for code, value in known.items():
        if value == '1':
            high[code] += stop - rose[code]
    for code, bits in vectors.items():
        for bit, value in enumerate(bits):
            if value == '1':
                vector_high[code][bit] += stop - vector_rose[code][bit]

    def counts_of(code, bit):
        if code in vectors:
            return vector_toggles[code][bit], vector_high[code][bit]
        return toggles[code], high[code]

    # SAIF
    scope = root
    for name in args.scope.split('.'):
        matches = [child for child in scope.children if child.name == name]
        if not matches:
            print(f'glitch_count: FAIL: scope {args.scope} is not in the VCD', file=sys.stderr)
            return 1
        scope = matches[0]
    duration = stop - start
    total = [0]

    # The timing tool takes a name with only its brackets escaped, as it writes them itself.
    def escape(name):
        if name.startswith('\\'):
            name = name[1:]
        return name.replace('[', '\\[').replace(']', '\\]')

    def write_scope(out, node, depth):
        pad = ' ' * depth
        out.write(f'{pad}(INSTANCE {escape(node.name)}\n')
        if node.signals:
            out.write(f'{pad} (NET\n')
            for name, code, width, lsb, step in node.signals:
                for bit in range(width):
                    index = lsb + (width - 1 - bit) * step
                    label = escape(name) + (f'\\[{index}\\]' if width > 1 else '')
                    count, t1 = counts_of(code, bit)
                    total[0] += count
                    out.write(f'{pad}  ({label} (T0 {duration - t1}) (T1 {t1}) (TX 0) (TC {count}))\n')
            out.write(f'{pad} )\n')
        for child in node.children:
            write_scope(out, child, depth + 1)
        out.write(f'{pad})\n')

    with open(args.saif, 'w') as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        out.write(f'(DIVIDER / )\n(TIMESCALE {ns_per_tick * 1000:g} ps)\n(DURATION {duration})\n')
        write_scope(out, scope, 0)
        out.write(')\n')
    print(f'glitch_count: {steps} time steps, {total[0]} toggles in {args.scope} '
          f'from {args.from_ns} to {args.to_ns} ns')
    return 0


if __name__ == '__main__':
    sys.exit(main())
