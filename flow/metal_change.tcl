# Bhola-ACQ metal-only change
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set started [clock seconds]
set metal_dir $::env(METAL_DIR)
set patch_file $::env(METAL_PATCH)
file mkdir $metal_dir

# Open the released layout
load_stage 14_eco
set block [ord::get_db_block]

# Read the patch, one edit a line
set verbs {net 1 connect 2 disconnect 1 retire 1 flop 2}
set edits {}
set input [open $patch_file]
set number 0
while {[gets $input line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} continue
    set verb [lindex $words 0]
    if {![dict exists $verbs $verb] || [llength $words] != [dict get $verbs $verb] + 1} {
        error "metal change: $patch_file line $number is not one of: net NET, connect CELL/PIN NET,\
            disconnect CELL/PIN, retire CELL, flop SPARE REGISTER"
    }
    lappend edits [list $number {*}$words]
}
close $input
puts "metal change: [llength $edits] edits in $patch_file"

proc find_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "metal change: no cell $name" }
    return $inst
}

proc find_pin {name} {
    set at [string last / $name]
    set iterm [[find_cell [string range $name 0 $at-1]] findITerm [string range $name $at+1 end]]
    if {$at < 0 || $iterm eq "NULL"} { error "metal change: no pin $name" }
    return $iterm
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "metal change: no net $name, which a net line must make first" }
    if {[$net isSpecial]} { error "metal change: $name is a supply net" }
    return $net
}

proc pin_name {pin} {
    if {[string match *dbBTerm* $pin]} { return [$pin getName] }
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# List a net's pins by cell and not by name, because the flop edits swap two names
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getId] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    return [lsort $pins]
}

# Move a cell pin or a port onto a net, or off its net for NULL
# The spare gates and their tie nets are dont_touch, which refuses any change of their pins, so it is lifted
# for the move and set again.
proc move_pin {pin net} {
    set old [$pin getNet]
    set held {}
    foreach object [list [expr {[string match *dbBTerm* $pin] ? "NULL" : [$pin getInst]}] $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} { $pin disconnect }
    if {$net ne "NULL"} { $pin connect $net }
    foreach object $held { $object setDoNotTouch 1 }
}

proc distance {first second} {
    lassign [$first getLocation] x0 y0
    lassign [$second getLocation] x1 y1
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Collect the tie cells of the islands by level
set ties {high {} low {}}
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}\\d+_tie_(high|low)\$" [$inst getName] -> level]} {
        dict lappend ties $level $inst
    }
}

# Return the output net of the tie cell of a level nearest a cell
proc tie_net {inst level} {
    set nearest [lindex [lsort -integer -index 0 [lmap tie [dict get $::ties $level] { list [distance $inst $tie] $tie }]] 0 1]
    foreach iterm [$nearest getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "metal change: tie cell [$nearest getName] drives no net"
}

# Tie a retired cell's inputs as the spares of its kind are tied: NAND, AOI and OAI gates high, all others low
set high_families [lsort -unique [lmap master $spare_high_masters { lindex [regexp -inline {^[A-Z]+} $master] 0 }]]

proc retire {inst} {
    set family [lindex [regexp -inline {^[A-Z]+} [[$inst getMaster] getName]] 0]
    set level [expr {$family in $::high_families ? "high" : "low"}]
    set tie [tie_net $inst $level]
    set tied 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            move_pin $iterm $tie
            incr tied
        } elseif {[$iterm isOutputSignal]} {
            move_pin $iterm NULL
        }
    }
    return "$tied inputs tied to [$tie getName]"
}

# Trace a clock pin back through the tree's buffers to its clock gate
proc clock_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return $inst }
        if {![regexp {^(BUF|INV)} $master]} break
        set net [[$inst findITerm A] getNet]
    }
    error "metal change: [pin_name $iterm] is not clocked through a clock gate"
}

# Collect the leaf nets below a clock gate, those that reach register clock pins
proc leaf_nets {gate} {
    set leaves {}
    set todo [list [[$gate findITerm GCLK] getNet]]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                lappend todo [[$inst findITerm Y] getNet]
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                dict set leaves [$net getName] $net
            }
        }
    }
    return [dict values $leaves]
}

