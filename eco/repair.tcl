# Bhola-ACQ 1.1 timing repair
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set eco_results $::env(ECO_RESULTS)
set eco_reports $::env(ECO_REPORTS)

set ::clock_tree_built 1
read_corner_libraries
read_db $eco_results/15_edit.odb
read_sdc -mode func $sdc_file
source $platform_dir/setRC.tcl
add_shift_mode
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
set block [ord::get_db_block]

# Time on sign-off's parasitics of the edited layout
set signoff_parasitics $::env(ECO_EDIT_PARASITICS)
foreach {scene corner} {slow SS fast FF shift_slow SS shift_fast FF} {
    read_spef -corner $scene $signoff_parasitics/$corner.spef
}
report_scenes "repair: edited"

# Note every cell of the edited layout and every net's pins
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    return [lsort $pins]
}

remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# Keep the 1.0 cells as they are
# Only the cells that the edit added may be sized. Repair may add buffers
# anywhere, and removes none.
set edit_cells [split [string trim [read [open $eco_reports/edit_cells.txt]]] \n]
set edit_names [dict create]
foreach name $edit_cells {
    dict set edit_names $name 1
}
set kept {}
foreach inst [$block getInsts] {
    if {![dict exists $edit_names [$inst getName]]} {
        lappend kept [$inst getName]
    }
}
set_dont_touch [get_cells $kept]
puts "repair: [llength $kept] cells of 1.0 kept, [dict size $edit_names] cells of the edit free to size"

# Repair slew, capacitance, setup and hold
global_route -start_incremental
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal {*}[tool_hold_options]
set_dont_use $hold_delay_cells
puts "repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
unset_dont_touch [get_cells $kept]

# Legalize only new and resized cells
set locked {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
puts "repair: [llength $changed] new or resized cells, [llength $locked] cells locked"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Check that no 1.0 cell moved, changed or went away
set moved 0
foreach name $kept {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_cells $name]} {
        puts "repair: 1.0 cell $name moved or changed"
        incr moved
    }
}
if {$moved} { error "repair: $moved cells of the 1.0 layout moved or changed" }

# Find the nets whose pins changed or moved
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
puts "repair: [dict size $touched] nets to route again"

# Route the touched nets again
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $eco_reports/repair_drc.rpt -verbose 1

# Extract the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_results/final.spef

# Time the nets routed again on the new extraction and the others still on sign-off's
if {[dict size $touched]} {
    write_spef -nets [dict keys $touched] $eco_reports/repair_touched.spef
    foreach scene {slow fast shift_slow shift_fast} {
        read_spef -corner $scene $eco_reports/repair_touched.spef
    }
}
report_scenes "repair: routed"

# Check antennas
set antennas [check_antennas -report_file $eco_reports/repair_antenna.rpt]
puts "repair: $antennas antenna violations"

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement

# Time the filled layout
set timing [open $eco_reports/repair_timing.txt w]
with_output_to_variable paths {
    report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $timing $paths
close $timing
report_scenes repair
report_tree repair

write_db $eco_results/16_repair.odb
write_def $eco_results/final.def
write_verilog -remove_cells $filler_cells $eco_results/final.v

# Stop on a miss that the repair left, after writing the results for a look
set setup_slack [worst_slack -max -scene slow]
set hold_slack [tcl::mathfunc::min {*}[lmap scene {slow fast shift_slow shift_fast} { worst_slack -min -scene $scene }]]
if {$setup_slack < 0 || $hold_slack < 0} {
    error [format "the repair leaves setup at %.1f ps and hold at %.1f ps" $setup_slack $hold_slack]
}
