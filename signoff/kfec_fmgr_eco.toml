# The limits of signoff/kfec_fmgr.limits.toml are restated here, not
# included: its clk entry of 0.98 ns would bind ahead of any entry in this
# file. Only the functional clk period differs, at the ECO's 0.943 ns.
kind = "block"
kit = "asap7"
cells = 40000
design = "designs/kfec_fmgr.json"

[files]
synth = "build/kfec_fmgr/1_synth.v"
odb = "build/eco/kfec_fmgr/6_final.odb"
gds = "build/eco/kfec_fmgr/6_final.gds"

# against the base revision's final layout
[frozen]
start = "build/kfec_fmgr/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

[[mode]]
name = "func"
sdc = ["eco/constraints/kfec_fmgr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/kfec_fmgr_shift.sdc"]

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# port budgets, as in the SDC
# The top drives the clock pin from a BUFx24 landing buffer of its trunk
# beside it, taken here as the strongest driver that sign-off accepts.
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_SL"

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The kit's model ORs each write into the stored word. This one overwrites.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis, and scan_out is tied low in the RTL; the stitched scan_out is gated by test_mode"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set before a test starts and held for its whole length"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches at the chain exits, where each chain leaves this partition's clock tree"

# syndrome 0 takes every byte with the coefficient a^0
[[allow]]
what = "constant_output"
names = ["coef_value[0]", "coef_value[1]", "coef_value[2]", "coef_value[3]", "coef_value[4]", "coef_value[5]", "coef_value[6]", "coef_value[7]"]
reason = "coef_value[7:0] is a^(i*0), which is 1 for every frame"

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

# The testbench runs at the design's 0.98 ns unless told otherwise, and
# power is measured at the signed-off period.
[power]
workload = "test=workload +period_ns=0.943"
macro_mw.fakeram_256x128 = 4.0
