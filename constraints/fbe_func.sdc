# CORE CLOCK
create_clock -name clk -period 6.666 [get_ports clk]

# REGISTER PORT CLOCK
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# PROPAGATED CLOCKS
# The flow reads this file again once the tree is built, and from then on the clocks are timed through it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Functional use holds scan shift off and keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source [file join [file dirname [info script]] long_life.tcl]

# PORT REFERENCE
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set port_reference [at_mean_arrival cfg_clk]

# FAIL INPUT
set fail_inputs [get_ports {fail_valid fail_mask[*] fail_row[*] fail_beat[*] fail_last}]
set_input_delay {*}$core_reference -max 3.0 $fail_inputs
set_input_delay {*}$core_reference -min 0.0 $fail_inputs
set_output_delay {*}$core_reference -max 3.0 [get_ports fail_ready]
set_output_delay {*}$core_reference -min 0.0 [get_ports fail_ready]

# READOUT
set_input_delay {*}$core_reference -max 3.3 [get_ports rd_ready]
set_input_delay {*}$core_reference -min 0.0 [get_ports rd_ready]
set_output_delay {*}$core_reference -max 3.3 [get_ports {rd_valid rd_data[*]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {rd_valid rd_data[*]}]

# REGISTER PORT
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$port_reference -max 8.0 $register_inputs
set_input_delay {*}$port_reference -min 0.0 $register_inputs
set_output_delay {*}$port_reference -max 8.0 $register_outputs
set_output_delay {*}$port_reference -min 0.0 $register_outputs

# TEST PORTS
# Scan chain 30 runs in the register port domain, chains 0 to 29 in the core domain.
set core_test_inputs [get_ports {test_mode scan_en}]
set core_test_outputs {}
for {set chain 0} {$chain < 30} {incr chain} {
  lappend core_test_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_test_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_reference -max 3.0 $core_test_inputs
set_input_delay {*}$core_reference -min 0.0 $core_test_inputs
set_output_delay {*}$core_reference -max 3.0 $core_test_outputs
set_output_delay {*}$core_reference -min 0.0 $core_test_outputs
set_input_delay {*}$port_reference -max 3.0 [get_ports {scan_in[30]}]
set_input_delay {*}$port_reference -min 0.0 [get_ports {scan_in[30]}]
set_output_delay {*}$port_reference -max 3.0 [get_ports {scan_out[30]}]
set_output_delay {*}$port_reference -min 0.0 [get_ports {scan_out[30]}]

# RESETS
# rst_n and cfg_rst_n are asserted asynchronously and reach only the flops of their reset synchronizers, which
# release in step with their own clock. Their paths are bounded to 6.0 ns and carry no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CLOCK CROSSINGS
# clk and cfg_clk have no phase relation. Only handshake levels into two-flop synchronizers and words held stable
# behind them cross, so each way is bounded to 6.0 ns whatever the tree latencies, with no hold check. Clock groups
# would remove the bound.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
