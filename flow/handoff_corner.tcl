# Bhola-ACQ timing view of one corner
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set corner $::env(HANDOFF_CORNER)
set process [dict get [list slow $slow_corner_lib fast $fast_corner_lib] $corner]
set view ${design}_[string tolower $process]
set handoff_dir $::env(HANDOFF_DIR)
set spef_file $handoff_dir/$view.spef
set lib_file $handoff_dir/$view.lib

# Remove the earlier views, so that a failed session leaves none behind
file delete $spef_file $lib_file

# Read the kit at this corner alone, because with both corners loaded the fast view takes the slow clock-to-output.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}
foreach flavor $vt_flavors {
    set vt [dict get {L LVT SL SLVT R RVT} $flavor]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*] {
            read_liberty $lib
        }
    }
}
# The SRAMs have a typical view only, derated in the constraints, so every corner reads it.
foreach master $sram_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_db $results_dir/13_detail_route.odb
puts "handoff: $corner corner, $process libraries"

# Extract the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file
puts "handoff: parasitics written to $spef_file"

# Time the functional mode from the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
puts [format "handoff: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# Write the timing view
write_timing_model -library_name $view -cell_name $design $lib_file
puts "handoff: timing view written to $lib_file"
