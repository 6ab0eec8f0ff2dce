# Tile constraints, scan shift mode
#
# Times in ps and loads in fF, the kit's Liberty units.

# clock, 100 MHz shift
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Hold scan_en high, so that every flop shifts and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive the clock port too, except in a timing view, because write_timing_model
# would add the driver's delay to every arc of the view.
if {[info exists ::timing_view] && $::timing_view} {
    set driven [all_inputs -no_clocks]
} else {
    set driven [all_inputs]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $driven
set_load 5 [all_outputs]

# budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan ports get 2 ns in and out of the 10 ns shift cycle.
set_input_delay {*}$outside -max 2000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports keep their func budgets, since their hold checks do not
# depend on the period.
set neighbour_inputs [get_ports {west_sym_in[*] west_prev_in[*] east_next_in[*] west_coef_in[*] west_rst_in}]
set_input_delay {*}$outside -max 350 $neighbour_inputs
set_input_delay {*}$outside -min -60 $neighbour_inputs
set neighbour_outputs [get_ports {east_sym_out[*] east_prev_out[*] west_next_out[*] east_coef_out[*] east_rst_out}]
set_output_delay {*}$outside -max 653 $neighbour_outputs
set_output_delay {*}$outside -min 0 $neighbour_outputs
set_output_delay {*}$outside -max 450 [get_ports {dac_code[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dac_code[*]}]
