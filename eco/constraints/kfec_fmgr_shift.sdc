# generated from flow/constraints/kfec_fmgr_shift.sdc by eco/scale_period.py
set clk_period 10000

# clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# The flow sets clock_tree_built after the tree is built and reads this file
# again, so that the clock and port budgets then follow the tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Test mode opens the clock gates. scan_en stays free, so that shift and
# capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# The top drives the clock pin from a BUFx24 landing buffer of its trunk
# beside it. Sign-off takes port drivers up to drive 8, so it stands here
# as BUFx8.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_SL -pin Y [get_ports clk]
set_load 5 [get_ports {scan_out* coef_* mtx_* drn_* sts_*}]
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
set outside [at_mean_arrival clk]

# The lockup latch at each chain exit passes its data on the falling edge.
# Outputs therefore leave 4.5 ns outside, reaching their pin by 5.5 ns, and
# inputs from the partition before arrive 6 ns after the edge.
set inputs [get_ports {rst_n scan_en scan_in* cfg_* sb_* gat_* m_axis_tready}]
set outputs [get_ports {scan_out* coef_* mtx_* drn_* sts_* m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$outside -max 6000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4500 $outputs
set_output_delay {*}$outside -min 0 $outputs
