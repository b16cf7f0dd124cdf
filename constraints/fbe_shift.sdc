# CORE CLOCK
create_clock -name clk -period 20.0 [get_ports clk]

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
# Scan shift holds every scan enable and clock gate test enable high, and test_mode takes the reset synchronizers
# out of the path.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets released while it shifts, or every chain would clear. rst_n also clears the
# register port's handshake, so timing it here would make a path from a clk input into cfg_clk registers.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports cfg_rst_n]

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source [file join [file dirname [info script]] long_life.tcl]

# PORT REFERENCE
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set port_reference [at_mean_arrival cfg_clk]

# CORE DOMAIN PORTS
# The tester drives every port in step with its clock during shift. Scan chain 30 and the register port belong to
# cfg_clk, everything else to clk.
set core_inputs [get_ports {rst_n test_mode scan_en fail_valid fail_mask[*] fail_row[*] fail_beat[*] fail_last rd_ready}]
set core_outputs [get_ports {fail_ready rd_valid rd_data[*]}]
for {set chain 0} {$chain < 30} {incr chain} {
  lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_reference -max 8.0 $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs
set_output_delay {*}$core_reference -max 8.0 $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

# REGISTER PORT DOMAIN PORTS
set port_inputs [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[30]}]
set port_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[30]}]
set_input_delay {*}$port_reference -max 8.0 $port_inputs
set_input_delay {*}$port_reference -min 0.0 $port_inputs
set_output_delay {*}$port_reference -max 8.0 $port_outputs
set_output_delay {*}$port_reference -min 0.0 $port_outputs

# CLOCK CROSSINGS
# The two clocks stay asynchronous in shift, and no scan chain crosses between them. The functional crossings keep
# the bound of the functional mode, 6.0 ns each way whatever the tree latencies, with no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
