#!/usr/bin/env python3
"""Writes the pin table of the integration notes from the hand-off's pin list.

usage: pin_table.py PINS.csv RUN

PINS.csv is tcm_decoder_pins.csv of make handoff, and RUN names the run it
comes from. The table is printed as an RST list-table, one row for each port
in the order of the interface specification, with the span of its bits
along the edge.
"""

import csv
import re
import sys

ORDER = ['clk', 'rst_n', 'in_valid', 'in_ready', 'in_data', 'in_port', 'in_sos', 'in_eos',
         'out_valid', 'out_ready', 'out_data', 'out_port', 'out_eos', 'ring_clk', 'ring_rst_n',
         'ring_in', 'ring_shift', 'ring_capture', 'ring_update', 'ring_out', 'test_mode',
         'scan_en', 'scan_in', 'scan_out']


def main(arguments):
    if len(arguments) != 2:
        raise SystemExit(__doc__)
    ports = {}
    for row in csv.DictReader(open(arguments[0])):
        match = re.fullmatch(r'(\w+)(?:\[(\d+)\])?', row['name'])
        if not match:
            raise SystemExit(f'unreadable pin name {row["name"]}')
        port = ports.setdefault(match.group(1), {'bits': [], 'rows': []})
        port['bits'].append(None if match.group(2) is None else int(match.group(2)))
        port['rows'].append(row)
    if sorted(ports) != sorted(ORDER):
        raise SystemExit(f'ports differ from the specification: {sorted(set(ports) ^ set(ORDER))}')
    print('.. list-table::')
    print('   :header-rows: 1')
    print()
    for cell in ['port', 'dir', 'edge', 'layer', f'position ({arguments[1]}, hand-off)']:
        print(f'   {"*" if cell == "port" else " "} - {cell}')
    for name in ORDER:
        port = ports[name]
        kinds = {(row['direction'], row['edge'], row['layer']) for row in port['rows']}
        if len(kinds) != 1:
            raise SystemExit(f'{name}: bits on more than one edge, layer or direction')
        direction, edge, layer = kinds.pop()
        axis = 'x' if edge in ('south', 'north') else 'y'
        places = sorted(float(row['position_um']) for row in port['rows'])
        label = name
        if port['bits'][0] is not None:
            label = f'{name}[{max(port["bits"])}:{min(port["bits"])}]'
        where = f'{axis} = {places[0]:.2f}'
        if len(places) > 1:
            where += f' to {places[-1]:.2f}'
        print(f'   * - ``{label}``')
        for cell in [direction, edge, layer, where]:
            print(f'     - {cell}')


if __name__ == '__main__':
    main(sys.argv[1:])
