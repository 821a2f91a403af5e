# Bhola-ACQ 1.1 netlist edit
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

# Open the released 1.0 layout after its timing ECO
set start_db $::env(ECO_START_DB)
set cells_script $::env(ECO_CELLS_SCRIPT)
set eco_results $::env(ECO_RESULTS)
set eco_reports $::env(ECO_REPORTS)
file mkdir $eco_results $eco_reports

set ::clock_tree_built 1
read_corner_libraries
read_db $start_db
read_sdc -mode func $sdc_file
source $platform_dir/setRC.tcl
add_shift_mode
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
set block [ord::get_db_block]
set db [ord::get_db]

# Note every 1.0 cell's master and place, and every net's pins
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    return [lsort $pins]
}

remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}
puts "edit: [dict size $start_cells] cells in the 1.0 layout, fill removed"
global_route -start_incremental

# Find the 1.0 nets that the delta reads
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "edit: no cell $name in the 1.0 layout" }
    return $inst
}

proc pin_net {name pin} {
    set net [[[find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "edit: $name/$pin is not connected" }
    return $net
}

# An input port's net after its input buffer, where it has one
proc port_input {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

proc output_net {iterm} {
    foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getNet] }
    }
    return NULL
}

# The reset of a clock: the net of the bypass gate that reads both scan_mode and the synchronizer's last stage, through inverters and buffers
proc reset_net {last_stage} {
    set scan_mode [port_input scan_mode]
    set frontier [list [pin_net $last_stage QN]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { $pin getNet } else { continue } }]
                if {$scan_mode in $inputs} {
                    return [output_net $iterm]
                }
                if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
                    lappend next [output_net $iterm]
                }
            }
        }
        set frontier $next
    }
    error "edit: no reset bypass found after $last_stage"
}

set port_nets {}
dict set port_nets reset [reset_net {u_clk_reset_sync.reset_stage4$_DFF_P_}]
dict set port_nets preset [reset_net {u_pclk_reset_sync.reset_stage4$_DFF_P_}]
dict set port_nets pass_start_n [pin_net {u_sequencer.pass_start_q$_DFFE_PP_} QN]
dict set port_nets new_step_n [pin_net {u_detector.new_step$_DFF_P_} QN]
for {set bit 0} {$bit < 4} {incr bit} {
    dict set port_nets "new_found_n\[$bit\]" [pin_net "u_detector.new_found\[$bit\]\$_DFF_P_" QN]
}
for {set bit 0} {$bit < 2} {incr bit} {
    dict set port_nets "done_state_n\[$bit\]" [pin_net "u_done_handshake.dst_state_q\[$bit\]\$_DFFE_PP_" QN]
    dict set port_nets "apb_state_n\[$bit\]" [pin_net "u_apb_regs.apb_state_q\[$bit\]\$_DFFE_PP_" QN]
}
dict set port_nets done_request_sync_n [pin_net {u_done_handshake.u_request_sync.sync_stage2$_DFF_P_} QN]
dict set port_nets pready_n [pin_net {u_apb_regs.pready_q$_DFF_P_} QN]
set apb_inputs {apb_psel apb_penable apb_pwrite}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend apb_inputs "apb_paddr\[$bit\]"
}
foreach port $apb_inputs {
    set net [port_input $port]
    if {[llength [$net getBTerms]]} { error "edit: port $port has no input buffer" }
    dict set port_nets $port $net
}
for {set bit 0} {$bit < 20} {incr bit} {
    dict set port_nets "prdata_next_base\[$bit\]" [pin_net "u_apb_regs.prdata_q\[$bit\]\$_DFFE_PP_" D]
}
dict set port_nets pslverr_next_base [pin_net {u_apb_regs.pslverr_q$_DFF_P_} D]

# Each group's flops join a leaf of the clock gate of the 1.0 registers beside them
set clock_gates {
    detector {u_detector.u_control_gate.u_icg detector_clk}
    payload  {u_done_handshake.u_payload_gate.u_icg payload_clk}
    counts   {u_apb_regs.u_counts_gate.u_icg counts_clk}
}
dict for {group entry} $clock_gates {
    lassign $entry gate port
    dict set port_nets $port [pin_net $gate GCLK]
}

# Add the delta's cells
set new_cells {}
proc new_cell {master name group} {
    global block db new_cells
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} { error "edit: no master $master" }
    if {[$block findInst $name] ne "NULL"} { error "edit: $name is in the 1.0 layout already" }
    set inst [odb::dbInst_create $block $cell_master $name]
    dict lappend new_cells $group $inst
    return $inst
}
source $cells_script

