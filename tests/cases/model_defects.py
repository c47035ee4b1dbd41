#!/usr/bin/env python3
"""A copy of a fitted timing model with one arc moved, as a bad input for the views comparison.

KIND is setup or hold for an input's constraint, or late or early for an output's
clock-to-output table (the model given must be of that kind). PS is added to the
arc's values: a lower hold value, or a slower early clock-to-output table, makes
the top read that port's hold better than the block does.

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
    text = open(model).read()
    library = re.search(r'^library \(([^)]*)\)', text, flags=re.M).group(1)
    header = f'/* Bad input: {library} with the {kind} arc of {port}, {edge}, moved by {ps} ps. */\n'
    model_kind = kind if kind in ('late', 'early') else 'late'
    edges = ('rise', 'fall') if edge == 'both' else (edge,)
    moves = {(port, kind, one): float(ps) for one in edges}
    moved, applied = views_fit.rewrite(text, moves, model_kind, library, header)
    if applied != set(moves):
        raise SystemExit(f'{model} has no {kind} arc on {port} for a {edge} edge')
    with open(out, 'w') as handle:
        handle.write(moved)
    print(f'wrote {out}: {kind} arc of {port} ({edge}) moved by {ps} ps')


if __name__ == '__main__':
    main()
