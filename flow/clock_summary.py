#!/usr/bin/env python3
import math
import os
import re
import sys

CORNERS = ('slow', 'typical', 'fast')
LINE = re.compile(r'^(\w+) (\S+)$')

# Release 1.0 from its sign-off figures, and the hold cells by load from the
# record of trial-05. The clock cells of release 1.0 were counted by this
# report on the release 1.0 layout.
RELEASE = {
    ('clock_arrival_clk_func_ns', 'slow'): 4.265,
    ('clock_arrival_clk_func_ns', 'typical'): 2.340,
    ('clock_arrival_clk_func_ns', 'fast'): 1.562,
    ('clock_arrival_clk_shift_ns', 'slow'): 4.268,
    ('clock_arrival_ring_clk_func_ns', 'slow'): 2.273,
    ('clock_skew_ns', 'slow'): 0.228,
    ('port_skew_clk_func_ns', 'slow'): 0.111,
    ('port_skew_ns', 'slow'): 0.129,
    ('hold_cells', 'slow'): 2554,
    ('hold_cells_to_hold', 'slow'): 1026,
    ('hold_cells_to_data', 'slow'): 783,
    ('hold_cells_to_scan', 'slow'): 496,
    ('hold_cells_to_other', 'slow'): 224,
    ('hold_cells_to_port', 'slow'): 25,
    ('clock_buffers_clkbuf_4', 'slow'): 41,
    ('clock_buffers_clkbuf_8', 'slow'): 207,
    ('clock_buffers_clkbuf_16', 'slow'): 211,
    ('clock_buffers_buf_1', 'slow'): 1,
    ('clock_cells_gate', 'slow'): 4,
    ('clock_cells_mux', 'slow'): 1,
    ('setup_slack_func_ns', 'slow'): 1.376,
    ('setup_slack_func_ns', 'typical'): 2.774,
    ('setup_slack_func_ns', 'fast'): 3.170,
    ('hold_slack_func_ns', 'slow'): 0.177,
    ('hold_slack_func_ns', 'typical'): 0.125,
    ('hold_slack_func_ns', 'fast'): 0.048,
    ('setup_slack_shift_ns', 'slow'): 19.083,
    ('setup_slack_shift_ns', 'typical'): 22.681,
    ('setup_slack_shift_ns', 'fast'): 23.226,
    ('hold_slack_shift_ns', 'slow'): 0.177,
    ('hold_slack_shift_ns', 'typical'): 0.125,
    ('hold_slack_shift_ns', 'fast'): 0.048,
}

# Targets of release 1.1, each an upper bound
TARGETS = {
    ('clock_arrival_clk_func_ns', 'slow'): 3.2,
    ('clock_skew_ns', 'slow'): 0.15,
    ('port_skew_ns', 'slow'): 0.10,
    ('hold_cells', 'slow'): 1000,
}

ROWS = [
    ('clk mean arrival, func', 'clock_arrival_clk_func_ns', CORNERS),
    ('clk mean arrival, shift', 'clock_arrival_clk_shift_ns', ('slow',)),
    ('ring_clk mean arrival, func', 'clock_arrival_ring_clk_func_ns', ('slow',)),
    ('register skew', 'clock_skew_ns', ('slow',)),
    ('port-register skew, func', 'port_skew_clk_func_ns', ('slow',)),
    ('port-register skew, both modes', 'port_skew_ns', ('slow',)),
    ('hold cells', 'hold_cells', ('slow',)),
    ('hold cells to hold cells', 'hold_cells_to_hold', ('slow',)),
    ('hold cells to register D', 'hold_cells_to_data', ('slow',)),
    ('hold cells to scan inputs', 'hold_cells_to_scan', ('slow',)),
    ('hold cells to other logic', 'hold_cells_to_other', ('slow',)),
    ('hold cells to output ports', 'hold_cells_to_port', ('slow',)),
]
CLOCK_ROWS = [
    ('clock gates', 'clock_cells_gate'),
    ('clock mux', 'clock_cells_mux'),
]
SLACK_ROWS = [
    ('setup slack, func', 'setup_slack_func_ns'),
    ('hold slack, func', 'hold_slack_func_ns'),
    ('setup slack, shift', 'setup_slack_shift_ns'),
    ('hold slack, shift', 'hold_slack_shift_ns'),
]


