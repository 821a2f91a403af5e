# Bhola-ACQ timing view of one mode and corner
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] handoff_common.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set process [dict get [list slow $slow_corner_lib fast $fast_corner_lib] $corner]
set view ${design}_${mode}_[string tolower $process]
set lib_file $::env(HANDOFF_DIR)/$view.lib

# Remove the earlier view, so that a failed session leaves none behind
file delete $lib_file

# Read the kit at this corner alone, because with both corners loaded the fast view takes the slow clock-to-output.
open_routed_block $process

# Time the mode from the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
puts [format "handoff: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner [worst_slack -max] [worst_slack -min]]

# Write the timing view
write_timing_model -library_name $view -cell_name $design $lib_file
puts "handoff: timing view written to $lib_file"
