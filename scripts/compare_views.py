#!/usr/bin/env python3
"""Compare the ports' slack at the top, read with the block's models, with the block's own timing.

For each corner and mode the block's own port timing (flow/views_ports.tcl) and
the top's reading of the models (flow/views_top.tcl) give each port's worst slack
by check and by the edge of the port's signal. This script compares them row by
row, so each port's worst setup and hold slack is compared too, and fails on:

- a port, check and edge that reads more than the tolerance better at the top
  than in the block;
- a port, check and edge that one side times and the other does not;
- a port that one side lists and the other does not;
- a corner whose files are missing or can't be read.

It writes every port's comparison and, per interface, direction, check and corner,
the largest difference either way.

Usage: compare_views.py REPORT CORNER_MODE:BLOCK_TSV:TOP_TSV ...
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow'))
from port_slacks import read_rows  # noqa: E402

TOLERANCE_PS = 1.0
UNREAD = float('inf')
INTERFACES = (('tiler', 'tiler_'), ('raster', 'raster_'), ('reg', 'reg_'), ('fe', 'fe_'), ('scan', 'scan_'))
RESETS = ('rst_n', 'cfg_rst_n')


def interface(port):
    if port in RESETS:
        return 'resets'
    for name, prefix in INTERFACES:
        if port.startswith(prefix):
            return name
    return 'other'


def read_slacks(path):
    """{port: (direction, {(check, edge): slack or None})}"""
    ports = {}
    for port, direction, check, edge, slack, clock, pin in read_rows(path):
        entry = ports.setdefault(port, (direction, {}))
        if entry[0] != direction:
            raise ValueError(f'{path}: {port} has two directions')
        entry[1][(check, edge)] = slack
    for port, (direction, slacks) in ports.items():
        if len(slacks) != 4:
            raise ValueError(f'{path}: {port} has {len(slacks)} of its 4 rows')
    return ports


def compare(corner, block_path, top_path):
    """Rows (corner, port, direction, check, edge, block, top, difference, verdict) and failures."""
    block = read_slacks(block_path)
    top = read_slacks(top_path)
    rows = []
    failures = []
    for port in sorted(set(block) | set(top)):
        if port not in block or port not in top:
            failures.append((UNREAD, f'{corner} {port}: listed only {"in the block" if port in block else "at the top"}'))
            continue
        direction, ours_by_edge = block[port]
        if top[port][0] != direction:
            failures.append((UNREAD, f'{corner} {port}: {direction} in the block, {top[port][0]} at the top'))
            continue
        for check in ('setup', 'hold'):
            for edge in ('rise', 'fall'):
                ours, theirs = ours_by_edge[(check, edge)], top[port][1][(check, edge)]
                if ours is None and theirs is None:
                    rows.append((corner, port, direction, check, edge, None, None, None, 'untimed'))
                    continue
                if ours is None or theirs is None:
                    side = 'the block' if theirs is None else 'the top'
                    failures.append((UNREAD, f'{corner} {port} {check} ({edge}): timed only by {side}'))
                    rows.append((corner, port, direction, check, edge, ours, theirs, None, 'FAIL'))
                    continue
                difference = theirs - ours
                verdict = 'FAIL' if difference > TOLERANCE_PS else 'ok'
                if verdict == 'FAIL':
                    failures.append((difference, f'{corner} {port} {check} ({edge}): {theirs:.1f} ps at the top, '
                                                 f'{ours:.1f} ps in the block, {difference:+.1f} ps better'))
                rows.append((corner, port, direction, check, edge, ours, theirs, difference, verdict))
    return rows, failures


def summary(rows):
    """Per mode, interface, direction, check and corner: the ports, the worst port at the top with the
    block's slack there, and the range of the top's slack less the block's."""
    groups = {}
    for corner, port, direction, check, edge, ours, theirs, difference, verdict in rows:
        if difference is None:
            continue
        key = (interface(port), direction, check, corner)
        entry = groups.setdefault(key, {'ports': set(), 'worst': None, 'low': None, 'high': None})
        entry['ports'].add(port)
        if entry['worst'] is None or theirs < entry['worst'][0]:
            entry['worst'] = (theirs, port, ours)
        entry['low'] = difference if entry['low'] is None else min(entry['low'], difference)
        entry['high'] = difference if entry['high'] is None else max(entry['high'], difference)
    lines = ['mode\tinterface\tdirection\tcheck\tcorner\tports\tworst at the top (ps, port)\tblock there (ps)'
             '\ttop less block (ps, lowest to highest)']
    order = [name for name, prefix in INTERFACES] + ['resets', 'other']
    corners = ('ss', 'ff', 'tt')

    def place(key):
        corner, mode = key[3].split('_', 1)
        return (mode, order.index(key[0]), key[1], key[2], corners.index(corner) if corner in corners else 9, corner)

    for key in sorted(groups, key=place):
        entry = groups[key]
        corner, mode = key[3].split('_', 1)
        slack, port, ours = entry['worst']
        lines.append('\t'.join([mode] + list(key[:3]) + [corner, str(len(entry['ports'])), f'{slack:.1f} {port}',
                                                       f'{ours:.1f}', f'{entry["low"]:+.2f} to {entry["high"]:+.2f}']))
    return lines


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    report = sys.argv[1]
    rows = []
    failures = []
    for argument in sys.argv[2:]:
        parts = argument.split(':')
        if len(parts) != 3:
            raise SystemExit(f'not CORNER_MODE:BLOCK_TSV:TOP_TSV: {argument}')
        corner, block_path, top_path = parts
        if '_' not in corner:
            raise SystemExit(f'not CORNER_MODE: {corner}')
        try:
            corner_rows, corner_failures = compare(corner, block_path, top_path)
        except (OSError, ValueError) as error:
            failures.append((UNREAD, f'{corner}: could not be read: {error}'))
            continue
        rows += corner_rows
        failures += corner_failures
    lines = summary(rows)
    with open(report, 'w') as handle:
        handle.write('# Port slack at the top less the block\'s own, by interface (positive: the top reads better)\n')
        handle.write('\n'.join(lines) + '\n\n')
        handle.write('# corner\tport\tdirection\tcheck\tedge\tblock_ps\ttop_ps\ttop_less_block_ps\tverdict\n')
        for corner, port, direction, check, edge, ours, theirs, difference, verdict in rows:
            cells = ['none' if value is None else f'{value:.3f}' for value in (ours, theirs, difference)]
            handle.write('\t'.join([corner, port, direction, check, edge] + cells + [verdict]) + '\n')
    print('\n'.join(lines))
    compared = sum(1 for row in rows if row[7] is not None)
    ports = len({row[1] for row in rows})
    print(f'{compared} rows of port, check and edge compared on {ports} ports at {len(sys.argv) - 2} corners and modes, tolerance {TOLERANCE_PS} ps; report {report}')
    # Unread ports and corners first, then the ports that read most better
    for amount, failure in sorted(failures, key=lambda failure: -failure[0]):
        print(f'FAIL {failure}')
    if failures:
        print(f'views comparison: FAIL ({len(failures)} failures)')
        raise SystemExit(1)
    print('views comparison: pass')


if __name__ == '__main__':
    main()
