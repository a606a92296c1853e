#!/usr/bin/env python3
import argparse
import json
import re
import sys

VT_SUFFIXES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^(?P<base>[A-Za-z0-9]+)_ASAP7_75t_(?P<vt>SL|R|L)$")


def main():
    parser = argparse.ArgumentParser(description="Cell counts of a synthesized level from Yosys stat -json.")
    parser.add_argument("stat_json")
    parser.add_argument("--level", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.stat_json) as handle:
        stat = json.load(handle)
    design = stat.get("design") or stat["modules"]["\\" + args.level]
    by_type = design["num_cells_by_type"]

    vt_counts = {name: 0 for name in VT_SUFFIXES.values()}
    flops = 0
    clock_gates = 0
    buffers = 0
    for cell, count in by_type.items():
        match = CELL_NAME.match(cell)
        if not match:
            sys.exit(f"{args.level}: {cell} is not an ASAP7 standard cell")
        vt_counts[VT_SUFFIXES[match["vt"]]] += count
        base = match["base"]
        if base.startswith(("DFF", "SDF")):
            flops += count
        elif base.startswith("ICG"):
            clock_gates += count
        elif base.startswith(("BUF", "INV")):
            buffers += count

    standard_cells = sum(vt_counts.values())
    if standard_cells == 0:
        sys.exit(f"{args.level}: no standard cells in {args.stat_json}")

    lines = [
        f"level                {args.level}",
        f"standard cells       {standard_cells}",
        f"flops                {flops}",
        f"clock gates          {clock_gates}",
        f"buffers, inverters   {buffers}",
        f"cell area (um2)      {design['area']:.1f}",
    ]
    for vt, count in vt_counts.items():
        lines.append(f"{vt:<20} {count} ({100.0 * count / standard_cells:.1f}%)")
    text = "\n".join(lines) + "\n"

    with open(args.output, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
