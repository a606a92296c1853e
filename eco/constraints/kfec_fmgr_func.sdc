# generated from flow/constraints/kfec_fmgr_func.sdc by eco/scale_period.py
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

# Every spine port meets a register inside the frame manager and a spine
# register of the top 200 to 400 um away. The top's side (clock to output, the
# repeated wire, setup and 40 ps of tree mismatch, about 400 ps at SS) gets 60%
# of the period, and the frame manager keeps 40% for its pin buffer and port
# register.
set inputs [get_ports {rst_n scan_in* cfg_* sb_* gat_*}]
set outputs [get_ports {scan_out* coef_* mtx_* drn_* sts_*}]
set_input_delay {*}$outside -max [expr {0.6 * $clk_period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.6 * $clk_period}] $outputs
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# The spine outputs stay unchanged for 50 ps after the mean clock arrival.
# With 0, the top's first routes met 604 hold misses, down to -42.4 ps at
# FF, from these outputs into the spine stages beside the frame manager
# (clock to output at FF, against the spine registers' late arrival, their
# hold time and 10 ps of uncertainty), and their 1,199 hold cells, put in
# the 10 um channel west of the frame manager, overflowed it. The frame
# manager has the room for them at its pins.
set_output_delay {*}$outside -min -50 [get_ports {coef_* mtx_* drn_* sts_*}]

# The egress stream goes straight to the top's east pins, which have 50% of
# the period outside. Of the top's 50%, its reset gate, port buffer and the
# short wire take 15%, so the frame manager sees 65% outside.
set egress_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -max [expr {0.65 * $clk_period}] $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max [expr {0.65 * $clk_period}] [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
