#!/usr/bin/env python3
"""Writes the spare cluster table of the integration notes from a routed DEF.

usage: spare_table.py FINAL.def RUN

RUN names the run that the DEF comes from. Each cluster of spare cells
(spare_<cluster>_<function>) gets a row with the centre of its cells in um
and the functions that a change has taken, as an RST list-table.
"""

import re
import sys


def main(arguments):
    if len(arguments) != 2:
        raise SystemExit(__doc__)
    text = open(arguments[0]).read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M).group(1))
    components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    nets = text[text.index('\nNETS'):text.index('END NETS')]

    clusters = {}
    for match in re.finditer(r'^\s+- (spare_(\w+?)_(\w+)) (\S+) .*?\( (-?\d+) (-?\d+) \)', components, re.M):
        name, cluster, function, _, x, y = match.groups()
        clusters.setdefault(cluster, {})[function] = (name, int(x) / units, int(y) / units)
    if not clusters:
        raise SystemExit(f'{arguments[0]} has no spare cells')

    # A spare is in use once any of its pins is on a net other than its
    # cluster's tie nets.
    used = set()
    for match in re.finditer(r'^\s+- (\S+)(.*?);', nets, re.M | re.S):
        net, pins = match.groups()
        if re.fullmatch(r'spare_\w+_(low|high)', net):
            continue
        for instance in re.findall(r'\( (spare_\w+) \w+ \)', pins):
            used.add(instance)

    def order(cluster):
        kind = {'c': 0, 'd': 1}.get(cluster[0], 2) if re.fullmatch(r'[cd]\d.*', cluster) else 2
        return (kind, cluster)

    print('.. list-table::')
    print('   :header-rows: 1')
    print()
    for cell in ['cluster', 'centre x (um)', 'centre y (um)', f'in use ({arguments[1]})']:
        print(f'   {"*" if cell == "cluster" else " "} - {cell}')
    for cluster in sorted(clusters, key=order):
        cells = clusters[cluster]
        x = sum(cell[1] for cell in cells.values()) / len(cells)
        y = sum(cell[2] for cell in cells.values()) / len(cells)
        taken = sorted(function for function, cell in cells.items() if cell[0] in used)
        print(f'   * - {cluster}')
        print(f'     - {x:.0f}')
        print(f'     - {y:.0f}')
        print(f'     - {", ".join(taken) if taken else "none"}')


if __name__ == '__main__':
    main(sys.argv[1:])
