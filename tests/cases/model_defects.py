#!/usr/bin/env python3
"""A copy of a fitted timing model with one arc moved, as a bad input for the views comparison.

KIND is setup or hold for an input's constraint tables, or late or early for an
output's clock-to-output tables (the model given must be of that kind). PS is
added to every value of the arc's tables: a lower hold value, or a slower early
clock-to-output delay, makes the top read that port's hold better than the block
does.

EDGE is rise, fall or both.

Usage: model_defects.py MODEL OUT PORT KIND EDGE PS
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'flow'))
import views_fit  # noqa: E402


def main():
    if len(sys.argv) != 7:
        raise SystemExit(__doc__)
    model, out, port, kind, edge, ps = sys.argv[1:]
    if kind not in ('setup', 'hold', 'late', 'early') or edge not in ('rise', 'fall', 'both'):
        raise SystemExit(__doc__)
    edges = ('rise', 'fall') if edge == 'both' else (edge,)
    lines = open(model).read().split('\n')
    moved = 0
    for first, end, pin, timing_type, group, template, indexes, values, capacitance in views_fit.groups(lines):
        group_kind = views_fit.CHECKS.get(timing_type, kind if kind in ('late', 'early') else None)
        group_edge = 'rise' if group in ('rise_constraint', 'cell_rise') else 'fall'
        if pin != port or group_kind != kind or group_edge not in edges:
            continue
        rows = [[value + float(ps) for value in row] for row in views_fit.table_rows(values)]
        indent = re.match(r'^(\s*)', lines[first]).group(1)
        if '2' not in indexes:
            raise SystemExit(f'{model}: {port} {group} is not a table over two axes')
        lines[first:end + 1] = views_fit.table_text(indent, group, template, indexes['1'], indexes['2'], rows)
        moved += 1
    if moved == 0:
        raise SystemExit(f'{model} has no {kind} arc on {port} for a {edge} edge')
    library = re.search(r'^library \(([^)]*)\)', '\n'.join(lines), flags=re.M).group(1)
    with open(out, 'w') as handle:
        handle.write(f'/* Bad input: {library} with the {kind} arc of {port}, {edge}, moved by {ps} ps. */\n')
        handle.write('\n'.join(lines))
    print(f'wrote {out}: {moved} tables of the {kind} arc of {port} ({edge}) moved by {ps} ps')


if __name__ == '__main__':
    main()
