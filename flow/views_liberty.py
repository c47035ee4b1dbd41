#!/usr/bin/env python3
"""A kit sequential library for the views' timing, with the clock gates' output arcs unconditional.

The kit's ICG cells give the CLK to GCLK arc of the open gate the when condition
"(ENA) + (!ENA * SE)". In OpenSTA an ICG cell whose ENA or SE is held at 1, as
scan_en is in shift mode, then passes no rising edge, and the registers behind
it go untimed. This script writes the library without that condition on the
timing arcs of the GCLK pins of the ICG cells, and leaves every other line as
the kit has it, the closed gate's arc included. It stops if it finds no such
condition to remove.

Usage: views_liberty.py KIT_LIB OUT_LIB
"""

import re
import sys

# The condition under which the gate passes the clock
OPEN_GATE = '(ENA) + (!ENA * SE)'


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    source, target = sys.argv[1:]
    out = []
    removed = 0
    depth = 0
    cell = None
    cell_depth = None
    pin_depth = None
    timing_depth = None
    with open(source) as handle:
        for line in handle:
            text = line.split('/*')[0]
            found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
            if found:
                cell, cell_depth = found.group(1), depth
            elif cell is not None and cell.startswith('ICG') and re.match(r'\s*pin\s*\(\s*"?GCLK"?\s*\)\s*\{', text):
                pin_depth = depth
            elif pin_depth is not None and re.match(r'\s*timing\s*\(\s*\)\s*\{', text):
                timing_depth = depth
            if timing_depth is not None and re.match(r'\s*when\s*:\s*"' + re.escape(OPEN_GATE) + '";', text):
                removed += 1
                continue
            out.append(line)
            depth += text.count('{') - text.count('}')
            if timing_depth is not None and depth <= timing_depth:
                timing_depth = None
            if pin_depth is not None and depth <= pin_depth:
                pin_depth = None
            if cell_depth is not None and depth <= cell_depth:
                cell, cell_depth = None, None
    if removed == 0:
        raise SystemExit(f'{source}: no when condition on a clock gate\'s GCLK arc')
    with open(target, 'w') as handle:
        handle.writelines(out)
    print(f'{target}: {removed} when conditions removed from the GCLK arcs of the ICG cells')


if __name__ == '__main__':
    main()
