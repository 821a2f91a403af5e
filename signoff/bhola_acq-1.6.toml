include = "signoff/bhola_acq.limits.toml"
name = "bhola_acq-1.6"
design = "design.json"

# Read the layout after the ECO. The ECO's own parasitics run reads the routed layout with -D layout=final.
[vars]
layout = "eco"

[files]
synth = "build/flow/bhola_acq/synth/bhola_acq.v"
def = "build/flow/bhola_acq/results/$layout.def"
gds = "build/flow/bhola_acq/results/$layout.gds"

# Chip integration keeps the abstract of release 1.5, which is rebuilt from its own commit (make release-1.5).
[frozen]
start = "build/release/1.5/build/flow/bhola_acq/results/eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "release 1.6 mends two faults of the command crossing and the result port on a new layout, and chip integration keeps the ports, pin places and order, outline and supply straps (M8 and M9) of release 1.5"

# Core clock of the 1.2 GHz speed grade of releases 1.3 and 1.4, below the specification's ceiling of 941 ps
[[goal]]
figure = "period_ns"
max = 0.833

# Power on the whole workload run at 833 ps, the bounds of release 1.3 and 1.4
[[goal]]
figure = "power_mw"
max = 37.2

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 9.6

[[mode]]
name = "func"
sdc = ["constraints/bhola_acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bhola_acq_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.reset_stage1", "u_clk_reset_sync.reset_stage2", "u_core_reset_pclk_sync.reset_stage1", "u_core_reset_pclk_sync.reset_stage2"]
modes = ["func"]
reason = "rst_n is released into each clock through its own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset_sync.reset_stage1", "u_pclk_reset_sync.reset_stage2"]
modes = ["func"]
reason = "presetn is released into pclk through a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n gates smp_ready and res_valid at once, and the port logic reads the gated signals. The flops behind them stay at 0 under the synchronized reset until four edges after rst_n rises, so only the assertion passes, and that resets the domain anyway. The bench check reset_gates_handshakes in tb/bhola_acq_tb.sv holds, in every run, that both outputs are 0 from 1 ps after rst_n falls for as long as it is low; it fails on tests/cases/faults/res_valid_ungated.patch."

[[crossing]]
scheme = "reset"
from = ["u_clk_reset_sync.reset_stage4"]
reason = "the synchronized core reset reaches pclk through the two-flop synchronizer u_apb_regs.u_core_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_handshake.request_q", "u_command_handshake.acknowledge_q", "u_done_handshake.request_q", "u_done_handshake.acknowledge_q", "u_sequencer.pass_busy_q", "u_done_handshake.g_hold_request.dst_reset_q", "u_command_handshake.g_hold_after_reset.src_down_q", "u_command_handshake.g_hold_after_reset.dst_hold_q"]
reason = "four-phase request and acknowledge of the command and done handshakes, the busy flag, the registered APB reset that lets the done handshake drop a request it holds through a core reset, and the registered pclk view of the core reset and the clk side's refusal hold that follows it after a core reset, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.primary_length", "u_apb_regs.secondary_length", "u_apb_regs.secondary_base", "u_apb_regs.epochs", "u_apb_regs.code_phase", "u_apb_regs.carrier_step", "u_apb_regs.carrier_phase", "u_apb_regs.fft_shift", "u_apb_regs.threshold", "u_apb_regs.pass_tag", "u_command_handshake.payload_q"]
reason = "settings and command fields are held in pclk registers while the synchronized command request opens the clock gate of the clk copies"

[[crossing]]
scheme = "qualified"
from = ["u_done_handshake.payload_q", "u_command_handshake.g_outcome.outcome_q", "u_sequencer.pass_count_q"]
reason = "counts and the command outcome are held in clk registers while the synchronized request or acknowledge opens the clock gate of the pclk copies"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in shift, so the tester drives the resets directly. The bench check scan_reset_bypass in tb/bhola_acq_tb.sv holds this at the ports with scan_mode high (run test=reset_apb): irq falls at the first pclk edge with presetn low, a read set up at the first edge after presetn rises takes no extra wait state, and CORE_READY reads 1 in a read sampled more than three pclk cycles after rst_n rises; it fails on tests/cases/faults/scan_bypass_removed.patch."

