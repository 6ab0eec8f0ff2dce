# Abancay-DPD functional mode

# Clocks
create_clock -name clk -period 903 [get_ports clk]
create_clock -name reg_clk -period 8000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan shift off, because functional mode runs with the chains idle.
set_case_analysis 0 [get_ports scan_en]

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

# Symbol interface
set symbol_inputs [get_ports {sym_data[*] sym_valid}]
set_input_delay {*}$core_clock -max 360 $symbol_inputs
set_input_delay {*}$core_clock -min 0 $symbol_inputs
set_output_delay {*}$core_clock -max 360 [get_ports sym_ready]
set_output_delay {*}$core_clock -min 0 [get_ports sym_ready]

# Loopback errors
set error_inputs [get_ports {lb_err[*] lb_valid}]
set_input_delay {*}$core_clock -max 500 $error_inputs
set_input_delay {*}$core_clock -min 0 $error_inputs

# DAC codes
set_output_delay {*}$core_clock -max 400 [get_ports {dac_code[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {dac_code[*]}]

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 4000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Scan data ports carry no functional traffic. They get a nominal 100 ps
# outside the block on their chain's clock, so that every port stays
# constrained in this mode too.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 100 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 100 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$register_clock -max 100 [get_ports {scan_in[18]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$register_clock -max 100 [get_ports {scan_out[18]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[18]}]

# Asynchronous resets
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

# Every path between clk and reg_clk ends at a synchronizer or at a
# register that is read only after a synchronized handshake (request
# level, held address and data, acknowledge level, read data, reset).
# Bound each to one core cycle, without the clock latencies, and drop hold.
set_max_delay 903 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 903 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
