# Bhola-ACQ flow settings

# Design and platform
set design bhola_acq
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(FLOW_RESULTS)
set reports_dir $::env(FLOW_REPORTS)
set netlist $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)
set vt_flavors {L SL}
set sram_masters {fakeram_256x64 fakeram_256x128}
set dont_use_cells {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDFL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Floorplan
# The outline is fixed at RTL freeze. It was sized for a 1.4:1 core at 53%
# utilization of the frozen netlist, and the utilization now follows the netlist.
set site_name asap7sc7p5t
set core_width 236.898
set core_height 169.29
set core_margin 2.16
set floorplan_utilization 0.53
set floorplan_utilization_tolerance 0.01
set floorplan_aspect 1.4

# Spare islands
# One island holds the mix below in four rows, about 2.9 um2, in LVT. The band above the south-row macros
# takes a grid of 12 by 4 islands and each channel between them a column of 3, so every site lies within
# the reach (um, x plus y) of a spare of each kind. The physical notes derive the pitch and the count.
set spare_prefix spare_
set spare_flavor L
set spare_rows {
    {flop_0 SDFHx1 flop_1 SDFHx1}
    {nand2_0 NAND2x1 nand2_1 NAND2x1 nand2_2 NAND2x1 nand2_3 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 nor2_2 NOR2x1 nor2_3 NOR2x1}
    {aoi22_0 AOI22x1 aoi22_1 AOI22x1 oai22_0 OAI22x1 oai22_1 OAI22x1 inv_0 INVx1 inv_1 INVx1}
    {aoi21 AOI21x1 oai21 OAI21x1 xor2 XOR2x2 xnor2 XNOR2x2 buf BUFx2 inv_large INVx4 tie_high TIEHIx1 tie_low TIELOx1}
}
# Inputs of NAND, AOI and OAI gates are held high, all others low, which shares the load between the two ties.
set spare_high_masters {NAND2x1 AOI22x1 OAI22x1 AOI21x1 OAI21x1}
set spare_band_columns 12
set spare_band_rows 4
set spare_channels 5
set spare_channel_islands 3
set spare_reach 25

# Macro placement
set macro_channel_min 12.0
set macro_halo_x 1.08
set macro_halo_y 1.08

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 3.0
set sample_ports {smp_valid smp_ready smp_data[*]}
set result_ports {res_valid res_ready res_data[*]}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.5 pitch 21.6 offset 2.7}
set m8_strap {width 1.6 spacing 1.0 pitch 21.6 offset 2.7}
set m9_strap {width 1.6 spacing 1.0 pitch 21.6 offset 2.7}
set m6_m7_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Scan
set scan_chains 8
set scan_pclk_chain 7

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Placement and repair
set target_period 833
set place_density 0.60
set place_seed 1
set repair_setup_margin 0
set slvt_limit_pct 35

# Corners and modes
set shift_sdc_file constraints/bhola_acq_shift.sdc
set fast_corner_lib FF
set slow_corner_lib SS

# Clock tree
# SLVT tree buffers: at 833 ps the clock step with the workload's activity gave 2.59 mW of clock power
# against 2.79 mW for an LVT tree, which needs more buffers for the slew, and 16 ps more setup slack.
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_wire_layer M5
set cts_max_skew 30
set cts_max_slew 60
set sram_clock_pin clk
set scan_input_buffer BUFx3_ASAP7_75t_L
# Port buffers: drive strength for the 10 fF port load, SLVT on the sample and result ports
set port_buffer_cell BUFx4
set port_buffer_flavor L
set fast_port_patterns {smp_* res_*}
set reset_gated_outputs {smp_ready res_valid}
# The snapshot memory samples smp_ready through its own logic in the same cycle, so its buffer starts at the
# drive that the repairs of releases 1.3 and 1.4 chose for it.
set port_buffer_sizes {smp_ready BUFx6f}
# Size each SRAM's own clock gate to drive the 25 fF clock pin within the slew limit (about 45 ps at SS).
set sram_gate_cell ICGx8DC_ASAP7_75t_L
set sram_gate_clock_pin CLK
set sram_tap_buffer BUFx8_ASAP7_75t_SL
set sram_clock_lead 50
set sram_neighbour_radius 30
set sram_tries 9
# Repair hold to 3 ps, because the flow's extraction reads hold up to 2.7 ps better than
# sign-off's on 99.9% of the near-critical endpoints. The ECO mends the rest on sign-off's parasitics.
set hold_margin 3
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set cts_setup_margin 5

# Detailed routing and fill
set route_threads 8
set route_setup_limit -20
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO on sign-off's parasitics
set eco_setup_margin 0
# Keep 1 ps in hand for the nets that the ECO routes again, which it times on the flow's extraction.
set eco_hold_margin 1
# Shrink hold delay cells on paths under the recovery's SS margin, and take one out where hold keeps
# 15 ps more than the margin, about the delay of the smallest delay cell and its wire at FF.
set trim_setup_below 20
set trim_removal_delay 15

# Power recovery in the ECO
# Keep 20 ps of setup at SS and 60 ps at FF on every path that a swap touches. At 833 ps the clock step
# leaves about +25 ps at SS and +95 ps at FF, and the ECO times on sign-off's own parasitics.
set recovery_setup_margin {slow 20 fast 60}
