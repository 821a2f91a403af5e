# Bhola-ACQ timing ECO
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_corner_stage 13_detail_route
add_shift_mode
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
set block [ord::get_db_block]

# Time on sign-off's parasitics, each scene with the file of its corner
# The flow's own extraction reads more wire capacitance than sign-off's and overstates hold slack by up to 4 ps.
set signoff_parasitics $::env(ECO_PARASITICS)
foreach {scene corner} {slow SS fast FF shift_slow SS shift_fast FF} {
    read_spef -corner $scene $signoff_parasitics/$corner.spef
}
read_port_budgets
report_scenes "eco: sign-off parasitics"

# Note every cell's master and every net's pins
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    return [lsort $pins]
}

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# Repair slew, capacitance, setup and hold
remove_fillers
global_route -start_incremental
set cells_before [llength [$block getInsts]]

# Shrink the hold delay cells on late paths where every hold check keeps its margin
# The clock step repairs hold on estimated clock wires. On the sample inputs, whose budgets count from the
# mean clock arrival with 5% OCV on the whole latency, it put in about 49 ps at FF where sign-off's
# parasitics ask for about 35, and those paths then end lowest at SS. Each cell steps down one delay
# cell at a time and is taken out last; a step that leaves any hold check under the margin is undone.
set trimmed 0
set removed {}
set delay_steps [lreverse $hold_delay_cells]
foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $trim_setup_below \
        -group_path_count 10000 -endpoint_path_count 1] {
    set path_removal 0
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || [get_property $pin direction] ne "output"} continue
        set step [lsearch -exact $delay_steps [get_property $inst ref_name]]
        if {$step < 0} continue
        set cell [get_cells [get_full_name $inst]]
        while {$step < [llength $delay_steps] - 1} {
            replace_cell $cell [lindex [get_lib_cells */[lindex $delay_steps $step+1]] 0]
            if {[get_property $pin slack_min] < $eco_hold_margin} {
                replace_cell $cell [lindex [get_lib_cells */[lindex $delay_steps $step]] 0]
                break
            }
            incr step
            incr trimmed
        }
        # Take out at most one smallest cell a path, where its delay leaves hold over the margin
        if {!$path_removal && $step == [llength $delay_steps] - 1
                && [get_property $pin slack_min] - $trim_removal_delay > $eco_hold_margin} {
            lappend removed [get_full_name $inst]
            set path_removal 1
        }
    }
}
set removed [lsort -unique $removed]
if {[llength $removed]} {
    remove_buffers {*}$removed
}
puts "eco: [format %d $trimmed] steps down and [llength $removed] removals of hold delay cells on paths under\
    [format %.0f $trim_setup_below] ps at SS"
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_hold_options]
set_dont_use $hold_delay_cells
puts "eco: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Instances on the late paths that end under their scene's margin
proc late_instances {margins} {
    set found {}
    dict for {scene margin} $margins {
        foreach path_end [find_timing_paths -path_delay max -scenes $scene -slack_max $margin \
                -group_path_count 100000 -endpoint_path_count 1] {
            foreach pin [[$path_end path] pins] {
                set inst [$pin instance]
                if {$inst ne "NULL"} {
                    dict set found [get_full_name $inst] 1
                }
            }
        }
    }
    return [dict keys $found]
}

# Count SLVT cells and print leakage at SS by class
proc report_recovery {label} {
    global block
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    with_output_to_variable text { report_power -scene slow }
    set leakage {}
    foreach line [split $text \n] {
        if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
            lappend leakage [format "%s %.1f uW" [string tolower $group] [expr {$watts * 1e6}]]
        }
    }
    puts [format "%s: %d SLVT of %d cells (%.1f%%), leakage at SS %s" $label $slvt $cells \
        [expr {100.0 * $slvt / $cells}] [join $leakage ", "]]
}

# Swap SLVT cells to LVT where their paths keep the margin, most slack first
# A swap is kept only if the slack through the cell stays over the slow margin. Cells on paths under
# the other scenes' margins, the clock network and the cells held by the clock step are left alone.
report_recovery "eco: before recovery"
set slow_margin [dict get $recovery_setup_margin slow]
set protected {}
foreach name [late_instances [dict remove $recovery_setup_margin slow]] {
    dict set protected $name 1
}
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_SL $master] || [$inst isDoNotTouch] || [string match $spare_prefix* [$inst getName]]} continue
    set clock_net 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock_net 1 }
    }
    set cell [get_cells [$inst getName]]
    if {$clock_net || [dict exists $protected [get_full_name $cell]]} continue
    set out [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    if {$out eq ""} continue
    set slack [get_property $out slack_max]
    if {$slack > $slow_margin} {
        lappend candidates [list $slack $cell $master $out]
    }
}
set swapped {}
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack cell master out
    replace_cell $cell [lindex [get_lib_cells */[vt_twin $master L]] 0]
    if {[get_property $out slack_max] < $slow_margin} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
    } else {
        dict set swapped [get_full_name $cell] $master
    }
}

# Take back the swaps on any path that still ends under a margin
set taken_back 0
while {1} {
    set back 0
    foreach name [late_instances $recovery_setup_margin] {
        if {[dict exists $swapped $name]} {
            replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $swapped $name]] 0]
            dict unset swapped $name
            incr back
        }
    }
    if {!$back} break
    incr taken_back $back
}
puts "eco: [llength $candidates] SLVT cells with slack over [format %.0f $slow_margin] ps,\
    [dict size $swapped] swapped to LVT, $taken_back taken back, [dict size $protected] cells protected"
report_recovery "eco: after recovery"
report_scenes "eco: after recovery"

# Legalize only new and resized cells
# A swap between flavors keeps the footprint, so that cell stays where it is and its wires stay.
set locked {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $name] && [vt_twin [dict get $masters $name] L] eq [vt_twin $master L]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] new or resized cells, [llength $locked] cells locked"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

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
puts "eco: [dict size $touched] nets to route again"

# Route the touched nets again
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1

# Extract the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/eco.spef

# Time the nets routed again on the new extraction and the others still on sign-off's, so that the figures stay comparable with sign-off's.
if {[dict size $touched]} {
    write_spef -nets [dict keys $touched] $reports_dir/eco_touched.spef
    foreach scene {slow fast shift_slow shift_fast} {
        read_spef -corner $scene $reports_dir/eco_touched.spef
    }
}
report_scenes "eco: routed"

# Check antennas
set antennas [check_antennas -report_file $reports_dir/eco_antenna.rpt]
puts "eco: $antennas antenna violations"

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement

# Time the filled layout
set timing [open $reports_dir/eco_timing.txt w]
with_output_to_variable paths {
    report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $timing $paths
close $timing
report_scenes eco
report_sram_gates eco

save_stage 14_eco
write_def $results_dir/eco.def
write_verilog -remove_cells $filler_cells $results_dir/eco.v

# Stop on a miss that the ECO left, after writing the results for a look
set setup_slack [worst_slack -max -scene slow]
set hold_slack [tcl::mathfunc::min {*}[lmap scene {slow fast shift_slow shift_fast} { worst_slack -min -scene $scene }]]
if {$setup_slack < 0 || $hold_slack < 0} {
    error [format "the ECO leaves setup at %.1f ps and hold at %.1f ps" $setup_slack $hold_slack]
}
