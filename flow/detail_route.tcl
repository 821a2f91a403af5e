# Bhola-ACQ detailed routing
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_corner_stage 12_global_route
add_shift_mode
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads

# Stop on overflow or a far setup miss on the global routes, both of which the router can't mend.
read_guides $results_dir/12_global_route.guide
estimate_parasitics -global_routing
read_port_budgets
set setup_slack [worst_slack -max -scene slow]
set overflow [file exists $reports_dir/congestion.rpt]
puts [format "detail_route: global routes have setup %.1f ps, overflow [expr {$overflow ? {reported} : {none}}]" $setup_slack]
if {$overflow || $setup_slack < $route_setup_limit} {
    error "global routes miss setup or overflow, so detailed routing is not started"
}

# Route
detailed_route -output_drc $reports_dir/route_drc.rpt -verbose 1

# Extract the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
read_port_budgets
report_scenes "detail_route: routed"

# Mend hold on extracted wires once, because long port wires can lose more than the margin that global routes left.
set hold_slack [tcl::mathfunc::min {*}[lmap scene {slow fast shift_slow shift_fast} { worst_slack -min -scene $scene }]]
if {$hold_slack < 0} {
    global_route -start_incremental
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $hold_margin {*}[tool_hold_options]
    set_dont_use $hold_delay_cells
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports_dir/route_drc.rpt -verbose 1
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $results_dir/final.spef
    read_spef $results_dir/final.spef
}

# Check antennas
set antennas [check_antennas -report_file $reports_dir/antenna.rpt]
puts "detail_route: $antennas antenna violations"

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement

# Time the filled layout
set timing [open $reports_dir/routed_timing.txt w]
with_output_to_variable paths {
    report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1
}
puts $timing $paths
close $timing
report_scenes detail_route
report_sram_gates detail_route

save_stage 13_detail_route
write_def $results_dir/final.def
write_verilog -remove_cells $filler_cells $results_dir/final.v
