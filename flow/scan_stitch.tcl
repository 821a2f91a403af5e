# Bhola-ACQ scan stitching
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage 7_global_place
set block [ord::get_db_block]

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list cell $iterm] }
    }
    return {none {}}
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind source
        if {$kind ne "cell"} { return $source }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return $master
        }
    }
    return {}
}

proc clock_pin {inst} {
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    error "no clock pin on [$inst getName]"
}

# A flop whose data comes from a register of the other clock, through buffers or inverters, is a synchronizer's first stage
proc first_stage {flop domain} {
    set net [[$flop findITerm D] getNet]
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind source
        if {$kind ne "cell"} { return 0 }
        set inst [$source getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[$master isSequential]} {
            return [expr {[clock_port [clock_pin $inst]] ne $domain}]
        } else {
            return 0
        }
    }
    return 0
}

# Sort the scan flops by clock, leaving the spare flops off the chains
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
        set domain [clock_port [$inst findITerm CLK]]
        if {![dict exists $flops $domain]} {
            error "scan flop [$inst getName] is clocked from $domain"
        }
        dict lappend flops $domain $inst
    }
}

# Order a set of flops as a loop that starts and ends at the north edge: down the west half, up the east half
proc north_loop {insts} {
    set placed [lmap inst $insts { list $inst {*}[$inst getLocation] }]
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 [lrange $placed $half end]]
    lmap entry [concat $west $east] { lindex $entry 0 }
}

# Cut the core flops into vertical strips of equal count, one for each core chain
set core_flops [lsort -integer -index 1 [lmap inst [dict get $flops clk] { list $inst [lindex [$inst getLocation] 0] }]]
set core_chains [expr {$scan_chains - 1}]
set count [llength $core_flops]
set chains [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    dict set chains $chain [north_loop [lmap entry [lrange $core_flops $first $last] { lindex $entry 0 }]]
}
dict set chains $scan_pclk_chain [north_loop [dict get $flops pclk]]

proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]"]
        $iterm connect $net
    }
    return $net
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Remove the cells that drove a freed port net, back to its tie cell
# Synthesis buffers the tied scan outputs, and a buffer left behind would keep
# a net named after the port, which a netlist written from the layout joins
# to the port as a second driver.
proc drop_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} { return }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} { continue }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { drop_dead_drivers $input }
    }
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

# Stitch each chain from scan_in to scan_out
set report [open $reports_dir/scan_chains.txt w]
dict for {chain members} $chains {
    set domain [expr {$chain == $scan_pclk_chain ? "pclk" : "clk"}]

    # End the chain on a flop that is no synchronizer's first stage and drives no port
    for {set i [expr {[llength $members] - 1}]} {$i >= 0} {incr i -1} {
        set flop [lindex $members $i]
        set net [[$flop findITerm QN] getNet]
        if {![first_stage $flop $domain] && ($net eq "NULL" || [llength [$net getBTerms]] == 0)} break
    }
    if {$i < 0} { error "chain $chain has no flop it can end on" }
    set members [concat [lreplace $members $i $i] [list $flop]]

    # Free scan_out from its tie cell
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        drop_dead_drivers $tied
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [output_net $block [$flop findITerm QN]]
    }
    $scan_out connect $previous

    puts $report "chain $chain $domain [llength $members]"
    foreach flop $members { puts $report "  [$flop getName]" }
    puts [format "scan stitch: chain %d (%s) holds %d flops" $chain $domain [llength $members]]
}
close $report

save_stage 8_scan_stitch
