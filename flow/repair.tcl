# Bhola-ACQ timing repair
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage 8_scan_stitch
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Buffer the scan enable too, although mission mode holds it by case analysis
repair_design -case_ports

repair_timing -setup -setup_margin $repair_setup_margin

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 9_repair
