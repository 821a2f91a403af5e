# Bhola-ACQ global placement
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage 6_scan_swap
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place for timing at the functional period, with ideal clocks
set clock_period [get_property [get_clocks clk] period]
if {abs($clock_period - $target_period) > 0.5} {
    error "the constraints give clk $clock_period ps, the flow expects $target_period ps"
}
global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 7_global_place
