# Bhola-ACQ scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan enable at 1 for shifting.
set_case_analysis 1 [get_ports scan_en]
# Hold the reset-synchronizer bypass at 1, as the tester does throughout shift.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] bhola_acq_common.sdc]

# Scan chains
# Chain 7 holds the APB flops and chains 0 to 6 the core flops, so each scan port follows its chain's clock.
set clk_mean [at_mean_arrival clk]
set pclk_mean [at_mean_arrival pclk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_mean -max 5000 $core_scan_in
set_input_delay {*}$clk_mean -min 0 $core_scan_in
set_output_delay {*}$clk_mean -max 5000 $core_scan_out
set_output_delay {*}$clk_mean -min 0 $core_scan_out
set_input_delay {*}$pclk_mean -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_mean -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_mean -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_mean -min 0 [get_ports {scan_out[7]}]

# Sample and result ports
set core_inputs [get_ports {smp_valid smp_data[*] res_ready}]
set core_outputs [get_ports {smp_ready res_valid res_data[*]}]
set_input_delay {*}$clk_mean -max 5000 $core_inputs
set_input_delay {*}$clk_mean -min 0 $core_inputs
set_output_delay {*}$clk_mean -max 5000 $core_outputs
set_output_delay {*}$clk_mean -min 0 $core_outputs

# APB and interrupt
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$pclk_mean -max 5000 $apb_inputs
set_input_delay {*}$pclk_mean -min 0 $apb_inputs
set_output_delay {*}$pclk_mean -max 5000 $apb_outputs
set_output_delay {*}$pclk_mean -min 0 $apb_outputs

# Asynchronous resets
# Bound rst_n to one shift period, because with the bypass on it reaches every core register directly.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
# Leave rst_n without a hold check, because the tester holds it steady around every shift edge.
set_false_path -hold -from [get_ports rst_n]
# Bound presetn to one shift period, because with the bypass on it reaches every APB register directly.
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
# Leave presetn without a hold check, because the tester holds it steady around every shift edge.
set_false_path -hold -from [get_ports presetn]

# Clock-domain crossings
# Bound APB-to-core paths to one functional core period, as in mission mode.
set_max_delay -ignore_clock_latency 833 -from [get_clocks pclk] -to [get_clocks clk]
# Leave APB-to-core paths without hold, because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Bound core-to-APB paths to one functional core period, as in mission mode.
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk] -to [get_clocks pclk]
# Leave core-to-APB paths without hold, because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
