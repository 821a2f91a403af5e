# Paths behind the view arcs
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow handoff_common.tcl]

set process [dict get [list slow $slow_corner_lib fast $fast_corner_lib] $::env(TRACE_CORNER)]
set report_options {-format full_clock_expanded -fields {slew cap input_pin fanout} -digits 2 -no_line_splits}
set traced {}

# Open the routed block with the view's constraints, as the view session does
open_routed_block $process
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]

# Drive the reset inputs with the slew of the views' last table row, where asked
if {$::env(TRACE_INPUT_SLEW) ne ""} {
    set_input_transition $::env(TRACE_INPUT_SLEW) [get_ports {presetn rst_n}]
    puts "trace: presetn and rst_n driven with a $::env(TRACE_INPUT_SLEW) ps slew"
}

# Print the worst path that the arguments select, between markers, and keep its ends for the pass without derates
proc trace {name args} {
    global report_options traced
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        puts "trace: $name has no path"
        return
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend traced $name $start $end
    puts "trace: begin $name"
    report_checks -path_delay max -from [start_of $start] -to [end_of $end] {*}$report_options
    puts "trace: end $name"
}

# Start a path at the register of an output pin, or at a port
proc start_of {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins]} { return [get_cells -of_objects $pins] }
    return [get_ports $name]
}

proc end_of {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins]} { return $pins }
    return [get_ports $name]
}

# Trace a path between two named registers, where this layout has both
proc trace_named {name start end} {
    set from [get_cells -quiet $start]
    set to [get_cells -quiet $end]
    if {![llength $from] || ![llength $to]} {
        puts "trace: $name has no register $start or $end"
        return
    }
    trace $name -from $from -to $to
}

# Reset to the ready output
trace presetn_pready -from [get_ports presetn] -to [get_ports apb_pready]

# Worst pclk register path, which the view's minimum period follows
with_output_to_variable period { report_clock_min_period -clocks pclk }
puts "trace: [lindex [split [string trim $period] \n] 0]"
set pclk_registers [all_registers -clock pclk -clock_pins]
trace pclk_period -from $pclk_registers -to [all_registers -rise_clock pclk -data_pins] -path_group pclk

# Paths that set the minimum period in other modes or releases
foreach {name start end} $::env(TRACE_REGISTER_PATHS) {
    trace_named $name $start $end
}

# Time rst_n as an input of each clock, because the view's setup arcs count from the clock pin, and leave its
# recovery checks out, which have arcs of their own
unset_path_exceptions -from [get_ports rst_n]
foreach clock {clk pclk} {
    set_input_delay 0 -clock $clock [get_ports rst_n]
    trace rst_n_$clock -from [get_ports rst_n] -to [all_registers -rise_clock $clock -data_pins] -path_group $clock
    foreach {name end} [dict get $::env(TRACE_RESET_ENDS) $clock] {
        set to [get_cells -quiet $end]
        if {![llength $to]} {
            puts "trace: $name has no register $end"
            continue
        }
        trace $name -from [get_ports rst_n] -to $to -path_group $clock
    }
}

# Time the same paths without derates, to split off their share
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
foreach {name start end} $traced {
    if {[string match rst_n_pclk* $name]} {
        set_input_delay 0 -clock pclk [get_ports rst_n]
    } elseif {[string match rst_n_* $name]} {
        set_input_delay 0 -clock clk [get_ports rst_n]
    }
    puts "trace: begin $name without derates"
    report_checks -path_delay max -from [start_of $start] -to [end_of $end] {*}$report_options
    puts "trace: end $name without derates"
}
