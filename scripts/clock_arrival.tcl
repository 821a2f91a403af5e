# Clock arrival at every register
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

# Open the stage, with its tree or with ideal clocks
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "11_clock_tree"}]
set propagate [expr {[info exists ::env(CLOCK_PROPAGATE)] ? $::env(CLOCK_PROPAGATE) : 1}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$reports_dir/clock_arrival.txt"}]
load_stage $stage
if {$propagate} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
puts "clock arrival: $stage, [expr {$propagate ? {propagated} : {ideal}}] clocks"

# Write one line for each register clock pin, with the mean of its early and late rising arrival
set report [open $report_file w]
puts $report "# stage $stage clocks [expr {$propagate ? {propagated} : {ideal}}]"
puts $report "# clock kind pin arrival_ps"
foreach clock {clk pclk} {
    set head "($clock ^) r "
    set counts [dict create flop 0 macro 0 missing 0]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "flop"}]
        with_output_to_variable text { report_arrival -digits 3 $pin }
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
            dict incr counts missing
            puts $report "$clock missing [get_full_name $pin] -"
            continue
        }
        dict incr counts $kind
        puts $report [format "%s %s %s %.3f" $clock $kind [get_full_name $pin] [expr {($early + $late) / 2}]]
    }
    puts "clock arrival: $clock has [dict get $counts flop] flops, [dict get $counts macro] macros,\
        [dict get $counts missing] pins without an arrival"
}
close $report
puts "clock arrival: written to $report_file"
