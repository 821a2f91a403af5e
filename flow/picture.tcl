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
save_image -width 1200 {*}$hidden $reports_dir/$picture_stage.png
