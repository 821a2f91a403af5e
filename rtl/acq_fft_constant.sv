// FFT twiddle constant products

module acq_fft_constant #(
  parameter int BITS = 17,
  parameter bit FULL = 1'b1
) (
  input  logic signed [BITS-1:0]  value,
  input  logic                    scale_odd,
  input  logic                    scale_even,
  output logic signed [BITS+11:0] major,
  output logic signed [BITS+11:0] minor
);

  localparam int PRODUCT = BITS + 12;
  localparam int SEGMENT = 6;
  localparam int SEGMENTS = (PRODUCT + SEGMENT - 1) / SEGMENT;

  logic signed [PRODUCT-1:0] wide;
  logic [PRODUCT-1:0]        even_term [5];
  logic [PRODUCT-1:0]        even_sum [3];
  logic [PRODUCT-1:0]        even_carry [3];
  logic [PRODUCT-1:0]        times_2896;

  // Add three terms without carrying
  function automatic logic [2*PRODUCT-1:0] compress(input logic [PRODUCT-1:0] a, input logic [PRODUCT-1:0] b,
                                                    input logic [PRODUCT-1:0] c);
    logic [PRODUCT-1:0] sum;
    logic [PRODUCT-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Add two terms in segments, each formed for both carries in
  // Synthesis builds ripple adders, so the segments keep each carry chain
  // short enough for the cycle.
  function automatic logic [PRODUCT-1:0] add_select(input logic [PRODUCT-1:0] a, input logic [PRODUCT-1:0] b,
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
    return sum[PRODUCT-1:0];
  endfunction

  assign wide = PRODUCT'(value);

  // Scale by 2896 = 4096 - 1024 - 128 - 64 + 16
  // Negative terms enter inverted, and the ones that they lack ride in the
  // zero low bits of the first term.
  assign even_term[0] = (wide <<< 12) | PRODUCT'(3);
  assign even_term[1] = ~(wide <<< 10);
  assign even_term[2] = ~(wide <<< 7);
  assign even_term[3] = ~(wide <<< 6);
  assign even_term[4] = wide <<< 4;

  assign {even_carry[0], even_sum[0]} = compress(even_term[0], even_term[1], even_term[2]);
  assign {even_carry[1], even_sum[1]} = compress(even_sum[0], even_carry[0], even_term[3]);
  assign {even_carry[2], even_sum[2]} = compress(even_sum[1], even_carry[1], even_term[4]);

  assign times_2896 = add_select(even_sum[2], even_carry[2], 1'b0);

  // Select the product after the adders, so the select stays off the carry chains
  generate
    if (FULL) begin : g_full
      logic [PRODUCT-1:0] odd_term [4];
      logic [PRODUCT-1:0] odd_sum [2];
      logic [PRODUCT-1:0] odd_carry [2];
      logic [PRODUCT-1:0] times_3784;
      logic [PRODUCT-1:0] minor_term [4];
      logic [PRODUCT-1:0] minor_sum [2];
      logic [PRODUCT-1:0] minor_carry [2];

      // Scale by 3784 = 4096 - 256 - 64 + 8
      assign odd_term[0] = (wide <<< 12) | PRODUCT'(2);
      assign odd_term[1] = ~(wide <<< 8);
      assign odd_term[2] = ~(wide <<< 6);
      assign odd_term[3] = wide <<< 3;

      assign {odd_carry[0], odd_sum[0]} = compress(odd_term[0], odd_term[1], odd_term[2]);
      assign {odd_carry[1], odd_sum[1]} = compress(odd_sum[0], odd_carry[0], odd_term[3]);

      assign times_3784 = add_select(odd_sum[1], odd_carry[1], 1'b0);

      // Scale by 1567 = 2048 - 512 + 32 - 1
      assign minor_term[0] = wide <<< 11;
      assign minor_term[1] = ~(wide <<< 9);
      assign minor_term[2] = (wide <<< 5) | PRODUCT'(2);
      assign minor_term[3] = ~wide;

      assign {minor_carry[0], minor_sum[0]} = compress(minor_term[0], minor_term[1], minor_term[2]);
      assign {minor_carry[1], minor_sum[1]} = compress(minor_sum[0], minor_carry[0], minor_term[3]);

      assign minor = add_select(minor_sum[1], minor_carry[1], 1'b0);

      assign major = scale_odd ? times_3784 : (scale_even ? times_2896 : wide <<< 12);
    end
    else begin : g_half
      assign minor = '0;
      assign major = scale_even ? times_2896 : wide <<< 12;
    end
  endgenerate

endmodule
