# Bhola-ACQ placed-design checks
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set stage $::env(FLOW_CHECK_STAGE)
load_stage $stage
set block [ord::get_db_block]
set failures {}

# Constraints that match nothing
foreach line [split $::sdc_messages "\n"] {
    if {[string match {*WARNING STA-*} $line]} {
        lappend failures "constraint: $line"
    }
}

# Unconstrained endpoints
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
    lappend failures "unconstrained endpoints: [string trim $unconstrained]"
}

# Macros placed and fixed inside the core, upright, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and $other overlap"
        }
    }
    lappend boxes $name $box
}

# Supplies: every power pin on its net, and every shape of each net joined to the grid
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
        }
    }
}
if {$loose} {
    lappend failures "$loose supply pins are not on VDD or VSS"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} connected] || $connected != 1} {
        lappend failures "supply $net is not joined to its grid"
    }
}

# Threshold mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "checks: %d of %d cells are SLVT (%.1f%%)" $slvt $cells $slvt_share]
if {$slvt_share > $slvt_limit_pct} {
    lappend failures [format "SLVT share %.1f%% is over %g%%" $slvt_share $slvt_limit_pct]
}

# Spares fixed, gates and ties dont_touch, flops free for the clock step
set spares 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_prefix* $name]} continue
    incr spares
    if {![$inst isFixed]} {
        lappend failures "spare $name is [$inst getPlacementStatus]"
    }
    set flop [[$inst getMaster] isSequential]
    if {[$inst isDoNotTouch] == $flop} {
        lappend failures "spare $name [expr {$flop ? {is a flop under dont_touch} : {is not under dont_touch}}]"
    }
}
puts "checks: $spares spare cells"
if {$spares == 0} {
    lappend failures "no spare cells"
}

foreach failure $failures {
    puts "checks: FAIL $failure"
}
if {[llength $failures]} {
    error "[llength $failures] flow checks failed on $stage"
}
puts "checks: $stage passes"
