#!/usr/bin/env python3
"""A damaged copy of an extracted SPEF: every capacitance of one net, and
its total, multiplied by a factor, as if its wire were that many times
longer. The corner report's slew check must fail on the copy.

usage: python3 flow/damage_spef.py SPEF NET FACTOR DAMAGED_SPEF
"""
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip().splitlines()[-1])
    source, net, factor, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    with open(source) as handle:
        lines = handle.read().split('\n')
    index = None
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith('*') and fields[1] == net:
            index = fields[0]
            break
    if index is None:
        sys.exit(f'{net} is not in the name map of {source}')
    out = []
    inside = section = None
    scaled = 0
    for line in lines:
        fields = line.split()
        if fields[:1] == ['*D_NET']:
            inside = fields[1] == index
            section = None
            if inside:
                line = f'*D_NET {index} {float(fields[2]) * factor:g}'
        elif inside and fields[:1] in (['*CONN'], ['*CAP'], ['*RES']):
            section = fields[0]
        elif inside and fields[:1] == ['*END']:
            inside = False
        elif inside and section == '*CAP' and len(fields) in (3, 4):
            fields[-1] = f'{float(fields[-1]) * factor:g}'
            line = ' '.join(fields)
            scaled += 1
        out.append(line)
    if scaled == 0:
        sys.exit(f'no capacitance of {net} found in {source}')
    with open(target, 'w') as handle:
        handle.write('\n'.join(out))
    print(f'damaged: {scaled} capacitances of {net} times {factor:g} in {target}')


if __name__ == '__main__':
    main()
