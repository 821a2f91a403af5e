// FFT twiddle multiplier

module acq_fft_twiddle #(
  parameter int BITS = 17,
  parameter bit FULL = 1'b1
) (
  input  logic                   clk,
  input  logic signed [BITS-1:0] in_re,
  input  logic signed [BITS-1:0] in_im,
  input  logic                   scale_odd,
  input  logic                   scale_even,
  input  logic [1:0]             select_a,
  input  logic [1:0]             select_b,
  input  logic                   negate_re,
  input  logic                   subtract_im,
  output logic signed [BITS-1:0] out_re,
  output logic signed [BITS-1:0] out_im
);

  localparam int PRODUCT = BITS + 12;
  localparam int SUM = BITS + 13;
  localparam int SEGMENT = 6;
  localparam int SEGMENTS = (SUM + SEGMENT - 1) / SEGMENT;

  logic signed [PRODUCT-1:0] re_major;
  logic signed [PRODUCT-1:0] re_minor;
  logic signed [PRODUCT-1:0] im_major;
  logic signed [PRODUCT-1:0] im_minor;

  logic signed [PRODUCT-1:0] re_major_q;
  logic signed [PRODUCT-1:0] re_minor_q;
  logic signed [PRODUCT-1:0] im_major_q;
  logic signed [PRODUCT-1:0] im_minor_q;
  logic [1:0]                select_a_q;
  logic [1:0]                select_b_q;
  logic                      negate_re_q;
  logic                      subtract_im_q;

  logic signed [SUM-1:0]     term_re_a;
  logic signed [SUM-1:0]     term_re_b;
  logic signed [SUM-1:0]     term_im_a;
  logic signed [SUM-1:0]     term_im_b;
  logic signed [SUM-1:0]     sum_re;
  logic signed [SUM-1:0]     sum_im;
  logic [SUM-12:0]           sum_re_q;
  logic [SUM-12:0]           sum_im_q;
  logic                      sticky_re_q;
  logic                      sticky_im_q;
  logic                      round_re;
  logic                      round_im;
  logic                      truncate_im;
  logic signed [BITS-1:0]    rounded_re;
  logic signed [BITS-1:0]    rounded_im;

  // Add two terms in segments, each formed for both carries in
  function automatic logic [SUM-1:0] add_select(input logic [SUM-1:0] a, input logic [SUM-1:0] b,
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
    return sum[SUM-1:0];
  endfunction

  // Form the products by shift and add
  acq_fft_constant #(.BITS(BITS), .FULL(FULL)) u_re_product (
    .value      (in_re),
    .scale_odd  (scale_odd),
    .scale_even (scale_even),
    .major      (re_major),
    .minor      (re_minor)
  );

  acq_fft_constant #(.BITS(BITS), .FULL(FULL)) u_im_product (
    .value      (in_im),
    .scale_odd  (scale_odd),
    .scale_even (scale_even),
    .major      (im_major),
    .minor      (im_minor)
  );

  always_ff @(posedge clk) begin
    re_major_q    <= re_major;
    im_major_q    <= im_major;
    select_a_q    <= select_a;
    select_b_q    <= select_b;
    negate_re_q   <= negate_re;
    subtract_im_q <= subtract_im;
  end

  // Keep the minor products only where odd powers occur
  generate
    if (FULL) begin : g_minor
      always_ff @(posedge clk) begin
        re_minor_q <= re_minor;
        im_minor_q <= im_minor;
      end
    end
    else begin : g_no_minor
      assign re_minor_q = '0;
      assign im_minor_q = '0;
    end
  endgenerate

  // Pick the terms of each output
  // select_a picks the real product for the real part and the imaginary
  // product for the imaginary part; select_b picks the other two.
  // Code 1 is the major product, code 2 the minor one and 0 is zero.
  always_comb begin
    term_re_a = '0;
    term_im_b = '0;
    term_re_b = '0;
    term_im_a = '0;
    if (select_a_q[0]) begin
      term_re_a = SUM'(re_major_q);
      term_im_b = SUM'(im_major_q);
    end
    if (select_a_q[1]) begin
      term_re_a = SUM'(re_minor_q);
      term_im_b = SUM'(im_minor_q);
    end
    if (select_b_q[0]) begin
      term_re_b = SUM'(im_major_q);
      term_im_a = SUM'(re_major_q);
    end
    if (select_b_q[1]) begin
      term_re_b = SUM'(im_minor_q);
      term_im_a = SUM'(re_minor_q);
    end
  end

  // Add the two products of each part
  // The imaginary sum is formed negated and negated back after rounding,
  // so that each sum needs a single carry in.
  assign sum_re = add_select(term_re_b, term_re_a ^ {SUM{negate_re_q}}, negate_re_q);
  assign sum_im = add_select(term_im_a, term_im_b ^ {SUM{subtract_im_q}}, subtract_im_q);

  // Keep the sums from the rounding bit up, and whether any bit below it is set
  always_ff @(posedge clk) begin
    sum_re_q    <= sum_re[SUM-1:11];
    sum_im_q    <= sum_im[SUM-1:11];
    sticky_re_q <= |sum_re[10:0];
    sticky_im_q <= |sum_im[10:0];
  end

  // Round to nearest, ties away from zero
  assign round_re = sum_re_q[0] & (sticky_re_q | ~sum_re_q[SUM-12]);
  assign round_im = sum_im_q[0] & (sticky_im_q | ~sum_im_q[SUM-12]);

  // Negate the rounded imaginary sum in the same increment
  assign truncate_im = ~round_im;

  assign rounded_re = BITS'(sum_re_q[SUM-12:1]) + BITS'(round_re);
  assign rounded_im = ~BITS'(sum_im_q[SUM-12:1]) + BITS'(truncate_im);

  always_ff @(posedge clk) begin
    out_re <= rounded_re;
    out_im <= rounded_im;
  end

endmodule
