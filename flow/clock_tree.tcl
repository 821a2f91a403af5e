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

# Buffer the scan inputs that buffer_ports leaves out
# A scan input that meets its first flop directly passes only where hold repair happens to put a delay cell on it.
set scan_buffers 0
foreach port [get_ports scan_in*] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
    }
    if {$direct} {
        insert_buffer -buffer_cell $scan_input_buffer -net [$net getName] -buffer_name scan_input -net_name scan_input
        incr scan_buffers
    }
}
puts "clock_tree: $scan_buffers scan inputs buffered"

# Place each port buffer at its pin
# The buffer insertion can leave a port buffer tens of microns inside the block. The wire to the pin then
# shows in the views as pin capacitance and slower output edges, so each buffer goes to the core edge
# beside its pin and the legalization below finds it a site there.
set core [$block getCoreArea]
set pin_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    lappend pin_buffers $inst
}
puts "clock_tree: [llength $pin_buffers] port buffers placed at their pins"

# Size the port buffers for the port load
# The buffer at each port drives the 10 fF load of the port entry, or the logic behind an input. The
# sample and result ports, with 73% and 51% of the period outside the block, get SLVT; the others LVT.
# Buffers that repair put between an output's logic and its port buffer, and the reset gates of the
# handshake outputs, take the port's flavor. After the clock step's repairs they are held, so that
# later repairs and the power recovery neither shrink nor swap them and the views keep these arcs.
proc port_cells {} {
    global block port_buffer_cell port_buffer_flavor fast_port_patterns reset_gated_outputs port_buffer_sizes
    set cells {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        if {$net eq "NULL" || [lsearch -exact {clk pclk} $name] >= 0} continue
        set flavor $port_buffer_flavor
        foreach pattern $fast_port_patterns {
            if {[string match $pattern $name]} { set flavor SL }
        }
        set sized ${port_buffer_cell}_ASAP7_75t_$flavor
        if {[dict exists $port_buffer_sizes $name]} {
            set sized [dict get $port_buffer_sizes $name]_ASAP7_75t_$flavor
        }
        if {[$bterm getIoType] eq "OUTPUT"} {
            set driver [$net getFirstOutput]
            while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set inst [$driver getInst]
                lappend cells $inst $flavor $sized
                set sized ""
                set driver [[[$inst findITerm A] getNet] getFirstOutput]
            }
            if {[lsearch -exact $reset_gated_outputs $name] >= 0} {
                if {$driver eq "NULL"} {
                    error "clock_tree: no reset gate found ahead of the buffers of $name"
                }
                lappend cells [$driver getInst] SL ""
            }
        } else {
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                lappend cells [[lindex $loads 0] getInst] $flavor $sized
            }
        }
    }
    return $cells
}

proc drive_strength {master} {
    if {[regexp {x(\d+)} [lindex [split $master _] 0] -> drive]} { return $drive }
    return 0
}

# Give each port cell at least its sized drive and the port's flavor, and hold it if asked
proc size_port_cells {hold} {
    set count 0
    foreach {inst flavor sized} [port_cells] {
        if {[$inst isDoNotTouch]} continue
        set master [[$inst getMaster] getName]
        if {$sized ne "" && [drive_strength $master] < [drive_strength $sized]} {
            set master $sized
        }
        set master [vt_twin $master $flavor]
        if {$master ne [[$inst getMaster] getName]} {
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
        }
        if {$hold} { $inst setDoNotTouch 1 }
        incr count
    }
    return $count
}

puts "clock_tree: [size_port_cells 0] port buffers and reset gates sized"

# Take the SRAM clock gates off the clock
# Each SRAM is clocked through a gate of its own. The gate's clock pin, not the SRAM's, leaves the
# clock, so the builder neither balances the SRAM nor bypasses the gate.
set dbu [$block getDbUnitsPerMicron]
set sram_gates {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} continue
    set name [$inst getName]
    set gated_net [[$inst findITerm $sram_clock_pin] getNet]
    set driver [$gated_net getFirstOutput]
    if {$driver eq "NULL" || [llength [$gated_net getITerms]] != 2} {
        error "clock_tree: $name is not clocked by a gate of its own"
    }
    set gate [$driver getInst]
    if {![get_property [get_lib_cells -of_objects [get_cells [$gate getName]]] is_clock_gate]} {
        error "clock_tree: $name is clocked by [$gate getName], which is no clock gate"
    }
    lappend sram_gates $inst $gate
}

# Size each gate for the SRAM's clock pin and move it beside that pin
foreach {sram gate} $sram_gates {
    replace_cell [get_cells [$gate getName]] [lindex [get_lib_cells */$sram_gate_cell] 0]
    set box [$sram getBBox]
    lassign [[$sram findITerm $sram_clock_pin] getAvgXY] ok pin_x pin_y
    set width [[$gate getMaster] getWidth]
    set halo [expr {round($macro_halo_x * $dbu)}]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $halo - $width}]
    } else {
        set x [expr {[$box xMax] + $halo}]
    }
    $gate setLocation $x [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
    $gate setPlacementStatus PLACED
    [$gate findITerm $sram_gate_clock_pin] disconnect
}
puts "clock_tree: [expr {[llength $sram_gates] / 2}] SRAM clock gates taken off the clock and sized to $sram_gate_cell"

