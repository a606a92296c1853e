# generated from flow/constraints/kfec_slice_func.sdc by eco/scale_period.py
# The timing ECO runs this file at its own period through KFEC_CLK_PERIOD.
set clk_period 943
if {[info exists ::env(KFEC_CLK_PERIOD)]} {
  set clk_period $::env(KFEC_CLK_PERIOD)
}

# clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# The flow sets clock_tree_built after the tree is built and reads this file
# again, so that the clock and port budgets then follow the tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# functional mode holds scan shift and the test bypasses off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# The top drives the clock pin from a BUFx24 landing buffer of its trunk
# beside it. Sign-off takes port drivers up to drive 8, so it stands here
# as BUFx8.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_SL -pin Y [get_ports clk]
set_load 5 [all_outputs]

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

# Every port meets a register inside the slice and a spine register of the
# top 200 to 400 um away. The top's side (clock to output, the repeated wire,
# setup and 40 ps of tree mismatch, about 400 ps at SS) gets 60% of the
# period, and the slice keeps 40% for its pin buffer and port register.
# An input changes no sooner than 10% of the period after the edge, since
# the spine register's clock to output and the repeated wire take longer
# than that at FF. With 0, hold repair put 5,457 buffers into the slice,
# most of them in the pin strip, and global routing overflowed there.
set inputs [get_ports {rst_n scan_in* ing_* coef_* mtx_* drn_*}]
set outputs [get_ports {scan_out* rec_*}]
set_input_delay {*}$outside -max [expr {0.6 * $clk_period}] $inputs
set_input_delay {*}$outside -min [expr {0.1 * $clk_period}] $inputs
set_output_delay {*}$outside -max [expr {0.6 * $clk_period}] $outputs
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The recovered lanes stay unchanged for 50 ps after the mean clock
# arrival, as the frame manager's spine outputs do, so that the hold cells
# for the top's spine registers behind them, which can be clocked later
# than the slice's mean, stand at the slice's pins and not in the spine.
set_output_delay {*}$outside -min -50 [get_ports rec_*]