def read_report(path, corner):
    if not os.path.isfile(path):
        raise SystemExit(f'ERROR: {path} is missing')
    figures = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip('\n')
            if line == '':
                break
            match = LINE.match(line)
            if not match:
                raise SystemExit(f'ERROR: {path}:{number}: cannot read "{line}"')
            name, value = match.groups()
            if name in figures:
                raise SystemExit(f'ERROR: {path}:{number}: {name} is given twice')
            if name == 'corner':
                if value != corner:
                    raise SystemExit(f'ERROR: {path}:{number}: the report is of corner {value}, not {corner}')
                figures[name] = value
                continue
            try:
                figures[name] = float(value)
            except ValueError:
                figures[name] = math.nan
            if not math.isfinite(figures[name]):
                raise SystemExit(f'ERROR: {path}:{number}: {name} has no number, "{value}"')
    if 'corner' not in figures:
        raise SystemExit(f'ERROR: {path} names no corner')
    return figures


def figure(reports, name, corner, folder):
    if name not in reports[corner]:
        raise SystemExit(f'ERROR: {os.path.join(folder, corner)}.rpt has no figure {name}')
    return reports[corner][name]


def show(value, name):
    if value is None:
        return '-'
    if name.endswith('_ns'):
        return f'{value:.3f}'
    if not float(value).is_integer():
        raise SystemExit(f'ERROR: {name} is a count, not {value}')
    return f'{int(value):,}'


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.environ.get('LAYOUT_DIR', 'build/layout'), 'clock')
    reports = {corner: read_report(os.path.join(folder, f'{corner}.rpt'), corner) for corner in CORNERS}

    loads = sum(figure(reports, f'hold_cells_to_{kind}', 'slow', folder) for kind in ('hold', 'data', 'scan', 'other', 'port'))
    if loads != figure(reports, 'hold_cells', 'slow', folder):
        raise SystemExit(f'ERROR: the hold cells by load add up to {loads:.0f}, not to hold_cells')

    rows = []
    for label, name, corners in ROWS:
        for corner in corners:
            rows.append((label, corner, name))
    buffers = sorted((name for name in reports['slow'] if name.startswith('clock_buffers_')),
                     key=lambda name: (name.rstrip('0123456789'), int(re.search(r'\d*$', name).group() or 0)))
    if not buffers:
        raise SystemExit('ERROR: slow.rpt has no clock buffers')
    for name in buffers:
        rows.append((name.replace('clock_buffers_', 'clock buffers and inverters, '), 'slow', name))
    for label, name in CLOCK_ROWS:
        rows.append((label, 'slow', name))
    for label, name in SLACK_ROWS:
        for corner in CORNERS:
            rows.append((label, corner, name))

    table = []
    missed = 0
    for label, corner, name in rows:
        value = figure(reports, name, corner, folder)
        target = TARGETS.get((name, corner))
        if target is None:
            verdict = 'reported'
            bound = '-'
        else:
            verdict = 'met' if value <= target else 'missed'
            bound = f'at most {show(target, name)}'
            missed += verdict == 'missed'
        table.append((label, corner, show(RELEASE.get((name, corner)), name), show(value, name), bound, verdict))

    header = ('figure', 'corner', 'release 1.0', 'this layout', 'target', 'verdict')
    widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]
    lines = ['  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + table]
    lines.insert(1, '  '.join('-' * width for width in widths))
    lines.append('')
    lines.append(f'{len(TARGETS) - missed} of {len(TARGETS)} targets met. Times in ns, corners slow (ss_100C_1v60), '
                 'typical (tt_025C_1v80) and fast (ff_n40C_1v95).')
    text = '\n'.join(lines) + '\n'

    with open(os.path.join(folder, 'summary.rpt'), 'w') as summary:
        summary.write(text)
    print(text, end='')


if __name__ == '__main__':
    main()
