#!/usr/bin/env python3
"""Cells and flops by unit."""
import re
import sys
from collections import Counter, defaultdict

MACROS = ("fakeram", "fakeregfile")
BUFFERS = ("BUF", "HB")
TIES = ("TIEHI", "TIELO")
FLOPS = ("DFF", "SDF")
IDENTIFIER = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^\s*{IDENTIFIER}\s+{IDENTIFIER}\s*\(")
KEYWORDS = ("module", "input", "output", "inout", "wire", "reg", "assign", "endmodule")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_modules(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                current = plain(words[1].split("(")[0])
                modules[current] = []
                continue
            if words[0] == "endmodule":
                current = None
                continue
            match = INSTANCE.match(line)
            if current and match and match.group(1) not in KEYWORDS:
                modules[current].append(plain(match.group(1)))
    return modules


def classify(cell_types):
    total = sum(cell_types.values())
    macros = sum(n for name, n in cell_types.items() if name.startswith(MACROS))
    buffers = sum(n for name, n in cell_types.items() if name.startswith(BUFFERS))
    ties = sum(n for name, n in cell_types.items() if name.startswith(TIES))
    flops = sum(n for name, n in cell_types.items() if name.startswith(FLOPS))
    return {"cells": total, "logic": total - macros - buffers - ties, "flops": flops, "macros": macros}


def unit_name(module):
    return module.split("$")[0]


def main(unit_netlist, flat_netlist):
    modules = read_modules(unit_netlist)
    top = [name for name in modules if not any(name in cells for cells in modules.values())]
    if len(top) != 1:
        sys.exit(f"unit_size: expected one top module, found {top}")
    top = top[0]

    # Sum each unit's own cells, with its kept submodules counted as their own units
    sizes = defaultdict(Counter)
    instances = Counter()
    pending = [top]
    while pending:
        module = pending.pop()
        cell_types = Counter()
        for cell in modules[module]:
            if cell in modules:
                pending.append(cell)
            else:
                cell_types[cell] += 1
        unit = unit_name(module)
        instances[unit] += 1
        sizes[unit].update(classify(cell_types))

    total = Counter()
    for size in sizes.values():
        total.update(size)
    flat_types = Counter()
    for module, cells in read_modules(flat_netlist).items():
        flat_types.update(cells)
    flat = classify(flat_types)

    print(f"{'unit':<18} {'instances':>9} {'cells':>8} {'logic_cells':>12} {'share':>7} {'flops':>7} {'macros':>7}")
    for unit, size in sorted(sizes.items(), key=lambda item: -item[1]["logic"]):
        share = 100.0 * size["logic"] / total["logic"]
        print(f"{unit:<18} {instances[unit]:>9} {size['cells']:>8} {size['logic']:>12} {share:>6.1f}% {size['flops']:>7} {size['macros']:>7}")
    for name, size in (("total", total), ("flat", flat)):
        print(f"{name:<18} {'':>9} {size['cells']:>8} {size['logic']:>12} {'':>7} {size['flops']:>7} {size['macros']:>7}")
    for key in ("cells", "logic", "flops"):
        ratio = total[key] / flat[key]
        print(f"{key} by unit against flat: {total[key] - flat[key]:+d} ({100.0 * (ratio - 1):+.1f}%)")
    if total["macros"] != flat["macros"]:
        sys.exit(f"unit_size: {total['macros']} macros by unit against {flat['macros']} flat")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
