# Bhola-ACQ scan flop swap
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage 5_taps
set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the scan enable net
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# Replace each plain flop by the scan flop of the same drive and flavor, under the same name.
# SDFH has only QN, like DFFHQN, so the function is unchanged and chains invert at every stage.
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
        lappend plain_flops [list $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]]
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        dict incr kept $master
    }
}
foreach pair $plain_flops {
    lassign $pair inst scan_master
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped"
dict for {master count} $kept {
    puts "scan swap: $count $master kept as it is"
}

save_stage 6_scan_swap
