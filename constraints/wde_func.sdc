# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition -clock_path 80 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# Scan shift is off and the reset synchronizers are in use, so the capture paths are the ones timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The macros have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# electrical
set_max_transition 160 [current_design]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# weight stream
set weight_in [get_ports {w_valid w_data[*]}]
set_input_delay {*}$core_edge -max 400 $weight_in
set_input_delay {*}$core_edge -min 0 $weight_in
set_output_delay {*}$core_edge -max 400 [get_ports w_ready]
set_output_delay {*}$core_edge -min 0 [get_ports w_ready]

# activation load
set activation_in [get_ports {a_valid a_data[*]}]
set_input_delay {*}$core_edge -max 450 $activation_in
set_input_delay {*}$core_edge -min 0 $activation_in
set_output_delay {*}$core_edge -max 450 [get_ports a_ready]
set_output_delay {*}$core_edge -min 0 [get_ports a_ready]

# result
set_input_delay {*}$core_edge -max 500 [get_ports r_ready]
set_input_delay {*}$core_edge -min 0 [get_ports r_ready]
set result_out [get_ports {r_valid r_data[*]}]
set_output_delay {*}$core_edge -max 500 $result_out
set_output_delay {*}$core_edge -min 0 $result_out

# register ring
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_edge -max 4000 $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -max 4000 $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

# resets
# Each reset pin enters only the first stage of its own synchronizer, so it is bounded instead of held to a
# port budget, and has no hold check.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set reset_pins [get_ports {core_rst_n ring_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# scan inputs
# With scan_en low every scan flip-flop ignores its scan input, so these paths carry nothing here. The shift
# mode times them.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay -clock core_clk 0 $core_scan_in
set_input_delay -clock ring_clk 0 [get_ports {scan_in[15]}]
set_false_path -from [get_ports {scan_in[*]}]

# clock crossings
# The two clocks exchange held mailboxes through two-stage synchronizers. Paths between them are bounded to one
# core cycle, well under the synchronizer latency, and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
