# Bhola-ACQ sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells; this is a ceiling at twice that.
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 1.5

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Sample port, west edge
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

# Result port, east edge
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# APB and interrupt, north edge
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every timed port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Combining throughput: 100-chip secondary code, 16 epochs, 16 lanes
[[goal]]
figure = "bench_combine_cycles"
max = 14336

# Outline fixed at RTL freeze: 1.4:1 core at 53% starting utilization,
# die 241.218 x 173.61 um
[[goal]]
figure = "die_area_um2"
max = 41878
