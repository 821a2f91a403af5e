# Bhola-ACQ functional mode

# Clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan enable low, as it stays in mission mode.
set_case_analysis 0 [get_ports scan_en]
# Hold the reset-synchronizer bypass low, as it stays in mission mode.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] bhola_acq_common.sdc]

# Sample port, west edge
set clk_mean [at_mean_arrival clk]
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$clk_mean -max 612 $sample_inputs
set_input_delay {*}$clk_mean -min 0 $sample_inputs
set_output_delay {*}$clk_mean -max 612 [get_ports smp_ready]
set_output_delay {*}$clk_mean -min 0 [get_ports smp_ready]

# Result port, east edge
set_input_delay {*}$clk_mean -max 425 [get_ports res_ready]
set_input_delay {*}$clk_mean -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$clk_mean -max 425 $result_outputs
set_output_delay {*}$clk_mean -min 0 $result_outputs

# APB and interrupt, north edge
set pclk_mean [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$pclk_mean -max 5000 $apb_inputs
set_input_delay {*}$pclk_mean -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$pclk_mean -max 5000 $apb_outputs
set_output_delay {*}$pclk_mean -min 0 $apb_outputs

# Asynchronous resets
# Bound rst_n to one core period, because it reaches the synchronizer and gates smp_ready and res_valid at once.
set_max_delay -ignore_clock_latency 833 -from [get_ports rst_n]
# Leave rst_n without a hold check, because it is asserted asynchronously and released through a synchronizer.
set_false_path -hold -from [get_ports rst_n]
# Bound presetn to one APB period, because it reaches the synchronizer and gates apb_pready at once.
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
# Leave presetn without a hold check, because it is asserted asynchronously and released through a synchronizer.
set_false_path -hold -from [get_ports presetn]

# Scan ports
# Hold the scan inputs at 0 in mission mode, where the scan enable keeps their data out of every flop.
set_case_analysis 0 [get_ports {scan_in[*]}]
# Bound the scan outputs to one core period, because they only show the last flop of each chain in mission mode.
set_max_delay -ignore_clock_latency 833 -to [get_ports {scan_out[*]}]
# Leave the scan outputs without hold in mission mode, because nothing samples them there.
set_false_path -hold -to [get_ports {scan_out[*]}]

# Clock-domain crossings
# Bound APB-to-core paths to one core period, so held configuration settles before its synchronized request.
set_max_delay -ignore_clock_latency 833 -from [get_clocks pclk] -to [get_clocks clk]
# Leave APB-to-core paths without hold, because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Bound core-to-APB paths to one core period, so status settles before its synchronized event.
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk] -to [get_clocks pclk]
# Leave core-to-APB paths without hold, because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
