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

  logic signed [PRODUCT-1:0] wide;
  logic signed [PRODUCT-1:0] times_2896;

  assign wide = PRODUCT'(value);

  // Scale by 2896 = 4096 - 1024 - 128 - 64 + 16
  assign times_2896 = (wide <<< 12) - (wide <<< 10) - (wide <<< 7) - (wide <<< 6) + (wide <<< 4);

  // Select the product after the adders, so the select stays off the carry chains
  generate
    if (FULL) begin : g_full
      logic signed [PRODUCT-1:0] times_3784;

      // Scale by 3784 = 4096 - 256 - 64 + 8 and 1567 = 2048 - 512 + 32 - 1
      assign times_3784 = (wide <<< 12) - (wide <<< 8) - (wide <<< 6) + (wide <<< 3);
      assign minor = (wide <<< 11) - (wide <<< 9) + (wide <<< 5) - wide;

      assign major = scale_odd ? times_3784 : (scale_even ? times_2896 : wide <<< 12);
    end
    else begin : g_half
      assign minor = '0;
      assign major = scale_even ? times_2896 : wide <<< 12;
    end
  endgenerate

endmodule
