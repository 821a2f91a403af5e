// FFT output into store words

module acq_fft_transpose (
  input  logic               clk,
  input  logic               reset,
  input  logic               hold,
  input  logic               scan_en,
  input  logic               pass_start,
  input  logic               pass_abort,
  input  logic               result_valid,
  input  logic [12:0]        result_label,
  input  logic signed [11:0] result_re,
  input  logic signed [11:0] result_im,
  output logic               store_wr_valid,
  output logic [3:0]         store_wr_epoch,
  output logic [6:0]         store_wr_word,
  output logic [95:0]        store_wr_data
);

  logic        control_clk;
  logic        word_clk;
  logic        clear;
  logic        control_active;
  logic [1:0]  bin;
  logic [1:0]  position;
  logic        word_done;
  logic [23:0] point;

  logic [23:0] entry [4][3];

  assign clear = reset | pass_start | pass_abort;

  // Split the label into epoch, word group, position and code bin
  assign bin = result_label[1:0];
  assign position = result_label[3:2];
  assign word_done = result_valid && position == 2'd3;
  assign point = {result_im, result_re};

  // Clock the write flag only while results arrive or a word is sent
  assign control_active = result_valid | store_wr_valid;

  acq_clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((~hold & control_active) | clear),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  acq_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (~hold & word_done),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // Keep the first three positions of each code bin
  // The fourth position completes the word, and an entry is written again
  // 16 points later, after its word has left.
  generate
    for (genvar b = 0; b < 4; b++) begin : g_bin
      for (genvar c = 0; c < 3; c++) begin : g_position
        logic        entry_clk;
        logic [23:0] value;

        acq_clock_gate u_entry_gate (
          .clk         (clk),
          .enable      (~hold & result_valid & (bin == 2'(b)) & (position == 2'(c))),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          value <= point;
        end

        assign entry[b][c] = value;
      end
    end
  endgenerate

  // Send the word with its fourth position
  always_ff @(posedge control_clk) begin
    if (clear) begin
      store_wr_valid <= 1'b0;
    end
    else begin
      store_wr_valid <= word_done;
    end
  end

  always_ff @(posedge word_clk) begin
    store_wr_epoch <= result_label[12:9];
    store_wr_word  <= {result_label[8:6], bin, result_label[5:4]};
    store_wr_data  <= {point, entry[bin][2], entry[bin][1], entry[bin][0]};
  end

endmodule
