#!/usr/bin/env python3
import json
import os
import pathlib
import re
import shutil
import subprocess
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[1]
MODEL = ROOT / "sim" / "fakeram_256x128.v"
SCRATCH = ROOT / "build" / "tb" / "fakeram"
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7"
KIT_MODEL = KIT / "verilog" / "fakeram_256x128.v"
KIT_LEF = KIT / "lef" / "fakeram_256x128.lef"

BENCH = """`timescale 1ns/1ps
module fakeram_check;
  reg clk = 1'b0;
  reg ce_in = 1'b0;
  reg we_in = 1'b0;
  reg [7:0] addr_in = 8'd0;
  reg [127:0] wd_in = 128'd0;
  wire [127:0] rd_out;

  fakeram_256x128 dut (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  always #5 clk = ~clk;

  task access(input ce, input we, input [7:0] address, input [127:0] data);
    begin
      @(negedge clk);
      ce_in = ce;
      we_in = we;
      addr_in = address;
      wd_in = data;
      @(posedge clk);
      #1;
    end
  endtask

  task report(input [8*24-1:0] name, input ok);
    $display("CHECK %0s %0s", name, ok ? "PASS" : "FAIL");
  endtask

  initial begin
    access(1, 1, 8'd5, {4{32'h0F0F_1234}});
    access(1, 1, 8'd5, {4{32'hA0A0_0041}});
    access(1, 0, 8'd5, 128'd0);
    report("overwrite", rd_out === {4{32'hA0A0_0041}});

    access(1, 1, 8'd5, {4{32'h5555_AAAA}});
    report("read_during_write", rd_out === {4{32'hA0A0_0041}});
    access(1, 0, 8'd5, 128'd0);
    report("write_lands", rd_out === {4{32'h5555_AAAA}});

    access(0, 0, 8'd5, 128'd0);
    report("idle_unknown", rd_out === {128{1'bx}});
    access(1, 0, 8'd5, 128'd0);
    report("read_after_idle", rd_out === {4{32'h5555_AAAA}});
    $finish;
  end
endmodule
"""


def without_timing(path):
    """A copy without the specify block, whose path delay neither Yosys nor Icarus can parse."""
    SCRATCH.mkdir(parents=True, exist_ok=True)
    stripped = SCRATCH / f"{path.parent.name}_{path.name}"
    stripped.write_text(re.sub(r"\bspecify\b.*?\bendspecify\b", "", path.read_text(), flags=re.S))
    return stripped


def ports_of(path):
    stripped = without_timing(path)
    output = SCRATCH / f"{stripped.stem}.json"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog -lib {stripped}; write_json {output}"], check=True)
    module = json.loads(output.read_text())["modules"]["fakeram_256x128"]
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def lef_pins(path):
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", path.read_text(), flags=re.S | re.M):
        name, body = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)[1].lower()
        base = re.sub(r"\[\d+\]$", "", name)
        index = re.search(r"\[(\d+)\]$", name)
        entry = pins.setdefault(base, [direction, set()])
        entry[1].add(int(index[1]) if index else 0)
    return {name: (direction, len(bits)) for name, (direction, bits) in pins.items()
            if bits == set(range(len(bits)))}


def simulate(model, name):
    SCRATCH.mkdir(parents=True, exist_ok=True)
    bench = SCRATCH / "fakeram_check.v"
    bench.write_text(BENCH)
    program = SCRATCH / f"{name}.vvp"
    subprocess.run(["iverilog", "-g2012", "-o", str(program), str(bench), str(without_timing(model))], check=True,
                   capture_output=True, text=True)
    done = subprocess.run(["vvp", "-n", str(program)], check=True, capture_output=True, text=True)
    results = dict(re.findall(r"^CHECK (\w+) (PASS|FAIL)$", done.stdout, flags=re.M))
    if len(results) != 5:
        raise AssertionError(f"the check bench did not report every check:\n{done.stdout}")
    return results


class FakeramModel(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        for tool in ("yosys", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise RuntimeError(f"{tool} is not on PATH")
        for path in (MODEL, KIT_MODEL, KIT_LEF):
            if not path.is_file():
                raise RuntimeError(f"{path} is missing")

    def test_pins_match_kit_model(self):
        self.assertEqual(ports_of(MODEL), ports_of(KIT_MODEL))

    def test_pins_match_kit_abstract(self):
        self.assertEqual(ports_of(MODEL), lef_pins(KIT_LEF))

    def test_project_model_behaviour(self):
        results = simulate(MODEL, "project")
        self.assertEqual(results, dict.fromkeys(results, "PASS"))

    def test_kit_model_fails_overwrite(self):
        # the same bench must catch the kit's model, which ORs each write into the stored word
        self.assertEqual(simulate(KIT_MODEL, "kit")["overwrite"], "FAIL")


if __name__ == "__main__":
    unittest.main(verbosity=2)
