# Bhola-ACQ layout picture
source [file join [file dirname [info script]] settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}
# Draw the placed layout unless another stage's DEF is named
set picture_stage placed
if {[info exists ::env(PICTURE_STAGE)]} {
    set picture_stage $::env(PICTURE_STAGE)
}
read_def $results_dir/$picture_stage.def

# Hide the supply nets, which cover the cells
set hidden {}
foreach kind {Power Ground} {
    lappend hidden -display_option [list Nets/$kind false]
}
# Draw the die with a margin for the pins, at a scale that the island marks are drawn in afterwards
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_block] getDbUnitsPerMicron]
set margin 4.0
set area [list [expr {[$die xMin] / double($microns) - $margin}] [expr {[$die yMin] / double($microns) - $margin}] \
    [expr {[$die xMax] / double($microns) + $margin}] [expr {[$die yMax] / double($microns) + $margin}]]
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / 1200.0}]
save_image -area $area -resolution $resolution {*}$hidden $reports_dir/$picture_stage.png
set scale [open $reports_dir/$picture_stage.scale w]
puts $scale "$area $resolution"
close $scale
