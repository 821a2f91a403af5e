# Bhola-ACQ pin placement
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage 2_macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Measure the macro row and the code memory
set row_top 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "fakeram_256x128"} {
        set row_top [expr {max($row_top, double([$box yMax]) / $dbu)}]
    } elseif {$master eq "fakeram_256x64"} {
        set code_bottom [expr {double([$box yMin]) / $dbu}]
        set code_right [expr {double([$box xMax]) / $dbu}]
    }
}

proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_full_name $port}
}

# Sample port on the west edge, between the macro row and the code memory
set sample_pins [port_names $sample_ports]
set west_low [expr {$row_top + $macro_halo_y}]
set west_high [expr {$code_bottom - $macro_halo_y}]
set_io_pin_constraint -pin_names $sample_pins -region left:$west_low-$west_high

# Result port on the east edge, above the macro row
set result_pins [port_names $result_ports]
set east_low [expr {$row_top + $macro_halo_y}]
set east_high [expr {$die_height - $pin_corner_keepout}]
set_io_pin_constraint -pin_names $result_pins -region right:$east_low-$east_high

# Every other port on the north edge, east of the code memory
set north_pins {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $sample_pins && $name ni $result_pins} {
        lappend north_pins $name
    }
}
set north_low [expr {$code_right + $macro_halo_x}]
set north_high [expr {$die_width - $pin_corner_keepout}]
set_io_pin_constraint -pin_names $north_pins -region top:$north_low-$north_high

puts [format "pins: %d west, %d east, %d north" [llength $sample_pins] [llength $result_pins] [llength $north_pins]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_corner_keepout -min_distance 2 -min_distance_in_tracks

save_stage 3_pins
