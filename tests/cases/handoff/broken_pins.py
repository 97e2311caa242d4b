#!/usr/bin/env python3
"""Copy of the engine's DEF with desc_data[1] moved onto the track of desc_data[0] and punt_ready without its pin."""

import re
import sys

source, copy = sys.argv[1:3]
moved, target, stripped = 'desc_data[1]', 'desc_data[0]', 'punt_ready'

# PINS statements, by port name
lines = open(source).read().split('\n')
start = next(index for index, line in enumerate(lines) if line.startswith('PINS '))
end = next(index for index, line in enumerate(lines) if line.startswith('END PINS'))
statements = {}
for index in range(start + 1, end):
    match = re.match(r'\s*- (\S+) ', lines[index])
    if match:
        name = match.group(1).replace('\\', '')
        statements[name] = [index]
    else:
        statements[name].append(index)
for name in (moved, target, stripped):
    if name not in statements:
        sys.exit(f'{source}: no pin {name}')

# The moved pin takes the target's placement
placement = re.compile(r'\+ (FIXED|PLACED) \( -?\d+ -?\d+ \) \w+')
target_place = next(placement.search(lines[index]).group(0) for index in statements[target]
                    if placement.search(lines[index]))
for index in statements[moved]:
    lines[index] = placement.sub(target_place, lines[index])

# The stripped port keeps its name and loses its shapes
first = statements[stripped][0]
lines[first] = lines[first].rstrip(' ;') + ' ;'
for index in statements[stripped][1:]:
    lines[index] = None
open(copy, 'w').write('\n'.join(line for line in lines if line is not None))
print(f'{copy}: {moved} on the track of {target}, {stripped} without a pin')
