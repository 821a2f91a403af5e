# Bhola-ACQ boundary and derates

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10% each way, because their Liberty is a typical view only.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Mean clock arrival
# Budgets count from the mean clock arrival at the registers, which the sign-off procedures measure.
# Synthesis reads them only from an allowed folder; where it can't, budgets count from the clock edge.
if {[file readable /opt/signoff/sdc.tcl]} {
    source /opt/signoff/sdc.tcl
} else {
    proc at_mean_arrival {clock} { list -clock $clock }
}
