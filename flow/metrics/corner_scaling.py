#!/usr/bin/env python3
"""Kit cell scaling from TT to SS and FF, and the SRAM derates that follow from it."""

import argparse
import gzip
import math
import os
import re
import sys

FLAVOURS = {'L': 'LVT', 'R': 'RVT', 'SL': 'SLVT'}
GROUPS = {'DFFHQNx1': 'SEQ', 'INVx1': 'INVBUF', 'BUFx2': 'INVBUF', 'NAND2x1': 'SIMPLE'}

# The files that the flow and sign-off read, as in the flow's platform list
FILES = {'SEQ': 'SEQ_{}_{}_nldm_220123.lib', 'INVBUF': 'INVBUF_{}_{}_nldm_220122.lib.gz',
         'SIMPLE': 'SIMPLE_{}_{}_nldm_211120.lib.gz'}

# Cell, pin, related pin, timing type and what it is
ARCS = [
    ('DFFHQNx1', 'QN', 'CLK', 'rising_edge', 'flop clock to output'),
    ('DFFHQNx1', 'D', 'CLK', 'setup_rising', 'flop setup'),
    ('DFFHQNx1', 'D', 'CLK', 'hold_rising', 'flop hold'),
    ('INVx1', 'Y', 'A', 'combinational', 'inverter'),
    ('NAND2x1', 'Y', 'A', 'combinational', 'NAND'),
    ('BUFx2', 'Y', 'A', 'combinational', 'buffer'),
]

# Table points: input slew (ps) and load (fF) for delays, constrained and
# related pin slews (ps) for checks
DELAY_POINTS = [(10.0, 5.76), (40.0, 5.76)]
CHECK_POINTS = [(10.0, 10.0), (40.0, 40.0)]

# On-chip variation that every other cell gets in the constraints
OCV = 0.05

TOKEN = re.compile(r'\s*(?:(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{'
                   r'|(?P<complex>\w+)\s*\((?P<cargs>(?:[^()"]|"[^"]*")*)\)\s*;?'
                   r'|(?P<attribute>\w+)\s*:\s*(?P<value>[^;\n]*);?'
                   r'|(?P<close>\}))')


def parse(text, pos=0):
    """One group's body from pos: its attributes, complex attributes and subgroups."""
    body = {'attributes': {}, 'groups': []}
    while True:
        text_pos = pos
        while text_pos < len(text) and text[text_pos] in ' \t\r\n\\':
            text_pos += 1
        if text.startswith('/*', text_pos):
            pos = text.index('*/', text_pos) + 2
            continue
        match = TOKEN.match(text, pos)
        if not match:
            if text_pos >= len(text):
                return body, len(text)
            raise ValueError(f'unreadable Liberty near: {text[text_pos:text_pos + 60]!r}')
        pos = match.end()
        if match.group('close'):
            return body, pos
        if match.group('group'):
            sub, pos = parse(text, pos)
            sub['kind'] = match.group('group')
            sub['name'] = match.group('args').strip().strip('"')
            body['groups'].append(sub)
        elif match.group('complex'):
            body['attributes'][match.group('complex')] = match.group('cargs')
        else:
            body['attributes'][match.group('attribute')] = match.group('value').strip().strip('"')


