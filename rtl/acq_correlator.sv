// Code-phase correlator

module acq_correlator (
  input  logic        clk,
  input  logic        hold,
  input  logic        scan_en,
  input  logic        wipe_valid,
  input  logic        wipe_first,
  input  logic [19:0] wipe_i,
  input  logic [19:0] wipe_q,
  input  logic [3:0]  code_taps,
  input  logic        sum_valid,
  input  logic        sum_last,
  output logic [15:0] dump_i,
  output logic [15:0] dump_q
);

  logic               group_clk;
  logic               accumulate_clk;
  logic               dump_clk;
  logic signed [6:0]  group_i_d;
  logic signed [6:0]  group_q_d;
  logic signed [6:0]  group_i_q;
  logic signed [6:0]  group_q_q;
  logic               group_first;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic signed [15:0] accumulator_i;
  logic signed [15:0] accumulator_q;

  // Gate the clocks
  acq_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (~hold & wipe_valid),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  acq_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (~hold & sum_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  acq_clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (~hold & sum_valid & sum_last),
    .test_enable (scan_en),
    .gated_clk   (dump_clk)
  );

  // Sum the four samples under their code signs
  // Sample j of code bin k takes tap k + 3 - j, which is code_taps[3 - j]
  // here. A tap of 1 stands for a chip of -1.
  always_comb begin
    group_i_d = '0;
    group_q_d = '0;
    for (int j = 0; j < 4; j++) begin
      if (code_taps[3 - j]) begin
        group_i_d = group_i_d - 7'(signed'(wipe_i[5*j +: 5]));
        group_q_d = group_q_d - 7'(signed'(wipe_q[5*j +: 5]));
      end else begin
        group_i_d = group_i_d + 7'(signed'(wipe_i[5*j +: 5]));
        group_q_d = group_q_d + 7'(signed'(wipe_q[5*j +: 5]));
      end
    end
  end

  // Register the group sums with a copy of the first-group flag
  // Each correlator keeps its own copy because the flag clears 32
  // accumulator bits, and a single flop for all would drive over 500 loads.
  always_ff @(posedge group_clk) begin
    group_i_q <= group_i_d;
    group_q_q <= group_q_d;
    group_first <= wipe_first;
  end

  // Accumulate the segment, restarting on its first group
  assign sum_i = (group_first ? 16'sd0 : accumulator_i) + 16'(group_i_q);
  assign sum_q = (group_first ? 16'sd0 : accumulator_q) + 16'(group_q_q);

  always_ff @(posedge accumulate_clk) begin
    accumulator_i <= sum_i;
    accumulator_q <= sum_q;
  end

  // Hold the finished segment for the dump
  always_ff @(posedge dump_clk) begin
    dump_i <= sum_i;
    dump_q <= sum_q;
  end

endmodule
