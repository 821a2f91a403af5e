# Bhola-ACQ metal-only change, timing of the release
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] metal_common.tcl]

set started [clock seconds]
set metal_dir $::env(METAL_DIR)

# Time the released layout on its own extraction, as the change will be timed
set ::clock_tree_built 1
load_corner_stage 14_eco
add_shift_mode
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $cts_wire_layer
read_spef $results_dir/eco.spef
read_port_budgets
with_output_to_variable figures {
    report_scenes "metal before"
    report_tree "metal before"
}
puts -nonewline $figures

# Time the paths through each net that the change touches
set input [open $metal_dir/touched.txt]
report_through [split [string trim [read $input]] \n] $metal_dir/through_before.txt
close $input

set output [open $metal_dir/timing_before.txt w]
puts -nonewline $output $figures
puts $output "metal before: run time [expr {[clock seconds] - $started}] s"
close $output