[[coverage.exclude]]
module = "acq_apb_regs"
text = ["end else if (settings_write) begin"]
reason = "with scan_en low, u_settings_gate opens only for preset, code_advance or settings_write, so the settings flops never clock with none of the three true. With scan_en high the netlist shifts these flops through the scan chain, which the RTL does not model."

[[coverage.exclude]]
module = "acq_apb_regs"
text = ["end else if (start_accepted) begin"]
reason = "with scan_en low, u_counts_gate opens only for preset, ~core_ready, done_event or start_accepted, so the count flops never clock with none of the four true. With scan_en high the netlist shifts these flops through the scan chain, which the RTL does not model."

[[coverage.exclude]]
module = "acq_apb_regs"
text = ["if (settle_finished) begin"]
reason = "no input makes APB_SETTLE wait. The clk side raises pass_busy at the edge of its acknowledge of a start and lowers it before its acknowledge of an abort, and a core reset that clears pass_busy clears the outcome too, so that start is refused. Busy and acknowledge cross through equal two-flop synchronizers, so busy_sync already matches when command_done arrives. The wait is kept for synchronizer resolution in silicon."

# Deliberate test bugs of the hazards that the specification names, each of which a check must catch

[[fault]]
name = "stall_late"
patch = "tests/cases/faults/stall_late.patch"
command = "make stall-check"
says = "STALL FAIL"

[[fault]]
name = "stall_open_on_start"
patch = "tests/cases/faults/stall_open_on_start.patch"
command = "make stall-check"
says = "STALL FAIL"

[[fault]]
name = "code_bypass_on_read"
patch = "tests/cases/faults/code_bypass_on_read.patch"
command = "make stall-check"
says = "STALL FAIL"

[[fault]]
name = "port_gate_owed"
patch = "tests/cases/faults/port_gate_owed.patch"
command = "make xcheck"
says = "XCHECK FAIL"

[[fault]]
name = "sram_copy_late"
patch = "tests/cases/faults/sram_copy_late.patch"
command = "make macro-idle-stalls-1"
says = "BENCH FAIL"

[[fault]]
name = "lane_no_saturation"
patch = "tests/cases/faults/lane_no_saturation.patch"
fails = "bench"

[[fault]]
name = "lane_no_negate"
patch = "tests/cases/faults/lane_no_negate.patch"
fails = "bench"

[[fault]]
name = "smp_ready_late"
patch = "tests/cases/faults/smp_ready_late.patch"
fails = "bench"

[[fault]]
name = "sample_skid_short"
patch = "tests/cases/faults/sample_skid_short.patch"
fails = "bench"

[[fault]]
name = "res_valid_ungated"
patch = "tests/cases/faults/res_valid_ungated.patch"
fails = "bench"

[[fault]]
name = "start_across_core_reset"
patch = "tests/cases/faults/start_across_core_reset.patch"
fails = "bench"

[[fault]]
name = "res_data_load_on_take"
patch = "tests/cases/faults/res_data_load_on_take.patch"
fails = "bench"

[[fault]]
name = "scan_bypass_removed"
patch = "tests/cases/faults/scan_bypass_removed.patch"
fails = "bench"

# The crossings check reads the routed DEF, so the flow is run again to routing and that layout takes the ECO's name.
[[fault]]
name = "reset_sync_one_stage"
patch = "tests/cases/faults/reset_sync_one_stage.patch"
build = "make stage-detail_route && cp build/flow/bhola_acq/results/final.def build/flow/bhola_acq/results/eco.def"
fails = "crossings"
