#!/usr/bin/env python3
"""Late and early models fitted the way release 1.0.1's scripts fitted them, as bad inputs for the views comparison.

Release 1.0.1 moved the raw model's scalar setup and hold values and its
clock-to-output tables over load by what the top, with the kit's port driver,
the budget loads and the constraints' own derates, read better or worse than
the block, plus 0.1 ps, and divided the output moves by the top's derates.
Those models fit the budget context alone. This script writes them again from
the raw model, the block's budget rows and the top's reading of the raw model
(a context table, of which the budget context at the constraints' derates is
used), so that the comparison can be run on them at the held-out contexts.

Usage: fit_release_1_0_1.py RAW_LIB BLOCK_TSV TOP_TSV TOP_SDC LATE_LIB EARLY_LIB SHIFTS_TSV
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'flow'))
from port_slacks import read_context_rows, read_rows  # noqa: E402

MARGIN_PS = 0.1


def read_slacks(path, context=None):
    """{(port, check, edge): (direction, slack or None)}, of a port slack table, or of a context
    table's context at the derate other than 1.0"""
    try:
        if context is None:
            rows = read_rows(path)
        else:
            tables = read_context_rows(path)
            derates = [derate for name, derate in tables if name == context and derate != '1.0']
            if len(derates) != 1:
                raise ValueError(f'{path} has no single reading of {context} at the constraints\' derates')
            rows = tables[(context, derates[0])]
    except (OSError, ValueError) as error:
        raise SystemExit(str(error)) from None
    return {(port, check, edge): (direction, slack) for port, direction, check, edge, slack, clock, pin in rows}


def read_derates(path):
    """The top's global early and late derates, which reach the models' delay arcs."""
    derates = {}
    with open(path) as handle:
        for line in handle:
            found = re.fullmatch(r'set_timing_derate -(early|late) ([0-9.]+)\s*', line)
            if found:
                if found.group(1) in derates:
                    raise SystemExit(f'{path} gives more than one global {found.group(1)} derate')
                derates[found.group(1)] = float(found.group(2))
    if set(derates) != {'early', 'late'}:
        raise SystemExit(f'{path} does not give one global early and one global late derate')
    return derates


def shifts(block, top, derates):
    """Each arc's move in ps: {(port, kind, edge): ps}, with the rows that can't be fitted."""
    moves = {}
    unfitted = []
    records = []
    for key in sorted(set(block) | set(top)):
        port, check, edge = key
        if key not in block or key not in top:
            unfitted.append((key, 'row missing on one side'))
            continue
        direction, block_slack = block[key]
        top_direction, top_slack = top[key]
        if direction != top_direction:
            unfitted.append((key, 'direction differs'))
            continue
        if block_slack is None and top_slack is None:
            continue
        if block_slack is None or top_slack is None:
            unfitted.append((key, 'timed on one side only'))
            continue
        # What the top reads better than the block, plus the margin, comes off the top's slack
        better = top_slack - block_slack + MARGIN_PS
        if direction == 'input':
            moves[(port, check, edge)] = better
            records.append((port, direction, check, edge, block_slack, top_slack, better))
        elif check == 'setup':
            moves[(port, 'late', edge)] = better / derates['late']
            records.append((port, direction, check, edge, block_slack, top_slack, better / derates['late']))
        else:
            moves[(port, 'early', edge)] = -better / derates['early']
            records.append((port, direction, check, edge, block_slack, top_slack, -better / derates['early']))
    return moves, unfitted, records


PIN = re.compile(r'^    pin\("(.+)"\) \{$')
TYPE = re.compile(r'^\s*timing_type : (\w+);$')
GROUP = re.compile(r'^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\) \{$')
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);)$')


def rewrite(text, moves, model, library, header):
    """The raw model's text with this model's moves applied: model is 'late' or 'early'."""
    out = []
    port = None
    timing_type = None
    group = None
    applied = set()
    for line in text.split('\n'):
        found = PIN.match(line)
        if found:
            port, timing_type, group = found.group(1), None, None
        elif line == '    }':
            port = None
        found = TYPE.match(line)
        if found:
            timing_type = found.group(1)
        found = GROUP.match(line)
        if found:
            group = found.group(1)
        found = VALUES.match(line)
        if found and port is not None and group is not None:
            edge = 'rise' if group in ('rise_constraint', 'cell_rise') else 'fall'
            if group.endswith('constraint'):
                check = {'setup_rising': 'setup', 'hold_rising': 'hold'}.get(timing_type)
                if check is None:
                    raise SystemExit(f'{port}: constraint of timing type {timing_type}, which the fit does not know')
                key = (port, check, edge)
            elif timing_type == 'rising_edge':
                key = (port, model, edge)
            else:
                key = None
            if key is not None and key in moves:
                values = [float(value) + moves[key] for value in found.group(2).split(',')]
                line = found.group(1) + ','.join(f'{value:.5f}' for value in values) + found.group(3)
                applied.add(key)
            group = None
        out.append(line)
    text = '\n'.join(out)
    text, count = re.subn(r'^library \([^)]*\) \{', f'library ({library}) {{', text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit('the raw model has no library statement')
    return header + text, applied


def main():
    if len(sys.argv) != 8:
        raise SystemExit(__doc__)
    raw_path, block_path, top_path, sdc_path, late_path, early_path, shifts_path = sys.argv[1:]
    block = read_slacks(block_path)
    top = read_slacks(top_path, 'budget')
    derates = read_derates(sdc_path)
    moves, unfitted, records = shifts(block, top, derates)
    raw = open(raw_path).read()
    library = re.search(r'^library \(([^)]*)\)', raw, flags=re.M)
    if library is None:
        raise SystemExit(f'{raw_path} has no library statement')
    name = library.group(1)
    applied = set()
    for model, path, use in (('late', late_path, 'late paths and setup (read_liberty -max)'),
                             ('early', early_path, 'early paths and hold (read_liberty -min)')):
        header = (f'/* Bad input: {name}_{model}, {model} model for {use}, fitted at the budget context\n'
                  f'   alone as release 1.0.1 fitted its models, by tests/cases/fit_release_1_0_1.py. */\n')
        text, done = rewrite(raw, moves, model, f'{name}_{model}', header)
        applied |= done
        with open(path, 'w') as handle:
            handle.write(text)
    missing = sorted(set(moves) - applied)
    with open(shifts_path, 'w') as handle:
        handle.write('# port\tdirection\tcheck\tedge\tblock_ps\ttop_raw_ps\tmove_ps\n')
        for port, direction, check, edge, block_slack, top_slack, move in records:
            handle.write(f'{port}\t{direction}\t{check}\t{edge}\t{block_slack:.3f}\t{top_slack:.3f}\t{move:+.3f}\n')
    for key, reason in unfitted:
        print(f'unfitted: {" ".join(key)}: {reason}')
    for key in missing:
        print(f'no arc to move: {" ".join(key)}')
    largest = {}
    for port, direction, check, edge, block_slack, top_slack, move in records:
        group = f'{direction} {check}'
        better = top_slack - block_slack
        low, high = largest.get(group, (better, better))
        largest[group] = (min(low, better), max(high, better))
    for group, (low, high) in sorted(largest.items()):
        print(f'raw model at the top less the block, {group}: {low:+.1f} to {high:+.1f} ps')
    print(f'moved {len(applied)} arcs of {len(moves)} rows; {len(unfitted)} rows unfitted, {len(missing)} without an arc')
    if unfitted or missing:
        raise SystemExit(1)


if __name__ == '__main__':
    main()
