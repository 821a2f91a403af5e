# Bhola-ACQ metal-only change, checks and timing
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] metal_common.tcl]

set started [clock seconds]
set metal_dir $::env(METAL_DIR)

# Open the layout of the change, with both corners and modes
set ::clock_tree_built 1
read_corner_libraries
read_def $metal_dir/metal.def
read_sdc -mode func $sdc_file
source $platform_dir/setRC.tcl
add_shift_mode
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $cts_wire_layer

# Check the whole layout's routing rules, antennas and placement
drt::check_drc -output_file $metal_dir/metal_drc.rpt
set antennas [check_antennas -report_file $metal_dir/metal_antenna.rpt]
check_placement

# Extract the routed wires and time both modes at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $metal_dir/metal.spef
read_spef $metal_dir/metal.spef
read_port_budgets
with_output_to_variable figures {
    report_scenes "metal after"
    report_tree "metal after"
}
puts -nonewline $figures

# Write the worst paths and the limit violators
set timing [open $metal_dir/metal_timing.txt w]
with_output_to_variable paths {
    report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1
    report_checks -path_delay min -scenes shift_fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $timing $paths
close $timing

# Time the paths through each touched net
set input [open $metal_dir/touched.txt]
report_through [split [string trim [read $input]] \n] $metal_dir/through_after.txt
close $input

write_verilog -remove_cells $filler_cells $metal_dir/metal.v

set output [open $metal_dir/timing_after.txt w]
puts -nonewline $output $figures
puts $output "metal after: $antennas antenna violations"
puts $output "metal after: run time [expr {[clock seconds] - $started}] s"
close $output
