// FFT delay-feedback stage

module acq_fft_stage #(
  parameter int SPAN = 32,
  parameter int BITS = 16,
  parameter int OFFSET = 0
) (
  input  logic                   clk,
  input  logic                   clear,
  input  logic                   hold,
  input  logic                   scan_en,
  input  logic                   step,
  input  logic [5:0]             phase,
  input  logic signed [BITS-1:0] in_re,
  input  logic signed [BITS-1:0] in_im,
  output logic signed [BITS:0]   out_re,
  output logic signed [BITS:0]   out_im
);

  localparam int WIDE = BITS + 1;
  localparam int MULTIPLY = SPAN >= 16 ? 1 : 0;
  localparam int DEPTH = SPAN >= 16 ? SPAN - 3 : SPAN;
  localparam int SEGMENT = 6;
  localparam int SEGMENTS = (WIDE + SEGMENT - 1) / SEGMENT;
  localparam int INDEX_BITS = SPAN == 32 ? 6 : (SPAN == 16 ? 5 : (SPAN == 8 ? 4 : 3));

  logic                  step_clk;
  logic                  control_clk;
  logic [5:0]            next_phase;
  logic                  second_half;
  logic                  rotate;

  logic signed [WIDE-1:0] head_re;
  logic signed [WIDE-1:0] head_im;
  logic signed [WIDE-1:0] wide_re;
  logic signed [WIDE-1:0] wide_im;
  logic signed [WIDE-1:0] minuend_re;
  logic signed [WIDE-1:0] minuend_im;
  logic signed [WIDE-1:0] subtrahend_re;
  logic signed [WIDE-1:0] subtrahend_im;
  logic signed [WIDE-1:0] difference_re;
  logic signed [WIDE-1:0] difference_im;
  logic signed [WIDE-1:0] addend_re;
  logic signed [WIDE-1:0] addend_im;
  logic signed [WIDE-1:0] push_re;
  logic signed [WIDE-1:0] push_im;
  logic signed [WIDE-1:0] line_re [DEPTH];
  logic signed [WIDE-1:0] line_im [DEPTH];
  logic signed [WIDE-1:0] tail_re;
  logic signed [WIDE-1:0] tail_im;

  acq_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step & ~hold),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  acq_clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((step & ~hold) | clear),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Place a step within the block of 2 x SPAN points
  // Four code bins are interleaved, so a point pairs with the one SPAN steps
  // later and the twiddle index is the segment offset, SPAN / 4 to a block.
  function automatic logic in_second_half(input logic [5:0] at);
    logic [5:0] local_phase;
    local_phase = at - 6'(OFFSET);
    return local_phase[INDEX_BITS-1:0] >= INDEX_BITS'(SPAN);
  endfunction

  // Rotate by W^4 on the way into the span-8 delay line
  function automatic logic in_rotation(input logic [5:0] at);
    logic [5:0] local_phase;
    local_phase = at - 6'(OFFSET);
    return SPAN == 8 && local_phase[INDEX_BITS-1:0] >= INDEX_BITS'(12);
  endfunction

  // Find the twiddle power of the entry that enters the multiplier
  // It was pushed SPAN - 3 steps ago; inputs of the first half pass with
  // power zero.
  function automatic logic [2:0] entry_power(input logic [5:0] at);
    logic [5:0]            entry_phase;
    logic [INDEX_BITS-1:0] entry_index;
    logic [INDEX_BITS-1:0] entry_offset;
    entry_phase = at - 6'(OFFSET + DEPTH);
    entry_index = entry_phase[INDEX_BITS-1:0];
    entry_offset = entry_index - INDEX_BITS'(SPAN);
    entry_power = 3'd0;
    if (entry_index >= INDEX_BITS'(SPAN)) begin
      entry_power = 3'(entry_offset >> 2);
    end
    if (SPAN == 16) begin
      entry_power = entry_power << 1;
    end
  endfunction

  // Add two values in segments, each formed for both carries in
  // Synthesis builds ripple adders, so the segments keep each carry chain
  // short enough for the cycle.
  function automatic logic [WIDE-1:0] add_select(input logic [WIDE-1:0] a, input logic [WIDE-1:0] b,
                                                 input logic carry_in);
    logic [SEGMENTS*SEGMENT-1:0] a_padded;
    logic [SEGMENTS*SEGMENT-1:0] b_padded;
    logic [SEGMENTS*SEGMENT-1:0] sum;
    logic [SEGMENT:0]            sum_0;
    logic [SEGMENT:0]            sum_1;
    logic                        carry;
    a_padded = (SEGMENTS*SEGMENT)'(a);
    b_padded = (SEGMENTS*SEGMENT)'(b);
    carry = carry_in;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      sum_0 = {1'b0, a_padded[segment*SEGMENT +: SEGMENT]} + {1'b0, b_padded[segment*SEGMENT +: SEGMENT]};
      sum_1 = {1'b0, a_padded[segment*SEGMENT +: SEGMENT]} + {1'b0, b_padded[segment*SEGMENT +: SEGMENT]} + 1'b1;
      sum[segment*SEGMENT +: SEGMENT] = carry ? sum_1[SEGMENT-1:0] : sum_0[SEGMENT-1:0];
      carry = carry ? sum_1[SEGMENT] : sum_0[SEGMENT];
    end
    return sum[WIDE-1:0];
  endfunction

  // Decode the controls one step ahead
  // They come from registers, so the phase decode stays off the adders; a
  // clear sets them for the first step of a pass.
  assign next_phase = clear ? 6'd0 : phase + 6'd1;

  always_ff @(posedge control_clk) begin
    second_half <= in_second_half(next_phase);
  end

  generate
    if (SPAN == 8) begin : g_rotate
      always_ff @(posedge control_clk) begin
        rotate <= in_rotation(next_phase);
      end
    end
    else begin : g_no_rotate
      assign rotate = 1'b0;
    end
  endgenerate

  assign wide_re = WIDE'(in_re);
  assign wide_im = WIDE'(in_im);

  // Subtract the input from the head, or form the rotated difference
  assign minuend_re = rotate ? head_im : head_re;
  assign subtrahend_re = rotate ? wide_im : wide_re;
  assign minuend_im = rotate ? wide_re : head_im;
  assign subtrahend_im = rotate ? head_re : wide_im;

  assign difference_re = add_select(minuend_re, ~subtrahend_re, 1'b1);
  assign difference_im = add_select(minuend_im, ~subtrahend_im, 1'b1);

  // Push the input in the first half and the difference in the second
  assign push_re = second_half ? difference_re : wide_re;
  assign push_im = second_half ? difference_im : wide_im;

  // Shift the delay line
  // Odd slots hold the complement, so that each flop's inverted output, the
  // only output of the kit's flops, feeds the next slot without an inverter.
  always_ff @(posedge step_clk) begin
    line_re[0] <= push_re;
    line_im[0] <= push_im;
    for (int slot = 1; slot < DEPTH; slot++) begin
      line_re[slot] <= ~line_re[slot-1];
      line_im[slot] <= ~line_im[slot-1];
    end
  end

  assign tail_re = (DEPTH % 2 == 0) ? ~line_re[DEPTH-1] : line_re[DEPTH-1];
  assign tail_im = (DEPTH % 2 == 0) ? ~line_im[DEPTH-1] : line_im[DEPTH-1];

  // Finish the delay line through the multiplier
  generate
    if (MULTIPLY == 1) begin : g_twiddle
      logic [2:0] power;
      logic       scale_odd;
      logic       scale_even;
      logic [1:0] select_a;
      logic [1:0] select_b;
      logic       negate_re;
      logic       subtract_im;

      assign power = entry_power(next_phase);

      // Decode the power into products, terms and signs
      always_ff @(posedge control_clk) begin
        scale_odd   <= power[0];
        scale_even  <= power == 3'd2 || power == 3'd6;
        negate_re   <= power >= 3'd5;
        subtract_im <= power <= 3'd3;
        select_a    <= 2'd1;
        if (power == 3'd4) begin
          select_a <= 2'd0;
        end
        if (power == 3'd3 || power == 3'd5) begin
          select_a <= 2'd2;
        end
        select_b <= 2'd1;
        if (power == 3'd0) begin
          select_b <= 2'd0;
        end
        if (power == 3'd1 || power == 3'd7) begin
          select_b <= 2'd2;
        end
      end

      acq_fft_twiddle #(.BITS(WIDE), .FULL(SPAN == 32)) u_twiddle (
        .clk         (step_clk),
        .in_re       (tail_re),
        .in_im       (tail_im),
        .scale_odd   (scale_odd),
        .scale_even  (scale_even),
        .select_a    (select_a),
        .select_b    (select_b),
        .negate_re   (negate_re),
        .subtract_im (subtract_im),
        .out_re      (head_re),
        .out_im      (head_im)
      );
    end
    else begin : g_plain
      assign head_re = tail_re;
      assign head_im = tail_im;
    end
  endgenerate

  // Send the sum in the second half and the stored difference in the first
  assign addend_re = second_half ? wide_re : '0;
  assign addend_im = second_half ? wide_im : '0;

  always_ff @(posedge step_clk) begin
    out_re <= add_select(head_re, addend_re, 1'b0);
    out_im <= add_select(head_im, addend_im, 1'b0);
  end

endmodule
