# Bhola-ACQ floorplan
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $netlist
link_design $design
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Take the frozen outline, which must be whole sites and rows
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sites [expr {round($core_width * $dbu) / [$site getWidth]}]
set rows [expr {round($core_height * $dbu) / [$site getHeight]}]
if {$sites * [$site getWidth] != round($core_width * $dbu) || $rows * [$site getHeight] != round($core_height * $dbu)} {
    error "floorplan: core $core_width x $core_height um is not whole sites and rows"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Report the utilization that the outline gives this netlist
lassign [instance_areas $block] cell_area macro_area
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows of %d sites), utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $rows $sites [expr {100 * $utilization}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Record the sizing for the floorplan check
set report [open $reports_dir/floorplan.txt w]
puts $report "cell_area_um2 $cell_area"
puts $report "macro_area_um2 $macro_area"
puts $report "core_width_um $core_width"
puts $report "core_height_um $core_height"
puts $report "die_width_um $die_width"
puts $report "die_height_um $die_height"
puts $report "utilization $utilization"
close $report

save_stage 1_floorplan
