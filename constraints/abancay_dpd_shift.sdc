# Abancay-DPD scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan enable high, which selects the chains at every flop
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because their only timing view is typical.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# Count budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Scan chains 0 to 17 on clk, chain 18 on reg_clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 2000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 2000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$register_clock -max 2000 [get_ports {scan_in[18]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$register_clock -max 2000 [get_ports {scan_out[18]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[18]}]

# Functional ports, held to the same budget in shift
set core_inputs [get_ports {sym_data[*] sym_valid lb_err[*] lb_valid}]
set core_outputs [get_ports {sym_ready dac_code[*]}]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 2000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 2000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Asynchronous resets. Their bound below is the path inside the block, so
# they arrive with the clock edge, as in functional mode.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$register_clock 0 [get_ports reg_rst_n]

# rst_n is sampled by a two-flop synchronizer in each clock domain. Bound
# its path to one core cycle and drop the hold check, which has no meaning
# for an asynchronous pin.
set_max_delay 903 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is sampled by its own two-flop synchronizer on reg_clk. Bound
# and hold as for rst_n.
set_max_delay 903 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# The two clocks stay asynchronous in shift, and the functional crossings
# (synchronizers, handshake and held data registers) are still wired.
# Bound each to one core cycle, without the clock latencies, and drop hold.
set_max_delay 903 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 903 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