def numbers(text):
    return [float(value) for value in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', text)]


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as file:
        return file.read()


def cell_group(text, cell):
    """The parsed group of one cell, found by its name."""
    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not start:
        raise KeyError(cell)
    body, _ = parse(text, start.end())
    return body


def templates(text):
    """Variables of each table template, from the library's head."""
    found = {}
    for match in re.finditer(r'lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}', text):
        variables = dict(re.findall(r'(variable_\d)\s*:\s*(\w+)', match.group(2)))
        found[match.group(1)] = variables
    return found


def lookup(table, template, point):
    """Bilinear value of a 2-D table at (variable_1, variable_2) given by name."""
    first = numbers(table['attributes']['index_1'])
    second = numbers(table['attributes']['index_2'])
    values = numbers(table['attributes']['values'])
    if len(values) != len(first) * len(second):
        raise ValueError('table size')
    x, y = point

    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if axis[index] <= value <= axis[index + 1]:
                return index
        raise ValueError(f'{value} outside {axis}')
    i = bracket(first, x)
    j = bracket(second, y)
    tx = (x - first[i]) / (first[i + 1] - first[i])
    ty = (y - second[j]) / (second[j + 1] - second[j])
    at = lambda a, b: values[a * len(second) + b]
    return ((1 - tx) * (1 - ty) * at(i, j) + tx * (1 - ty) * at(i + 1, j)
            + (1 - tx) * ty * at(i, j + 1) + tx * ty * at(i + 1, j + 1))


def arc_values(body, library_templates, pin, related, timing_type):
    """Rise and fall values of one arc at its table points, as {(edge, point): ps}."""
    for group in body['groups']:
        if group['kind'] != 'pin' or group['name'] != pin:
            continue
        for timing in group['groups']:
            attributes = timing['attributes']
            if timing['kind'] != 'timing' or attributes.get('related_pin') != related:
                continue
            if attributes.get('timing_type', 'combinational') != timing_type:
                continue
            check = timing_type.startswith(('setup', 'hold'))
            kinds = ('rise_constraint', 'fall_constraint') if check else ('cell_rise', 'cell_fall')
            points = CHECK_POINTS if check else DELAY_POINTS
            result = {}
            for table in timing['groups']:
                if table['kind'] not in kinds:
                    continue
                variables = library_templates[table['name']]
                for point in points:
                    if check:
                        named = {'constrained_pin_transition': point[0], 'related_pin_transition': point[1]}
                    else:
                        named = {'input_net_transition': point[0], 'total_output_net_capacitance': point[1]}
                    ordered = (named[variables['variable_1']], named[variables['variable_2']])
                    result[(table['kind'].split('_')[0 if check else 1], point)] = lookup(table, variables, ordered)
            if result:
                return result
    raise KeyError(f'{pin} from {related} ({timing_type})')


def library_path(lib_dir, group, flavour, process):
    return os.path.join(lib_dir, 'asap7sc7p5t_' + FILES[group].format(flavour, process))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--lib-dir', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                          'platforms/asap7/lib/NLDM'))
    args = parser.parse_args()

    cache = {}

    def library(group, flavour, process):
        key = (group, flavour, process)
        if key not in cache:
            text = read_text(library_path(args.lib_dir, group, FLAVOURS[flavour], process))
            cache[key] = (text, templates(text))
        return cache[key]

    rows = []
    for cell, pin, related, timing_type, what in ARCS:
        for flavour in FLAVOURS:
            name = f'{cell}_ASAP7_75t_{flavour}'
            values = {}
            for process in ('TT', 'SS', 'FF'):
                text, library_templates = library(GROUPS[cell], flavour, process)
                values[process] = arc_values(cell_group(text, name), library_templates, pin, related, timing_type)
            for key in sorted(values['TT']):
                rows.append((what, name, key[0], key[1], values['TT'][key], values['SS'][key], values['FF'][key]))

    print(f'{"arc":22} {"cell":22} {"edge":4} {"point":12} {"TT ps":>8} {"SS ps":>8} {"SS/TT":>6} {"FF ps":>8} {"FF/TT":>6}')
    scaling = {}
    for what, name, edge, point, tt, ss, ff in rows:
        # A check near zero has no meaningful ratio
        meaningful = abs(tt) >= 2.0
        ss_ratio = ss / tt if meaningful else float('nan')
        ff_ratio = ff / tt if meaningful else float('nan')
        label = f'{point[0]:g}/{point[1]:g}'
        print(f'{what:22} {name:22} {edge:4} {label:12} {tt:8.1f} {ss:8.1f} {ss_ratio:6.2f} {ff:8.1f} {ff_ratio:6.2f}')
        if meaningful:
            kind = 'setup' if what == 'flop setup' else 'hold' if what == 'flop hold' else 'delay'
            scaling.setdefault(kind, []).append((ss_ratio, ff_ratio, tt, ss, ff))

    delay = scaling['delay']
    setup = scaling['setup']
    hold = scaling.get('hold', [])
    ceil = lambda value: math.ceil(value * 100 - 1e-9) / 100
    floor = lambda value: math.floor(value * 100 + 1e-9) / 100
    print()
    print(f'delays: SS/TT {min(r[0] for r in delay):.3f} to {max(r[0] for r in delay):.3f}, '
          f'FF/TT {min(r[1] for r in delay):.3f} to {max(r[1] for r in delay):.3f}')
    print(f'setup:  SS/TT {min(r[0] for r in setup):.3f} to {max(r[0] for r in setup):.3f}, '
          f'FF/TT {min(r[1] for r in setup):.3f} to {max(r[1] for r in setup):.3f}')
    if hold:
        print(f'hold:   SS/TT {min(r[0] for r in hold):.3f} to {max(r[0] for r in hold):.3f}, '
              f'FF/TT {min(r[1] for r in hold):.3f} to {max(r[1] for r in hold):.3f}')
    slowest_ss = max(r[0] for r in delay)
    fastest_ff = min(r[1] for r in delay)
    late_ss = ceil(slowest_ss * (1 + OCV))
    early_ff = floor(fastest_ff * (1 - OCV))
    print()
    # No derate may shorten a check at sign-off, so 1.10 stays where the
    # scaling would
    print('SRAM derates with the 5% of every other cell (setup and hold scale as delays do)')
    print(f'{"corner":6} {"late":>5} {"early":>5} {"setup":>5} {"hold":>5}')
    print(f'{"SS":6} {late_ss:5.2f} {0.90:5.2f} {late_ss:5.2f} {late_ss:5.2f}')
    print(f'{"TT":6} {1.10:5.2f} {0.90:5.2f} {1.10:5.2f} {1.10:5.2f}')
    print(f'{"FF":6} {1.10:5.2f} {early_ff:5.2f} {1.10:5.2f} {1.10:5.2f}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
