# Bhola-ACQ metal-only change procedures

# Take the router's options for metal-only changes from the tool folder, or none
if {[info exists ::env(PNR_METAL_HOOKS)]} {
    source $::env(PNR_METAL_HOOKS)
} else {
    proc tool_metal_route_options {} { return {} }
}

# Write the worst setup and hold slack of the paths through each named signal net, in every scene
proc report_through {names file} {
    set block [ord::get_db_block]
    set output [open $file w]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        foreach {kind scene} {max slow min fast max shift_slow min shift_fast} {
            with_output_to_variable text {
                report_checks -path_delay $kind -through [get_nets $name] -scenes $scene -format end -digits 1
            }
            set slacks [lmap {match slack} [regexp -all -inline {([-0-9.]+) \((?:MET|VIOLATED)\)} $text] { set slack }]
            if {[llength $slacks]} {
                puts $output [format "%s %s %s %.1f" $name $scene [expr {$kind eq "max" ? "setup" : "hold"}] \
                    [tcl::mathfunc::min {*}$slacks]]
            }
        }
    }
    close $output
}
