# Bhola-ACQ macro placement
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

# Find the memories by master
set code_memory {}
set corner_turn {}
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} {
        lappend code_memory $inst
    } elseif {$master eq "fakeram_256x128"} {
        if {[string match -nocase *corner* [$inst getName]]} {
            lappend corner_turn $inst
        } else {
            lappend banks $inst
        }
    }
}
if {[llength $code_memory] != 1 || [llength $corner_turn] != 1 || [llength $banks] != 8} {
    error "expected 1 code memory, 1 corner-turn buffer and 8 epoch banks, found\
        [llength $code_memory], [llength $corner_turn] and [llength $banks]"
}

# Order the banks by the last index in their names
set indexed {}
foreach bank $banks {
    if {![regexp {(\d+)\D*$} [$bank getName] -> index]} {
        error "no bank index in [$bank getName]"
    }
    lappend indexed [list $index $bank]
}
set banks [lmap pair [lsort -integer -index 0 $indexed] {lindex $pair 1}]

# Snap x to the site grid and y to the M4 track pitch, so macro pins land on tracks
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set m4_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
proc snap {value grid origin} {
    expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}
}

# Share the spare width of the south row among five channels
set bank_master [[lindex $banks 0] getMaster]
set macro_width [expr {double([$bank_master getWidth]) / $dbu}]
set macro_height [expr {double([$bank_master getHeight]) / $dbu}]
set channel [snap [expr {($core_urx - $core_llx - 9 * $macro_width) / 5}] $site_width 0]
if {$channel < $macro_channel_min} {
    error "channels of [format %.2f $channel] um are under $macro_channel_min um"
}
puts [format "macros: channels of %.2f um beside macros %.2f x %.2f um" $channel $macro_width $macro_height]

# Place the corner-turn buffer with its pins facing the west channel
set row_y [snap $core_lly $m4_pitch 0]
set x [snap [expr {$core_llx + $channel}] $site_width $core_llx]
place_macro -macro_name [[lindex $corner_turn 0] getName] -location [list $x $row_y] -orientation R0
set x [expr {$x + $macro_width}]

# Place the banks in mirrored pairs around their channels
foreach {west east} $banks {
    place_macro -macro_name [$west getName] -location [list $x $row_y] -orientation MY
    set x [snap [expr {$x + $macro_width + $channel}] $site_width $core_llx]
    place_macro -macro_name [$east getName] -location [list $x $row_y] -orientation R0
    set x [expr {$x + $macro_width}]
}

# Place the code memory in the north-west corner, pins facing east
set code_master [[lindex $code_memory 0] getMaster]
set code_height [expr {double([$code_master getHeight]) / $dbu}]
set code_y [snap [expr {$core_ury - $code_height}] $m4_pitch 0]
place_macro -macro_name [[lindex $code_memory 0] getName] -location [list $core_llx $code_y] -orientation MY

# Fix the macros and keep rows clear of them
foreach inst [concat $code_memory $corner_turn $banks] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-40s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

save_stage 2_macros
