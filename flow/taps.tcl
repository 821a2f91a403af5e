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

# Find the south-row macros, their channels and the band above them
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set south {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        lappend south [list [$box xMin] [$box xMax] [$box yMax]]
    }
}
set south [lsort -integer -index 0 $south]
set south_top [tcl::mathfunc::max {*}[lmap macro $south { lindex $macro 2 }]]
set channels {}
set edge [$core xMin]
foreach macro [concat $south [list [list [$core xMax] [$core xMax] 0]]] {
    lassign $macro west east
    if {$west - $edge > 2 * $halo_x + round($macro_channel_min * $dbu / 2)} {
        lappend channels [expr {$edge + ($west - $edge) / 2}]
    }
    set edge [expr {max($edge, $east)}]
}
if {[llength $channels] != $spare_channels} {
    error "taps: [llength $channels] channels between the south-row macros, the floorplan made islands for $spare_channels"
}

# Take the island centres: a grid over the band, then a column on each channel's centre line
set centres {}
set band_bottom [expr {$south_top + $halo_y}]
set band_height [expr {[$core yMax] - $band_bottom}]
set band_width [expr {[$core xMax] - [$core xMin]}]
for {set row 0} {$row < $spare_band_rows} {incr row} {
    set y [expr {$band_bottom + ($row + 0.5) * $band_height / $spare_band_rows}]
    for {set column 0} {$column < $spare_band_columns} {incr column} {
        lappend centres [list [expr {[$core xMin] + ($column + 0.5) * $band_width / $spare_band_columns}] $y]
    }
}
set channel_depth [expr {$south_top - [$core yMin]}]
foreach x $channels {
    for {set island 0} {$island < $spare_channel_islands} {incr island} {
        lappend centres [list $x [expr {[$core yMin] + ($island + 0.5) * $channel_depth / $spare_channel_islands}]]
    }
}

# Note the sites that taps and endcaps hold, row by row
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set held [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    dict lappend held [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Orientation of the row piece that holds a span, or none if no piece holds it or a cell is in the way
proc free_span {y west east} {
    global held row_at
    if {![dict exists $row_at $y]} { return "" }
    set orient ""
    foreach piece [dict get $row_at $y] {
        lassign $piece row_west row_east row_orient
        if {$west >= $row_west && $east <= $row_east} { set orient $row_orient }
    }
    if {$orient eq "" || ![dict exists $held $y]} { return $orient }
    foreach span [dict get $held $y] {
        lassign $span held_west held_east
        if {$west < $held_east && $held_west < $east} { return "" }
    }
    return $orient
}

# Place each island as four rows of abutted cells around its centre
# Rows are cut at the macro halos. An island that meets a tap or a row end moves east, or else west, one site at a time.
set island_rows [llength $spare_rows]
set island_width 0
foreach row $spare_rows {
    set width 0
    foreach {name cell} $row {
        incr width [[[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_flavor] getWidth]
    }
    set island_width [expr {max($island_width, $width)}]
}
set placed_islands 0
foreach centre $centres {
    lassign $centre x y
    set prefix [format "%s%02d_" $spare_prefix $placed_islands]
    set first_row [expr {[$core yMin] + round(($y - [$core yMin]) / $row_height - $island_rows / 2.0) * $row_height}]
    set home [expr {[$core xMin] + round(($x - $island_width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
    set found 0
    for {set step 0} {$step < 400 && !$found} {incr step} {
        set west [expr {$home + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
        set east [expr {$west + $island_width}]
        set orients {}
        for {set offset 0} {$offset < $island_rows} {incr offset} {
            set orient [free_span [expr {$first_row + $offset * $row_height}] $west $east]
            if {$orient eq ""} break
            lappend orients $orient
        }
        set found [expr {[llength $orients] == $island_rows}]
    }
    if {!$found} { error "taps: no room for island $prefix near ([expr {$x / $dbu}], [expr {$y / $dbu}]) um" }
    set cell_y $first_row
    foreach row $spare_rows orient $orients {
        set cell_x $west
        foreach {name cell} $row {
            set inst [$block findInst $prefix$name]
            $inst setOrient $orient
            $inst setLocation $cell_x $cell_y
            $inst setPlacementStatus FIRM
            set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
        }
        set cell_y [expr {$cell_y + $row_height}]
    }
    puts [format "taps: island %s at (%.3f, %.3f) um" [string trimright $prefix _] \
        [expr {double($west) / $dbu}] [expr {double($first_row) / $dbu}]]
    incr placed_islands
}
set created [llength [lsearch -all [lmap inst [$block getInsts] { string match ${spare_prefix}*_tie_low [$inst getName] }] 1]]
if {$placed_islands != $created} {
    error "taps: $placed_islands island places for $created islands"
}

global_connect
save_stage 5_taps
