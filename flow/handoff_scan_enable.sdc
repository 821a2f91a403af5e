# Bhola-ACQ scan enable in the shift views

# Time scan_en against both clocks instead of holding it at 1, so the views give the tester its setup and hold
# for the change between shift and capture.
set scan_enable [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 5000 $scan_enable
set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_enable
set_input_delay {*}[at_mean_arrival pclk] -max 5000 -add_delay $scan_enable
set_input_delay {*}[at_mean_arrival pclk] -min 0 -add_delay $scan_enable

# Time scan_en into each domain against that domain's clock only, because the crossing bounds would otherwise
# hold its 5 ns budget to one core period.
set_false_path -from [get_clocks pclk] -through $scan_enable -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through $scan_enable -to [get_clocks pclk]
