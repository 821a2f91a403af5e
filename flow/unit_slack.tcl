# Bhola-ACQ setup slack by endpoint
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set stage $::env(UNIT_SLACK_STAGE)
set slack_max $::env(UNIT_SLACK_MAX)
load_stage $stage
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# List every endpoint under the bound with its worst setup slack, ideal clocks at the slow corner
set report [open $reports_dir/unit_slack_$stage.txt w]
with_output_to_variable ends {
    report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max -format end -digits 1
}
puts $report $ends
close $report

# Keep the worst full path of each named group, given as a name, a start pattern and an end pattern (- for any)
set paths [open $reports_dir/unit_paths_$stage.txt w]
set groups [expr {[info exists ::env(UNIT_SLACK_GROUPS)] ? $::env(UNIT_SLACK_GROUPS) : {}}]
foreach {unit from to} $groups {
    set limits {}
    foreach {option pattern} [list -from $from -to $to] {
        if {$pattern eq "-"} {
            continue
        }
        set pins [get_pins -quiet $pattern]
        if {[llength $pins] == 0} {
            set pins [get_ports -quiet $pattern]
        }
        if {[llength $pins] == 0} {
            error "nothing matches $pattern of $unit"
        }
        lappend limits $option $pins
    }
    with_output_to_variable text {
        report_checks -path_delay max {*}$limits -group_path_count 1 -fields {slew cap fanout} -digits 1
    }
    puts $paths "==== $unit"
    puts $paths $text
}
close $paths
puts "unit_slack: wrote $reports_dir/unit_slack_$stage.txt and unit_paths_$stage.txt"
