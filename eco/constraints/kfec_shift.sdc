# generated from flow/constraints/kfec_shift.sdc by eco/scale_period.py
set clk_period 10000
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

# Test mode opens the clock gates and passes the reset pins straight through.
# scan_en stays free, so that shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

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

# scan and streams
set clk_inputs [get_ports {scan_en scan_in* s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast m_axis_tready}]
set clk_outputs [get_ports {scan_out* s_axis_tready m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$clk_outside -max 4500 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4500 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 4500 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4500 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# The reset pins drive the registers directly in test mode and are held by
# the tester around each capture. Bound them to one period and drop hold.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $clk_period
set_false_path -hold -from [get_ports {rst_n presetn}]

# pclk and clk stay asynchronous in test mode. The chains cross between them
# only through lockup latches, and the functional crossings keep their
# synchronizers, so every path between them is bounded to one period with its
# hold check dropped.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
