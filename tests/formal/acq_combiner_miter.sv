// Combiner against a mutated copy

module acq_combiner_miter #(
  parameter int LANES = 16,
  localparam int GROUPS = (LANES + 3) / 4
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     hold,
  input  logic                     hold_lanes,
  input  logic                     scan_en,
  input  logic                     pass_start,
  input  logic                     pass_abort,
  input  logic                     combine_start,
  input  logic [10:0]              cfg_secondary_length,
  input  logic [7:0]               cfg_secondary_base,
  input  logic [4:0]               cfg_epochs,
  input  logic [63:0]              sec_rd_data,
  input  logic [95:0]              st_rd_data,
  input  logic [LANES-1:0][127:0]  lane_shadow
);

`define SAME(name) (released.name == mutant.name)
`ifdef HELPERS
`define KEEP(label, name) if (started) label: assert (`SAME(name)); else assume (`SAME(name));
`else
`define KEEP(label, name) if (!started) assume (`SAME(name));
`endif

  logic started = 1'b0;

  // Both copies see the same inputs
  released_combiner #(
    .LANES (LANES)
  ) released (
    .clk                  (clk),
    .reset                (reset),
    .hold                 (hold),
    .hold_lanes           (hold_lanes),
    .scan_en              (scan_en),
    .pass_start           (pass_start),
    .pass_abort           (pass_abort),
    .combine_start        (combine_start),
    .cfg_secondary_length (cfg_secondary_length),
    .cfg_secondary_base   (cfg_secondary_base),
    .cfg_epochs           (cfg_epochs),
    .sec_rd_req           (),
    .sec_rd_addr          (),
    .sec_rd_data          (sec_rd_data),
    .st_rd_req            (),
    .st_rd_epoch          (),
    .st_rd_word           (),
    .st_rd_data           (st_rd_data),
    .combine_cycles       (),
    .cell_step            (),
    .cell_last            (),
    .cell_valid           (),
    .cell_i               (),
    .cell_q               (),
    .cell_base            (),
    .cell_word            (),
    .cell_index           ()
  );

  mutant_combiner #(
    .LANES (LANES)
  ) mutant (
    .clk                  (clk),
    .reset                (reset),
    .hold                 (hold),
    .hold_lanes           (hold_lanes),
    .scan_en              (scan_en),
    .pass_start           (pass_start),
    .pass_abort           (pass_abort),
    .combine_start        (combine_start),
    .cfg_secondary_length (cfg_secondary_length),
    .cfg_secondary_base   (cfg_secondary_base),
    .cfg_epochs           (cfg_epochs),
    .sec_rd_req           (),
    .sec_rd_addr          (),
    .sec_rd_data          (sec_rd_data),
    .st_rd_req            (),
    .st_rd_epoch          (),
    .st_rd_word           (),
    .st_rd_data           (st_rd_data),
    .combine_cycles       (),
    .cell_step            (),
    .cell_last            (),
    .cell_valid           (),
    .cell_i               (),
    .cell_q               (),
    .cell_base            (),
    .cell_word            (),
    .cell_index           ()
  );

  // Hold scan off
  always_comb begin
    assume (scan_en == 1'b0);
  end

  // Compare every output of the combiner
  always_comb begin
    out_sec_rd_req: assert (`SAME(sec_rd_req));
    out_sec_rd_addr: assert (`SAME(sec_rd_addr));
    out_st_rd_req: assert (`SAME(st_rd_req));
    out_st_rd_epoch: assert (`SAME(st_rd_epoch));
    out_st_rd_word: assert (`SAME(st_rd_word));
    out_combine_cycles: assert (`SAME(combine_cycles));
    out_cell_step: assert (`SAME(cell_step));
    out_cell_last: assert (`SAME(cell_last));
    out_cell_valid: assert (`SAME(cell_valid));
    out_cell_i: assert (`SAME(cell_i));
    out_cell_q: assert (`SAME(cell_q));
    out_cell_base: assert (`SAME(cell_base));
    out_cell_word: assert (`SAME(cell_word));
    out_cell_index: assert (`SAME(cell_index));
  end

  // Compare the lanes' inputs by the lane's own rule
  // A lane reads acc_first only in the clear of start (acq_lane.sv line 59),
  // and its accumulators load only on the edges that u_acc_gate passes, with
  // the enable ~hold & acc_valid (line 24). Its shadow copy loads from them
  // through u_shadow_gate, with the enable ~hold & shadow_load (line 31).
  // From the same power-up state, the two copies of a lane therefore hold
  // the same registers and show the same shadow_data as long as every input
  // is equal, except acc_first while that enable is 0, and scan_en is 0.
  // The lanes are left out on that assumption, and both copies of a lane
  // show one free shadow_data. Task lane proves the assumption on acq_lane.
  for (genvar l = 0; l < LANES; l++) begin : g_lane_rule
`ifndef OUTPUTS_ONLY
    always_comb begin
      lane_hold: assert (`SAME(g_lane[l].u_lane.hold));
      lane_scan_en: assert (`SAME(g_lane[l].u_lane.scan_en));
      lane_acc_valid: assert (`SAME(g_lane[l].u_lane.acc_valid));
      lane_acc_negate: assert (`SAME(g_lane[l].u_lane.acc_negate));
      lane_word_data: assert (`SAME(g_lane[l].u_lane.word_data));
      lane_shadow_load: assert (`SAME(g_lane[l].u_lane.shadow_load));
      if (!released.g_lane[l].u_lane.hold && released.g_lane[l].u_lane.acc_valid) begin
        lane_acc_first: assert (`SAME(g_lane[l].u_lane.acc_first));
      end
    end
`endif

    assign released.g_lane[l].u_lane.shared_data = lane_shadow[l];
    assign mutant.g_lane[l].u_lane.shared_data = lane_shadow[l];
  end

  // Start both copies from the same power-up state
  // Registers without a reset would otherwise differ at the ports from the
  // first cycle on. The power-up state itself is free, and every register
  // is taken as equal in both copies until the first clk edge.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (`SAME(p2_first));
      assume (`SAME(rd_first));
      assume (`SAME(lane_first));
    end
  end

`ifdef HELPERS
  // Invariant of the first-epoch flags
  // Each copy of a flag may differ only while the valid bit beside it is 0.
  always_comb begin
    if (started && released.p2_valid) begin
      inv_p2_first: assert (`SAME(p2_first));
    end
    if (started && released.rd_valid) begin
      inv_rd_first: assert (`SAME(rd_first));
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_first
    always_comb begin
      if (started && released.group_valid[l/4]) begin
        inv_lane_first: assert (`SAME(lane_first[l]));
      end
    end
  end
`endif

  // Every other register
  // Without HELPERS these only set the power-up state.
  always_comb begin
    `KEEP(inv_state, state)
    `KEEP(inv_slot, slot)
    `KEEP(inv_word, word)
    `KEEP(inv_round_base, round_base)
    `KEEP(inv_issue_first, issue_first)
    `KEEP(inv_issue_last, issue_last)
    `KEEP(inv_st_rd_req, st_rd_req)
    `KEEP(inv_st_rd_epoch, st_rd_epoch)
    `KEEP(inv_st_rd_word, st_rd_word)
    `KEEP(inv_combine_cycles, combine_cycles)
    `KEEP(inv_load_active, load_active)
    `KEEP(inv_load_phase, load_phase)
    `KEEP(inv_load_count, load_count)
    `KEEP(inv_chip, chip)
    `KEEP(inv_next_chip, next_chip)
    `KEEP(inv_load_bit, load_bit)
    `KEEP(inv_capture_bit, capture_bit)
    `KEEP(inv_sec_rd_req, sec_rd_req)
    `KEEP(inv_sec_rd_addr, sec_rd_addr)
    `KEEP(inv_request_q1, request_q1)
    `KEEP(inv_request_q2, request_q2)
    `KEEP(inv_window_next, window_next)
    `KEEP(inv_window, window)
    `KEEP(inv_p1_valid, p1_valid)
    `KEEP(inv_p1_first, p1_first)
    `KEEP(inv_p1_last, p1_last)
    `KEEP(inv_p2_valid, p2_valid)
    `KEEP(inv_p2_last, p2_last)
    `KEEP(inv_rd_valid, rd_valid)
    `KEEP(inv_rd_last, rd_last)
    `KEEP(inv_cp_last, cp_last)
    `KEEP(inv_shadow_event, shadow_event)
    `KEEP(inv_group_valid, group_valid)
    `KEEP(inv_group_shadow, group_shadow)
    `KEEP(inv_read_data, read_data)
    `KEEP(inv_lane_sign, lane_sign)
    `KEEP(inv_sel_active, sel_active)
    `KEEP(inv_sel_step, sel_step)
    `KEEP(inv_sel_index, sel_index)
    `KEEP(inv_next_word, next_word)
    `KEEP(inv_next_base, next_base)
    `KEEP(inv_sh_word, sh_word)
    `KEEP(inv_sh_base, sh_base)
    `KEEP(inv_sh_limit, sh_limit)
    `KEEP(inv_sh_final, sh_final)
    `KEEP(inv_cell_step, cell_step)
    `KEEP(inv_cell_last, cell_last)
    `KEEP(inv_cell_valid, cell_valid)
    `KEEP(inv_cell_i, cell_i)
    `KEEP(inv_cell_q, cell_q)
    `KEEP(inv_cell_base, cell_base)
    `KEEP(inv_cell_word, cell_word)
    `KEEP(inv_cell_index, cell_index)
    `KEEP(inv_control_gate, u_control_gate.u_icg.enable_latched)
    `KEEP(inv_next_window_gate, u_next_window_gate.u_icg.enable_latched)
    `KEEP(inv_window_gate, u_window_gate.u_icg.enable_latched)
    `KEEP(inv_read_gate, u_read_gate.u_icg.enable_latched)
    `KEEP(inv_select_gate, u_select_gate.u_icg.enable_latched)
    `KEEP(inv_cycles_gate, u_cycles_gate.u_icg.enable_latched)
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_same
    always_comb begin
      `KEEP(inv_data_copy, g_group[g].data_copy)
      `KEEP(inv_sign_copy, g_group[g].sign_copy)
      `KEEP(inv_group_gate, g_group[g].u_group_gate.u_icg.enable_latched)
    end
  end

  // Reach the differences that the invariant allows
  always_comb begin
    if (started) begin
      reach_p2_first: cover (!`SAME(p2_first));
      reach_rd_first: cover (!`SAME(rd_first));
      reach_lane_first: cover (!`SAME(lane_first));
      reach_cell_step: cover (released.cell_step);
    end
  end

`undef KEEP
`undef SAME

endmodule
