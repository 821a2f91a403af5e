# Bhola-ACQ corners and modes

proc read_corner_libraries {} {
    global platform_dir vt_flavors sram_masters slow_corner_lib fast_corner_lib
    define_corners slow fast
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor $vt_flavors {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach master $sram_masters {
        read_lef $platform_dir/lef/$master.lef
    }
    foreach {corner process} [list slow $slow_corner_lib fast $fast_corner_lib] {
        set ::corner_libraries($corner) {}
        foreach flavor $vt_flavors {
            set vt [dict get {L LVT SL SLVT R RVT} $flavor]
            foreach group {AO INVBUF OA SIMPLE SEQ} {
                foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*] {
                    read_liberty -corner $corner $lib
                    lappend ::corner_libraries($corner) $lib
                }
            }
        }
        # The SRAMs have a typical view only, derated in the constraints, so both corners read it.
        foreach master $sram_masters {
            read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
            lappend ::corner_libraries($corner) $platform_dir/lib/NLDM/$master.lib
        }
    }
}

# Open a saved stage with both corners, its constraints and wire values
proc load_corner_stage {stage} {
    global results_dir sdc_file platform_dir
    read_corner_libraries
    read_db $results_dir/$stage.odb
    read_sdc -mode func $sdc_file
    source $platform_dir/setRC.tcl
}

# Time the scan shift mode beside the functional one, at both corners
proc add_shift_mode {} {
    global shift_sdc_file
    read_sdc -mode shift $shift_sdc_file
    define_scene shift_slow -mode shift -liberty $::corner_libraries(slow)
    define_scene shift_fast -mode shift -liberty $::corner_libraries(fast)
}

# Read both modes' constraints again on the parasitics just loaded
# The register that the port budgets count from is chosen as the constraints are read. Chosen before
# any wire was loaded, it sat 6.4 ps under the mean clock arrival at SS on the routed 1.3 layout.
proc read_port_budgets {} {
    global sdc_file shift_sdc_file
    read_sdc -mode func $sdc_file
    read_sdc -mode shift $shift_sdc_file
    set_propagated_clock [all_clocks]
}

# Print setup and hold of every scene
proc report_scenes {label} {
    foreach scene {slow fast shift_slow shift_fast} {
        puts [format "%s: %-10s setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps" $label $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

# Latency of every register clock pin of a clock, macros left out, in one corner
proc register_latencies {clock corner} {
    set head "($clock ^) r "
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $found
}

# Print insertion delay and skew of each clock in each corner
proc report_tree {label} {
    foreach clock {clk pclk} {
        foreach corner {slow fast} {
            set times [dict values [register_latencies $clock $corner]]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts [format "%s: clock %s %s sinks %d insertion min %.1f mean %.1f max %.1f skew %.1f ps" \
                $label $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
        }
    }
}

# Mean of the early and late rising arrival of clk at a pin, in one scene
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Mean latency of the flops within the SRAM neighbour radius of a point, and their count
proc neighbour_latency {x y scene} {
    global sram_neighbour_radius
    set block [ord::get_db_block]
    set reach [expr {$sram_neighbour_radius * [$block getDbUnitsPerMicron]}]
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match {*DF*} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] inst_x inst_y
        if {abs($inst_x - $x) + abs($inst_y - $y) > $reach} continue
        set latency [clock_arrival [get_pins [$inst getName]/CLK] $scene]
        if {$latency eq ""} continue
        set sum [expr {$sum + $latency}]
        incr count
    }
    return [list [expr {$count ? $sum / $count : 0.0}] $count]
}

# Slack of the worst path of one kind to a pin in one scene, over every path group
proc pin_slack {pin kind scene} {
    with_output_to_variable text {
        report_checks -path_delay $kind -to $pin -scenes $scene -format end -digits 1 -group_path_count 1
    }
    set slacks [lmap {match slack} [regexp -all -inline {([-0-9.]+) \((?:MET|VIOLATED)\)} $text] { set slack }]
    return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
}

# Print each SRAM's lead on its neighbouring flops at both corners, its clock slew, and its gate's enable slack
proc report_sram_gates {label} {
    global sram_masters sram_clock_pin sram_gate_clock_pin
    set block [ord::get_db_block]
    foreach sram [$block getInsts] {
        if {[lsearch -exact $sram_masters [[$sram getMaster] getName]] < 0} continue
        set gate [[[[$sram findITerm $sram_clock_pin] getNet] getFirstOutput] getInst]
        set gate_name [$gate getName]
        set sram_pin [get_pins [$sram getName]/$sram_clock_pin]
        set enable [get_pins $gate_name/ENA]
        lassign [[$sram findITerm $sram_clock_pin] getAvgXY] ok x y
        set leads {}
        foreach scene {slow fast} {
            lassign [neighbour_latency $x $y $scene] neighbours count
            lappend leads [expr {$neighbours - [clock_arrival $sram_pin $scene]}]
        }
        set tap [[[[$gate findITerm $sram_gate_clock_pin] getNet] getFirstOutput] getInst]
        puts [format "%s: SRAM %s gate %s %s through %s, lead SS %.1f FF %.1f ps, slew at gate %.1f, at SRAM %.1f ps,\
            enable setup SS %s hold FF %s ps" $label [$sram getName] $gate_name [[$gate getMaster] getName] \
            [$tap getName] {*}$leads [get_property [get_pins $gate_name/$sram_gate_clock_pin] slew_max] \
            [get_property $sram_pin slew_max] [pin_slack $enable max slow] [pin_slack $enable min fast]]
    }
}
