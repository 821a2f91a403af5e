# Bhola-ACQ clock tree
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 10_detail_place
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on M5, the layer they will take, not the platform's average of 51 ohm/um.
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement

# Buffer every port that switches, as sign-off asks
buffer_ports

# Take the SRAM clock pins off the clock
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $sram_clock_pin]
    lappend sram_pins $iterm
    $iterm disconnect
}
puts "clock_tree: [llength $sram_pins] SRAM clock pins taken off"

# Build the trees
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_slew $cts_max_slew \
    {*}[tool_cts_options $cts_max_skew]

# Give a clock that the builder left unbuffered a root buffer, as it may do for ten registers or fewer.
foreach clock {clk pclk} {
    set net [$block findNet $clock]
    set tree 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr tree }
    }
    if {!$tree} {
        puts "clock_tree: $clock has no tree, inserting a root buffer"
        insert_buffer -buffer_cell $cts_root_buffer -net $clock -buffer_name ${clock}_root -net_name ${clock}_root
    }
}
estimate_parasitics -placement

# Hang each SRAM on the register tree ahead of the flops around it
proc slow_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

set dbu [$block getDbUnitsPerMicron]
set tree_nets {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        lappend pending $out
        lappend tree_nets $out $inst
    }
}
puts "clock_tree: [expr {[llength $tree_nets] / 2}] ungated tree nets of clk"

# Tree nets ordered by how near their arrival, plus the delay of the SRAM's own buffer and wire, comes to the target.
# Distance counts 0.05 ps a micron, so that of two nets alike in time the nearer wins.
proc ranked_tree_nets {tree_nets pin_x pin_y target added} {
    global dbu
    set ranked {}
    foreach {net driver} $tree_nets {
        lassign [$driver getLocation] x y
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        set arrival [slow_arrival [get_pins [$driver getName]/Y]]
        if {$arrival eq ""} continue
        lappend ranked [list [expr {abs($arrival + $added - $target) + 0.05 * $distance}] $net $arrival]
    }
    return [lsort -real -index 0 $ranked]
}

foreach iterm $sram_pins {
    set sram [$iterm getInst]
    set name [$sram getName]
    set sram_pin [get_pins $name/$sram_clock_pin]
    lassign [$iterm getAvgXY] ok pin_x pin_y

    # Mean latency of the flops near the pin
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match {*DF*} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > $sram_neighbour_radius * $dbu} continue
        set latency [slow_arrival [get_pins [$inst getName]/CLK]]
        if {$latency eq ""} continue
        set sum [expr {$sum + $latency}]
        incr count
    }
    set neighbours [expr {$sum / $count}]
    set target [expr {$neighbours - $sram_clock_lead}]

    # Join the pin through a buffer of its own
    set first [lindex [ranked_tree_nets $tree_nets $pin_x $pin_y $target 30.0] 0]
    $iterm connect [lindex $first 1]
    insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins $sram_pin \
        -location [list [expr {double($pin_x) / $dbu - 2.0}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name sram_clock -net_name sram_clock
    estimate_parasitics -placement
    set added [expr {[slow_arrival $sram_pin] - [lindex $first 2]}]
    set buffer_input ""
    foreach load [[[[$iterm getNet] getFirstOutput] getInst] getITerms] {
        if {[$load isInputSignal]} { set buffer_input $load }
    }

    # Try the nets that the measured delay ranks first, and keep the one whose lead is nearest the aim.
    set best ""
    set best_error 1e9
    foreach candidate [lrange [ranked_tree_nets $tree_nets $pin_x $pin_y $target $added] 0 [expr {$sram_tries - 1}]] {
        set net [lindex $candidate 1]
        $buffer_input disconnect
        $buffer_input connect $net
        estimate_parasitics -placement
        set error [expr {abs([slow_arrival $sram_pin] - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best $net
        }
    }
    $buffer_input disconnect
    $buffer_input connect $best
    estimate_parasitics -placement
    set reached [slow_arrival $sram_pin]
    puts [format "clock_tree: %s on %s, %d flops near at %.1f ps, SRAM at %.1f ps, lead %.1f ps" \
        $name [$best getName] $count $neighbours $reached [expr {$neighbours - $reached}]]
}

# Legalize the tree
detailed_placement
estimate_parasitics -placement
report_tree built
report_clock_skew -digits 1

# Count budgets from the built tree
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
set_propagated_clock [all_clocks]

# Time the shift mode too, because mission mode holds the scan inputs constant and leaves their hold untimed.
add_shift_mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_scenes "clock_tree: after tree"

# Repair setup, then hold at a margin
repair_timing -setup -setup_margin $cts_setup_margin
set cells_before [llength [$block getInsts]]
# Free the delay cells for hold, which the platform bars with every other weak cell. The scan shift paths need thousands of delays.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin {*}[tool_hold_options]
set_dont_use $hold_delay_cells
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts "clock_tree: hold repair added $hold_cells cells"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Check the scan enable tree
set fanout 0
set buffers 0
set pending [list [$block findNet scan_en]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $fanout} { set fanout $loads }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            incr buffers
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
puts "clock_tree: scan_en tree has $buffers buffers, largest fanout $fanout"

# Report timing and the tree
report_tree final
report_clock_skew -digits 1
set timing [open $reports_dir/clock_tree_timing.txt w]
with_output_to_variable paths {
    report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1
    report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1
}
puts $timing $paths
close $timing
report_scenes clock_tree
puts "clock_tree: hold cells $hold_cells"

save_stage 11_clock_tree
