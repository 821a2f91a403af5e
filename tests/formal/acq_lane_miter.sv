// Lane against a copy with its own first-epoch flag

module acq_lane_miter (
  input  logic         clk,
  input  logic         hold,
  input  logic         scan_en,
  input  logic         acc_valid,
  input  logic         first_flag,
  input  logic         other_first_flag,
  input  logic         acc_negate,
  input  logic [95:0]  word_data,
  input  logic         shadow_load
);

`define SAME(name) (lane.name == other.name)

  logic started = 1'b0;

  acq_lane lane (
    .clk          (clk),
    .hold         (hold),
    .scan_en      (scan_en),
    .acc_valid    (acc_valid),
    .acc_first    (first_flag),
    .acc_negate   (acc_negate),
    .word_data    (word_data),
    .shadow_load  (shadow_load),
    .shadow_data  ()
  );

  acq_lane other (
    .clk          (clk),
    .hold         (hold),
    .scan_en      (scan_en),
    .acc_valid    (acc_valid),
    .acc_first    (other_first_flag),
    .acc_negate   (acc_negate),
    .word_data    (word_data),
    .shadow_load  (shadow_load),
    .shadow_data  ()
  );

  // Let the flags differ only while the accumulator gate is shut
  always_comb begin
    assume (scan_en == 1'b0);
    if (!hold && acc_valid) begin
      assume (first_flag == other_first_flag);
    end
  end

  // Start both copies from the same power-up state
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (started) begin
      out_shadow_data: assert (`SAME(shadow_data));
      inv_accumulator: assert (`SAME(accumulator_inverted));
      inv_acc_gate: assert (`SAME(u_acc_gate.u_icg.enable_latched));
      inv_shadow_gate: assert (`SAME(u_shadow_gate.u_icg.enable_latched));
    end else begin
      assume (`SAME(shadow_data));
      assume (`SAME(accumulator_inverted));
      assume (`SAME(u_acc_gate.u_icg.enable_latched));
      assume (`SAME(u_shadow_gate.u_icg.enable_latched));
    end
  end

`undef SAME

endmodule
