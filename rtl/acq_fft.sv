// Doppler FFT, four code bins interleaved

module acq_fft (
  input  logic        clk,
  input  logic        reset,
  input  logic        hold,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic        pass_abort,
  input  logic [3:0]  cfg_fft_shift,
  input  logic        point_valid,
  input  logic        point_last,
  input  logic [15:0] point_i,
  input  logic [15:0] point_q,
  output logic        store_wr_valid,
  output logic [3:0]  store_wr_epoch,
  output logic [6:0]  store_wr_word,
  output logic [95:0] store_wr_data
);

  // Steps from the input to each stage and to the scaled output
  localparam int STAGE_2 = 33;
  localparam int STAGE_3 = 50;
  localparam int STAGE_4 = 59;
  localparam int OUTPUT = 65;

  logic         control_clk;
  logic         clear;
  logic         control_active;
  logic         step;
  logic [6:0]   flush_count;
  logic [5:0]   phase;
  logic [13:0]  output_index;
  logic         result_valid;
  logic [12:0]  result_label;
  logic [3:0]   shift;
  logic [13:0]  round_mask;

  logic signed [16:0] stage_1_re;
  logic signed [16:0] stage_1_im;
  logic signed [17:0] stage_2_re;
  logic signed [17:0] stage_2_im;
  logic signed [18:0] stage_3_re;
  logic signed [18:0] stage_3_im;
  logic signed [19:0] stage_4_re;
  logic signed [19:0] stage_4_im;
  logic signed [11:0] scaled_re;
  logic signed [11:0] scaled_im;

  assign clear = reset | pass_start | pass_abort;

  // Keep the control clock while points move through the stages
  // result_valid falls one unheld edge after the last step, so it holds the
  // gate open for that edge.
  assign control_active = step | result_valid;

  acq_clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((~hold & control_active) | clear),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Take the scaling of the pass
  // round_mask is 2^(K-1) - 1; the carry in adds the last unit for values
  // that are not negative.
  always_ff @(posedge control_clk) begin
    if (pass_start) begin
      shift      <= cfg_fft_shift;
      round_mask <= cfg_fft_shift == 4'd0 ? 14'd0 : (14'd1 << (cfg_fft_shift - 4'd1)) - 14'd1;
    end
  end

  // Advance on every input point, then flush the last epoch out
  assign step = point_valid | (flush_count != 7'd0);

  // Count the points that reach the scaled output
  // The count starts at minus the pipeline depth, so points left in the
  // pipeline from before the pass never reach the store.

  always_ff @(posedge control_clk) begin
    if (clear) begin
      flush_count  <= 7'd0;
      phase        <= 6'd0;
      output_index <= -14'(OUTPUT);
      result_valid <= 1'b0;
    end
    else begin
      if (point_valid && point_last) begin
        flush_count <= 7'(OUTPUT);
      end
      else if (flush_count != 7'd0) begin
        flush_count <= flush_count - 7'd1;
      end
      if (step) begin
        phase        <= phase + 6'd1;
        output_index <= output_index + 14'd1;
        result_label <= output_index[12:0];
      end
      result_valid <= step & ~output_index[13];
    end
  end

  // Run the four radix-2 stages
  // Each stage widens the values by one bit. Partial sums stay within
  // 17,920, so no stage output or twiddle product exceeds the width given.
  acq_fft_stage #(.SPAN(32), .BITS(16), .OFFSET(0)) u_stage_1 (
    .clk     (clk),
    .clear   (clear),
    .hold    (hold),
    .scan_en (scan_en),
    .step    (step),
    .phase   (phase),
    .in_re   (point_i),
    .in_im   (point_q),
    .out_re  (stage_1_re),
    .out_im  (stage_1_im)
  );

  acq_fft_stage #(.SPAN(16), .BITS(17), .OFFSET(STAGE_2)) u_stage_2 (
    .clk     (clk),
    .clear   (clear),
    .hold    (hold),
    .scan_en (scan_en),
    .step    (step),
    .phase   (phase),
    .in_re   (stage_1_re),
    .in_im   (stage_1_im),
    .out_re  (stage_2_re),
    .out_im  (stage_2_im)
  );

  acq_fft_stage #(.SPAN(8), .BITS(18), .OFFSET(STAGE_3)) u_stage_3 (
    .clk     (clk),
    .clear   (clear),
    .hold    (hold),
    .scan_en (scan_en),
    .step    (step),
    .phase   (phase),
    .in_re   (stage_2_re),
    .in_im   (stage_2_im),
    .out_re  (stage_3_re),
    .out_im  (stage_3_im)
  );

  acq_fft_stage #(.SPAN(4), .BITS(19), .OFFSET(STAGE_4)) u_stage_4 (
    .clk     (clk),
    .clear   (clear),
    .hold    (hold),
    .scan_en (scan_en),
    .step    (step),
    .phase   (phase),
    .in_re   (stage_3_re),
    .in_im   (stage_3_im),
    .out_re  (stage_4_re),
    .out_im  (stage_4_im)
  );

  // Scale to 12 bits
  acq_fft_scale u_scale (
    .clk     (clk),
    .hold    (hold),
    .scan_en (scan_en),
    .step    (step),
    .shift   (shift),
    .mask    (round_mask),
    .in_re   (stage_4_re),
    .in_im   (stage_4_im),
    .out_re  (scaled_re),
    .out_im  (scaled_im)
  );

  // Gather positions into store words
  acq_fft_transpose u_transpose (
    .clk            (clk),
    .reset          (reset),
    .hold           (hold),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .pass_abort     (pass_abort),
    .result_valid   (result_valid),
    .result_label   (result_label),
    .result_re      (scaled_re),
    .result_im      (scaled_im),
    .store_wr_valid (store_wr_valid),
    .store_wr_epoch (store_wr_epoch),
    .store_wr_word  (store_wr_word),
    .store_wr_data  (store_wr_data)
  );

endmodule
