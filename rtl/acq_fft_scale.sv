// FFT output scaling and saturation

module acq_fft_scale (
  input  logic               clk,
  input  logic               hold,
  input  logic               scan_en,
  input  logic               step,
  input  logic [3:0]         shift,
  input  logic [13:0]        mask,
  input  logic signed [19:0] in_re,
  input  logic signed [19:0] in_im,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im
);

  logic        step_clk;
  logic        shifting;

  acq_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step & ~hold),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  assign shifting = shift != 4'd0;

  generate
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [19:0] value;
      logic               carry;
      logic signed [20:0] offset;
      logic signed [20:0] offset_q;
      logic signed [20:0] shifted;
      logic               fits;
      logic signed [11:0] clipped;

      assign value = part == 0 ? in_re : in_im;

      // Add the offset, one less for a negative value
      assign carry = shifting & ~value[19];
      assign offset = 21'(value) + 21'(mask) + 21'(carry);

      always_ff @(posedge step_clk) begin
        offset_q <= offset;
      end

      // Shift and clip to 12 bits
      assign shifted = offset_q >>> shift;
      assign fits = shifted[20:11] == {10{shifted[11]}};
      assign clipped = fits ? shifted[11:0] : {shifted[20], {11{~shifted[20]}}};

      if (part == 0) begin : g_re
        always_ff @(posedge step_clk) begin
          out_re <= clipped;
        end
      end
      else begin : g_im
        always_ff @(posedge step_clk) begin
          out_im <= clipped;
        end
      end
    end
  endgenerate

endmodule
