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

# Create the spare islands, inputs tied to their own ties and outputs open
# They are made here so that the utilization below counts them. The taps stage places and fixes them.
set island_count [expr {$spare_band_columns * $spare_band_rows + $spare_channels * $spare_channel_islands}]
for {set island 0} {$island < $island_count} {incr island} {
    set prefix [format "%s%02d_" $spare_prefix $island]
    set high [odb::dbNet_create $block ${prefix}high]
    set low [odb::dbNet_create $block ${prefix}low]
    foreach row $spare_rows {
        foreach {name cell} $row {
            set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_flavor]
            if {$master eq "NULL"} { error "floorplan: no spare cell $cell" }
            set inst [odb::dbInst_create $block $master $prefix$name]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    if {$cell eq "TIEHIx1"} { $iterm connect $high }
                    if {$cell eq "TIELOx1"} { $iterm connect $low }
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect [expr {$cell in $spare_high_masters ? $high : $low}]
                }
            }
            # Keep the flops free of dont_touch, which stops the clock tree step
            if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
        }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
}
puts "floorplan: $island_count spare islands created"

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
