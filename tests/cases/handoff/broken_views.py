#!/usr/bin/env python3
"""Copy of a level's hand-off views with four faults: no GDS, an empty SDC, a pin turned round in the LEF and a pin taken out of the SS model."""

import os
import re
import shutil
import sys

source, copy, level = sys.argv[1:4]
turned = 'rst_n'
dropped = 'scan_en'
if os.path.exists(copy):
    shutil.rmtree(copy)
shutil.copytree(source, copy, ignore=shutil.ignore_patterns('*.log', '*.sum'))

os.remove(f'{copy}/{level}.gds')
open(f'{copy}/{level}_shift.sdc', 'w').close()

# rst_n becomes an output in the LEF
path = f'{copy}/{level}.lef'
text = open(path).read()
pin = re.compile(rf'(  PIN {re.escape(turned)}\n    DIRECTION )INPUT')
if len(pin.findall(text)) != 1:
    sys.exit(f'{path}: no input pin {turned}')
open(path, 'w').write(pin.sub(r'\1OUTPUT', text))

# scan_en leaves the SS model
path = f'{copy}/{level}_SS.lib'
text = open(path).read()
start = text.find(f'pin("{dropped}") {{')
if start < 0:
    sys.exit(f'{path}: no pin {dropped}')
depth = 0
for end in range(start, len(text)):
    depth += {'{': 1, '}': -1}.get(text[end], 0)
    if text[end] == '}' and depth == 0:
        break
open(path, 'w').write(text[:start] + text[end + 1:])
print(f'{copy}: no {level}.gds, empty {level}_shift.sdc, {turned} an output in the LEF, no {dropped} in {level}_SS.lib')
