include = ["signoff/kfec.limits.toml", "signoff/kfec_power.toml"]
design = "designs/kfec.json"
# The top merges every partition's layout: its drc, lvs and timing runs take
# several times a partition's, so every tool's time-out is multiplied.
patience = 4

# The partitions' timing views: the routed ones for sign-off, the placed
# ones for --early in CI (-D views=abstract).
[vars]
views = "views"

[files]
synth = "build/kfec/1_synth.v"
odb = "build/kfec/6_final.odb"
gds = "build/kfec/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/kfec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/kfec_shift.sdc"]

# Scan pins carry no functional path, but the functional SDC still gives
# them the shift budget so that no input is left without a delay.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The kit's model ORs each write into the stored word. This one overwrites.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "kfec_slice"
lef = "build/kfec_slice/abstract/kfec_slice.lef"
gds = "build/kfec_slice/6_final.gds"
lib = { slow = "build/kfec_slice/$views/kfec_slice_ss.lib", typical = "build/kfec_slice/$views/kfec_slice_tt.lib", fast = "build/kfec_slice/$views/kfec_slice_ff.lib" }

[[macro]]
name = "kfec_fmgr"
lef = "build/kfec_fmgr/abstract/kfec_fmgr.lef"
gds = "build/kfec_fmgr/6_final.gds"
lib = { slow = "build/kfec_fmgr/$views/kfec_fmgr_ss.lib", typical = "build/kfec_fmgr/$views/kfec_fmgr_tt.lib", fast = "build/kfec_fmgr/$views/kfec_fmgr_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis, and scan_out is tied low in the RTL; the stitched scan_out is gated by test_mode. The RTL wires the scan_in ports to the partitions' scan_in, which the layout gates with test_mode, so scan_in is held at 0 as the functional constraints hold it"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin clears only kfec_reset_sync instances, which release on its clock: rst_n feeds the main, ingress and egress synchronizers of clk, presetn the one of pclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode passes the reset pins straight to the registers, and the tester holds them steady around each capture"

# strap
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set before a test starts and held for its whole length"

# request and acknowledge levels
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request*", "u_regs.fetch_acknowledge*", "u_regs.counter_request*"]
reason = "pclk levels of the configuration and counter handshakes, each into a kfec_sync in the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_copy.config_acknowledge*", "u_config_copy.fetch_request*", "u_counters.counter_acknowledge*"]
reason = "clk levels of the configuration and counter handshakes, each into a kfec_sync in the pclk domain"

# held values
[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_n*", "u_regs.hold_p*", "u_regs.counter_select*"]
reason = "held in pclk from before the request rises until its acknowledge returns, and taken only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.counter_value*"]
reason = "held in clk while the acknowledge crosses, and taken into apb_prdata only on the synchronized acknowledge"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a scan chain changes clock tree, at partition exits and between pclk and clk"

# APB bits that no register holds
[[allow]]
what = "unread_input"
names = [
  "apb_pprot",
  "apb_paddr[0]", "apb_paddr[1]",
  "apb_pstrb[2]", "apb_pstrb[3]",
  "apb_pwdata[7]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
  "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
  "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
  "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
  "apb_pwdata[31]",
]
reason = "apb_pprot and the byte offset are ignored, and only CONFIG bits 6:0 and 11:8 are writable"

[power]
workload = "test=workload"
