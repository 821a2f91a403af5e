# Bhola-ACQ placed timing and area report
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage 10_detail_place
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Slow-corner setup with ideal clocks, OCV and uncertainty from the constraints
set timing [open $reports_dir/placed_timing.txt w]
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
}
puts $timing $paths
close $timing

# Port paths from and to the registers of the sample and result ports
set ports [open $reports_dir/placed_ports.txt w]
foreach port {smp_ready res_valid} {
    with_output_to_variable paths {
        report_checks -path_delay max -from [all_registers -clock_pins] -to [get_ports $port] -digits 1
    }
    puts $ports $paths
}
foreach port {smp_valid res_ready} {
    with_output_to_variable paths {
        report_checks -path_delay max -from [get_ports $port] -digits 1
    }
    puts $ports $paths
}
close $ports

# Count SLVT cells against the 35% limit
set slvt 0

# Count placed cells as sign-off does, without taps, fill and decap
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $reports_dir/placed_summary.txt w]
foreach {key value} [list \
    die_width_um [expr {double([$die dx]) / $dbu}] \
    die_height_um [expr {double([$die dy]) / $dbu}] \
    core_width_um [expr {double([$core dx]) / $dbu}] \
    core_height_um [expr {double([$core dy]) / $dbu}] \
    core_area_um2 $core_area \
    placed_cells $cells \
    cell_area_um2 $cell_area \
    tap_area_um2 $tap_area \
    macro_area_um2 $macro_area \
    utilization_pct [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] \
    slvt_cells_pct [expr {100.0 * $slvt / $cells}] \
    setup_wns_ps [worst_slack -max] \
    setup_tns_ps [total_negative_slack -max]] {
    puts $summary [format "%-16s %.3f" $key $value]
    puts [format "report: %-16s %.3f" $key $value]
}
close $summary