# Load the 1.0 read registers from the delta
for {set bit 0} {$bit < 20} {incr bit} {
    set flop [find_inst "u_apb_regs.prdata_q\[$bit\]\$_DFFE_PP_"]
    [$flop findITerm D] connect [dict get $delta_outputs "prdata_next\[$bit\]"]
}
[[find_inst {u_apb_regs.pslverr_q$_DFF_P_} ] findITerm D] connect [dict get $delta_outputs pslverr_next]
global_connect
set new_names {}
dict for {group cells} $new_cells {
    foreach inst $cells { dict set new_names [$inst getName] $group }
}
set names_file [open $eco_reports/edit_cells.txt w]
puts $names_file [join [lsort [dict keys $new_names]] \n]
close $names_file
set added [tcl::mathop::+ {*}[lmap {group cells} $new_cells { llength $cells }]]
puts "edit: $added cells added"

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Seed each register group beside the 1.0 registers it extends
# The payload flops go beside the APB count flops that they load, because the
# clk to pclk paths are bounded to one clk period.
proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc insts_matching {pattern} {
    lmap inst [[ord::get_db_block] getInsts] { if {[string match $pattern [$inst getName]]} { set inst } else { continue } }
}

set seeds [dict create \
    detector [centroid [insts_matching {u_detector.new_found*}]] \
    payload [centroid [insts_matching {u_apb_regs.combine_cycles_q*}]] \
    counts [centroid [insts_matching {u_apb_regs.combine_cycles_q*}]]]
dict for {group seed} $seeds {
    puts [format "edit: %s flops seeded at (%.1f, %.1f) um" $group {*}[lmap value $seed { expr {$value / 1000.0} }]]
    foreach inst [dict get $new_cells $group] {
        $inst setLocation {*}$seed
        $inst setPlacementStatus PLACED
    }
}

# Seed the gates at the middle of the pins they join
# A gate counts only the pins of cells already in place, and the rounds
# repeat until the gates joined only to other new gates have a place too.
# Nets of many pins, such as the resets and pass_start, reach across the die
# and are left out, so that they don't pull gates away from their registers.
set gates [dict get $new_cells logic]
set seeded {}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $gates {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 8} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                if {[dict exists $new_names [$cell getName]] && [dict get $new_names [$cell getName]] eq "logic"
                    && ![dict exists $seeded [$cell getName]]} continue
                lassign [$cell getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $inst setPlacementStatus PLACED
            dict set seeded [$inst getName] 1
        }
    }
}
if {[dict size $seeded] != [llength $gates]} { error "edit: [expr {[llength $gates] - [dict size $seeded]}] gates found no place" }

# Legalize the new cells with every 1.0 cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Join each new flop to the scan enable net of the nearest 1.0 scan flop
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_names [$inst getName]]} {
        lappend scan_flops $inst
    }
}
foreach group {detector payload counts} {
    foreach flop [dict get $new_cells $group] {
        set best {}
        foreach other $scan_flops {
            set far [distance [$other getLocation] [$flop getLocation]]
            if {$best eq {} || $far < [lindex $best 1]} { set best [list $other $far] }
        }
        [$flop findITerm SE] connect [[[lindex $best 0] findITerm SE] getNet]
    }
}

# Join each new flop to the nearest leaf of its clock gate
proc clock_leaves {gate} {
    set leaves {}
    set frontier [list [pin_net $gate GCLK]]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [dict exists $::new_names [[$iterm getInst] getName]]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential]} {
                if {$net ni $leaves} { lappend leaves $net }
            } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
                lappend frontier [output_net $iterm]
            }
        }
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    error "edit: clock net [$net getName] has no driver"
}

set clock_report [open $eco_reports/edit_clock_leaves.txt w]
dict for {group entry} $clock_gates {
    lassign $entry gate port
    set leaves [clock_leaves $gate]
    foreach flop [dict get $new_cells $group] {
        set best {}
        foreach leaf $leaves {
            set far [distance [driver_location $leaf] [$flop getLocation]]
            if {$best eq {} || $far < [lindex $best 1]} { set best [list $leaf $far] }
        }
        lassign $best leaf far
        [$flop findITerm CLK] connect $leaf
        puts $clock_report [format "%s %s %s %.1f" [$flop getName] $gate [$leaf getName] [expr {$far / 1000.0}]]
    }
    puts "edit: $group flops joined [llength $leaves] leaves of $gate"
}
close $clock_report

