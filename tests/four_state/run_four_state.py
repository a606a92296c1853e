#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "four_state" / "kfec_four_state_tb.sv"
MACRO_MODEL = ROOT / "sim" / "fakeram_256x128.v"
LEVELS = ["kfec", "kfec_slice", "kfec_fmgr"]
FLAVOURS = ["L", "SL"]

# the removed reset for the fault run
FAULT_FILE = "rtl/kfec_ingress.sv"
FAULT_LINE = "      queue_count <= 2'd0;\n"


def kit_models():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
    models = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not models:
        sys.exit(f"FOUR-STATE FAIL: no cell models in {folder}")
    return models + [folder / "empty.v"]


def flavour_models(folder):
    # The kit models RVT cells only. The LVT and SLVT cells have the same
    # functions, so their models are the RVT ones under the other names.
    written = []
    for model in kit_models():
        text = model.read_text()
        for flavour in FLAVOURS:
            target = folder / f"{flavour}_{model.name}"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            written.append(target)
    return written


def rtl_sources(work, fault):
    design = json.loads((ROOT / "designs" / "kfec.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    if not fault:
        return sources

    copies = []
    for source in sources:
        target = work / "rtl" / source.name
        target.parent.mkdir(parents=True, exist_ok=True)
        text = source.read_text()
        if source.relative_to(ROOT).as_posix() == FAULT_FILE:
            if text.count(FAULT_LINE) != 1:
                sys.exit(f"FOUR-STATE FAIL: the reset to remove is not found once in {FAULT_FILE}")
            text = text.replace(FAULT_LINE, "")
        target.write_text(text)
        copies.append(target)
    return copies


def netlist_sources(stage, build="build"):
    netlists = [ROOT / build / level / f"{stage}.v" for level in LEVELS]
    missing = [str(path.relative_to(ROOT)) for path in netlists if not path.exists()]
    if missing:
        sys.exit(f"FOUR-STATE FAIL: no netlist at {', '.join(missing)}")
    return netlists


def fresh(folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


def simulate(work, sources, libraries):
    # compile
    image = work / "bench.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "kfec_four_state_tb",
               str(BENCH), str(MACRO_MODEL)] + [str(path) for path in sources]
    for library in libraries:
        command += ["-l", str(library)]
    with open(work / "compile.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        errors = [line for line in (work / "compile.log").read_text().splitlines() if "sorry:" not in line]
        print("\n".join(errors[:30]))
        sys.exit(f"FOUR-STATE FAIL: iverilog stopped, see {work / 'compile.log'}")

    # simulate
    result = subprocess.run(["vvp", "-n", str(image)], cwd=ROOT, capture_output=True, text=True)
    (work / "sim.log").write_text(result.stdout + result.stderr)
    print("\n".join(result.stdout.splitlines()[-40:]))
    if "FOUR-STATE PASS" in result.stdout:
        verdict = "pass"
    elif "FOUR-STATE FAIL" in result.stdout:
        verdict = "fail"
    else:
        verdict = "none"
    unknowns = set(re.findall(r"^unknown: (\S+)", result.stdout, re.MULTILINE))
    return verdict, unknowns


def main():
    parser = argparse.ArgumentParser()
    choice = parser.add_mutually_exclusive_group()
    choice.add_argument("--netlist", metavar="STAGE", help="simulate build/<level>/STAGE.v in place of the RTL")
    choice.add_argument("--fault", action="store_true", help="remove one reset in a copy of the RTL and expect a failure")
    parser.add_argument("--out", default="build/own_checks/four_state")
    parser.add_argument("--build", default="build",
                        help="folder of the levels' netlists with --netlist: build, or build/eco for the ECO revision")
    args = parser.parse_args()
    out = ROOT / args.out

    sequential = [model for model in kit_models() if "_SEQ_" in model.name]
    if args.netlist:
        work = fresh(out / args.netlist)
        libraries = kit_models() + flavour_models(fresh(work / "cells"))
        verdict, _ = simulate(work, netlist_sources(args.netlist, args.build), libraries)
    elif args.fault:
        work = fresh(out / "fault" / "clean")
        verdict, clean_unknowns = simulate(work, rtl_sources(work, False), sequential)
    else:
        work = fresh(out / "rtl")
        verdict, _ = simulate(work, rtl_sources(work, False), sequential)

    if args.fault:
        # The clean RTL may fail too, so the fault counts only where it makes
        # a signal unknown that is known without it.
        work = fresh(out / "fault" / "faulty")
        print(f"fault: reset of queue_count removed from {FAULT_FILE}")
        fault_verdict, fault_unknowns = simulate(work, rtl_sources(work, True), sequential)
        added = sorted(fault_unknowns - clean_unknowns)
        if fault_verdict == "fail" and added:
            print(f"FOUR-STATE FAULT PASS: the removed reset was caught at {', '.join(added)}")
            return 0
        print("FOUR-STATE FAULT FAIL: the removed reset made no signal unknown that the clean RTL keeps known")
        return 1

    if verdict == "none":
        print(f"FOUR-STATE FAIL: the simulation gave no verdict, see {work / 'sim.log'}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
