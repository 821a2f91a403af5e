# Over-count delta, for synthesis alone

# Build for a shorter period than the core clock, because the cells are spread over free sites of the 1.0 layout
create_clock -name clk -period 650 [get_ports {detector_clk payload_clk}]
create_clock -name pclk -period 10000 [get_ports counts_clk]
set_clock_groups -asynchronous -group clk -group pclk
set_clock_uncertainty 30 [all_clocks]

# Inputs come from 1.0 registers, which take about 120 ps from their clock to a wire at the slow corner
set_input_delay 120 -clock clk [get_ports {reset pass_start_n new_step_n new_found_n[*]}]
set_input_delay 120 -clock pclk [get_ports {preset done_state_n[*] done_request_sync_n pready_n apb_state_n[*]}]
set_input_delay 5000 -clock pclk [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*]}]
set_input_delay 2000 -clock pclk [get_ports {prdata_next_base[*] pslverr_next_base}]
set_output_delay 100 -clock pclk [get_ports {prdata_next[*] pslverr_next}]
