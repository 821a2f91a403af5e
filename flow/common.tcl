# Bhola-ACQ flow procedures

# Take the layout tool's own options from the tool folder, or none
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
} else {
    proc tool_cts_options {max_skew} { return {} }
    proc tool_hold_options {} { return {} }
}

proc read_libraries {} {
    global platform_dir vt_flavors sram_masters
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor $vt_flavors {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach master $sram_masters {
        read_lef $platform_dir/lef/$master.lef
    }
    foreach flavor $vt_flavors {
        set vt [dict get {L LVT SL SLVT R RVT} $flavor]
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*] {
                read_liberty $lib
            }
        }
    }
    foreach master $sram_masters {
        read_liberty $platform_dir/lib/NLDM/$master.lib
    }
}

# Open the database that an earlier stage saved, with its constraints and wire values
proc load_stage {stage} {
    global results_dir sdc_file platform_dir
    read_libraries
    read_db $results_dir/$stage.odb
    with_output_to_variable ::sdc_messages { read_sdc $sdc_file }
    puts -nonewline $::sdc_messages
    source $platform_dir/setRC.tcl
}

proc save_stage {stage} {
    global results_dir
    write_db $results_dir/$stage.odb
    write_def $results_dir/$stage.def
}

# Sum the area of standard cells and of macros, in square microns
proc instance_areas {block} {
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# Name of the same cell in another threshold flavor
proc vt_twin {master flavor} {
    global vt_flavors
    foreach from $vt_flavors {
        if {[string match *_$from $master]} {
            return [string range $master 0 end-[string length $from]]$flavor
        }
    }
    return ""
}
