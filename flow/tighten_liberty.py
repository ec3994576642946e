#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tighten_liberty.py: SS Liberty copies with the block's slew limits
# ----------------------------------------------------------------------
"""Writes a copy of each Liberty file with max_transition capped.

Usage: tighten_liberty.py OUT_DIR DATA_PS CLOCK_PS LIB...
"""

import gzip
import os
import re
import sys

TIME_UNIT = re.compile(r'time_unit\s*:\s*"1(ps|ns)"')
DEFAULT_SLEW = re.compile(r'(default_max_transition\s*:\s*)([0-9.eE+-]+)(\s*;)')
PIN_SLEW = re.compile(r'(\bmax_transition\s*:\s*)([0-9.eE+-]+)(\s*;)')
PIN_OPEN = re.compile(r'^\s*pin\s*\(')
CLOCK_PIN = re.compile(r'^\s*clock\s*:\s*true\s*;')


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


def cap(match, limit):
    value = float(match.group(2))
    return f'{match.group(1)}{min(value, limit):g}{match.group(3)}'


def tighten(text, data_limit, clock_limit):
    unit = TIME_UNIT.search(text)
    if unit is None:
        raise ValueError('no time_unit of 1ps or 1ns')
    scale = 1.0 if unit.group(1) == 'ps' else 1e-3
    data_limit *= scale
    clock_limit *= scale

    text, count = DEFAULT_SLEW.subn(lambda m: cap(m, data_limit), text)
    if count != 1:
        raise ValueError(f'{count} default_max_transition lines, expected 1')

    # Each pin group is held whole, so that a clock pin gets the clock limit
    lines = text.splitlines(keepends=True)
    output = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if not PIN_OPEN.match(line):
            output.append(PIN_SLEW.sub(lambda m: cap(m, data_limit), line))
            index += 1
            continue
        depth = 0
        group = []
        while True:
            current = lines[index]
            group.append(current)
            depth += current.count('{') - current.count('}')
            index += 1
            if depth <= 0 or index >= len(lines):
                break
        limit = clock_limit if any(CLOCK_PIN.match(item) for item in group) else data_limit
        output.extend(PIN_SLEW.sub(lambda m: cap(m, limit), item) for item in group)
    return ''.join(output)


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    out_dir = sys.argv[1]
    data_limit = float(sys.argv[2])
    clock_limit = float(sys.argv[3])
    os.makedirs(out_dir, exist_ok=True)
    for path in sys.argv[4:]:
        name = re.sub(r'\.gz$', '', os.path.basename(path))
        text = tighten(read_text(path), data_limit, clock_limit)
        target = os.path.join(out_dir, name)
        with open(target + '.tmp', 'w') as handle:
            handle.write(text)
        os.replace(target + '.tmp', target)
        print(f'{target}: max_transition {data_limit:g} ps, clock pins {clock_limit:g} ps')


if __name__ == '__main__':
    main()
