#!/usr/bin/env python3
"""Standard cells, flops and clock gates of each unit of a synthesized level.

    python3 flow/unit_cells.py LEVEL [build/LEVEL/1_synth.v]

The synthesis keeps every unit that the level instantiates directly as a
module, so each cell below a unit is counted to that unit. Macros and
partitions are listed apart and are not standard cells.
"""

import re
import sys
from collections import Counter

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_modules(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                current = line.split()[1].split("(")[0]
                modules[current] = []
            elif line.startswith("endmodule"):
                current = None
            elif current is not None:
                match = INSTANCE.match(line)
                if match:
                    modules[current].append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def count(modules, instances, totals):
    for cell_type, _ in instances:
        if cell_type in modules:
            count(modules, modules[cell_type], totals)
        elif STANDARD_CELL.search(cell_type):
            totals["cells"] += 1
            if cell_type.startswith("DFF"):
                totals["flops"] += 1
            elif cell_type.startswith("ICG"):
                totals["clock gates"] += 1
        else:
            totals["other " + cell_type] += 1
    return totals


def main():
    level = sys.argv[1]
    path = sys.argv[2] if len(sys.argv) > 2 else f"build/{level}/1_synth.v"
    modules = read_modules(path)

    rows = []
    for cell_type, instance in modules[level]:
        if cell_type in modules:
            rows.append((instance, cell_type, count(modules, modules[cell_type], Counter())))
    rows.sort(key=lambda row: -row[2]["cells"])

    # port buffers, ties and registers of the level itself
    own = [(cell_type, instance) for cell_type, instance in modules[level] if cell_type not in modules]
    rows.append((f"{level} own", "", count(modules, own, Counter())))

    total = sum(row[2]["cells"] for row in rows)
    print(f"{'unit':24} {'module':38} {'cells':>7} {'flops':>6} {'gates':>6} {'share':>7}  other")
    for instance, module, totals in rows:
        other = ", ".join(f"{number} {kind[6:]}" for kind, number in sorted(totals.items())
                          if kind.startswith("other "))
        print(f"{instance:24} {module:38} {totals['cells']:7} {totals['flops']:6} "
              f"{totals['clock gates']:6} {100 * totals['cells'] / total:6.1f}%  {other}")
    flops = sum(row[2]["flops"] for row in rows)
    gates = sum(row[2]["clock gates"] for row in rows)
    print(f"{'total':24} {'':38} {total:7} {flops:6} {gates:6} {100.0:6.1f}%")


if __name__ == "__main__":
    main()
