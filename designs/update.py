#!/usr/bin/env python3
"""Generates designs/kfec.json, designs/kfec_slice.json and designs/kfec_fmgr.json.

The three files are written by this script and are not edited by hand. Run it
again whenever a file is added to or removed from rtl/ or tb/; with --check it
only reports whether the committed files are current.
"""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = "kfec_pkg"
WRAPPERS = ["kfec_sram_256x128", "kfec_clock_gate", "kfec_sync", "kfec_reset_sync"]
PARTITIONS = {"kfec_slice": "dut.u_slice0", "kfec_fmgr": "dut.u_fmgr"}
TOP = "kfec"

# run names of tb/kfec_tb.sv
PLUSARGS = [
    "+test=workload",
    "+test=encode",
    "+test=uncorrectable",
    "+test=backpressure",
    "+test=bubbles",
    "+test=framing",
    "+test=resets",
    "+test=reset_sweep",
    "+test=registers",
    "+test=fullrate",
    "+test=turnover",
]


def stems(folder):
    return sorted(path.stem for path in (ROOT / folder).glob("*.sv"))


def rtl_order():
    """Package and wrappers first, then each partition's modules ahead of it, then the top's."""
    present = stems("rtl")
    order = [name for name in [PACKAGE, *WRAPPERS] if name in present]
    for partition in PARTITIONS:
        order += [name for name in present if name.startswith(partition + "_")]
        order += [partition] if partition in present else []
    order += [name for name in present if name not in order and name != TOP]
    order += [TOP] if TOP in present else []
    return order


def code_of(name):
    text = (ROOT / "rtl" / f"{name}.sv").read_text()
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def needed_by(partition, order):
    """The partition's own files and every module that they instantiate, in the block's order."""
    words = {name: set(re.findall(r"\w+", code_of(name))) for name in order}
    needed = {PACKAGE, partition} | {name for name in order if name.startswith(partition + "_")}
    waiting = list(needed)
    while waiting:
        for name in words.get(waiting.pop(), set()) & words.keys():
            if name not in needed:
                needed.add(name)
                waiting.append(name)
    return [name for name in order if name in needed]


def bench_files():
    present = stems("tb")
    packages = [name for name in present if name.endswith("_pkg")]
    found = packages + [name for name in present if name not in packages]
    return [f"tb/{name}.sv" for name in found] or ["tb/kfec_tb.sv"]


def bench_data():
    return ["tests/cases"] if any((ROOT / "tests" / "cases").iterdir()) else []


def level(top, files, clocks, bench, sdc_stem):
    design = {
        "top": top,
        "files": [f"rtl/{name}.sv" for name in files],
        "inc": [],
        "clocks": clocks,
        "reset": {"port": "rst_n", "active": "low", "sync": False},
    }
    if top == TOP:
        design["more_resets"] = [{"port": "presetn", "active": "low", "sync": False}]
    design |= {
        "bench": bench,
        "spec": "doc/architecture.rst",
        "model": "model/kfec_model.py",
        "macros": ["fakeram_256x128"] + (list(PARTITIONS) if top == TOP else []),
        "platform": "asap7",
        "flow": {"config": "Makefile", "sdc": [f"flow/constraints/{sdc_stem}_func.sdc"]},
        "goal": None,
        "lineage": {"kind": "own", "documents": []},
    }
    return design


def designs():
    order = rtl_order()
    clk = {"port": "clk", "period_ns": 0.98, "target_ns": 0.98}
    pclk = {"port": "pclk", "period_ns": 10, "target_ns": 10}
    tb = bench_files()
    data = bench_data()
    bench = {"top": "kfec_tb", "files": tb, "inc": [], "data": data, "plusargs": PLUSARGS}
    found = {TOP: level(TOP, order, [clk, pclk], bench, TOP)}
    for partition, instance in PARTITIONS.items():
        own = needed_by(partition, order)
        rest = [f"rtl/{name}.sv" for name in order if name not in own]
        shared = {"top": "kfec_tb", "files": rest + tb, "inc": [], "data": data, "instance": instance, "plusargs": PLUSARGS}
        found[partition] = level(partition, own, [clk], shared, partition)
    return {name: json.dumps(design, indent=2) + "\n" for name, design in found.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="fail if a committed file differs from what would be written")
    stale = []
    check = parser.parse_args().check
    for name, text in designs().items():
        path = ROOT / "designs" / f"{name}.json"
        if path.exists() and path.read_text() == text:
            continue
        stale.append(path.relative_to(ROOT))
        if not check:
            path.write_text(text)
    for path in stale:
        print(f"{'stale' if check else 'written'}: {path}")
    return 1 if check and stale else 0


if __name__ == "__main__":
    sys.exit(main())