# Find the pin that heads the scan path from a net to a scan input or scan output, through the buffers,
# delay cells and inverters that serve that path alone
proc scan_head {net sink} {
    set pin $sink
    set head $sink
    set alone 1
    while {[$pin getNet] ne $net} {
        set through [$pin getNet]
        set driver [$through getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
            error "metal change: the scan path to [pin_name $sink] does not start on [$net getName]"
        }
        set pin [[$driver getInst] findITerm A]
        set loads [expr {[llength [$through getITerms]] - 1 + [llength [$through getBTerms]]}]
        if {$alone && $loads == 1} {
            set head $pin
        } else {
            set alone 0
        }
    }
    return $head
}

# Read the chains in shift order
set chains {}
set input [open $reports_dir/scan_chains.txt]
while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "chain"} {
        set chain [lindex $words 1]
        dict set chains $chain domain [lindex $words 2]
        dict set chains $chain members {}
    } elseif {[llength $words]} {
        dict with chains $chain { lappend members [lindex $words 0] }
    }
}
close $input

proc chain_of {name} {
    dict for {chain fields} $::chains {
        set place [lsearch -exact [dict get $fields members] $name]
        if {$place >= 0} { return [list $chain $place] }
    }
    error "metal change: $name is on no scan chain"
}

# Note every net's pins before the edits
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}
set open_inputs_before 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { incr open_inputs_before }
    }
}

# Note where each register that a spare flop takes over sits, before the edits move it
set retired {}
foreach edit $edits {
    if {[lindex $edit 1] eq "retire"} { lappend retired [[find_cell [lindex $edit 2]] getName] }
}
set takeovers {}
foreach edit $edits {
    lassign $edit number verb spare_name register_name
    if {$verb ne "flop"} continue
    set spare [find_cell $spare_name]
    set register [find_cell $register_name]
    if {![string match $spare_prefix* [$spare getName]] || ![[$spare getMaster] isSequential]} {
        error "metal change: line $number, [$spare getName] is no spare flop"
    }
    if {[$register getName] ni $retired} {
        error "metal change: line $number, [$register getName] must be retired by the patch"
    }
    lassign [chain_of [$register getName]] chain place
    set members [dict get $chains $chain members]
    set output [[$register findITerm QN] getNet]
    if {$place + 1 < [llength $members]} {
        set sink [[find_cell [lindex $members $place+1]] findITerm SI]
    } else {
        set sink [$block findBTerm "scan_out\[$chain\]"]
    }
    dict set takeovers [$spare getName] [dict create spare $spare register $register chain $chain \
        gate [clock_gate [$register findITerm CLK]] input [[$register findITerm SI] getNet] \
        head [scan_head $output $sink]]
}

# Apply the edits in order, the spare flops' clock and scan last
set log [open $metal_dir/changes.txt w]
foreach edit $edits {
    lassign $edit number verb first second
    switch $verb {
        net {
            if {[$block findNet $first] ne "NULL"} { error "metal change: line $number, net $first exists" }
            odb::dbNet_create $block $first
            set done "new net"
        }
        connect {
            set pin [find_pin $first]
            set was [expr {[$pin getNet] eq "NULL" ? "no net" : [[$pin getNet] getName]}]
            move_pin $pin [find_net $second]
            set done "from $was"
        }
        disconnect {
            set pin [find_pin $first]
            if {[$pin getNet] eq "NULL"} { error "metal change: line $number, $first is on no net" }
            set done "from [[$pin getNet] getName]"
            move_pin $pin NULL
        }
        retire {
            set done [retire [find_cell $first]]
        }
        flop {
            continue
        }
    }
    puts $log "$verb [join [lrange $edit 2 end]]: $done"
    puts "metal change: line $number, $verb [join [lrange $edit 2 end]]: $done"
}

