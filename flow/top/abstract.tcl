# Top timing and abstract views

# Load one corner only, because with several loaded every view would get the
# slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set ::env(FLOW_CORNERS) $corner
set script_dir [file dirname [info script]]
source $script_dir/views.tcl
read_stage $::env(TOP_BUILD)/final.odb
set build $::env(TOP_BUILD)

# Read the functional constraints without a driving cell on the clock ports,
# because write_timing_model would add the driver's delay to every arc. The
# SDC drives all inputs, so the view reads a copy that leaves the clocks out.
set handle [open $::env(TOP_FUNC_SDC)]
set sdc [read $handle]
close $handle
set drives [regsub -all {(set_driving_cell [^\n]*)\[all_inputs\]} $sdc {\1[all_inputs -no_clocks]} view_sdc]
if {$drives != 1} {
  error "abstract: expected one set_driving_cell on \[all_inputs\] in $::env(TOP_FUNC_SDC), found $drives"
}
file mkdir $build/views
set handle [open $build/views/view_func.sdc w]
puts -nonewline $handle $view_sdc
close $handle
set ::clock_tree_built 1
read_sdc $build/views/view_func.sdc

# Read the parasitics after the constraints, which set the port loads.
read_spef -corner $corner $build/final_$corner.spef

# Write the timing model of this corner, and the abstract once
write_timing_model -library_name abancay_dpd_$corner -scene $corner $build/views/abancay_dpd_$corner.lib
source flow/common/view_limit.tcl
limit_view_input_slew $build/views/abancay_dpd_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/views/abancay_dpd.lef
}
