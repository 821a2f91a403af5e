# Bhola-ACQ synthesis

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, LVT ahead of SLVT
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Bar flops without a scan twin, latches, scan flops, clock gates and the kit's tiny cells.
# The reset synchronizers still get their asynchronous flops, and instantiated clock gates stay.
set_dont_use {*/DFFHQx4_* */DFFLQx4_* */DFFLQN* */DHL* */DLL* */SDF* */ICG* */*x1p*_ASAP7* */*xp*_ASAP7*}

# Price SLVT so that it is taken only where timing needs it
set_layout_estimate -figures {leak_price 0.3}

# Keep registers by name and polarity, so the stall copies survive
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart only when counting cells by unit
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]
if {$by_unit} {
    set_keep_hierarchy -all
}

# Override the lane count only for sizing studies
set parameters {}
if {[info exists ::env(SYNTH_LANES)] && $::env(SYNTH_LANES) ne ""} {
    lappend parameters -parameter LANES=$::env(SYNTH_LANES)
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages
report_results
report_cell_usage
if {$by_unit} {
    write_netlist -flat -paths $out_dir/$top.units.v
} else {
    write_netlist $out_dir/$top.v
}