# Legalize the gates and port buffers where they stand and hold them there, because repair moves cells towards
# their loads. Setup repair once took result port buffers up to 43 um from their pins.
detailed_placement
foreach {sram gate} $sram_gates {
    $gate setPlacementStatus FIRM
}
foreach inst $pin_buffers {
    $inst setPlacementStatus FIRM
}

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
report_tree unhung

# Hang each SRAM gate on the register tree, so that the SRAM leads the flops around it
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

# Tree nets ordered by how near their arrival, plus the delay of tap, wire and gate, comes to the target.
# Distance counts 0.2 ps a micron, because the wire from the tap toggles every cycle and slows the gate's clock.
proc ranked_tree_nets {tree_nets pin_x pin_y target added} {
    global dbu
    set ranked {}
    foreach {net driver} $tree_nets {
        lassign [$driver getLocation] x y
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        set arrival [clock_arrival [get_pins [$driver getName]/Y] slow]
        if {$arrival eq ""} continue
        lappend ranked [list [expr {abs($arrival + $added - $target) + 0.2 * $distance}] $net $arrival]
    }
    return [lsort -real -index 0 $ranked]
}

# Put a cell beside the driver of a net
proc place_at_driver {inst net} {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    $inst setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
}

set unhung_sinks {}
set sram_taps {}
foreach {sram gate} $sram_gates {
    set name [$sram getName]
    set sram_pin [get_pins $name/$sram_clock_pin]
    set gate_clock [$gate findITerm $sram_gate_clock_pin]
    lassign [[$sram findITerm $sram_clock_pin] getAvgXY] ok pin_x pin_y
    lassign [neighbour_latency $pin_x $pin_y slow] neighbours count
    set target [expr {$neighbours - $sram_clock_lead}]

    # Feed the gate through a buffer of its own, placed at the tap, so that the wire to the gate loads
    # the buffer and not the tree net. Measure buffer, wire and gate on the net ranked first with a guess of 60 ps.
    set first [lindex [ranked_tree_nets $tree_nets $pin_x $pin_y $target 60.0] 0]
    $gate_clock connect [lindex $first 1]
    insert_buffer -buffer_cell $sram_tap_buffer -load_pins [get_pins [$gate getName]/$sram_gate_clock_pin] \
        -buffer_name sram_tap -net_name sram_tap
    set tap [[[$gate_clock getNet] getFirstOutput] getInst]
    foreach iterm [$tap getITerms] {
        if {[$iterm isInputSignal]} { set tap_input $iterm }
    }
    place_at_driver $tap [lindex $first 1]
    estimate_parasitics -placement
    set added [expr {[clock_arrival $sram_pin slow] - [lindex $first 2]}]
    $tap_input disconnect
    estimate_parasitics -placement

    # Note when each candidate net reached one of its own sinks before any gate joined it
    set candidates [lrange [ranked_tree_nets $tree_nets $pin_x $pin_y $target $added] 0 [expr {$sram_tries - 1}]]
    foreach candidate $candidates {
        set net [lindex $candidate 1]
        if {[dict exists $unhung_sinks [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set sink [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                dict set unhung_sinks [$net getName] [list $sink [clock_arrival $sink slow]]
                break
            }
        }
    }

    # Try the nets that the measured delay ranks first, and keep the one whose lead comes nearest the aim.
    # The delay that the tap adds to the net's own sinks counts against it, because it moves their flops
    # away from the rest of the tree, and so does a gate clock slew over the tree's limit.
    set best ""
    set best_error 1e9
    foreach candidate $candidates {
        set net [lindex $candidate 1]
        place_at_driver $tap $net
        $tap_input connect $net
        estimate_parasitics -placement
        lassign [dict get $unhung_sinks [$net getName]] sink before
        set shift [expr {[clock_arrival $sink slow] - $before}]
        set slew [get_property [get_pins [$gate getName]/$sram_gate_clock_pin] slew_max]
        set error [expr {abs([clock_arrival $sram_pin slow] - $target) + $shift + 10.0 * max(0.0, $slew - $cts_max_slew)}]
        if {$error < $best_error} {
            set best_error $error
            set best $net
            set best_shift $shift
        }
        $tap_input disconnect
    }
    place_at_driver $tap $best
    $tap_input connect $best
    estimate_parasitics -placement
    $tap setDoNotTouch 1
    lappend sram_taps $tap

    # Keep the gate as placed and sized, because later repairs may otherwise change it.
    $gate setDoNotTouch 1
    set reached [clock_arrival $sram_pin slow]
    puts [format "clock_tree: %s gate %s through %s on %s, %d flops near at %.1f ps, SRAM at %.1f ps, lead %.1f ps, net %.1f ps later" \
        $name [$gate getName] [$tap getName] [$best getName] $count $neighbours $reached [expr {$neighbours - $reached}] $best_shift]
}

# Legalize the tree and hold the SRAM taps beside their tree drivers
detailed_placement
foreach tap $sram_taps {
    $tap setPlacementStatus FIRM
}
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
puts "clock_tree: [size_port_cells 1] port buffers and reset gates held"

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
report_sram_gates clock_tree
puts "clock_tree: hold cells $hold_cells"

save_stage 11_clock_tree
