// Combiner hypothesis lane

module acq_lane (
  input  logic         clk,
  input  logic         hold,
  input  logic         scan_en,
  input  logic         acc_valid,
  input  logic         acc_first,
  input  logic         acc_negate,
  input  logic [95:0]  word_data,
  input  logic         shadow_load,
  output logic [127:0] shadow_data
);

  logic        acc_clk;
  logic        shadow_clk;
  logic [7:0][15:0] accumulator;
  logic [7:0][15:0] accumulator_inverted;
  logic [7:0][15:0] accumulator_next;

  // Gate the accumulators and the shadow copy
  acq_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (~hold & acc_valid),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  acq_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (~hold & shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // Accumulate with conditional negate and saturation
  // Accumulator 2c holds the I sum of cell c and 2c+1 its Q sum, the order
  // of the 12-bit fields in the store word.
  for (genvar a = 0; a < 8; a++) begin : g_sum
    logic [11:0] cell_part;
    logic [15:0] operand;
    logic [15:0] previous;
    logic [16:0] sum;

    assign cell_part = word_data[12*a +: 12];

    // Fold the negate into the add as ~z plus a carry in
    assign operand = {{4{cell_part[11]}}, cell_part} ^ {16{acc_negate}};
    assign previous = accumulator[a] & {16{~acc_first}};
    assign sum = {previous[15], previous} + {operand[15], operand} + {16'd0, acc_negate};

    // Clip when the 17-bit sum leaves the 16-bit range
    assign accumulator_next[a] = (sum[16] != sum[15]) ? {sum[16], {15{~sum[16]}}} : sum[15:0];
  end

  // Hold the sums complemented
  // The kit's flip-flops have only an inverted output, which then gives the
  // true sum to the adder and the shadow copy without an inverter.
  always_ff @(posedge acc_clk) begin
    accumulator_inverted <= ~accumulator_next;
  end

  assign accumulator = ~accumulator_inverted;

  // Copy the finished word for the detector
  always_ff @(posedge shadow_clk) begin
    shadow_data <= accumulator;
  end

endmodule
