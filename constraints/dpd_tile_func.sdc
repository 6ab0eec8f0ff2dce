# Tile constraints, functional mode
#
# Times in ps and loads in fF, the kit's Liberty units.

# clock
create_clock -name clk -period 903 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Hold scan_en low, the functional setting of every scan mux and clock gate.
set_case_analysis 0 [get_ports scan_en]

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

# Neighbour inputs get 350 ps, the launching tile's 250 ps to its pin plus 100 ps
# for the channel and clock skew. The -60 ps minimum is the hold margin built in this tile, because two
# tiles' clock arrivals may differ by up to 200 ps of non-common path at FF.
set neighbour_inputs [get_ports {west_sym_in[*] west_prev_in[*] east_next_in[*] west_coef_in[*] west_rst_in}]
set_input_delay {*}$outside -max 350 $neighbour_inputs
set_input_delay {*}$outside -min -60 $neighbour_inputs

# Neighbour outputs get 653 ps, so the path to the pin may take 250 ps. The own
# slot's register drives both edges, since west_next_out leaves on the west.
set neighbour_outputs [get_ports {east_sym_out[*] east_prev_out[*] west_next_out[*] east_coef_out[*] east_rst_out}]
set_output_delay {*}$outside -max 653 $neighbour_outputs
set_output_delay {*}$outside -min 0 $neighbour_outputs

# DAC codes get the block's 400 ps plus 50 ps for the stub and port buffer above the tile.
set_output_delay {*}$outside -max 450 [get_ports {dac_code[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dac_code[*]}]

# Scan ports carry no data in func. A small budget keeps their paths timed.
set_input_delay {*}$outside -max 100 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
