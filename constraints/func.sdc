# Functional mode constraints

# Core clock
set core_period 7.407
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
set apb_period 20.0
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Propagated clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use in functional mode
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]
# The load on each input stands for the wire from the outside driver to the
# pin. all_inputs and all_outputs leave out the supply ports, which the
# routed database has and the netlist does not.
set_load 0.010 [all_inputs]
set_max_fanout 8 [current_design]
# Limit transitions to 0.75 ns, about a tenth of the core period. The
# Liberty limit of 2.5 ns is only the last point of its tables, and under it
# repair builds chains of sg13g2_buf_1 with 1 to 1.8 ns transitions.
set_max_transition 0.75 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Deinterleaver
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] [get_ports dil_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports dil_*]

# Bridge
set_input_delay {*}$core_clock -max [expr {0.65 * $core_period}] [get_ports -filter {direction == input} rel_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports -filter {direction == input} rel_*]
set_output_delay {*}$core_clock -max [expr {0.65 * $core_period}] [get_ports -filter {direction == output} rel_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports -filter {direction == output} rel_*]

# Transmit framer
set_input_delay {*}$core_clock -max [expr {0.45 * $core_period}] [get_ports -filter {direction == input} req_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports -filter {direction == input} req_*]
set_output_delay {*}$core_clock -max [expr {0.50 * $core_period}] [get_ports -filter {direction == output} req_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports -filter {direction == output} req_*]

# APB
set_input_delay {*}$apb_clock -max [expr {0.50 * $apb_period}] [get_ports -filter {direction == input} apb_*]
set_input_delay {*}$apb_clock -min 0.0 [get_ports -filter {direction == input} apb_*]
set_output_delay {*}$apb_clock -max [expr {0.50 * $apb_period}] [get_ports -filter {direction == output} apb_*]
set_output_delay {*}$apb_clock -min 0.0 [get_ports -filter {direction == output} apb_*]

# Test inputs
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max [expr {0.65 * $core_period}] $core_test_inputs
set_input_delay {*}$core_clock -min 0.0 $core_test_inputs
set_input_delay {*}$apb_clock -max [expr {0.65 * $apb_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max [expr {0.65 * $core_period}] $core_test_outputs
set_output_delay {*}$core_clock -min 0.0 $core_test_outputs
set_output_delay {*}$apb_clock -max [expr {0.65 * $apb_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# clk and pclk are asynchronous. Every crossing is a synchronizer or held data
# qualified by one, so each is bounded to one period of its destination clock,
# which settles the held data a cycle before the synchronized qualifier is
# seen, and has no hold check.
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check across the asynchronous clocks, for the reason above
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# No hold check across the asynchronous clocks, for the reason above
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# rst_n and presetn are asserted asynchronously and released through
# synchronizers, so they have no input delay and are bounded instead. rst_n
# also reaches the pclk synchronizer of the core reset indicator.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# No hold check on the asynchronous resets, for the reason above
set_false_path -hold -from [get_ports {rst_n presetn}]
