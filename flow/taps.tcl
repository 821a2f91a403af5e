# Bhola-ACQ tap cells
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage 4_power_grid
set block [ord::get_db_block]

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Give a tap to every row piece that tapcell left without one, as happens beside macros
set taps_by_y [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend taps_by_y $y $x
    }
}
set tap_cell [[ord::get_db] findMaster $tap_master]
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    if {[dict exists $taps_by_y [$box yMin]]} {
        foreach x [dict get $taps_by_y [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1; break }
        }
    }
    if {!$covered && [$box dx] >= [$tap_cell getWidth]} {
        set tap [odb::dbInst_create $block $tap_cell TAP_row_[incr added]]
        $tap setOrient [$row getOrient]
        $tap setLocation [$box xMin] [$box yMin]
        $tap setPlacementStatus LOCKED
    }
}
puts "taps: [llength [$block getRows]] row pieces, $added given a tap here"

global_connect
save_stage 5_taps
