# Bhola-ACQ port slacks of the block or of its timing view
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] handoff_common.tcl]

set process [dict get [list slow $slow_corner_lib fast $fast_corner_lib] $::env(HANDOFF_CORNER)]

# Open the routed block, or its timing view inside a wrapper of the same ports
if {$::env(HANDOFF_SIDE) eq "block"} {
    open_routed_block $process
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $::env(HANDOFF_ABSTRACT)
    read_liberty $::env(HANDOFF_VIEW)
    # Read the SRAM views as well, so the constraints find the cells that they derate.
    foreach master $sram_masters {
        read_liberty $platform_dir/lib/NLDM/$master.lib
    }
    read_verilog $::env(HANDOFF_WRAPPER)
    link_design ${design}_view
    puts "handoff: $::env(HANDOFF_VIEW) in $::env(HANDOFF_WRAPPER)"
}

# Count every budget from the clock pin, because the view has no register to count from
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

proc worst_path_slack {min_max args} {
    set slacks [lmap path [find_timing_paths -path_delay $min_max -group_path_count 1000 {*}$args] {
        get_property $path slack
    }]
    if {![llength $slacks]} {
        return none
    }
    return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

# Report the worst clocked setup and hold slack at each port
foreach name $::env(HANDOFF_PORTS) {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
        set ends [list -from $port]
    } else {
        set ends [list -from [all_clocks] -to $port]
    }
    puts "port $name setup [worst_path_slack max {*}$ends] hold [worst_path_slack min {*}$ends]"
}
