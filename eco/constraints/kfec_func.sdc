# generated from flow/constraints/kfec_func.sdc by eco/scale_period.py
# The timing ECO runs this file at its own period through KFEC_CLK_PERIOD.
set clk_period 943
if {[info exists ::env(KFEC_CLK_PERIOD)]} {
  set clk_period $::env(KFEC_CLK_PERIOD)
}
set pclk_period 10000

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The flow sets clock_tree_built after the tree is built and reads this file
# again, so that clocks and port budgets then follow the tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode holds scan shift and the test bypasses off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {s_axis_tready apb_prdata* apb_pready apb_pslverr scan_out*}]
set_load 10 [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# fakeram_256x128 has a typical view only, so its arcs take 10% each way in
# place of the 5% above.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# ingress stream, west edge
set ingress_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $ingress_inputs
set_input_delay {*}$clk_outside -min 0 $ingress_inputs
set_output_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_tready]

# egress stream, east edge
set egress_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] $egress_outputs
set_output_delay {*}$clk_outside -min 0 $egress_outputs
set_input_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports m_axis_tready]

# apb, south edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 4500 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4500 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# scan, south edge
# scan_en is 0 in this mode, so no scan flop selects its SI pin. The SDFH
# view still checks setup at SI, so the scan inputs are held at 0 as well;
# the shift mode times the chains.
set_input_delay {*}$clk_outside -max 4500 [get_ports scan_in*]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_in*]
set_case_analysis 0 [get_ports scan_in*]

# Each partition's scan_out is its chain ANDed with test_mode, so it is held
# at 0 in this mode. Sign-off's equivalence check of each partition, with
# scan_en and test_mode at 0, proves it equal to the RTL's constant. The
# partitions' views keep the arc from the clock for the shift mode, so the
# value is stated here.
set_case_analysis 0 [get_pins {u_slice*/scan_out* u_fmgr/scan_out*}]

# Both reset pins are asserted asynchronously and reach only their
# kfec_reset_sync. Bound the path to one clk period and drop its hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $clk_period
set_false_path -hold -from [get_ports {rst_n presetn}]

# pclk and clk are asynchronous. Every path between them enters a kfec_sync or
# a register held while its request crosses, so it is bounded to one clk
# period and its hold check dropped.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
