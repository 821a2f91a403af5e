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

# Result port on the east edge, above the macro row
set result_pins [port_names $result_ports]
set east_low [expr {$row_top + $macro_halo_y}]
set east_high [expr {$die_height - $pin_corner_keepout}]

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

puts [format "pins: %d west, %d east, %d north" [llength $sample_pins] [llength $result_pins] [llength $north_pins]]

# Put every pin where release 1.1 has it, because chip integration keeps that abstract.
# The table is written from the 1.1 DEF by scripts/frozen_pins.py.
source [file join [file dirname [info script]] pins_1_1.tcl]

# Check each pin against the region of its side
set misplaced 0
foreach {names side low high} [list $sample_pins left $west_low $west_high $result_pins right $east_low $east_high \
        $north_pins top $north_low $north_high] {
    foreach name $names {
        set bterm [$block findBTerm $name]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        switch $side {
            left { set inside [expr {[$box xMin] == 0 && $y >= $low && $y <= $high}] }
            right { set inside [expr {[$box xMax] == [$die xMax] && $y >= $low && $y <= $high}] }
            top { set inside [expr {[$box yMax] == [$die yMax] && $x >= $low && $x <= $high}] }
        }
        if {!$inside} {
            puts "pins: $name at ($x, $y) is outside its $side region"
            incr misplaced
        }
    }
}
if {$misplaced} {
    error "pins: $misplaced pins outside their regions"
}

save_stage 3_pins
