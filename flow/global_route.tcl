# Bhola-ACQ global routing
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Count port budgets from the built tree
set ::clock_tree_built 1
load_corner_stage 11_clock_tree
add_shift_mode
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $cts_wire_layer

# Route on M2 to M7, leaving M8 and M9 to the power grid
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete -force $reports_dir/congestion.rpt
global_route -congestion_report_file $reports_dir/congestion.rpt -allow_congestion -verbose
if {[file exists $reports_dir/congestion.rpt]} {
    puts "global_route: overflow, see $reports_dir/congestion.rpt"
}

# Repair hold again on the routed wire lengths
estimate_parasitics -global_routing
read_port_budgets
report_scenes "global_route: before repair"
global_route -start_incremental
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin {*}[tool_hold_options]
set_dont_use $hold_delay_cells
detailed_placement
global_route -end_incremental
write_guides $results_dir/12_global_route.guide

# Time on the global routes
estimate_parasitics -global_routing
set timing [open $reports_dir/global_route_timing.txt w]
with_output_to_variable paths {
    report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1
}
puts $timing $paths
close $timing
report_scenes global_route

save_stage 12_global_route