# Close each chain where its register leaves it, and stitch the spare flop in beside two flops of the
# nearest leaf net of the register's clock gate
# A stitch between leaf nets of different gates adds a shift path whose clock arrivals differ, with little hold margin.
dict for {name takeover} $takeovers {
    dict with takeover {}

    # Close the chain behind the register
    move_pin $head $input
    set members [dict get $chains $chain members]
    dict set chains $chain members [lsearch -all -inline -not -exact $members [$register getName]]

    # Take the leaf nets nearest the spare first, and on the first with two chained flops the pair nearest it
    set leaves {}
    foreach leaf [leaf_nets $gate] {
        set reach [lmap iterm [$leaf getITerms] {
            expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] ? [distance $spare [$iterm getInst]] : 1e12}
        }]
        lappend leaves [list [tcl::mathfunc::min {*}$reach] $leaf]
    }
    set found {}
    foreach entry [lsort -real -index 0 $leaves] {
        set leaf [lindex $entry 1]
        set clocked {}
        foreach iterm [$leaf getITerms] { dict set clocked [[$iterm getInst] getName] 1 }
        dict for {candidate fields} $chains {
            set members [dict get $fields members]
            foreach before [lrange $members 0 end-1] after [lrange $members 1 end] {
                if {[dict exists $clocked $before] && [dict exists $clocked $after]} {
                    set cost [expr {[distance $spare [find_cell $before]] + [distance $spare [find_cell $after]]}]
                    lappend found [list $cost $candidate $before $after]
                }
            }
        }
        if {[llength $found]} break
    }
    if {![llength $found]} { error "metal change: no two chained flops share a leaf net of [$gate getName]" }
    lassign [lindex [lsort -real -index 0 $found] 0] cost joined before after

    # Clock the spare flop and stitch it in after the first flop of the pair
    set output [[$spare findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "scan_[$spare getName]"]
        move_pin [$spare findITerm QN] $output
    }
    move_pin [$spare findITerm CLK] $leaf
    move_pin [$spare findITerm SE] [[[find_cell $before] findITerm SE] getNet]
    move_pin [$spare findITerm SI] [[[find_cell $after] findITerm SI] getNet]
    move_pin [[find_cell $after] findITerm SI] $output

    # Give the spare flop the register's name, and the retired register the spare's
    # Sign-off's equivalence check pairs registers by name. With the names kept, the retired register reads as
    # the RTL's register stuck at its tie and the spare flop as a register with no partner.
    set register_name [$register getName]
    $register rename "${name}_retired"
    $spare rename $register_name
    $register rename $name
    set members [dict get $chains $joined members]
    dict set chains $joined members [linsert $members [expr {[lsearch -exact $members $before] + 1}] $register_name]

    set done [format "clocked from %s of %s, chain %d between %s and %s; chain %d closed at %s; names swapped" \
        [$leaf getName] [$gate getName] $joined $before $after $chain [pin_name $head]]
    puts $log "flop $name $register_name: $done"
    puts "metal change: flop $name for $register_name: $done"
}
close $log

# Find the nets whose pins changed, and drop those left with none
set touched {}
set removed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        lappend removed $net
    } else {
        dict set touched $name $net
    }
}
set gone [lmap net $removed { $net getName }]
foreach net $removed {
    odb::dbNet_destroy $net
}
puts "metal change: [dict size $touched] nets to route, [llength $removed] nets left without pins removed"

# Check that every touched net with loads has exactly one driver, and that no input was left open
dict for {name net} $touched {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
        error "metal change: net $name has $drivers drivers for $loads loads"
    }
}
set open_inputs 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { incr open_inputs }
    }
}
if {$open_inputs > $open_inputs_before} {
    error "metal change: the patch leaves [expr {$open_inputs - $open_inputs_before}] more inputs open"
}

# Take the wires off the touched nets and write the patched layout for the router
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
write_def $metal_dir/patched.def
set output [open $metal_dir/touched.txt w]
puts $output [join [concat [dict keys $touched] $gone] \n]
close $output

# Write the chains in shift order
set report [open $metal_dir/scan_chains.txt w]
dict for {chain fields} $chains {
    puts $report "chain $chain [dict get $fields domain] [llength [dict get $fields members]]"
    foreach member [dict get $fields members] { puts $report "  $member" }
}
close $report

set log [open $metal_dir/changes.txt a]
puts $log "metal change: run time [expr {[clock seconds] - $started}] s"
close $log
