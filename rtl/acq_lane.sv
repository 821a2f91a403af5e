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
    logic [11:0] operand;
    logic [15:0] start;
    logic [12:0] lower_sum;
    logic        carry;
    logic [3:0]  upper;
    logic [3:0]  upper_carry;
    logic [3:0]  upper_no_carry;
    logic        clip_high;
    logic        clip_low;
    logic        clip;
    logic [15:0] limit;
    logic [15:0] sum;

    assign cell_part = word_data[12*a +: 12];

    // Start a word from zero on the first epoch
    // The clear sits at the head of the loop in place of a select of the
    // first cell at the end, which saves that select and the negated cell.
    assign start = accumulator[a] & {16{~acc_first}};

    // Add the lower twelve bits, folding the negate in as ~z plus a carry in
    assign operand = cell_part ^ {12{acc_negate}};
    assign lower_sum = {1'b0, start[11:0]} + {1'b0, operand} + {12'd0, acc_negate};
    assign carry = lower_sum[12];

    // Form the upper nibble and the clip for either carry out of the lower bits
    // The operand's upper bits are all its sign, so the upper nibble moves by
    // one at most and clips only when it would step past either end.
    assign upper = start[15:12];
    assign upper_carry = operand[11] ? upper : upper + 4'd1;
    assign upper_no_carry = operand[11] ? upper - 4'd1 : upper;
    assign clip_high = ~operand[11] & (upper == 4'b0111);
    assign clip_low = operand[11] & (upper == 4'b1000);

    // Pick the sum and the clip by the carry
    // A positive operand can only clip high and a negative one only low, so
    // the limit follows the operand's sign and is ready before the carry.
    assign sum = carry ? {upper_carry, lower_sum[11:0]} : {upper_no_carry, lower_sum[11:0]};
    assign clip = carry ? clip_high : clip_low;
    assign limit = {operand[11], {15{~operand[11]}}};

    // Select the clipped limit or the sum
    assign accumulator_next[a] = clip ? limit : sum;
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