# Follow each 1.0 chain from its scan input, through the buffers, inverter pairs and hold cells on its links
proc next_links {net} {
    set scan_inputs {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend scan_inputs $iterm
            } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend frontier [output_net $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend scan_inputs $bterm }
        }
    }
    return $scan_inputs
}

proc chain_members {chain} {
    set block [ord::get_db_block]
    set members {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set next [next_links $net]
        if {[llength $next] != 1} { error "edit: chain $chain has [llength $next] successors after [$net getName]" }
        set next [lindex $next 0]
        if {[$next getName] eq "scan_out\[$chain\]"} break
        if {[string match scan_* [$next getName]]} { error "edit: chain $chain reaches [$next getName]" }
        set flop [$next getInst]
        lappend members $flop
        set net [[$flop findITerm QN] getNet]
    }
    return $members
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    dict set chains $chain [chain_members $chain]
}

# Order a group of flops by a walk from nearest to nearest
proc nearest_walk {insts} {
    set left [lrange $insts 1 end]
    set walk [list [lindex $insts 0]]
    while {[llength $left]} {
        set here [[lindex $walk end] getLocation]
        set best 0
        for {set i 1} {$i < [llength $left]} {incr i} {
            if {[distance [[lindex $left $i] getLocation] $here] < [distance [[lindex $left $best] getLocation] $here]} {
                set best $i
            }
        }
        lappend walk [lindex $left $best]
        set left [lreplace $left $best $best]
    }
    return $walk
}

# Insert each group at the link of a chain of its clock where the detour is shortest
set chain_lengths_before [dict map {chain members} $chains { llength $members }]
foreach {group domain_chains} [list detector [lrange {0 1 2 3 4 5 6} 0 end] payload {0 1 2 3 4 5 6} counts [list $scan_pclk_chain]] {
    set walk [nearest_walk [dict get $new_cells $group]]
    set first [[lindex $walk 0] getLocation]
    set last [[lindex $walk end] getLocation]
    set best {}
    foreach chain $domain_chains {
        set members [dict get $chains $chain]
        for {set i 0} {$i < [llength $members] - 1} {incr i} {
            set before [[lindex $members $i] getLocation]
            set after [[lindex $members $i+1] getLocation]
            set detour [expr {[distance $before $first] + [distance $last $after] - [distance $before $after]}]
            if {$best eq {} || $detour < [lindex $best 2]} { set best [list $chain $i $detour] }
        }
    }
    lassign $best chain index detour
    set members [dict get $chains $chain]
    set before [lindex $members $index]
    set after [lindex $members $index+1]
    set link [[$after findITerm SI] getNet]
    [$after findITerm SI] disconnect
    foreach flop $walk {
        [$flop findITerm SI] connect $link
        set link [[$flop findITerm QN] getNet]
    }
    [$after findITerm SI] connect $link
    dict set chains $chain [concat [lrange $members 0 $index] $walk [lrange $members $index+1 end]]
    puts [format "edit: %s flops enter chain %d after %s, a detour of %.1f um" $group $chain [$before getName] [expr {$detour / 1000.0}]]
}

set report [open $eco_reports/scan_chains.txt w]
dict for {chain members} $chains {
    set domain [expr {$chain == $scan_pclk_chain ? "pclk" : "clk"}]
    puts $report "chain $chain $domain [llength $members]"
    foreach flop $members { puts $report "  [$flop getName]" }
    puts "edit: chain $chain ($domain) [dict get $chain_lengths_before $chain] -> [llength $members] flops"
}
close $report

# Check that no 1.0 cell moved, changed or went away
set moved 0
dict for {name entry} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $entry} {
        puts "edit: 1.0 cell $name moved or changed"
        incr moved
    }
}
if {$moved} { error "edit: $moved cells of the 1.0 layout moved or changed" }

# Find the nets whose pins changed
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
puts "edit: [dict size $touched] nets to route again"
set touched_file [open $eco_reports/edit_touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file

# Route the touched nets again
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $eco_reports/edit_drc.rpt -verbose 1

# Extract and time the edit
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_results/edit.spef
foreach scene {slow fast shift_slow shift_fast} {
    read_spef -corner $scene $eco_results/edit.spef
}
report_scenes "edit: routed"
report_tree "edit: routed"
set antennas [check_antennas -report_file $eco_reports/edit_antenna.rpt]
puts "edit: $antennas antenna violations"

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement

write_db $eco_results/15_edit.odb
write_def $eco_results/edit.def
write_verilog -remove_cells $filler_cells $eco_results/edit.v
