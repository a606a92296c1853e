#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
TOP = "kfec"
PARTITIONS = ["kfec_slice", "kfec_fmgr"]


def fail(message):
    print(f"IR SUM FAIL: {message}")
    sys.exit(1)


def drops_by_rail(level, path):
    if not path.exists():
        fail(f"no sign-off report for {level} at {path}; run signoff on every level first")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not readable JSON ({error})")

    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail", "open"):
        fail(f"the ir check did not run in {path}")

    # one item per supply net, named drop/NET, whose text starts with the drop
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not match:
            fail(f"{path} gives no drop for {net}: {item.get('text', '')}")
        drops[net] = float(match.group(1))
    if not drops:
        fail(f"{path} gives no drop per supply net in its ir check")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/signoff", help="folder with LEVEL/report.json")
    args = parser.parse_args()

    drops = {}
    for level in [TOP] + PARTITIONS:
        drops[level] = drops_by_rail(level, Path(args.reports) / level / "report.json")
        figures = ", ".join(f"{net} {value:.2f} %" for net, value in sorted(drops[level].items()))
        print(f"{level}: {figures}")

    # a partition's grid hangs off the top's, and the two drops add
    failures = []
    for rail in sorted(drops[TOP]):
        missing = [level for level in PARTITIONS if rail not in drops[level]]
        if missing:
            failures.append(f"{rail} has no figure in {', '.join(missing)}")
            continue
        worst = max(PARTITIONS, key=lambda level: drops[level][rail])
        total = drops[TOP][rail] + drops[worst][rail]
        print(f"{rail}: top {drops[TOP][rail]:.2f} % + {worst} {drops[worst][rail]:.2f} % = {total:.2f} % (limit {LIMIT_PCT:.1f} %)")
        if total > LIMIT_PCT:
            failures.append(f"{rail} {total:.2f} % over {LIMIT_PCT:.1f} %")

    if failures:
        fail(", ".join(failures))
    print("IR SUM PASS")


if __name__ == "__main__":
    main()
