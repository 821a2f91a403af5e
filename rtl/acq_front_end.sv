// Correlation front end

module acq_front_end (
  input  logic         clk,
  input  logic         reset,
  input  logic         hold_low,
  input  logic         hold_high,
  input  logic         scan_en,
  input  logic         pass_start,
  input  logic         pass_abort,
  input  logic [13:0]  cfg_primary_length,
  input  logic [4:0]   cfg_epochs,
  input  logic [14:0]  cfg_code_phase,
  input  logic         group_valid,
  input  logic         wipe_valid,
  input  logic [19:0]  wipe_i,
  input  logic [19:0]  wipe_q,
  output logic         code_ready,
  input  logic         code_wr_req,
  input  logic [7:0]   code_wr_addr,
  input  logic [63:0]  code_wr_data,
  input  logic         sec_rd_req,
  input  logic [7:0]   sec_rd_addr,
  output logic [63:0]  sec_rd_data,
  output logic         dump_valid,
  output logic [3:0]   dump_epoch,
  output logic [3:0]   dump_segment,
  output logic         dump_last,
  output logic [511:0] dump_i,
  output logic [511:0] dump_q
);

  logic        start_pending;
  logic        abort_pending;
  logic        start_event;
  logic        abort_event;
  logic        counter_active;
  logic        stage_low_active;
  logic        counter_clk;
  logic        stage_low_clk;
  logic [34:0] code_taps;
  logic [12:0] group_length;
  logic [3:0]  last_epoch;
  logic        running_q;
  logic [12:0] group_q;
  logic [3:0]  segment_q;
  logic [3:0]  epoch_q;
  logic [16:0] boundary_q;
  logic        first_q;
  logic [12:0] group_next;
  logic        advance;
  logic        segment_end;
  logic        epoch_end;
  logic        pass_end;
  logic        sum_valid_low;
  logic        sum_last_low;
  logic        sum_valid_high;
  logic        sum_last_high;
  logic [3:0]  sum_epoch;
  logic [3:0]  sum_segment;
  logic        sum_pass_end;
  logic        segment_dump;

  // Generate the code taps
  acq_code_gen u_code_gen (
    .clk                (clk),
    .reset              (reset),
    .hold               (hold_low),
    .scan_en            (scan_en),
    .pass_start         (pass_start),
    .pass_abort         (pass_abort),
    .running            (running_q),
    .cfg_primary_length (cfg_primary_length),
    .cfg_code_phase     (cfg_code_phase),
    .group_valid        (group_valid),
    .code_ready         (code_ready),
    .code_taps          (code_taps),
    .code_wr_req        (code_wr_req),
    .code_wr_addr       (code_wr_addr),
    .code_wr_data       (code_wr_data),
    .sec_rd_req         (sec_rd_req),
    .sec_rd_addr        (sec_rd_addr),
    .sec_rd_data        (sec_rd_data)
  );

  // Catch a start or abort that arrives during a stall
  always_ff @(posedge clk) begin
    if (reset) begin
      start_pending <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      start_pending <= hold_high & (pass_start | start_pending) & ~pass_abort;
      abort_pending <= hold_high & (pass_abort | abort_pending) & ~pass_start;
    end
  end

  assign start_event = pass_start | start_pending;
  assign abort_event = pass_abort | abort_pending;

  // Keep the counters clocked from the start until the last dump leaves
  // running_q falls at the last group's advance, then sum_valid and
  // dump_valid each need one more unheld edge to clear. Reset opens the
  // gates by itself, so every register takes it from any power-up state.
  assign counter_active = running_q | start_event | sum_valid_high | dump_valid | reset;
  assign stage_low_active = running_q | sum_valid_low | reset;

  // Gate the clocks
  acq_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (~hold_high & counter_active),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  acq_clock_gate u_stage_low_gate (
    .clk         (clk),
    .enable      (~hold_low & stage_low_active),
    .test_enable (scan_en),
    .gated_clk   (stage_low_clk)
  );

  // Find the segment and epoch ends
  // Segment j ends before group floor((j + 1) G / 16), which is kept as the
  // upper bits of the running sum boundary_q = (j + 1) G.
  assign group_length = cfg_primary_length[13:1];
  assign last_epoch = 4'(cfg_epochs - 5'd1);
  assign group_next = group_q + 13'd1;
  assign advance = wipe_valid & running_q;
  assign segment_end = group_next == boundary_q[16:4];
  assign epoch_end = segment_end & (segment_q == 4'd15);
  assign pass_end = epoch_end & (epoch_q == last_epoch);

  // Count groups, segments and epochs
  always_ff @(posedge counter_clk) begin
    if (reset) begin
      running_q <= 1'b0;
    end else if (abort_event) begin
      running_q <= 1'b0;
    end else if (start_event) begin
      running_q <= 1'b1;
    end else if (advance & pass_end) begin
      running_q <= 1'b0;
    end
  end

  always_ff @(posedge counter_clk) begin
    if (reset) begin
      group_q <= '0;
      segment_q <= '0;
      epoch_q <= '0;
      boundary_q <= '0;
      first_q <= 1'b0;
    end else if (start_event) begin
      group_q <= '0;
      segment_q <= '0;
      epoch_q <= '0;
      boundary_q <= {4'd0, group_length};
      first_q <= 1'b1;
    end else if (advance & epoch_end) begin
      group_q <= '0;
      segment_q <= '0;
      epoch_q <= epoch_q + 4'd1;
      boundary_q <= {4'd0, group_length};
      first_q <= 1'b1;
    end else if (advance & segment_end) begin
      group_q <= group_next;
      segment_q <= segment_q + 4'd1;
      boundary_q <= boundary_q + {4'd0, group_length};
      first_q <= 1'b1;
    end else if (advance) begin
      group_q <= group_next;
      first_q <= 1'b0;
    end
  end

  // Register the segment-end flags, one copy for each half of the correlators
  always_ff @(posedge stage_low_clk) begin
    if (reset) begin
      sum_valid_low <= 1'b0;
    end else begin
      sum_valid_low <= advance & ~start_event & ~abort_event;
    end
  end

  always_ff @(posedge stage_low_clk) begin
    sum_last_low <= segment_end;
  end

  always_ff @(posedge counter_clk) begin
    if (reset) begin
      sum_valid_high <= 1'b0;
    end else begin
      sum_valid_high <= advance & ~start_event & ~abort_event;
    end
  end

  always_ff @(posedge counter_clk) begin
    sum_last_high <= segment_end;
    sum_epoch <= epoch_q;
    sum_segment <= segment_q;
    sum_pass_end <= pass_end;
  end

  // Correlate the 32 code bins
  for (genvar k = 0; k < 32; k++) begin : g_bin
    if (k < 16) begin : g_low
      acq_correlator u_correlator (
        .clk        (clk),
        .hold       (hold_low),
        .scan_en    (scan_en),
        .wipe_valid (wipe_valid),
        .wipe_first (first_q),
        .wipe_i     (wipe_i),
        .wipe_q     (wipe_q),
        .code_taps  (code_taps[k +: 4]),
        .sum_valid  (sum_valid_low),
        .sum_last   (sum_last_low),
        .dump_i     (dump_i[16*k +: 16]),
        .dump_q     (dump_q[16*k +: 16])
      );
    end else begin : g_high
      acq_correlator u_correlator (
        .clk        (clk),
        .hold       (hold_high),
        .scan_en    (scan_en),
        .wipe_valid (wipe_valid),
        .wipe_first (first_q),
        .wipe_i     (wipe_i),
        .wipe_q     (wipe_q),
        .code_taps  (code_taps[k +: 4]),
        .sum_valid  (sum_valid_high),
        .sum_last   (sum_last_high),
        .dump_i     (dump_i[16*k +: 16]),
        .dump_q     (dump_q[16*k +: 16])
      );
    end
  end

  // Dump each finished segment
  assign segment_dump = sum_valid_high & sum_last_high;

  always_ff @(posedge counter_clk) begin
    if (reset) begin
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= segment_dump & ~abort_event;
    end
  end

  always_ff @(posedge counter_clk) begin
    if (reset) begin
      dump_epoch <= '0;
      dump_segment <= '0;
      dump_last <= 1'b0;
    end else if (segment_dump) begin
      dump_epoch <= sum_epoch;
      dump_segment <= sum_segment;
      dump_last <= sum_pass_end;
    end
  end

endmodule
