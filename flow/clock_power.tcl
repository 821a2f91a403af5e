# Bhola-ACQ power at a stage with sign-off's workload activity
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set stage $::env(CLOCK_POWER_STAGE)
load_stage $stage
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $cts_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Annotate the activity of sign-off's whole workload run on every pin that it names
# The file gives transitions per second and the duty of each pin and input port.
namespace eval ::so {}
namespace eval ::sta {}
set density_scale [expr {1.0 / [sta::unit_scale time]}]
proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density / $::density_scale}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density / $::density_scale}] -duty $duty
}
source $::env(CLOCK_POWER_ACTIVITY)

# Report power by group at the slow corner
with_output_to_variable text { report_power }
set report [open $reports_dir/clock_power_$stage.txt w]
puts $report $text
close $report
puts $text

# Count the tree's buffers by flavor
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set clock_cell 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock_cell 1 }
    }
    if {$clock_cell} {
        dict incr counts [lindex [split [[$inst getMaster] getName] _] end]
    }
}
puts "clock_power: clock cells by flavor $counts"
