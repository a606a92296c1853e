#!/usr/bin/env python3
"""Runs the testbench on a copy of the RTL built with another TERMS.

The testbench may not override parameters, and TERMS lives in kfec_pkg, so
the copy under build/terms<N>/ gets its own package and design description.
Exit status is that of the sign-off run.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RUNS = ["workload", "encode", "uncorrectable", "config_midgroup"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("terms", type=int, choices=range(4, 9))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    work = Path("build") / f"terms{args.terms}"
    if work.exists():
        shutil.rmtree(work)
    (work / "rtl").mkdir(parents=True)

    design = json.loads((ROOT / "designs" / "kfec.json").read_text())
    files = []
    for name in design["files"]:
        source = ROOT / name
        target = work / name
        text = source.read_text()
        if source.name == "kfec_pkg.sv":
            text, count = re.subn(r"localparam int TERMS = \d+;", f"localparam int TERMS = {args.terms};", text)
            if count != 1:
                sys.exit("run_terms: no TERMS parameter found in kfec_pkg.sv")
        target.write_text(text)
        files.append(str(target))
    design["files"] = files
    design["bench"]["plusargs"] = [f"+test={run} +terms={args.terms}" for run in RUNS]
    (work / "kfec.json").write_text(json.dumps(design, indent=2) + "\n")

    config = (ROOT / "signoff" / "kfec.toml").read_text()
    config = re.sub(r'(?m)^design = .*$', f'design = "{work}/kfec.json"', config)
    (work / "kfec.toml").write_text(config)

    command = ["signoff", "run", str(work / "kfec.toml"), "--only", "design,bench",
               "--out", str(work / "signoff"), "-j", str(args.jobs)]
    result = subprocess.run(command, cwd=ROOT)
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
