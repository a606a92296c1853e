#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
PARTITIONS = {"kfec_slice": [], "kfec_fmgr": [], "kfec": ["kfec_slice"] * 4 + ["kfec_fmgr"]}
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s()]+)\s*\)")
FLOP = re.compile(r"SDFHx\d_ASAP7_75t_R\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S)


def chain_lengths(level):
    report = Path("build") / level / "reports" / "scan_chains.txt"
    if not report.exists():
        sys.exit(f"scan_shift: {report} is missing")
    lengths = {}
    for line in report.read_text().splitlines():
        match = re.match(r"chain (\d+): (\d+) flops", line)
        if match:
            lengths[int(match[1])] = int(match[2])
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"scan_shift: {report} does not list chains 0 to {CHAINS - 1}")
    return lengths


def skip_one_flop(text):
    # The first flop whose SI comes straight from another flop's QN takes
    # that flop's SI instead, so its chain loses one flop.
    flops = []
    for match in FLOP.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match[2])}
        flops.append((match, pins))
    driven_by = {pins["QN"]: (match, pins) for match, pins in flops if "QN" in pins}
    for match, pins in flops:
        before = driven_by.get(pins.get("SI"))
        if before is None or before[0] is match:
            continue
        body = match[0].replace(f".SI({pins['SI']}", f".SI({before[1]['SI']}", 1)
        print(f"scan_shift: {match[1].strip()} now takes the SI of {before[0][1].strip()}, which drops out of its chain")
        return text[: match.start()] + body + text[match.end():]
    sys.exit("scan_shift: no flop fed straight from another flop")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(PARTITIONS))
    parser.add_argument("--skip-flop", action="store_true", help="break one chain in the copy of the netlist")
    parser.add_argument("--stage", default="3_place", choices=["3_place", "6_final"],
                        help="netlist stage: the placed netlist or the final one after routing")
    parser.add_argument("--build", default="build",
                        help="folder of the levels' netlists: build, or build/eco for the ECO revision, whose scan order is the base's")
    args = parser.parse_args()

    suffix = ("" if args.stage == "3_place" else "_" + args.stage) + ("_fault" if args.skip_flop else "")
    if args.build != "build":
        suffix += "_" + Path(args.build).name
    work = Path("build") / "scan" / "shift" / (args.level + suffix)
    work.mkdir(parents=True, exist_ok=True)

    lengths = chain_lengths(args.level)
    for partition in PARTITIONS[args.level]:
        inner = chain_lengths(partition)
        for k in range(CHAINS):
            lengths[k] += inner[k]

    # The kit has models of the RVT cells only. LVT and SLVT cells share
    # their function, so the simulated copy names the RVT model instead.
    netlists = []
    for level in [args.level] + sorted(set(PARTITIONS[args.level])):
        source = Path(args.build) / level / f"{args.stage}.v"
        if not source.exists():
            sys.exit(f"scan_shift: {source} is missing")
        text = re.sub(r"(_ASAP7_75t_)(SL|L)\b", r"\1R", source.read_text())
        if args.skip_flop and level == args.level:
            text = skip_one_flop(text)
        copy = work / f"{level}.v"
        copy.write_text(text)
        netlists.append(str(copy))

    models = [os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell", name) for name in KIT_MODELS]
    defines = [f"-DDUT={args.level}"] + (["-DAPB_CLOCK"] if args.level == "kfec" else [])
    compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(work / "scan_shift.vvp"), *defines,
                       "tests/scan_shift/scan_shift_tb.sv", *netlists, "sim/fakeram_256x128.v", *models]
    start = time.time()
    with open(work / "compile.log", "w") as log:
        if subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"scan_shift: iverilog failed, see {work / 'compile.log'}")
    compiled = time.time()

    plusargs = [f"+length{k}={lengths[k]}" for k in range(CHAINS)]
    result = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp"), *plusargs], capture_output=True, text=True)
    finished = time.time()
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith(("chain", "SCAN SHIFT", "ERROR")):
            print(line)
    print(f"scan_shift: {args.level} {args.stage} compiled in {compiled - start:.0f} s, simulated in {finished - compiled:.0f} s")

    if result.returncode != 0 or "SCAN SHIFT PASS" not in result.stdout:
        sys.exit(1)


if __name__ == "__main__":
    main()
