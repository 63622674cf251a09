#!/usr/bin/env python3
"""Summarize the worst paths of sign-off timing reports for a run record.

usage: path_summary.py REPORT COUNT [REPORT COUNT ...]

Each REPORT is a setup.rpt or hold.rpt that the sign-off wrote for one mode
and corner, and COUNT the number of worst paths to take from it.
"""

import re
import sys

ROW = re.compile(r'^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v]\s+)?(.*)$')


def paths(text):
    for block in re.split(r'\n(?=Startpoint: )', text):
        if not block.startswith('Startpoint: '):
            continue
        slack = re.search(r'(-?[\d.]+)\s+slack \((MET|VIOLATED)\)', block)
        if not slack:
            raise SystemExit('a path without a slack line')
        yield block, float(slack.group(1))


def summary(block, slack):
    start = re.search(r'^Startpoint: (\S+)', block, re.M).group(1)
    end = re.search(r'^Endpoint: (\S+)', block, re.M).group(1)
    group = re.search(r'^Path Group: (.+)$', block, re.M).group(1)
    launch = capture = None
    period = 0.0
    edges = 0
    stages = []
    in_data = False
    for line in block.splitlines():
        if re.search(r'clock \S+ \((rise|fall) edge\)', line):
            edges += 1
            period = float(line.split()[-5]) if edges == 2 else period
            in_data = False
            continue
        row = ROW.match(line)
        if not row or row.group(7) is None:
            continue
        delay, time, where = float(row.group(4)), float(row.group(5)), row.group(7)
        if edges == 1:
            if where.endswith(')') and '/CLK' in where.split()[0]:
                launch = time
                in_data = True
            elif 'external delay' in where:
                in_data = True
            elif in_data and 'data arrival' not in where and delay >= 0.0005:
                stages.append((delay, where.split()[0], where.split()[-1].strip('()')))
        elif edges == 2 and where.endswith(')') and re.search(r'/(CLK|GATE|clk0|clk1)\b', where.split()[0]):
            capture = time - period
    stages.sort(reverse=True)
    largest = ', '.join(f'{name} {cell.replace("sky130_fd_sc_hd__", "")} {delay:.3f}' for delay, name, cell in stages[:3])
    port = 'input port' in block[:block.find('Endpoint:')]
    return {'start': start, 'end': end, 'group': group, 'slack': slack, 'port': port,
            'launch': launch, 'capture': capture, 'largest': largest}


def main(arguments):
    if len(arguments) < 2 or len(arguments) % 2:
        raise SystemExit(__doc__)
    for report, count in zip(arguments[::2], arguments[1::2]):
        found = sorted(paths(open(report).read()), key=lambda item: item[1])
        if not found:
            raise SystemExit(f'{report}: no path')
        print(report)
        for block, slack in found[:int(count)]:
            item = summary(block, slack)
            launch = '-' if item['launch'] is None else f"{item['launch']:.3f}"
            capture = '-' if item['capture'] is None else f"{item['capture']:.3f}"
            print(f"  slack {item['slack']:.3f} ({item['group']}): {item['start']} -> {item['end']}")
            source = 'reference register of the input budget' if item['port'] else 'launch clock'
            print(f"    {source} {launch} ns, capture clock {capture} ns")
            print(f"    largest stages: {item['largest']}")


if __name__ == '__main__':
    main(sys.argv[1:])
