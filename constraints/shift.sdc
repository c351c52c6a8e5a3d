# Scan shift mode constraints

# Core clock
set core_period 40.0
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
set apb_period 40.0
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Propagated clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Every flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# The tester drives the resets straight through the synchronizers
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]
# The load on each input stands for the wire from the outside driver to the
# pin. all_inputs and all_outputs leave out the supply ports, which the
# routed database has and the netlist does not.
set_load 0.010 [all_inputs]
set_max_fanout 8 [current_design]
# Same transition limit as in functional mode, which sets it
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

# Core domain ports, chains 0 to 6 included
set core_inputs [get_ports -filter {direction == input} {dil_* rel_* req_* scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports -filter {direction == output} {rel_* req_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max [expr {0.65 * $core_period}] $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max [expr {0.65 * $core_period}] $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# APB domain ports, chain 7 included
set apb_inputs [get_ports -filter {direction == input} {apb_* scan_in[7]}]
set apb_outputs [get_ports -filter {direction == output} {apb_* scan_out[7]}]
set_input_delay {*}$apb_clock -max [expr {0.65 * $apb_period}] $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max [expr {0.65 * $apb_period}] $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# clk and pclk stay asynchronous in shift, and the chains never mix them. The
# functional crossings are bounded to one period of the destination clock, as
# in functional mode.
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check across the asynchronous clocks, for the reason above
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# No hold check across the asynchronous clocks, for the reason above
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# rst_n and presetn are asynchronous and reach every flip-flop of their domain
# through the synchronizer bypass, so they have no input delay and are bounded
# to one shift period instead
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# No hold check on the asynchronous resets, for the reason above
set_false_path -hold -from [get_ports {rst_n presetn}]
