#!/usr/bin/env python3
"""Check that the block's own port timing, from which the models are fitted, is sign-off's.

flow/views_ports.tcl times every port of the final database at one corner and
mode. The sign-off run lists, in timing/MODE/CORNER/sta.tsv, each endpoint's
worst paths with their startpoints, output ports included. For each corner and
mode this script compares:

- each output port's worst setup and hold slack with sign-off's output check on
  that port, which must agree within the tolerance;
- each input port's worst path, where sign-off lists a path from that port to the
  same endpoint, which must agree within the tolerance; and every path that
  sign-off lists from an input port, which must be no worse than the port's worst.

It fails on a difference, on an output or corner that either side lacks, and on
a file that is missing or can't be read.

Usage: check_block_timing.py SIGNOFF_TIMING_DIR CORNER_MODE:BLOCK_TSV ...
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow'))
from port_slacks import read_rows  # noqa: E402

TOLERANCE_PS = 0.1


def read_block(path):
    """{(port, check): (direction, slack or None, far pin)}, worst over edges"""
    worst = {}
    for port, direction, check, edge, value, clock, pin in read_rows(path):
        key = (port, check)
        if key not in worst or (value is not None and (worst[key][1] is None or value < worst[key][1])):
            worst[key] = (direction, value, pin)
    return worst


def read_signoff(path):
    """Output checks {(port, check): ps} and input paths {(port, check): {endpoint: ps}}"""
    outputs = {}
    inputs = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith('slack\t'):
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) < 7:
                raise ValueError(f'{path}: unreadable slack row: {line.rstrip()}')
            check, slack, endpoint, startpoint = fields[2], float(fields[4]) * 1000.0, fields[5], fields[6]
            if check in ('output setup', 'output hold'):
                key = (endpoint, check.split()[1])
                outputs[key] = min(slack, outputs.get(key, slack))
            elif check in ('setup', 'hold') and '/' not in startpoint:
                paths = inputs.setdefault((startpoint, check), {})
                paths[endpoint] = min(slack, paths.get(endpoint, slack))
    if not outputs:
        raise ValueError(f'{path} lists no output check')
    return outputs, inputs


def check(label, signoff_dir, block_path):
    corner, mode = label.split('_', 1)
    block = read_block(block_path)
    outputs, inputs = read_signoff(os.path.join(signoff_dir, mode, corner.upper(), 'sta.tsv'))
    failures = []
    largest = 0.0
    counts = {'outputs': 0, 'inputs matched': 0, 'inputs bounded': 0}
    for (port, kind), (direction, slack, pin) in sorted(block.items()):
        if direction == 'output':
            theirs = outputs.get((port, kind))
            if slack is None and theirs is None:
                continue
            if slack is None or theirs is None:
                failures.append(f'{label} {port} {kind}: timed only {"at sign-off" if slack is None else "here"}')
                continue
            largest = max(largest, abs(slack - theirs))
            counts['outputs'] += 1
            if abs(slack - theirs) > TOLERANCE_PS:
                failures.append(f'{label} {port} {kind}: {slack:.3f} ps here, {theirs:.3f} ps at sign-off')
            continue
        paths = inputs.get((port, kind), {})
        if not paths:
            continue
        if slack is None:
            failures.append(f'{label} {port} {kind}: sign-off lists paths from a port that is not timed here')
            continue
        counts['inputs bounded'] += 1
        lowest = min(paths.values())
        if lowest < slack - TOLERANCE_PS:
            failures.append(f'{label} {port} {kind}: sign-off lists {lowest:.3f} ps, below the worst here, {slack:.3f} ps')
        if pin in paths:
            counts['inputs matched'] += 1
            largest = max(largest, abs(slack - paths[pin]))
            if abs(slack - paths[pin]) > TOLERANCE_PS:
                failures.append(f'{label} {port} {kind} to {pin}: {slack:.3f} ps here, {paths[pin]:.3f} ps at sign-off')
    for (port, kind) in outputs:
        if (port, kind) not in block:
            failures.append(f'{label} {port} {kind}: timed at sign-off, not listed here')
    print(f'{label}: {counts["outputs"]} output checks equal, {counts["inputs matched"]} input ports whose worst path '
          f'sign-off lists equal, {counts["inputs bounded"]} input ports bounded by sign-off\'s paths; '
          f'largest difference {largest:.3f} ps')
    return failures


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    signoff_dir = sys.argv[1]
    failures = []
    for argument in sys.argv[2:]:
        label, _, block_path = argument.partition(':')
        if '_' not in label or not block_path:
            raise SystemExit(f'not CORNER_MODE:BLOCK_TSV: {argument}')
        try:
            failures += check(label, signoff_dir, block_path)
        except (OSError, ValueError) as error:
            failures.append(f'{label}: could not be read: {error}')
    for failure in failures[:40]:
        print(f'FAIL {failure}')
    if failures:
        print(f'block timing against sign-off: FAIL ({len(failures)} failures)')
        raise SystemExit(1)
    print(f'block timing against sign-off: pass, tolerance {TOLERANCE_PS} ps')


if __name__ == '__main__':
    main()
