# Bhola-ACQ hand-off procedures

# Open the routed block with the libraries of one corner alone and its extracted wires
proc open_routed_block {process} {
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
            foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*] {
                read_liberty $lib
            }
        }
    }
    # The SRAMs have a typical view only, derated in the constraints, so every corner reads it.
    foreach master $sram_masters {
        read_liberty $platform_dir/lib/NLDM/$master.lib
    }
    read_db $::env(HANDOFF_ODB)
    read_spef $::env(HANDOFF_SPEF)
    puts "handoff: $::env(HANDOFF_ODB) with $process libraries and the wires of $::env(HANDOFF_SPEF)"
}
