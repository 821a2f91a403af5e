# Bhola-ACQ detailed placement
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage 9_repair
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 10_detail_place
write_def $results_dir/placed.def
write_verilog $results_dir/placed.v
