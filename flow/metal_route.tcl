# Bhola-ACQ metal-only change, routing
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] metal_common.tcl]

set started [clock seconds]
set metal_dir $::env(METAL_DIR)

# Open the patched layout in a scratch session
# The router moves the wires beside those it routes, clock trunks too, whatever their wire type, and FIXED
# wires stall it. So every net that the patch left alone is held here as a special net, and only the touched
# nets are routed. The session reads the DEF, because holding nets this way crashes one opened from the database.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $metal_dir/patched.def
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

# Read the nets that the patch touched
set touched {}
set input [open $metal_dir/touched.txt]
foreach name [split [string trim [read $input]] \n] {
    dict set touched $name 1
}
close $input

# Hold every untouched net, its wire as special wires
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set routed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $touched [$net getName]]} {
        if {[$net getWire] ne "NULL"} { error "metal route: touched net [$net getName] still has its wire" }
        lappend routed $net
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "metal route: $held nets held, [llength $routed] nets to route"

# Route the touched nets on the flow's layers
# Antenna violations must be mended in metal alone, because a diode or repeater would be a new cell in the base layers.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
global_route -verbose
detailed_route -output_drc $metal_dir/route_drc.rpt -verbose 1 {*}[tool_metal_route_options]
set antennas [check_antennas -report_file $metal_dir/route_antenna.rpt]

# Check that the router added no cell and left no touched net open
if {[llength [$block getInsts]] != $cells} {
    error "metal route: the router added [expr {[llength [$block getInsts]] - $cells}] cells"
}
set unrouted {}
foreach net $routed {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} { error "metal route: [llength $unrouted] nets have no wire: [join $unrouted]" }

write_def $metal_dir/routed.def
set output [open $metal_dir/route.txt w]
puts $output "metal route: [llength $routed] nets routed, $held held, $antennas antenna violations"
puts $output "metal route: run time [expr {[clock seconds] - $started}] s"
close $output
