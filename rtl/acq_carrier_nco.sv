// Carrier NCO and wipe-off

module acq_carrier_nco (
  input  logic        clk,
  input  logic        reset,
  input  logic        hold,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic        pass_abort,
  input  logic [31:0] cfg_carrier_step,
  input  logic [31:0] cfg_carrier_phase,
  input  logic        group_valid,
  input  logic [31:0] group_data,
  output logic        wipe_valid,
  output logic [19:0] wipe_i,
  output logic [19:0] wipe_q
);

  logic        start_pending;
  logic        abort_pending;
  logic        start_event;
  logic        abort_event;
  logic        control_clk;
  logic        step_clk;
  logic        phase_clk;
  logic        table_clk;
  logic        wipe_clk;
  logic        derive_q;
  logic        prime_low_q;
  logic        prime_middle_q;
  logic        control_active;
  logic        triple_clk;
  logic        phase_low_clk;
  logic        phase_middle_clk;
  logic [31:0] step_q;
  logic [31:0] triple_step_q;
  logic        triple_low_carry_q;
  logic        triple_middle_carry_q;
  logic [11:0] triple_low;
  logic [11:0] triple_middle;
  logic [10:0] phase_low_q;
  logic [10:0] phase_middle_q;
  logic [9:0]  phase_high_q;
  logic        low_carry_q;
  logic        middle_carry_q;
  logic [3:1]  sample_low_carry_q;
  logic [3:1]  sample_middle_carry_q;
  logic [11:0] phase_low_sum;
  logic [11:0] phase_middle_sum;
  logic [11:0] sample_low_sum [1:3];
  logic [11:0] sample_middle_sum [1:3];
  logic [9:0]  sample_high [4];
  logic [3:0]  cos_d [4];
  logic [3:0]  sin_d [4];
  logic [3:0]  cos_q [4];
  logic [3:0]  sin_q [4];
  logic [31:0] sample_q;
  logic        table_valid;
  logic [4:0]  wiped_i [4];
  logic [4:0]  wiped_q [4];

  // Look up cosine and sine, negated in the second half turn
  function automatic logic [3:0] cos_table(input logic [4:0] index);
    logic [3:0] value;
    case (index[3:0])
      4'd0:    value = 4'sd7;
      4'd1:    value = 4'sd7;
      4'd2:    value = 4'sd6;
      4'd3:    value = 4'sd5;
      4'd4:    value = 4'sd4;
      4'd5:    value = 4'sd3;
      4'd6:    value = 4'sd2;
      4'd7:    value = 4'sd1;
      4'd8:    value = -4'sd1;
      4'd9:    value = -4'sd2;
      4'd10:   value = -4'sd3;
      4'd11:   value = -4'sd4;
      4'd12:   value = -4'sd5;
      4'd13:   value = -4'sd6;
      4'd14:   value = -4'sd7;
      default: value = -4'sd7;
    endcase
    if (index[4]) begin
      value = -value;
    end
    return value;
  endfunction

  function automatic logic [3:0] sin_table(input logic [4:0] index);
    logic [3:0] value;
    case (index[3:0])
      4'd0:    value = 4'sd1;
      4'd1:    value = 4'sd2;
      4'd2:    value = 4'sd3;
      4'd3:    value = 4'sd4;
      4'd4:    value = 4'sd5;
      4'd5:    value = 4'sd6;
      4'd6:    value = 4'sd7;
      4'd7:    value = 4'sd7;
      4'd8:    value = 4'sd7;
      4'd9:    value = 4'sd7;
      4'd10:   value = 4'sd6;
      4'd11:   value = 4'sd5;
      4'd12:   value = 4'sd4;
      4'd13:   value = 4'sd3;
      4'd14:   value = 4'sd2;
      default: value = 4'sd1;
    endcase
    if (index[4]) begin
      value = -value;
    end
    return value;
  endfunction

  // Rotate one sample by exp(-j theta), rounding both parts to nearest
  function automatic logic [9:0] rotate(input logic [7:0] sample, input logic [3:0] cos_value, input logic [3:0] sin_value);
    logic signed [8:0] in_phase;
    logic signed [8:0] quadrature;
    logic signed [8:0] cosine;
    logic signed [8:0] sine;
    logic signed [8:0] sum_i;
    logic signed [8:0] sum_q;
    logic signed [8:0] round_i;
    logic signed [8:0] round_q;
    in_phase = {{5{sample[3]}}, sample[3:0]};
    quadrature = {{5{sample[7]}}, sample[7:4]};
    cosine = {{5{cos_value[3]}}, cos_value};
    sine = {{5{sin_value[3]}}, sin_value};
    sum_i = in_phase * cosine + quadrature * sine;
    sum_q = quadrature * cosine - in_phase * sine;
    round_i = sum_i + 9'sd4 - {8'd0, sum_i[8]};
    round_q = sum_q + 9'sd4 - {8'd0, sum_q[8]};
    return {round_q[7:3], round_i[7:3]};
  endfunction

  // Catch a start or abort that arrives during a stall
  // Only these two flops see pass_start and pass_abort while held, and the
  // gated registers act on the event at the first edge that is not held.
  always_ff @(posedge clk) begin
    if (reset) begin
      start_pending <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      start_pending <= hold & (pass_start | start_pending) & ~pass_abort;
      abort_pending <= hold & (pass_abort | abort_pending) & ~pass_start;
    end
  end

  assign start_event = pass_start | start_pending;
  assign abort_event = pass_abort | abort_pending;

  // Keep the control clock while a start or a group is in the pipeline
  assign control_active = start_event | derive_q | prime_low_q | prime_middle_q | group_valid | table_valid | wipe_valid | reset;

  // Gate the clocks
  acq_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~hold & control_active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  acq_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (~hold & start_event),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  acq_clock_gate u_triple_gate (
    .clk         (clk),
    .enable      (~hold & (derive_q | prime_low_q | prime_middle_q)),
    .test_enable (scan_en),
    .gated_clk   (triple_clk)
  );

  acq_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (~hold & (start_event | group_valid)),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  acq_clock_gate u_phase_middle_gate (
    .clk         (clk),
    .enable      (~hold & (start_event | prime_middle_q | group_valid)),
    .test_enable (scan_en),
    .gated_clk   (phase_middle_clk)
  );

  acq_clock_gate u_phase_low_gate (
    .clk         (clk),
    .enable      (~hold & (start_event | prime_low_q | prime_middle_q | group_valid)),
    .test_enable (scan_en),
    .gated_clk   (phase_low_clk)
  );

  acq_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (~hold & group_valid),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  acq_clock_gate u_wipe_gate (
    .clk         (clk),
    .enable      (~hold & table_valid),
    .test_enable (scan_en),
    .gated_clk   (wipe_clk)
  );

  // Copy the step at the start and form three steps over the next three edges
  // The copy keeps the long carry chains off the configuration wires. Each
  // part of the triple step takes the carry of the part below it one edge
  // later, so the whole value is correct after the third edge.
  always_ff @(posedge step_clk) begin
    step_q <= cfg_carrier_step;
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      derive_q <= 1'b0;
      prime_low_q <= 1'b0;
      prime_middle_q <= 1'b0;
    end else begin
      derive_q <= start_event;
      prime_low_q <= derive_q & ~start_event;
      prime_middle_q <= prime_low_q & ~start_event;
    end
  end

  assign triple_low = {1'b0, step_q[10:0]} + {1'b0, step_q[9:0], 1'b0};
  assign triple_middle = {1'b0, step_q[21:11]} + {1'b0, step_q[20:10]} + {11'd0, triple_low_carry_q};

  always_ff @(posedge triple_clk) begin
    triple_step_q[10:0] <= triple_low[10:0];
    triple_low_carry_q <= triple_low[11];
    triple_step_q[21:11] <= triple_middle[10:0];
    triple_middle_carry_q <= triple_middle[11];
    triple_step_q[31:22] <= step_q[31:22] + step_q[30:21] + {9'd0, triple_middle_carry_q};
  end

  // Split the phase into three parts with registered carries
  // The low part runs two groups ahead of the high part and the middle part
  // one group ahead, and each part takes the carry that the part below
  // registered at its previous advance. After a start loads the phase,
  // prime_low_q advances the low part and prime_middle_q the low and middle
  // parts, so the parts are in step before the first group. The sample
  // carries follow the same order.
  assign phase_low_sum = {1'b0, phase_low_q} + {1'b0, step_q[8:0], 2'b00};
  assign sample_low_sum[1] = {1'b0, phase_low_q} + {1'b0, step_q[10:0]};
  assign sample_low_sum[2] = {1'b0, phase_low_q} + {1'b0, step_q[9:0], 1'b0};
  assign sample_low_sum[3] = {1'b0, phase_low_q} + {1'b0, triple_step_q[10:0]};

  always_ff @(posedge phase_low_clk) begin
    if (start_event) begin
      phase_low_q <= cfg_carrier_phase[10:0];
    end else begin
      phase_low_q <= phase_low_sum[10:0];
    end
  end

  always_ff @(posedge phase_low_clk) begin
    low_carry_q <= phase_low_sum[11];
    for (int j = 1; j < 4; j++) begin
      sample_low_carry_q[j] <= sample_low_sum[j][11];
    end
  end

  // Advance the middle part with the low part's carries
  assign phase_middle_sum = {1'b0, phase_middle_q} + {1'b0, step_q[19:9]} + {11'd0, low_carry_q};
  assign sample_middle_sum[1] = {1'b0, phase_middle_q} + {1'b0, step_q[21:11]} + {11'd0, sample_low_carry_q[1]};
  assign sample_middle_sum[2] = {1'b0, phase_middle_q} + {1'b0, step_q[20:10]} + {11'd0, sample_low_carry_q[2]};
  assign sample_middle_sum[3] = {1'b0, phase_middle_q} + {1'b0, triple_step_q[21:11]} + {11'd0, sample_low_carry_q[3]};

  always_ff @(posedge phase_middle_clk) begin
    if (start_event) begin
      phase_middle_q <= cfg_carrier_phase[21:11];
    end else begin
      phase_middle_q <= phase_middle_sum[10:0];
    end
  end

  always_ff @(posedge phase_middle_clk) begin
    middle_carry_q <= phase_middle_sum[11];
    for (int j = 1; j < 4; j++) begin
      sample_middle_carry_q[j] <= sample_middle_sum[j][11];
    end
  end

  // Advance the high part by four samples on each valid group
  always_ff @(posedge phase_clk) begin
    if (start_event) begin
      phase_high_q <= cfg_carrier_phase[31:22];
    end else begin
      phase_high_q <= phase_high_q + step_q[29:20] + {9'd0, middle_carry_q};
    end
  end

  // Form the high part of each sample phase and look up the carrier
  assign sample_high[0] = phase_high_q;
  assign sample_high[1] = phase_high_q + step_q[31:22] + {9'd0, sample_middle_carry_q[1]};
  assign sample_high[2] = phase_high_q + step_q[30:21] + {9'd0, sample_middle_carry_q[2]};
  assign sample_high[3] = phase_high_q + triple_step_q[31:22] + {9'd0, sample_middle_carry_q[3]};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      cos_d[j] = cos_table(sample_high[j][9:5]);
      sin_d[j] = sin_table(sample_high[j][9:5]);
    end
  end

  // Register the carrier values with their samples
  always_ff @(posedge table_clk) begin
    cos_q <= cos_d;
    sin_q <= sin_d;
    sample_q <= group_data;
  end

  // Wipe each sample
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      {wiped_q[j], wiped_i[j]} = rotate(sample_q[8*j +: 8], cos_q[j], sin_q[j]);
    end
  end

  always_ff @(posedge wipe_clk) begin
    for (int j = 0; j < 4; j++) begin
      wipe_i[5*j +: 5] <= wiped_i[j];
      wipe_q[5*j +: 5] <= wiped_q[j];
    end
  end

  // Carry the valid bits, dropping groups across a start or abort
  always_ff @(posedge control_clk) begin
    if (reset) begin
      table_valid <= 1'b0;
      wipe_valid <= 1'b0;
    end else begin
      table_valid <= group_valid & ~start_event & ~abort_event;
      wipe_valid <= table_valid & ~start_event & ~abort_event;
    end
  end

endmodule
