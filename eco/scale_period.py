import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a flow SDC with its clk period changed.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--base", type=float, required=True, help="period of the base revision in ps")
parser.add_argument("--period", type=float, required=True, help="period of the ECO in ps")
args = parser.parse_args()

period_line = re.compile(r"^(\s*set\s+clk_period\s+)([0-9.]+)(\s*)$")


def number(value):
    return f"{value:g}"


# Only the line that sets clk_period at the base period changes. Port
# budgets written as a share of clk_period follow it, and a mode timed at
# another period (the scan shift clock) is copied as it is.
lines = []
changed = 0
with open(args.source) as source:
    for line in source:
        match = period_line.match(line.rstrip("\n"))
        if match and float(match.group(2)) == args.base:
            line = f"{match.group(1)}{number(args.period)}{match.group(3)}\n"
            changed += 1
        lines.append(line)

if changed > 1:
    sys.exit(f"{args.source}: clk_period is set {changed} times")

with open(args.target, "w") as target:
    target.write(f"# generated from {args.source} by eco/scale_period.py\n")
    target.writelines(lines)

state = f"{number(args.base)} -> {number(args.period)}" if changed else "unchanged"
print(f"{args.target}: clk_period {state}")
